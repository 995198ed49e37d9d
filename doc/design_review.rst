Design review
=============

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults they could show. Each row gives the failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. The testbench runs are named as in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An 8 KB all-literal pair followed by two 16-byte pairs writes the third
       reference into the side whose literals are still being read; a long
       ``rec_tready`` stall does the same.
     - serious
     - A busy flag per side, set at the claim and cleared when the pair's
       last record beat is taken. Ingest waits at a claim while the side is
       busy.
     - ``test=stalls`` (2,500-cycle ``rec_tready`` stall), ``test=tiny``
   * - R2
     - ``rec_tready`` low for 2,000 cycles: 64 pairings of pair N are still
       queued when pair N+1's first pairing arrives.
     - serious
     - The pairing queue has a 64-entry half per side. A side's half is
       written only after the side was claimed, so after its previous pair
       left.
     - ``test=stalls``; overflow assertion in ``bioko_de_queue``
   * - R3
     - A 141-byte chunk with a content cut at byte 138 closes two sub-chunks
       in one lane group; the second result leaves at cycle 11.
     - serious
     - Two result slots per lane group, a beat accepted only when no earlier
       byte waits, and a stage budget of 9 cycles plus 1 for the second
       result.
     - ``test=tiny``; the bench's 10-cycle check on every word whose beat
       saw ``sk_ready`` high from its handshake on
   * - R4
     - An 8 KB reference, then a 300-byte reference: a target hits a way left
       by the first, descriptor 40, offset 5,120.
     - serious
     - A row-valid vector per bucket table, cleared by the reference's first
       sub-chunk; descriptor numbers checked against the reference's count;
       extension bounded by both chunk lengths.
     - ``test=shrink``; the bench rejects a copy outside its reference
   * - R5
     - A target identical to its reference pairs 64 times, and each pairing
       extends over the whole chunk: 32,768 cycles.
     - serious
     - Pairings inside the last copy are dropped and backward extension stops
       at its end. As built, compare costs the windows read plus 8 cycles a
       pairing, at most about 1,150 cycles a pair, and a whole pair leaves
       the partition within 1,163 cycles of its pair event in the worst
       measured case, inside the next pair's 2,048 cycles of ingest.
     - ``test=extremes``, ``test=workload`` (``FIGURE pair_cycles``)
   * - R6
     - ``rst_n`` alone during a target chunk swaps every later pair; pairing
       resumes at an unknown chunk after a wake-up.
     - serious
     - ``in_tuser`` marks references, pairing restarts at the next reference,
       and a target without a buffered reference is sent as inserts.
     - ``test=reset_core``, ``test=sleep``
   * - R7
     - With VDD_DE off, a pulse on ``rst_n`` resets the power controller to
       the functional state, so isolation drops and unknowns reach
       ``rec_tdata``.
     - serious
     - ``rst_n`` puts the power controller into the sleep state with its
       request synchronizer at the requesting value; the engine wakes only
       through the handshake.
     - ``test=sleep``; the power-cycle netlist simulation
   * - R8
     - Shift data passes through the isolation-enable and partition-reset
       flops, so the clamps zero the partition's scan outputs and its reset
       clears its chains.
     - serious
     - In ``scan_mode`` isolation is forced off, the partition's reset comes
       from the port and its clock gate is enabled.
     - scan shift simulation through every chain
   * - R9
     - At LANES = 12 a lane group spans two beats, and a cut in it waits for
       the next beat however late.
     - serious
     - The chunker takes up to LANES bytes a cycle and processes partial
       groups under a lane count.
     - ``test=gaps``; the 10-cycle check
   * - R10
     - The SRAM budgets alone put 2 W/mm2 on the partition, which uses up a
       1.6% top share of the IR drop.
     - serious
     - Split changed to 2.0% at the top and 0.4% in the partition, fed on
       each bump's full pad, over the window where compare is busy every
       cycle.
     - sign-off ``ir`` at both levels on the workload's busy window
   * - R11
     - The locked cell ceiling allows three times the estimate.
     - minor
     - None. The ceiling is deliberate because synthesis settings alone move
       the count by half; the count at the first synthesis is held to 48,000
       through LANES.
     - cell count table of the first synthesis
   * - R12
     - A clock pin at the partition's south-west corner meets the first
       macro, so the tree runs 84 um before its first buffer.
     - minor
     - Clock pin on the partition's west edge above the macros, at about
       y = 95 um.
     - flat insertion delay and skew script after the clock tree
   * - R13
     - After a 130-byte reference, an 8-byte target's lookup waits behind two
       read-modify-writes and reaches the queue after 8 cycles.
     - minor
     - Lookups take priority at the bucket tables and see pending filings by
       bypass.
     - ``test=shrink``; the 5-cycle assertion in ``bioko_index``
   * - R14
     - ``reg_rst_n`` just after ``reg_req`` rises lets the ``clk`` side
       sample address and data after they were cleared.
     - minor
     - The request is captured in ``reg_clk`` flops when accepted, and the
       ``clk`` side reads that copy.
     - ``test=reset_reg``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reference and a 10,000-byte target: the target's remainder is a new
       target that claims no side, so it overwrites the first part while its
       literals are read, or overwrites the previous pair.
     - serious
     - A target that does not complete an open pair claims the next side
       under the same busy check and is sent without a reference.
     - ``test=tiny`` (10,000-byte target)
   * - S2
     - A 10,000-byte reference: its remainder is a second reference, and the
       first part's side stays busy forever; a sleep request after a lone
       reference waits for a target that never comes.
     - serious
     - A reference that follows a buffered reference reuses its side; a
       sleep request drops a reference whose target has not started.
     - ``test=tiny`` (10,000-byte reference, two references), ``test=sleep``
   * - S3
     - Back-to-back pairs: the next reference clears the index before the
       target's last sub-chunk is looked up, so compression depends on gaps
       between pairs.
     - serious
     - The row-valid vectors are cleared by the reference's first sub-chunk
       as it reaches the index unit, in stream order, not by ingest.
     - ``test=workload`` and ``test=shrink`` exact compare, with no gaps
   * - S4
     - ``rst_n`` in mid-reference, then the rest of that reference is taken
       as a new reference, and copies carry wrong offsets.
     - serious
     - After ``rst_n`` no chunk is buffered until a beat with ``in_tlast``
       has been accepted, and the front end must resend an interrupted chunk
       from its first byte.
     - ``test=reset_core``
   * - S5
     - ``rst_n`` raises ``pm_sleep_ack`` without a request; the power manager
       then asks for sleep during the wake sequence and cuts VDD_DE while
       isolation is being released.
     - serious
     - ``pm_sleep_req`` may rise only while ``pm_sleep_ack`` is low; a
       request seen during the wake sequence returns the engine to sleep
       with isolation still on.
     - ``test=sleep``
   * - S6
     - ``reg_rst_n`` clears the captured request while the ``clk`` side
       samples it; ``rst_n`` clears read data still crossing back.
     - serious
     - The captured request and the read data have no reset and change only
       with a new access; each reset's minimum length is specified.
     - ``test=reset_reg``

Review of release 2.0
---------------------

The plan of release 2.0, the 1.2 GHz grade, was reviewed in the same way
before its layout. The reviewers read it against the requirements and the
as-built specification, interface and testbench, and recomputed its budgets.
They showed five faults, and the plan and the grade's limits were fixed. The
release 2.0 run record gives the outcome of each run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The fixed outline holds 20,449 um2 of synthesized contents at 53%,
       against 20,387 um2 at release 1.x's freeze. A synthesis mapped for
       0.833 ns that grows by more than 62 um2 passes 53%, or, with the
       outline derived by the flow, gives 232.848 x 166.32 um, which fails
       the die-area goal and is no drop-in.
     - serious
     - The outline and the partition's box are settings of the grade.
       Synthesis keeps release 1.x's mapping settings and constraints, timing
       is repaired in layout within the floorplan check's placed margin, and
       the ingest change gives area back.
     - floorplan check on the grade's layout (synthesized contents at most
       53% of the fixed outline); die width and height goals of
       ``bioko_dce_1200``
   * - G2
     - Nothing held the drop-in. A 231.984 x 166.320 um outline
       (38,584 um2, 1.395:1) passes the die-area goal and the aspect check
       and moves every pin.
     - serious
     - Die width and height goals in the grade's limits. The grade's top
       configuration freezes ports, pins, pin order and outline against
       release 1.1's routed top.
     - frozen and goals checks of ``bioko_dce_1200``
   * - G3
     - The testbench's reset sweeps step by half a ``clk`` period over 64
       steps. At 0.833 ns they end 26.3 ns after the request's ``reg_clk``
       edge, before ``reg_req`` falls (27.5 ns) and the acknowledge
       synchronizer settles (30 ns). Six ``clk`` periods are 4.998 ns, so
       successive transfers see nearly one phase between the clocks.
     - serious
     - A test of the grade's own sweeps ``rst_n``, ``reg_rst_n`` and both to
       40 ns after the request, at 0.833 ns and at 0.79 ns, on the RTL and
       the final netlists, and prints its sweep range.
     - ``tests/regport_reset`` at both periods; its fault run, which resets
       the acknowledge synchronizer from the ``clk`` domain, fails at both
   * - G4
     - A partition west edge west of x = 25 um turns bump r0c0 from VDD into
       VDD_DE, and a north edge above y = 125 um does the same to r2c2 and
       r2c4. Any move of the west edge changes the abstract's supply pins.
     - minor
     - The partition keeps its box. Macros and units inside it may move.
     - drop-in check against release 1.1 (bump map and supply pins, with the
       outline and pins), and its run on faulted copies
   * - G5
     - ``in_tready``'s next value depends on ``in_tvalid``, since it drops
       for a cycle after an accepted full beat. A cycle-identical ingest
       cannot take ``in_tvalid`` off every register.
     - minor
     - ``in_tvalid`` reaches the next-state logic of seven register bits,
       ``in_tready`` among them, and of no register enable. ``in_tready``
       stays a register.
     - the testbench at 0.833 ns on the patched ingest; the worst ingest
       path in the grade's timing report

Review of release 2.1
---------------------

The spare plan of release 2.1 was read against the requirements, the whole
plan, release 2.0's scripts and figures, and the sign-off command's
description, with its counts and areas recomputed. Four faults were shown,
and the plan was fixed before the spare groups were built. The release 2.1
run record gives the outcome of each run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A spare ``SDFHx1`` with D, SI, SE and CLK on a tie cell is an
       unclocked register for the placement stage's constraint check. The
       stitch chains only flops on ``clk``, so the floorplan and scan check
       finds flops on no chain. A reset flop with set and reset both tied
       low cannot shift. A flop made before scan insertion is rebuilt
       without a location, and one made after the stitch has no scan input.
     - serious
     - Spare flops are scan flops on their domain's ``clk`` net, made after
       scan insertion and before the stitch, which puts them into that
       domain's chains. D is on the low tie, scan enable on ``scan_en``, and
       the reset flop's set and reset on the high tie. Each group has a high
       and a low tie.
     - floorplan and scan check and the scan shift simulation on release
       2.1's final layouts, with the spare flops in their chains; the spare
       check's chain trace of every spare flop
   * - P2
     - A don't-touch spare flop stops the stitch's reconnection and the tree
       builder.
     - serious
     - Don't-touch on spare gates, ties and tie nets only. Flops and the
       reset flop's multiplexer are fixed in place but free of don't-touch
       through the stitch, the tree and hold repair, and are checked against
       the spare list after the tree.
     - spare check on the clocked (``4_cts``) and the final layouts of both
       levels
   * - P3
     - A later functional change must move inputs of existing cells (a scan
       flop's functional input, say) to the new logic, and cells that it
       leaves unused stay in the base layers, so a rule that only spares may
       change their connections fails on at least ten cells of release
       1.1's counter change.
     - serious
     - The metal-only change freezes base layers, placement, clock tree,
       ports, pins, pin order and outline, with no cell added, removed or
       moved and a ceiling on nets routed again. The cells that take new
       inputs are listed as exceptions with their reason. The hand-off
       gives every spare with its cell, place, domain and tie nets.
     - the metal-only change's own sign-off configuration (release 2.2);
       the hand-off spare list of release 2.1 (Bioko-DCE integration,
       section Spare cells)
   * - P4
     - At the top, 60 of 96 points of a plain 20 um grid fall on the
       partition or its halo. Moved to the nearest free row, six groups meet
       at one point along y = 116.21 um, overlap as fixed cells and fail
       legality, or crowd the records clamps and ``rec_`` pins.
     - serious
     - Grid squares tile each level's core. A square with no free row site
       of the level's own area gets no group, a group stays inside its
       square, and each group has sites of its own. A square whose free
       sites allow no two-row slot takes the group in four rows.
     - spare check's coverage distance on each level's final layout; the
       placement legality of sign-off

Review of release 2.2
---------------------

The plan of release 2.2 was read against the requirements, the whole plan
and release 2.1's spare mix, reset scheme and register block, with its gate
count and input budget recomputed. Four faults were shown, and the plan was
fixed before any wire was drawn. The function (a flagged beat, a STATUS
read, a CLEAR at the edge of a flagged beat, either reset alone), sketch-only
mode, power cycling, the frozen table's keep list and the mask count were
worked through without a fault. The release 2.2 run record gives the outcome
of each run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The patched RTL has ``keep_error`` in the register block, while the
       layout's flag is a spare ``DFFASRHQNx1`` at the top. Renaming the
       spare would count as a cell removed and one added under
       ``base_layers``, and unpaired, ``done_rdata[4]`` and the flag fail to
       compare.
     - serious
     - The flop keeps its spare name. The sign-off's equivalence pairs the
       two by function; a project equivalence run that needs it gets the
       pairing as a file beside its settings.
     - the equiv and rtl items of ``bioko_dce_2_2``, with the pair named in
       the run record
   * - K2
     - In shift (``scan_mode`` and ``scan_en`` high, ``rst_n`` high) the
       stitched synchronizer flops carry scan data, so a flag reset from the
       synchronizer's output pulses low and is cleared as it shifts. The
       chain flush fails, and equivalence differs from the RTL, whose
       register block takes the bypassed reset.
     - serious
     - RESETN on ``core_rst_n``, the reset of the register block's own
       flops after the scan-mode bypass, taken at a leaf of its buffer tree.
     - scan shift simulation through every chain on release 2.2's final
       netlist; the four-state reset and power-cycle runs on it
   * - K3
     - 0.833 ns less 425 ps and 28 ps leaves out setup and 5% OCV (about
       305 ps of derated path, as for every ingest input), and the spare
       flop's clock arrival in the frozen tree moves setup and hold by its
       difference from the reference register; a flop 30 ps early leaves
       about 275 ps.
     - minor
     - The flop is chosen by its arrival and distance from release 2.1's
       routed top before any wire is drawn (the plan stage's
       ``arrivals.tsv``); hold at FF is met with spare buffers.
     - setup at SS and hold at FF from ``in_tkeep[0]``, ``in_tkeep[15]``
       and ``in_tlast`` in sign-off and flat, listed in the run record
   * - K4
     - Groups hold one NAND2 and one NOR2, no AND or OR, and a flop with
       QN only. The set and next value take five gates and the address-3
       decode with the OR into the read value four more, and the ingest
       pins (north band) and ``done_rdata`` (south-west corner) lie about
       100 um apart.
     - minor
     - Ten gates and the flop with its multiplexer from two groups, one by
       the ingest pins and one by the register block, with a second buffer
       on ``in_tkeep[0]`` for hold and a buffer on the clear strobe between
       the groups.
     - the spare list of release 2.2 with each used spare and its new
       connections; the spare check holding every other spare to release
       2.1's rules

Review of release 2.3
---------------------

The plan of release 2.3 was read against the requirements, the whole plan,
release 2.2's records and the SRAMs' timing views, with its power split, area
room and clock-tree budget recomputed. Three serious and two minor faults
were shown, and the plan was fixed before any RTL was changed. The power
window (506 cycles, set by port events, so kept by RTL that is cycle-exact at
the ports), the locked SRAM budgets, the top's power figure with the
partition counted once, clock-gate test enables in shift, the clamps with
VDD_DE off, spare flops on ``reg_clk`` and the enable rule for paths near
the period were worked through without a fault. The release 2.3 run record
gives the outcome of each run named below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Each SRAM's timing view charges its clock pin 1.345 pJ an edge, about
       3.2 mW a macro at 0.833 ns and 35 mW for all eleven, and sign-off
       adds the locked budget on top of it. With every SRAM clock ungated,
       subtracting the macro figure calls the logic 43 mW, not 78.5 mW, and
       hides the largest saving, about 20 mW from the macros idle in the
       window.
     - serious
     - The target is power_mw with the partition less the 51.4 mW of locked
       budgets (78.5 mW in release 2.2), at least 20% lower, so power_mw at
       most 114.2 mW. Each SRAM gets a clock gate, and the breakdown shows
       the SRAM clock pins apart.
     - the power goal of ``bioko_dce_2_3``; the breakdown of releases 2.2
       and 2.3 in the specification and the run record
   * - W2
     - Flat insertion is 286 to 337 ps against 350 ps, with the latest sinks
       in the partition. Gates as leaves gave 368 ps with slew faults in the
       first partition tree, and the only gate that synthesis maps is
       ICGx1.
     - serious
     - Every clock gate stays above sized leaf buffers. Each SRAM's gate is
       an ICGx3 that takes the place of the macro's own clock buffer, fed
       from the net above the nearest register leaf. A tree change is
       judged by flat insertion, skew and slew.
     - flat insertion, skew and slew of release 2.3's routed levels at SS,
       TT and FF; the clock items of both sign-off runs
   * - W3
     - The outline is fixed and the floorplan check fails above 53%
       synthesized. Release 2.2 sits at 52.9%, so about 135 new clock gates,
       or one 512-bit bus held by AND gates, passes it.
     - serious
     - A measure that adds gates is paid for by one that removes logic, and
       the synthesized area is reported with each measure. The chosen
       measures add eleven gates (3.2 um2).
     - the floorplan check on release 2.3's synthesized netlists; the area
       column of the measures table
   * - W4
     - Synthesis gates every enable of 16 bits or more (408 gates in the
       partition), so those banks' clock power cannot be recovered twice.
     - minor
     - The breakdown splits gated and ungated flops, and the duty of each
       gated bank, before measures are chosen.
     - the breakdown tables in the specification's release 2.3 section
   * - W5
     - No cell changed, paths within 2 ps of release 2.1 and a byte-equal
       partition cannot hold for new base layers.
     - minor
     - Release 2.3's targets name release 2.1's own targets that a new
       layout meets, and drop the metal-only ones.
     - ``bioko_de_2_3``, ``bioko_dce_2_3`` and ``own-checks-2.3``

Review of release 3.0
---------------------

The plan of release 3.0, release 2.3 in a square outline, was read against
the requirements, the whole plan, the grade's locked limits and the kit's
SRAM abstracts, with the outline, the bank block, the partition's size
range, the pin spans, the bump sites and the clock distances recomputed.
Two serious faults and one minor fault were shown, and the plan was fixed.
The partition's width range of 128 to 150 um, the pin spans (147 records
pins in about 14 um of the north band, the partition's 250 west pins in
48 um, the sketch pins), the bump offsets that give the top's VDD four
bumps, and the clock distances (133 to 155 um from the ``clk`` port to the
partition's clock pin and 190 to 211 um from there to its farthest
register, against 122 and 223 um in release 2.3) were worked through
without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The square outline was over the grade's die area, and its limits
       were not locked. 196.56 x 196.56 um is 38,636 um2 against the
       grade's 38,600 um2, and no square on the 0.432 um width grid lies
       between 38,509 um2 (53% of the contents) and 38,600 um2.
     - serious
     - The height is one row less, 727 rows or 196.29 um. The die is
       196.56 x 196.29 um, 38,583 um2, 52.9%, aspect 1.0014. The square
       outline's top limits are locked with both sides, the 38,600 um2
       cap and release 2.3's power target.
     - the die goals of ``bioko_dce_3_0`` (width, height and area); the
       floorplan check's ``aspect`` line, which holds the die to
       196.56 x 196.29 um
   * - Q2
     - Only one partition floorplan fits, and the read-path study would
       have picked one that does not. On the M4 pitch the two bank rows end
       at 176.05 um, so the partition is 176.31 um tall. A band between the
       rows of more than about 4 um pushes the north band below the records
       pins or the top row of bump pads (release 2.3's 26 um band gives
       202 um, taller than the die), while the banks' read pins in their
       lower 37 um would make such a band look shortest. A column east of
       the block puts the partition's clock pin against a macro and sends
       216 nets across 99 um of macros.
     - serious
     - The plan states the floorplan. The bank block stands against the
       east and south edges with the rows 4 um apart, halo to halo. The
       partition's cells fill a west column 29 to 51 um wide and the pair
       channels, and the partition is 176.31 um tall. The bump offset in y
       lies between 34.31 and 38.29 um. The study decides only which
       streams share a row and where the rotators stand.
     - the floorplan check's ``partition_region`` and
       ``macro_orientation`` lines; the placement trial of run 38, with
       the read path's worst slack and the congestion of both row orders
   * - Q3
     - The records clamps fit only one pin layout, which the plan did not
       state. With the east pair filling the partition's north-east corner
       the emitter moves into the column, 99 um or more from the records
       pins. The partition's 149 ``rec_*`` and ``side_done`` pins need
       about 51 um of its north edge with the M5 strap gaps, and pins over
       the east pair would leave their nets 60 to 100 um over macros with
       no repeater.
     - minor
     - The emitter stands at the north end of the column, the partition's
       ``rec_*`` and ``side_done`` pins on its north edge within 70 um of
       its west end, each clamp beside its pin at the top, and the clamped
       nets are buffered through the north band on VDD to the records slice
       by the east-edge pins. In the placement trial of run 38 the emitter
       stands in the north part of the west target pair's channel, under
       those pins.
     - the isolation checks of sign-off; the floorplan check's
       ``partition_pins`` line; flat setup of the records paths, from the
       emitter's flops to the ``rec_*`` ports: in run 41, on the hand-off
       constraints at SS, +129.6 ps from the emitter through the clamps
       to the output slice and +95.8 ps from the slice to the ports

Review of release 4.0
---------------------

The plan of release 4.0, release 2.3 with its buffers in four 256x256
macros, was read against the requirements, the whole plan and the kit's
views of both macros, with the macro area, timing and power tables, the pin
count, the floorplan widths, the read cadence and the power saving
recomputed. The area of one 256x256 against two 256x128, its tables (218 ps
read, 50 ps setup, 1.345 pJ a clock edge), the absence of a write mask, its
523 pins with the read data in the lower 37 um, a pair width of 82.5 um and
a column of 32.9 um, the 6.5 mW saving and the one-row-a-cycle cadence were
worked through without a fault. Five faults were reported. Three were
accepted and the plan was fixed; two were answered without a change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The utilization target had been relaxed to 54%. Release 2.3's
       outline is 38,592.7 um2, so 53% holds 20,454 um2, and release 2.3's
       contents are 20,410 um2. The kept even word alone (128 flops and a
       write select, about 48 um2 or more) gives 53.01%, and a row register
       for each stream about 53.4%.
     - serious
     - The target stays 52% to 53%. The additions are paid for by area
       taken out in release 4.0's own build, and a row register is kept
       only if it is paid for in the same way. Both levels of release 4.0
       are synthesized for area; no row register is kept.
     - the floorplan check's ``utilization`` line on release 4.0's
       synthesized netlists (52.7% in runs 45 and 48)
   * - B2
     - A comparison with release 2.3 cannot pass under resets or sleep. A
       copy whose first forward window straddles two rows in both streams
       leaves one cycle later than in release 2.3. ``rst_n`` at the edge
       where release 2.3 sends its last beat clears that beat in release
       4.0 only, and the record streams differ by one record on correct
       RTL. A sleep request in the up to 128 cycles by which release 4.0
       frees a side later finds release 2.3 idle and release 4.0 busy.
     - serious
     - The comparison runs beat for beat on traffic with ``rec_tready``
       stalls and register accesses, each release on its own handshakes.
       Resets, sleep and wake are applied in it only when both releases
       are idle, and events in flight are left to the locked bench's
       model.
     - ``sim-compare-4.0`` and its fault run (a window half swapped);
       the locked bench on release 4.0's RTL and final netlists
   * - B3
     - The top's configuration had no budget for the new macros. The top's
       power counts the partition's macros, and the grade's top limits
       budget only fakeram_256x128, so the top's power_mw would fail or
       come out 45.6 mW low.
     - not a fault
     - None needed. The grade's top limits budget only the top's own
       SRAMs, and the partition's power, its macro budgets included,
       reaches the top through the partition's own sign-off report, as in
       release 2.3 (69.1 mW with eight budgets of 5.7 mW). The 104.0 mW
       target stands in release 4.0's own top configuration.
     - power_mw of ``bioko_de_4_0`` (with four budgets of 11.4 mW) and of
       ``bioko_dce_4_0`` against 104.0 mW
   * - B4
     - The compare bound did not recompute. Read against the plan's
       earlier figure of 640 cycles a pair, one cycle more for each
       direction gives 768, not 1,280.
     - minor
     - The bound is stated from the specification's own derivation: about
       ``512 + 128 x 5 = 1,150`` cycles a pair becomes about
       ``512 + 128 x 6 = 1,280``, with the literal reads counted with the
       emitter's time as in release 2.3.
     - the specification's compare bound; ``bench_pair_cycles`` at most
       2,150 on the workload; the partition's pair-time bench, with the
       slowest pair's compare time
   * - B5
     - The CI aim had been relaxed to 25 minutes. The requirements set 20
       minutes, and release 3.0's CI took 20.4.
     - minor
     - The aim stays 20 minutes. The earlier releases' rebuild stays in the
       release run, and an excess is recorded as a miss.
     - the CI time of a clean clone on four cores in the run record
