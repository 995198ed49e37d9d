Run 02: setup repair at placement
=================================

Commit 461885a adds setup repair on placement parasitics to the placement
stage of both levels, after design repair and before detailed placement.
The RTL is that of run 01.

.. list-table::
   :header-rows: 1

   * - level
     - WNS run 01
     - WNS run 02
     - TNS run 02
   * - ``bioko_de``
     - +34.9 ps
     - +65.4 ps
     - 0
   * - ``bioko_dce``
     - -219.8 ps
     - +24.5 ps
     - 0

Repair at the top removed 305 buffers, inserted 88 and resized 7,364
instances, of which 5,398 changed threshold voltage between RVT and LVT. No
SLVT cell is allowed yet. Worst paths of the top after repair::

  24.5  14  u_chunker/s2_first/CLK     u_chunker/s3_hash[152]/D
  24.8  15  u_chunker/hash_sum_q[23]/CLK  u_chunker/s3_hash[28]/D
  28.1  16  u_chunker/s3_hash[140]/CLK  u_sketch/g_feature[5].g_block[1].order_q[0]/D

Both levels meet the placement target (worst slack no worse than -47 ps).
The top's margin of 24.5 ps is thin for the clock tree and routing, so the
RTL changes named in run 01 go ahead.
