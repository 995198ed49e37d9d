Bioko-DCE integration
=====================

Bioko-DCE is hardened as one block, ``bioko_dce``, with the VDD_DE partition
``u_de`` inside it. The chip sees one clock domain at 1.06 GHz, an
asynchronous register port, two supplies and a common ground, and the sleep
handshake with the power manager. The ports, records and registers are given
in the Bioko-DCE interface, and the structure, floorplan and budgets in the
Bioko-DCE specification.

Hand-off views
--------------

The Makefile builds each level through placement (``make place``), the
partition's abstract and timing views for the top (``make abstract``) and
pictures of the floorplan and placement (``make pictures``). Clock tree
synthesis, routing, extraction and the GDS merge are not written yet, so no
hand-off view of the finished block exists. ``make signoff`` stops with a
message that says so.

.. list-table::
   :header-rows: 1

   * - view
     - where it comes from
     - state
   * - GDS of ``bioko_dce`` with the partition merged
     - no target
     - not built, the flow stops after placement
   * - LEF abstract of ``bioko_dce``
     - no target
     - not built; only the partition's abstract for the top exists
       (``build/bioko_de/abstract/bioko_de.lef``)
   * - Liberty per corner of ``bioko_dce``
     - no target
     - not built; the partition has SS and FF views for the top
       (``bioko_de_ss.lib``, ``bioko_de_ff.lib``), taken from its placement
       with estimated wires, and no typical view
   * - final netlist
     - no target
     - not built; the synthesized and placed netlists of each level are
       ``build/LEVEL/1_synth.v`` and ``build/LEVEL/3_place.v``
   * - power intent
     - ``constraints/bioko_dce.upf``
     - in the repository (see Power intent)
   * - constraints per mode
     - ``constraints/bioko_dce.func.sdc``, ``bioko_dce.sketch.sdc``,
       ``bioko_dce.shift.sdc``
     - in the repository; each sets its mode's values and sources
       ``bioko_dce.sdc``, and the two functional modes also
       ``bioko_dce.async.sdc``
   * - parasitics (SPEF)
     - no target
     - not built, nothing is routed

The constraint files count the port budgets from the mean clock arrival at the
registers through ``at_mean_arrival``, which ``bioko_dce.sdc`` and
``bioko_de.sdc`` take from the installed sign-off command's SDC helper. A chip
flow without that installation cannot read them as they stand. The hand-off
SDC must carry the resolved input and output delays instead.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz (0.943 ns) and ``reg_clk`` at 200 MHz, asynchronous
to it. ``clk`` must run at least 2.5 times as fast as ``reg_clk``, which covers an access cut short by ``reg_rst_n``. In scan
shift both run at 100 MHz. The clock enters at the block's south-west corner.
The engine's insertion delay is at most 350 ps and its skew at most 80 ps, so
the front end's registers can be balanced to it. The register port is the only
logic on ``reg_clk``.

The port budgets are the delay outside the engine, counted from the mean clock
arrival at the engine's registers, for both inputs and outputs of each
interface.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget
   * - ingest
     - ``in_*``
     - 425 ps
   * - records
     - ``rec_*``
     - 470 ps
   * - sketch
     - ``sk_*``
     - 400 ps
   * - register port
     - ``reg_*``
     - 2.0 ns

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both may be asserted asynchronously and are released inside the engine through
synchronizers. ``rst_n`` must be held for at least 16 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Either may be asserted alone.
``in_tready`` stays low while ``rst_n`` is asserted and for two cycles after,
and no port accepts a transfer while the logic behind it is in reset.
``pm_sleep_req`` is asynchronous and is synchronized inside. In ``scan_mode``
both resets reach their flops straight from the ports.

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
them, and the die holds no power switch. Bumps are on a 50 um pitch over the
whole die, starting 25 um from the south-west corner, power and ground
alternating. A power bump over the partition carries VDD_DE, elsewhere VDD.
The flow lists every bump with its net and its feed points in
``build/bioko_dce/bumps.tsv``. The static IR drop inside the block is budgeted
at 2.4% at peak power (2.0% at the top, 0.4% in the partition). Package and
board drops come on top of it.

Power intent
------------

``constraints/bioko_dce.upf`` declares the supply ports VDD, VDD_DE and VSS,
the domains PD_TOP (the top, VDD) and PD_DE (``u_de``, VDD_DE), and the
supply states awake (both on) and asleep (VDD_DE off). It declares no level
shifters and no retention. Isolation clamps every output of PD_DE to 0 at the
parent, enabled by ``u_power/iso_en`` (active high). The clamps are the 156
AND2 gates written in the RTL, listed by instance with the partition port each
one isolates, so that no tool adds clamps of its own.

The power intent has only been parsed as Tcl. OpenROAD's ``read_upf`` cannot
read it and stops at its first command (``upf_version``), so no tool has
checked it against the netlist. The isolation itself is checked by the
four-state power-cycle simulation, which forces the partition unknown while
VDD_DE is off and checks that no unknown reaches the always-on logic or the
ports (the ``sim-power-cycle`` rule, on the RTL or on a netlist pair). A chip flow
that reads the UPF must find the clamp instances under their RTL paths
(``u_clamp_rec_tdata/g_bit[0]/u_clamp`` and so on), which synthesis keeps.
