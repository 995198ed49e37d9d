Run 01: first placement of both levels
======================================

The first placement of the real RTL at LANES = 8, commit 08bd8db, at the SS
corner with ideal clocks, 28 ps setup uncertainty and 5% derates. The flow
then ran global placement, design repair (slew, capacitance, fanout) and
detailed placement, with no timing repair.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS
     - TNS
   * - ``bioko_de``
     - 13,972
     - +34.9 ps
     - 0
   * - ``bioko_dce``
     - 42,678
     - -219.8 ps
     - -1,965 ps

Worst paths of the top::

  -219.8  13  u_sketch/res_entry[16]/CLK  u_index/lookup_row_valid1/D
  -193.4  13  u_index/pending_sf1[0][3]/CLK  u_index/filing_row_valid1/D
   -76.0  18  u_reset_sync/stage2/CLK  u_index/row_valid1[51]/RESETN
   -57.3  18  u_chunker/s3_first/CLK  u_chunker/chk_b_offset[12]/D

The first path spends about 500 ps in wire and slew buffers between the
sketch unit's result register in the north-west and the index unit's
row-valid select, driven by a single-strength scan flop with a fanout of
nine. The logic itself, a 128-to-1 select, is about 13 levels. The reset
path reaches the index unit's row-valid flops from the synchronizer at the
south-west corner. Both are cases for sizing and buffering on placement
parasitics, which the stage did not do, and for shorter paths in the RTL.

The fix in run 02 adds setup repair to the placement stage of both levels.
The index unit's row-valid select and the chunker's start-offset recurrence
are also taken off their long paths in the RTL, for margin at the clock tree
and routing.
