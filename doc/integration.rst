Bioko-DCE integration
=====================

Bioko-DCE is hardened as one block, ``bioko_dce``, with the VDD_DE partition
``u_de`` inside it as a hardened block of its own. The chip sees a 1.06 GHz
core clock, an asynchronous register port, two supplies and a common ground,
and the sleep handshake with the power manager. The ports, records and
registers are given in the Bioko-DCE interface, and the structure, floorplan
and budgets in the Bioko-DCE specification. Each figure below names the run
that measured it, as the run records give it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - built by
     - what changed
   * - 1.0
     - ``make signoff`` (run 18 from a clean checkout of commit 85afb5e;
       rebuilt in runs 19 and 21, whose netlists and DEFs are equal)
     - first release
   * - 1.1
     - ``make signoff-eco`` (run 21)
     - a CLEAR keeps the event counted at its own edge, so a counter cleared
       in a cycle that holds its event reads 1 (Bioko-DCE interface, section
       Register port); nothing else
   * - 2.0
     - ``make signoff-2.0`` (run 29 from a clean checkout of commit 27bf352)
     - the 1.2 GHz grade: ``clk`` at 0.833 ns with release 1.1's function,
       outline, pins, supplies and bump map (see Release 2.0 below)
   * - 2.1
     - ``make signoff-2.1`` (run 33 from a clean checkout of commit 93473b1)
     - release 2.0 laid out again with spare groups in both levels, for
       later changes in metal alone (see Release 2.1 below)
   * - 2.2
     - ``make signoff-2.2`` (run 35 from a clean checkout of commit 152fd46)
     - STATUS bit 4, KEEP_ERROR, made in the metal layers of release 2.1's
       top from its spare cells (see Release 2.2 below)
   * - 2.3
     - ``make signoff-2.3`` (run 37 from a clean checkout of commit 3ad6287)
     - release 2.2's function laid out again in both levels for lower
       power, with a clock gate ahead of each SRAM (see Release 2.3 below)

Release 1.1 is a functional ECO of release 1.0's routed top. The RTL change
(the counters' clear in ``bioko_regport_regs``) and the bench's counter model
are patches in ``eco/`` that the build applies to a copy of the sources, so
that release 1.0 still builds from ``rtl/`` and ``tb/`` as it was signed off.
The copy is synthesized with release 1.0's script as the reference netlist.
The cells to change are found from the difference between the two
syntheses: only bit 0 of the four counters takes new logic. Eight cells (an
XOR2 and an OR2 for each counter) are placed in filler sites beside the
counters' flip-flops, six cells of the old logic are removed, and 37 nets are
routed again. No other cell moves, and the clock tree, pins and outline are
those of release 1.0. The partition is release 1.0's, unchanged. A block
integrated with release 1.0 takes release 1.1's views in place of the top's
views, with no change to its floorplan, supplies or constraints.

Release 2.0 is a speed grade of release 1.1, built as new layouts of both
levels from release 1.1's sources, with one RTL change of its own that keeps
every cycle at the ports as it was: ``in_tvalid`` reaches the next-state
logic of seven registers and no register enable (Bioko-DCE specification,
section Release 2.0, the 1.2 GHz grade). The outline, the partition's box,
the pins with their layers and order, the supply pins of the abstract and the
bump map are release 1.1's; the top's sign-off holds its ports, pins, pin
order and outline to release 1.1's routed top, and the drop-in check compares
the abstract and bump map with release 1.1's. A chip built with release 1.1
takes release 2.0's views in place of 1.1's and raises ``clk`` to 1.2 GHz;
its floorplan, supplies, power sequence and port budgets stay as they were.

Release 2.1 is release 2.0 laid out again, with groups of spare cells in
both levels (Bioko-DCE specification, section Release 2.1, spare groups).
Its RTL, function, constraints and targets are release 2.0's. The outline,
the partition's box, the pins with their layers and order, the supply pins
of the abstract and the bump map are release 2.0's: the top's sign-off holds
its ports, pins, pin order and outline to release 2.0's routed top, and the
drop-in check compares the abstract and bump map with release 2.0's. A chip
built with release 2.0 takes release 2.1's views in place of 2.0's, with no
other change. A later functional change can then be made in the metal layers
alone, from the spare list of the hand-off (see Spare cells).

Release 2.2 adds one software-visible bit to release 2.1: KEEP_ERROR, STATUS
bit 4, which flags an ingest beat with ``in_tkeep[0]`` low, or with
``in_tlast`` low and ``in_tkeep[15]`` low (Bioko-DCE interface, sections
Ingest and Register port). It is made in the metal layers of release 2.1's
routed top alone, from spare cells: no cell is added, removed, moved or
resized, M6 to M9 are release 2.1's, and the partition is release 2.1's,
byte for byte. The outline, pins, supply pins and bump map are release
2.1's. A chip built with release 2.1 takes release 2.2's views in place of
2.1's. Its software may read bit 4, which read 0 before. Its timing sees
two inputs newly timed: ``in_tkeep[0]``, which no logic read before, and
``in_tkeep[15]``, which gains the flag as a second endpoint, both with the
ingest's 425 ps budget.

Release 2.3 is release 2.2's function drawn with less power (Bioko-DCE
specification, section Release 2.3, power recovery in the grade). Each SRAM
has a clock gate of its own that opens only in cycles that access it, and
both levels are laid out again, with new base layers. The ports, registers,
records and every cycle at the ports are release 2.2's, which a lockstep
test of the two RTL versions checks on every output port. The outline, the
partition's box, the pins with their layers and order, the supply pins of
the abstract and the bump map are release 2.2's: the top's sign-off holds
its ports, pins, pin order and outline to release 2.2's routed top, and the
drop-in check compares the abstract and bump map with release 2.2's. A chip
built with release 2.2 takes release 2.3's views in place of 2.2's, with no
other change.

Release notes from 1.1 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 0.833 ns (1.2 GHz); ``reg_clk`` and both scan clocks as in 1.1
   * - function, ports, registers, records
     - as in the Bioko-DCE interface
     - unchanged; the locked testbench of 1.1 passes at 0.833 ns
   * - outline, pins, supply pins, bump map
     - 232.416 x 166.050 um
     - equal (drop-in check, run 29); pin shapes equal where they meet the
       outline, while each pin's metal inside the outline follows the new
       routing
   * - threshold voltages
     - RVT and LVT
     - RVT, LVT and SLVT (SLVT on 6.65% of the cells of both levels)
   * - hand-off SDC
     - see Port timing
     - ``clk_period`` 943 becomes 833, and the reference pins of
       ``core_clock`` and ``register_clock`` name other registers (see Port
       timing); budgets, exceptions and modes are unchanged
   * - hand-off UPF
     - power intent of ``constraints/bioko_dce.upf``
     - the same power intent, written against the grade's netlist: one
       isolation strategy for all 156 clamps, since synthesis and layout
       gave every clamp one enable net (``_1236_``), where release 1.1's
       file had a second for the ``rec_tvalid`` clamp; ``-lib_cells``
       names the one clamp cell in the layout, ``AND2x2_ASAP7_75t_R``
   * - netlists, SPEF, Liberty, GDS
     - release 1.1's
     - new, from the grade's layouts (see Hand-off views)
   * - power at TT (sign-off)
     - 113.7 mW for the top with the partition, 70.6 mW for the partition
       (run 21)
     - 129.8 mW and 80.4 mW (run 29), both at 1.2 GHz

Release notes from 2.0 to 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - function, ports, registers, records, ``clk``
     - the 1.2 GHz grade
     - unchanged; the same RTL, constraints and limits
   * - outline, pins, supply pins, bump map
     - 232.416 x 166.050 um
     - equal (drop-in check and frozen table, run 33)
   * - spare cells
     - none
     - 47 groups at the top and 36 in the partition, 17 cells each
       (799 and 612 cells, run 33), listed in ``bioko_dce_spares.tsv``
   * - scan chains
     - 10 chains at the top, 8 in the partition
     - the same chains, with the spare flops stitched in: 94 more flops at
       the top and 72 in the partition
   * - hand-off SDC
     - reference pins of release 2.0's tree
     - the same files with the reference pins of release 2.1's tree (see
       Port timing)
   * - partition grid
     - M5 straps at 2.06 um
     - the same, with a strap pair added at the east end of each bank
       channel; the partition's supply pins on M7 are unchanged
   * - netlists, SPEF, Liberty, GDS, UPF
     - release 2.0's
     - new, from release 2.1's layouts
   * - power at TT (sign-off)
     - 129.8 mW for the top with the partition, 80.4 mW for the partition
     - 129.9 mW and 80.7 mW (run 33)

Release notes from 2.1 to 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 2.2
   * - STATUS (address 3)
     - bits 3 to 0; bit 4 reads 0
     - bit 4 KEEP_ERROR, cleared by ``rst_n`` and by a CLEAR, kept by
       ``reg_rst_n``; other bits unchanged
   * - CLEAR (address 8)
     - clears counters 4 to 7
     - also clears KEEP_ERROR, unless a flagged beat is taken at the same
       edge
   * - ``in_tkeep[0]``
     - read by no logic, no timing arc in the views
     - read by the flag; setup and hold arcs against ``clk`` in the timing
       views, with the ingest's 425 ps budget
   * - ``in_tkeep[15]``, ``in_tlast``, ``in_tvalid``
     - timed to the ingest's registers
     - also timed to the flag, with the same budget
   * - outline, pins, supply pins, bump map, partition
     - release 2.1's
     - unchanged (frozen table and drop-in check, run 35)
   * - spare cells
     - 799 at the top, 612 in the partition, all unused
     - 12 of the top's used by the change (ten gates, one flop and its
       multiplexer), marked in the ``used`` column of
       ``bioko_dce_spares.tsv``; 787 left
   * - netlist, SPEF, Liberty, GDS of the top
     - release 2.1's
     - new, from the change's layout; the partition's views are release
       2.1's
   * - constraints, UPF
     - release 2.1's
     - the same files; the SDC's reference pins are those of release 2.1

Release notes from 2.2 to 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - release 2.3
   * - function, ports, registers, records
     - as in the Bioko-DCE interface, with KEEP_ERROR
     - unchanged; the locked bench of 2.2 passes, and the lockstep test
       finds no difference at any output port
   * - outline, pins, supply pins, bump map
     - release 2.1's
     - unchanged (frozen table and drop-in check, run 37)
   * - power at TT (sign-off's window)
     - 129.9 mW for the top with the partition, 80.7 mW for the partition
       (run 35)
     - 108.3 mW and 69.1 mW (run 37)
   * - SRAM clocks
     - every SRAM clocked in every cycle
     - each SRAM behind an ICGx3 opened by its access decode; ``scan_en``
       runs every SRAM clock in shift, as before
   * - static IR at 1.25 times the peak
     - top VDD 1.56%, VSS 1.36%, VDD_DE 1.26%
     - top VDD 1.01%, VSS 1.13%, VDD_DE 1.08% (run 37)
   * - spare cells
     - 799 at the top (12 used by the change), 612 in the partition
     - 824 at the top, 4 of them reset flops on ``reg_clk`` by the register
       port, and 612 in the partition, all unused; ``bioko_dce_spares.tsv``
       has a ``clock`` column
   * - netlists, SPEF, Liberty, GDS
     - release 2.2's
     - new, from both levels' new layouts
   * - constraints, UPF
     - release 2.2's
     - the same budgets, exceptions, modes and power intent; the hand-off
       SDC's reference pins name other registers of the new layout

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layouts of both levels, which it reads where they lie and never rebuilds, and
``make handoff RELEASE=1.1`` writes release 1.1's into ``build/handoff_1.1``
from the ECO's top and release 1.0's partition. ``make signoff`` and ``make
signoff-eco`` run it after the sign-off of both levels and before the
project's own checks. The target then reads every mode at every corner from the views
alone, in fresh timing sessions with the kit's libraries, and fails on any
warning or error other than a port without an arc in the timing views. Last,
the folder's check compares the views with the netlist (ports, pins, sides,
supply pins, stream size, corners, modes and every name in the UPF).
``make handoff-test`` shows the check failing on copies with one fault each.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - made from
     - state (run 17)
   * - GDS of ``bioko_dce`` with the partition merged
     - ``bioko_dce.gds``
     - the top's stream, into which the flow merged the partition's
     - Built. Its shapes span 0.023 um below and above the outline, within
       the 0.05 um that the check allows; a kit cell's pin text reaches
       0.057 um below.
   * - LEF abstract
     - ``bioko_dce.lef``
     - the routed top, with each pin joined to the top's own wire at the
       edge and the M9 straps as supply pins
     - Built, with 476 signal pins, one for each port bit of the netlist,
       on their edges, and the supply pins of Supplies and bumps.
   * - Liberty at SS, TT and FF
     - ``bioko_dce_ss.lib``, ``bioko_dce_tt.lib``, ``bioko_dce_ff.lib``
     - a timing model of the routed top in the functional mode, with the
       partition by its own view
     - Built, with 476 pins and 915 arcs each. The 19 pins without an arc
       are scan ports or ``in_tkeep[0]``.
   * - final netlists
     - ``bioko_dce.v`` (``u_de`` as an instance of ``bioko_de``),
       ``bioko_de.v``
     - the final netlist of each level
     - Built.
   * - SPEF of both levels per corner
     - ``bioko_dce_ss.spef`` and so on, ``bioko_de_ss.spef`` and so on
     - one extraction of each routed level, written once for each corner,
       since the kit has one set of RC rules
     - Built, with 53,871 nets in the top and 20,877 in the partition.
   * - SDC for each mode
     - ``bioko_dce.func.sdc``, ``bioko_dce.sketch.sdc``,
       ``bioko_dce.shift.sdc``
     - the mode's constraints with every sourced file written in and the
       port budgets against a reference pin (see Port timing)
     - Built. Each mode reads with the views at every corner without a
       message.
   * - UPF matched to the final netlist
     - ``bioko_dce.upf``
     - generated from ``constraints/bioko_dce.upf`` and both final netlists
       (see Power intent)
     - Built, with two isolation strategies: 155 clamps take their enable
       from one net, and the ``rec_tvalid`` clamp from an OR of its own
       that synthesis built with the same inputs. All 474 names are found
       in the netlist.

Release 2.0's folder, ``build/handoff_2.0``, is written by ``make handoff
RELEASE=2.0 GRADE=1200`` from the grade's layouts and holds the same 17
views, built and checked the same way (run 29): a netlist of 52,723
instances, SPEF of 54,357 nets in the top and 20,847 in the partition,
timing views of 476 pins with 917 arcs each (18 pins without an arc: the
scan ports and ``in_tkeep[0]``), the abstract with 476 signal pins on the
same edges and layers (west 225, south 38, east 147, north 66) and the
supply pins of release 1.1 (VDD 38, VDD_DE 32 and VSS 39 shapes on M9), and
a UPF whose 473 names are all found in the netlist. Every mode reads with
the views at every corner without a message; with the views alone, the
worst setup slack of ``func`` at SS is +11.2 ps and the worst hold slack at
FF +11.6 ps.

Release 2.1's folder, ``build/handoff_2.1``, is written by ``make handoff
RELEASE=2.1 GRADE=1200 SPARES=1`` and holds the same 17 views and the spare
list ``bioko_dce_spares.tsv`` (see Spare cells), built and checked the same
way (run 33): a netlist of 54,473 instances, SPEF of 55,540 nets in the top
and 21,132 in the partition, timing views of 476 pins with 919 arcs each,
the abstract with the same 476 signal pins on the same edges and layers and
release 2.0's supply pins, and a UPF whose 473 names are all found in the
netlist. With the views alone, the worst setup slack of ``func`` at SS is
+19.6 ps and the worst hold slack at FF +13.0 ps. The reference pins of the
SDC are ``u_chunker/s1_gear[135]$_DFFE_PP_/CLK`` (``clk``) and
``u_regport/u_host/reg_rdata[2]$_DFFE_PP_/CLK`` (``reg_clk``). The spare
list has 1,411 rows: 799 spares of the top and 612 of the partition.

Release 2.2's folder, ``build/handoff_2.2``, is written by ``make handoff
RELEASE=2.2 GRADE=1200 SPARES=1`` from the change's top and release 2.1's
partition, with the same 17 views and the spare list. Its timing views have
921 arcs each, two more than release 2.1's for the setup and hold of
``in_tkeep[0]``, which the folder's check now holds to have arcs. The spare
list has 1,411 rows and a ``used`` column, which names the function of each
of the 12 spares that the change takes and is empty for the rest. With the
views alone, the worst setup slack of ``func`` at SS is +19.6 ps and the
worst hold slack at FF +13.0 ps, as in release 2.1.

Release 1.1's folder holds the same 17 views, built and checked the same way
(run 21). The top's stream, netlist (52,240 instances), SPEF (53,873 nets)
and timing views (476 pins and 915 arcs each) are new. The abstract, the
three SDC files and the UPF come out byte for byte as release 1.0's, since
the ECO moves no pin, clock or clamp, and all 474 names of the UPF are found
in the new netlist. The partition's netlist and SPEF are release 1.0's.

The SDC files stand alone and need nothing of the sign-off installation. They
hold the top's constraints only, so a flat read of both netlists must derate
the partition's ``fakeram_256x128`` cells by 10% early and late itself, as
the top's SDC does for its own SRAMs (see Estimates).

Spare cells
-----------

Release 2.1 holds groups of spare cells in both levels, for a later change
of function made in the metal layers alone. Every placed cell lies within
20 um of a group of its own level and domain. The groups, their cells and
their ties are given in the Bioko-DCE specification, section Release 2.1,
spare groups. ``bioko_dce_spares.tsv`` in the hand-off lists every spare.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``level``
     - ``bioko_dce`` or ``bioko_de``
   * - ``instance``, ``cell``
     - the instance name in that level's netlist, and its cell
   * - ``kind``
     - ``gate``, ``tie``, ``flop`` or ``mux`` (the reset flop's scan
       multiplexer)
   * - ``x_um``, ``y_um``, ``orient``
     - the cell's origin and orientation in its level's layout
   * - ``domain``
     - VDD (top) or VDD_DE (partition)
   * - ``tie_low``, ``tie_high``
     - the group's tie nets, which hold every spare input
   * - ``chain``, ``position``
     - for a flop, its scan chain and its place counted from ``scan_in``
   * - ``used``
     - release 2.2 only: the function that the change gives the spare, or
       empty for a spare still free

A metal-only change uses the spares as follows.

#. The change is made on release 2.1's routed layouts. It picks spares of the
   level and domain of the logic it changes, in the groups nearest to it.
#. A spare input is taken off its tie net and joined to the new logic. A
   spare output is joined to its new loads. The existing cells whose inputs
   move to the new logic (a scan flop's functional input, say) are
   reconnected in metal, and cells that the change leaves unused stay where
   they are with their inputs tied.
#. A spare flop keeps its clock and its place in the chain, so the clock
   tree's sinks and the chains are unchanged. Its D moves from the low tie to
   the new logic; for the reset flop, the data input of its multiplexer
   moves, and its set or reset may move from the high tie to a reset net of
   the same domain.
#. Only wires and vias change. No cell is added, removed, moved or resized,
   and no filler is replaced.

Release 2.2 is the first such change; the Bioko-DCE specification, section
Release 2.2, lists its spares and every net it changes. It showed two rules
that a later change should keep. The router moves sound wires of other nets
to make way unless their wires are held fixed while it runs, and a changed
net with wire on M6 or above must keep its wires and take only new
branches, or the upper layers change. A change on the register port's host
side needs a flop on ``reg_clk``, and the top has no spare one.

The change's own sign-off configuration freezes the start layout with
``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``. ``cells_added``, ``cells_removed`` and
``cells_moved`` are held at 0, with a ceiling on ``nets_rerouted``. The
existing cells that take new inputs are listed under the frozen table's
``except`` with the reason. It has the grade's limits and targets, like
every release of the grade.

Floorplan and pins
------------------

The block is 232.416 x 166.050 um. The partition stands at its south-east
corner (x = 34.560 um, 197.856 x 114.210 um). Signals are routed on M2 to
M7, and M8 and M9 carry only supply straps. Pin centres as placed:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um, run 17)
   * - ``clk``
     - west
     - M4
     - y = 1.980
   * - ``rst_n``, ``reg_*`` (``reg_clk`` at y = 46.236), ``pm_*``
     - west
     - M4
     - y = 40.092 to 56.028
   * - ``in_*``
     - west
     - M4
     - y = 116.220 to 130.332
   * - ``rec_*``
     - east
     - M4
     - y = 116.220 to 130.236
   * - ``sk_*``
     - north
     - M5
     - x = 107.676 to 116.124
   * - ``scan_*``
     - south
     - M5
     - x = 0.828 to 34.524

Clocks
------

``clk`` runs at 1.06 GHz (0.943 ns) and ``reg_clk`` at 200 MHz,
asynchronous to it. In scan shift both run at 100 MHz. Both enter at the
south-west corner, ``clk`` 2 um above the corner and ``reg_clk`` among the
register port's pins. A normal register access needs no ratio between the
clocks. The ratio that an access cut short by ``reg_rst_n`` needs is derived
in the Bioko-DCE specification, section Clocks and resets, and the specified
clocks meet it. The register port is the only logic on ``reg_clk``.

The insertion delay of ``clk`` is at most 350 ps and its skew at most 80 ps,
measured flat across both levels, so that the front end's registers can be
balanced to the engine. Each arrival is the mean of the early and late
arrival at a register's clock pin, since the derates are symmetric.

.. list-table:: ``clk`` arrival at the registers in the functional mode, flat (run 17)
   :header-rows: 1

   * - corner
     - top registers (ps)
     - partition registers (ps)
     - mean of all (ps)
     - skew (ps)
   * - SS
     - 262.4 to 297.7
     - 301.2 to 330.3
     - 291.7
     - 67.9
   * - TT
     - 202.1 to 225.2
     - 221.6 to 243.2
     - 219.0
     - 41.0
   * - FF
     - 166.3 to 184.7
     - 176.5 to 194.9
     - 178.8
     - 28.6

.. list-table:: Release 2.0: ``clk`` arrival at the registers in the functional mode, flat (run 29)
   :header-rows: 1

   * - corner
     - top registers (ps)
     - partition registers (ps)
     - mean of all (ps)
     - skew (ps)
   * - SS
     - 282.6 to 296.8
     - 308.1 to 331.2
     - 303.2
     - 48.6
   * - TT
     - 217.2 to 229.1
     - 227.2 to 246.6
     - 228.4
     - 29.4
   * - FF
     - 179.9 to 191.8
     - 181.6 to 200.2
     - 186.7
     - 20.3

Port timing
-----------

Each budget is the delay outside the engine, for both inputs and outputs of
its interface, counted from the clock arrival at the reference register:
the register of the top nearest the mean arrival over the top's own
registers (Bioko-DCE specification, section Port-budget reference). Holds
are budgeted at 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - ingest
     - ``in_*``
     - ``clk``
     - 425 ps
   * - records
     - ``rec_*``
     - ``clk``
     - 470 ps
   * - sketch
     - ``sk_*``
     - ``clk``
     - 400 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 2.0 ns
   * - power manager, scan
     - ``pm_sleep_ack``, ``scan_in``, ``scan_out``
     - ``clk``, ``reg_clk`` for chain 9
     - 400 ps

In scan shift every budget is 4 ns against the 10 ns clocks.
``pm_sleep_req``, ``rst_n`` and ``reg_rst_n`` are asynchronous. Their wires
to the synchronizers are bounded to one period of the clock they enter, with
no hold or removal check.

The hand-off SDC writes every budget as ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin`` on the clock pin of one
register of the top, the one whose arrival lies nearest the top's mean at
SS, TT and FF together, and propagates the clocks. This is the reference
that the top's sign-off uses, and ``make signoff`` runs the flat timing of
both netlists with these files. A chip flow that reads it with the
netlists and SPEF therefore counts each budget from that register's
arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
     - run
   * - mean arrival at the top's registers, SS / TT / FF
     - 279.4 / 214.7 / 178.7 ps
     - 79.5 / 55.9 / 43.2 ps
     - 17
   * - farthest port register from that mean, SS
     - 9.5 ps (47.15 ps allowed)
     - 0.7 ps (250 ps allowed)
     - 17
   * - reference pin in the hand-off SDC
     - ``u_sketch/feature_b_q[6][26]$_DFFE_PP_/CLK``
     - ``u_regport/u_host/request_wdata[7]$_DFFE_PP_/CLK``
     - 17
   * - release 2.0: mean arrival at the top's registers, SS / TT / FF
     - 288.8 / 222.6 / 185.3 ps
     - not measured by the own checks
     - 29
   * - release 2.0: reference pin in the hand-off SDC
     - ``u_index/row_valid1[3]$_DFFE_PP_/CLK``
     - ``u_reg_reset_sync/stage2$_DFF_PN0_/CLK``
     - 29
   * - release 2.1: mean arrival at the top's registers, SS / TT / FF
     - 298.4 / 229.4 / 190.7 ps
     - not measured by the own checks
     - 33
   * - release 2.1: reference pin in the hand-off SDC
     - ``u_chunker/s1_gear[135]$_DFFE_PP_/CLK``
     - ``u_regport/u_host/reg_rdata[2]$_DFFE_PP_/CLK``
     - 33

Release 2.0's hand-off SDC differs from release 1.1's in these lines and in
comments only (compared line by line in run 29): ``set clk_period 833`` in
place of 943 in ``func`` and ``sketch`` (``shift`` keeps 100 MHz), and in
all three modes the two reference pins above, which the grade's new clock
tree moves. Neither release sets a clock latency (the clocks are
propagated), and the port budgets, exceptions and case analysis of each
mode are unchanged.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both may be asserted asynchronously, either alone, and are released
inside the engine through synchronizers. Their minimum lengths and what each
clears are given in the Bioko-DCE interface, section Resets. ``pm_sleep_req``
is asynchronous and is synchronized inside. In ``scan_mode`` both resets reach
their flops straight from the ports, and the tester holds them inactive while
it shifts.

Power sequencing
----------------

VDD_DE is an external supply, switched by the board regulator. The power
manager switches it through the four-phase handshake of the Bioko-DCE
interface, section Power handshake:

#. ``pm_sleep_req`` rises only while ``pm_sleep_ack`` is low, and falls only
   while ``pm_sleep_ack`` is high.
#. After ``pm_sleep_ack`` rises, VDD_DE may be switched off. The partition is
   then isolated, in reset and without clock.
#. ``pm_sleep_req`` may fall only when VDD_DE is up and stable. The engine
   then wakes the partition and drops ``pm_sleep_ack``.

A low ``pm_sleep_req`` therefore means that VDD_DE is on. While VDD_DE is
off, ``pm_sleep_req`` must stay high, also through an ``rst_n`` pulse. The
engine leaves every ``rst_n`` asleep with ``pm_sleep_ack`` high, and it wakes
by itself after the reset when ``pm_sleep_req`` is already low.

The acknowledge waits until the pairs in flight have left the records port.
With ``rec_tready`` high this is about one pair time, and a long
``rec_tready`` stall delays it for as long as the stall lasts, so the power
manager must not time out on it. While asleep the engine sketches every chunk
and sends no records. Pairing resumes at the first reference that starts after
``pm_sleep_ack`` falls.

Front end
---------

The deduplication front end feeds the ingest port and must keep to these
rules:

* Every beat of a chunk but the last carries 16 bytes (``in_tkeep`` all ones).
  The last carries 1 to 16 bytes with ``in_tkeep`` ones from bit 0 upwards.
  Any other ``in_tkeep`` makes the records unspecified.
* ``in_tuser`` is high on every beat of a reference and low on every beat of a
  target. A target is paired only with the reference sent immediately before
  it.
* After ``rst_n`` the engine buffers nothing until it has accepted a beat with
  ``in_tlast``. A chunk that a reset interrupted must be resent from its first
  byte, and the first chunk after every ``rst_n`` is only sketched.
* A chunk longer than 8,192 bytes is split, and each piece is a chunk of its
  own (counted in SPLITS).

The receiver on the records port gets one packet per buffered target, in
target order. A packet that ``rst_n`` cuts ends without ``rec_tlast`` and must
be dropped. A stall on ``rec_tready`` holds back the buffer sides and then
ingest.

Sketch port
-----------

The similarity index takes one 64-bit word per sub-chunk. With ``sk_ready``
high, the word of a sub-chunk is offered at most 10 cycles after the beat that
holds its last byte is accepted, which fits the index's fixed slot. A word
that arrives while the port is stalled waits in a queue of 16 behind the
``sk_data`` register. From then on the engine takes no new lane group until
the queue has drained, so ``in_tready`` falls within a few cycles, and the
words of groups accepted afterwards meet the 10-cycle bound again. The sketch
port runs in every power state.

Two engines per controller
--------------------------

The controller holds two instances of ``bioko_dce``. Each is independent: it
has its own ports, registers, target numbers, sleep handshake and sketch
stream, and the two share no logic or state. Both may take ``clk`` and
``reg_clk`` from the same sources. If one board regulator output feeds the
VDD_DE of both, the power manager switches it off only when both
acknowledges are high, and drops both requests only after it is stable again.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - supplies
     - switched
   * - VDD
     - everything outside the partition, the clamps and the records stage
       included
     - no
   * - VDD_DE
     - the partition: buffers, pairing queue, compare engine, emitter
     - by the board regulator
   * - VSS
     - common ground of both
     - no

Both supplies are at the same voltage, so no level shifter stands between
them, and the die holds no power switch. The supply pins of the abstract are
the M9 straps, 2.0 um wide and running north to south. VDD and VSS alternate
3.0 um apart, so each net repeats every 6.0 um, and over the partition
VDD_DE takes the place of VDD.

.. list-table:: Supply pins of the abstract (run 17)
   :header-rows: 1

   * - net
     - layer
     - shapes
   * - VDD
     - M9
     - 38
   * - VDD_DE
     - M9
     - 32
   * - VSS
     - M9
     - 39

The chip must place its bumps on the map below. The bumps stand on a 50 um
pitch over the whole die, from 25 um off the south-west corner, with 16 um
pads. Power and ground alternate, and a power bump over the partition carries
VDD_DE, elsewhere VDD. The map is generated by ``flow/common/bumps.tcl`` from
the top's floorplan into ``build/bioko_dce/bumps.tsv``, which also lists the
points at which each bump feeds the M9 straps of its net under its pad. The
sign-off's IR analysis takes its sources from the same points.

.. list-table:: Bump map, centres from the south-west corner (run 17)
   :header-rows: 1

   * - bump
     - net
     - x (um)
     - y (um)
   * - r0c0
     - VDD
     - 25
     - 25
   * - r0c1
     - VSS
     - 75
     - 25
   * - r0c2
     - VDD_DE
     - 125
     - 25
   * - r0c3
     - VSS
     - 175
     - 25
   * - r0c4
     - VDD_DE
     - 225
     - 25
   * - r1c0
     - VSS
     - 25
     - 75
   * - r1c1
     - VDD_DE
     - 75
     - 75
   * - r1c2
     - VSS
     - 125
     - 75
   * - r1c3
     - VDD_DE
     - 175
     - 75
   * - r1c4
     - VSS
     - 225
     - 75
   * - r2c0
     - VDD
     - 25
     - 125
   * - r2c1
     - VSS
     - 75
     - 125
   * - r2c2
     - VDD
     - 125
     - 125
   * - r2c3
     - VSS
     - 175
     - 125
   * - r2c4
     - VDD
     - 225
     - 125

The static IR drop inside the block is budgeted at 2.4% at peak power, 2.0%
at the top and 0.4% in the partition. Package and board drops come on top of
it.

Estimates
---------

The kit's SRAMs (``fakeram_256x128`` in the partition, ``fakeram7_128x64``
and ``fakeram7_64x28`` at the top) have typical Liberty views only. Each
level's constraints derate the cell delays of its own SRAMs by 10% early and
late at every corner, so the slack of every path through an SRAM is an
estimate. Their power comes from those views and the requirements' budget
(5 mW per 256x128, 2 mW per 128x64 and 1 mW for the 64x28), so the power and
IR figures below are estimates too. Power is taken at TT over the window in
which compare is busy every cycle, and IR drop at 1.25 times that power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - power of the block, partition included
     - 113.7 mW
     -
     - 17
   * - power of the partition
     - 70.6 mW
     -
     - 17
   * - IR drop at the top, VDD
     - 1.36%, 9.5 mV at the descriptor table
     - 2.0%
     - 17
   * - IR drop at the top, VSS
     - 1.21%, 8.5 mV at the descriptor table
     - 2.0%
     - 17
   * - IR drop at the top, VDD_DE from the bumps to the partition's pins
     - 1.11%
     - 2.0%
     - 17
   * - IR drop in the partition, VDD_DE / VSS
     - 0.21% / 0.21%
     - 0.4%
     - 17

The drop of the release run over the top is drawn in
``doc/images/bioko_dce_ir_VDD.png`` and ``doc/images/bioko_dce_ir_VSS.png``
(``make ir-pictures``, white for no drop and black at the top's 2.0%, the
bumps of the net in blue).

Power intent
------------

``constraints/bioko_dce.upf`` declares the supply ports VDD, VDD_DE and VSS,
the domains PD_TOP (the top, VDD) and PD_DE (``u_de``, VDD_DE), and the
supply states awake (both on) and asleep (VDD_DE off). It declares no level
shifters and no retention. Isolation clamps every output of PD_DE to 0 at the
parent. The clamps are the 156 AND2 gates written in the RTL, listed by
instance with the partition port that each one isolates, so that no tool
adds clamps of its own. That file names the clamps by their RTL paths and the
isolation signal ``u_power/iso_en``, and the final netlist keeps neither.

The hand-off UPF is therefore generated from it and both final netlists by
``scripts/write_handoff_upf.py``. It names every clamp as the netlist does,
groups the clamps by the net that reaches their enables through buffers and
inverters, and writes one isolation strategy for each group, with that net
as its isolation signal, its sense, and the partition ports that its clamps
isolate. It lists the AND2 cells that the clamps use in the layout. On the
release netlist there are two strategies: 155 clamps on one net, and the
``rec_tvalid`` clamp on an OR of its own that synthesis built with the same
inputs. The writer stops when a partition output has no clamp or two, or
when a name is missing from the netlist.

No tool on this machine reads the UPF. OpenROAD's ``read_upf`` stops at its
first command, and the router's at the isolation strategy (see the Tools
notes, section Hand-off views). Its names are checked against the netlist by
the hand-off check. The isolation itself is checked by the four-state
power-cycle simulation, which forces the partition unknown while VDD_DE is
off and checks that no unknown reaches the always-on logic or the ports (the
``sim-power-cycle`` rule, on the RTL or on a netlist pair).
