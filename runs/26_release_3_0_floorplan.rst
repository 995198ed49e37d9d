Run 38: release 3.0, floorplan and tree trials
==============================================

Release 3.0 is release 2.3 in a square outline of 196.56 x 196.29 um
(Bioko-DCE specification, section Release 3.0, the square outline). The
plan fixes the partition's box (176.31 um tall, 128 to 150 um wide, in the
south-east corner) and its two rows of two bank pairs against the east and
south edges, and leaves two things to placement trials: which word streams
share a row, and where the rotators stand. These trials were run in the
work tree on the synthesized netlists of release 2.3, which the square
build reproduces byte for byte, with ``make ... TRIAL=name`` folders and
``flow/common/place_trial.tcl`` on the placed partition (ideal clocks, SS,
placement parasitics, then a global route that may overflow).

Bank rows
---------

With the rows by stream, the reference pairs stand in the south row and the
target pairs in the north row, so that each rotator reads both of its banks
from one row. With the rows by parity, the even pairs stand south and the
odd pairs north, and each rotator reads one bank from each row. Both trials
used a partition 128.304 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - rows by stream
     - rows by parity
   * - worst path of the partition
     - +53.4 ps (``u_compare/copy_r[12]``)
     - +38.1 ps (``u_compare/fwd_room_r[13]``)
   * - bank read data to the window registers
     - +257.4 ps
     - +267.9 ps
   * - window registers through the rotators to compare
     - +81.2 ps
     - +121.7 ps
   * - emitter to the ``rec_`` and ``side_done`` pins
     - +91.4 ps
     - +66.4 ps
   * - first global route, overflow
     - 31,996 tracks on 10,948 edges
     - 46,870 tracks on 13,081 edges
   * - last round shown
     - 8 tracks
     - 21 tracks

The read path from the banks has about 260 ps to spare either way, so it
does not decide. Rows by parity pull the window registers and the compare
engine to the middle of the column, where both rows' read buses meet,
and route 46% more overflow in the first pass. With the rows by stream the
placer put the reference window registers in the west pair's channel at
the bottom (median at 54.6, 10.9 um), the target window registers in the
east pair's channel at the gap between the rows (104.7, 94.6 um), and the
compare engine with its rotators between the reference row's read pins and
that gap (median 56.1, 68.2 um, y 21.5 to 90.6 um). The emitter stood in
the north part (median y 154.0 um) and the pairing queue in the column.
The rows are by stream, and the rotators stand where the placer put them.

Top placement
-------------

The top was placed on the partition's placed abstract. Its worst path was
+16.1 ps (sketch unit), against +16.8 ps for release 2.3 at the same
stage, and its first global route overflowed 7,370 tracks, down to 15 after
six rounds. The first floorplan put the register port's pins at 52.8 to
60.0 um on the west edge; only two spare groups then lay within 30 um of
them, so two reg_clk spare flops were placed where release 2.3 had four.
The pins were held to 3 to 40 um and the reach widened to 40 um, which
gives four again.

Clock tree
----------

The first full layouts kept release 2.3's trees: LVT buffers and an ICGx1
ahead of the partition's clock pin. The pin is 155 um from the clk port
(122 um in release 2.3), and the ICGx1 at the pin took 82 ps with a 147 ps
edge::

  insertion clk: slow   6069   217.1   231.8   263.5   46.4   (partition, routed)
  arrival final u_de/clk: slow 156.9 ps                     (top, routed)
  insertion clk: slow   6724   333.4   344.9   355.9   22.5   (top, routed)

Flat, that is 333 to 420 ps against the 350 ps target. Three tree-builder
settings were tried on the partition at CTS:

.. list-table::
   :header-rows: 1

   * - setting
     - min, mean, max at SS
     - skew
   * - release 2.3's
     - 230.3, 242.6, 282.2 ps
     - 51.9 ps
   * - ``-max_skew 25``
     - 254.8, 264.2, 283.7 ps
     - 28.8 ps
   * - ``-max_skew 25``, clusters at most 20 um across
     - 235.0, 251.5, 277.0 ps
     - 42.0 ps

None moved the latest sinks (literal data registers at the north end of
the west pair's channel, and a spare flop by the gap between the rows), so
the settings stay as they were. The trees of both levels were built from
SLVT buffers instead, and the partition's gate at the top became an
ICGx5_ASAP7_75t_SL, placed beside the pin as before. The SRAM gates of the
partition moved into the pair channels beside each bank's clock pin, since
release 2.3's place above the macro falls into the halos between the rows
or outside the partition. At CTS the partition then read 173.5, 187.9 and
216.9 ps, and the top's registers 258.3 to 270.7 ps with the partition's
pin at 107.7 ps. The routed figures are in the record of runs 39 and 40.

Index memories
--------------

The floorplan check found the first column of index memories, stacked
under the pairing records' pins, beside none of them but the first bucket
table (the pins took 7.7 um of the edge, the column 57 um). The
partition's pair descriptors and pairing records now have regions of their
own (122 to 140 um and 140 to 174.3 um), the column is centred on their
span, and the descriptor table stands between the bucket tables, whose
reads it follows.

What was not checked
--------------------

The trials judged paths and overflow at placement only. No trial of
another partition width was run: at 128.304 um the top's 5,637 um2 of
synthesized cells fill about 38% of its free rows (about 14,900 um2) and
the partition's 2,727 um2 about 35% of its column and channels (about
7,880 um2), and every wider partition takes rows from the top.
