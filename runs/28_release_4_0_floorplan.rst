Run 43: release 4.0, floorplan trials and the partition's first layout
======================================================================

Release 4.0 stands four fakeram7_256x256 macros (33.25 x 84 um, 523 signal
pins on the west edge, read data in the lower 37 um) in release 2.3's
partition box of 197.856 x 114.210 um, with release 2.3's pins copied from
its partition floorplan (Bioko-DCE specification, section Release 4.0, the
buffers in four 256x256 macros). The macros stand in one row on the south
edge as two pairs, the reference pair (``u_ref0``, ``u_ref1``) west of the
target pair (``u_tgt0``, ``u_tgt1``), each with side 0 mirrored west of
side 1 so that both pin edges face the pair's channel. The plan leaves two
things to placement trials: the channel width (12 to 20 um) and the place of
the cell column that the pairs leave, between them or at the west end.

The trials were run in the work tree with ``make ... TRIAL=name
WIDE_CHANNEL_UM=... WIDE_COLUMN=...`` on release 4.0's synthesized netlists
(52.7% of the outline with both levels), copied into each trial folder with
their stamps so that every trial places the same netlists, and
``flow/common/place_trial.tcl`` on the placed partition (ideal clocks, SS,
placement parasitics, then a global route that may overflow). Each
configuration was placed once, and a second run of the 16 um trial gave the
same figures to the picosecond. The target pair stands against the east edge in
every trial, and the macro origins are on the M4 pitch, which makes each
channel up to 0.05 um wider than its setting.

Channel width and column
------------------------

The path groups are those of the compare read path: the macros' read data
into the window registers (``bank_read``), the window registers through the
rotators into ``equal_q`` (``window_compare``), the rotators' byte offsets
``r_q`` and ``t_q`` into ``equal_q`` (``rotate_select``), the target
macros into the literal register and that register into the emitter. The
column of release 2.3 is its placement of eight 256x128 banks, with its own
groups (from the banks and from the window registers to any end).

.. list-table::
   :header-rows: 1

   * - figure
     - 12, middle
     - 14, middle
     - 16, middle
     - 18, middle
     - 20, middle
     - 12, west
     - 16, west
     - release 2.3
   * - channel as placed, column (um)
     - 12.01, 32.8
     - 14.03, 28.8
     - 16.05, 24.7
     - 18.01, 20.8
     - 20.03, 16.8
     - 12.01, 32.8
     - 16.05, 24.7
     - 12.0, none
   * - bank_read (ps)
     - +188.1
     - +296.7
     - +298.3
     - +302.3
     - +264.0
     - +269.9
     - +284.7
     - +245.6
   * - window_compare (ps)
     - +57.0
     - +82.5
     - +105.6
     - +45.1
     - +96.2
     - +91.9
     - -14.2
     - +89.9
   * - rotate_select (ps)
     - +55.2
     - +98.7
     - +89.9
     - +48.0
     - +74.8
     - +81.5
     - +22.3
     - 
   * - literal_read, literal_emit (ps)
     - +365.1, +462.3
     - +368.4, +468.7
     - +375.8, +451.1
     - +367.3, +451.2
     - +373.7, +491.2
     - +344.9, +533.8
     - +372.8, +498.2
     - 
   * - records_out (ps)
     - +99.3
     - +116.5
     - +106.0
     - +92.1
     - +123.4
     - +130.6
     - +92.1
     - +103.4
   * - worst path of the partition (ps)
     - +47.0
     - +39.4
     - +72.0
     - +39.2
     - +50.0
     - +25.9
     - -14.2
     - +16.4
   * - first global route, overflow
     - 22,639 on 11,985 edges
     - 20,386 on 9,378 edges
     - 16,999 on 8,462 edges
     - 15,017 on 8,641 edges
     - 15,843 on 8,922 edges
     - 23,191 on 10,784 edges
     - 17,140 on 7,168 edges
     - 17,803 on 10,033 edges
   * - last round shown (tracks)
     - 17
     - 5
     - 2
     - 1
     - 1
     - 22
     - 4
     - 10
   * - cells and macros over the box
     - 65%
     - 65%
     - 65%
     - 65%
     - 65%
     - 66%
     - 65%
     - 65%

Overflow falls as the channels widen, from 22,639 tracks at 12 um to about
15,000 at 18 and 20 um, and at 12 um the congestion that stays is
horizontal, on M6 over ``u_tgt0``, the only horizontal signal layer above a
macro. There the placer pulled 71 target window registers out of the
channel into the column, so that both target macros' read buses crossed
``u_tgt0`` instead of one window's 256 bits. From 14 um on the window
registers stay in their channels (all but one at 20 um). The compare read path has its most room at
16 um (+298.3 ps into the windows, +105.6 ps from the windows and +89.9 ps
from the byte offsets into ``equal_q``, +72.0 ps on the worst path), against
+89.9 ps and +16.4 ps for release 2.3. The slacks do not follow the width
(``window_compare`` +57.0, +82.5, +105.6, +45.1 and +96.2 ps from 12 to
20 um), so each figure is one placement's and differences of some 30 ps
between trials are not read as a trend. With the column at the west end the
pairing queue fills the column and the compare engine moves into the band,
about 70 to 110 um from the window registers, and at 16 um it misses by
14.2 ps from a reference window to ``equal_q``. The column
stands between the pairs, and the channels are 16 um wide
(``WIDE_CHANNEL_UM=16``, ``WIDE_COLUMN=middle``), which leaves a column of
24.7 um.

In the 16 um placement the reference channel holds 1,981 cells (the 256
reference window registers, 779 other bank cells and 479 of the compare
engine) and the target channel 2,691 (the target window and literal
registers, 1,060 other bank cells, 365 of the compare engine and 475 of the
emitter). The column holds 2,162 compare cells and 1,214 of the pairing
queue below the band, and the band the queue and the emitter. The SRAM gates
stand in the channels beside the clock pins, at 37.9, 48.1, 148.7 and
159.2 um, 85.3 to 86.4 um up.

Grid in the channels
--------------------

Release 2.1's channel straps repeat every 49.44 um, the pitch of 2.3's bank
pairs, and would fall over the wide macros. The partition keeps release 2.3's
north pins, which stand 0.3 um clear of 2.3's M5 straps only, so the 2.06 um
grid keeps its places and each channel end gets a strap pair of its own
where no grid pair stands within 0.5 um of it. Such a pair ends at the top of
the macro row, held there by an M5 obstruction over the band while the grid
is built. In the release layout the west ends lie on grid pairs (37.300 and
148.540 um) and the east ends have pairs of their own (48.900 and
160.164 um), ending at y = 87.5 um. The spare groups are unchanged in number
(36 groups, 612 cells), and the spare check passes after the tree and at the
end (largest distance 17.04 um, share 2.95%).

The partition in the release folder
-----------------------------------

``make GRADE=1200 SPARES=1 POWER=1 BANKS=wide WIDE_CHANNEL_UM=16
WIDE_COLUMN=middle THREADS=8 build/grade_1200_spares_power_wide/bioko_de/final.def``
ran every stage without a failed check::

  wns 3_place: 72.0 ps
  insertion clk: slow   6202   226.6   237.1   250.9   24.3   (4_cts)
  wns 4_cts: 28.6 ps
  [INFO GRT-9038] Overflow of the first routes: 16779 tracks on 8841 gcell edges, 5779 edges short of tracks.
  wns 5_1_global_route: 27.8 ps
  extracted 5_2_route: setup 38.2 ps, hold 2.0 ps
  extracted 5_4_recover: setup 15.2 ps, hold 2.0 ps
  insertion clk: slow   6202   210.5   219.9   229.1   18.6   (final)
  route: 0 router markers in the final check

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - insertion at SS (min, mean, max, skew)
     - release 2.3
   * - placement
     - +72.0 ps
     - 
     - 
     - +16.4 ps
   * - clock tree
     - +28.7 ps
     - +14.3 ps
     - 226.6, 237.1, 250.9, 24.3 ps
     - +27.4 ps, +14.3 ps, 228.8 to 261.2 ps
   * - global route
     - +27.8 ps
     - +10.0 ps
     - 222.8, 230.7, 242.7, 19.9 ps
     - +36.5 ps, +12.9 ps
   * - route, before recovery
     - +38.2 ps
     - +2.0 ps
     - 
     - +38.2 ps, +11.5 ps
   * - final, after recovery
     - +15.2 ps
     - +2.0 ps
     - 210.5, 219.9, 229.1, 18.6 ps
     - +15.1 ps, +11.5 ps, 208.4 to 238.3 ps

The worst setup end is ``u_compare/copy_r[11]`` (+15.2 ps), and
``equal_q[8]`` follows at +15.5 ps. The recovery stage swapped 1,680 cells to
a higher threshold and sized 62 down, and kept its floor of 15 ps. The worst
hold end at FF is ``scan_in[2]`` into the first flop of chain 2,
``u_compare/fwd_room_r[1]`` (+2.0 ps through one buffer), where release 2.3
kept 11.5 ps. The floorplan check with release 4.0's rules passes on this
layout beside release 2.3's top, and its fault test sees the check fail on
each of its eight cases (the bump case needs the bump table and did not
run).

Releases 2.3 and 3.0's partitions, laid out again with these scripts in
folders of their own, came out byte-equal to the hashes of runs 37 and 41
(final DEF and netlist).

What was not checked
--------------------

The top was not laid out on the new partition, so flat timing, the top's
placed utilization and the drop-in check wait for it, and no sign-off ran.
Static IR was not run, so the channel straps' effect is unmeasured. Each
trial is one placement. The grid pair at 35.24 um overlaps the east end of
``u_ref0``'s M4 rails by 0.086 um, too little for a via, and the grid
generator warns of it 110 times. The macro is fed from its other straps. The
routed hold margin of 2.0 ps on ``scan_in[2]`` is below the 4 to 6 ps by
which hold inside a block has read worse flat.
