Run 12: recorded sign-off of the partition
==========================================

``signoff run signoff/bioko_de.toml --record`` on the layouts of commit
d03585f, with the frozen RTL of commit 2f1efa3. Every check of the partition
passed, in both of its modes and at every corner. The only failure was the
pending row of ``record`` itself, which the recorded figures make stale, so the
row went with them (``runs/signoff.csv``)::

  SIGNOFF FAIL bioko_de (not signed off): 27 passed; failed: record
  fail pending/*: nothing fails under the pending row bioko_de:record: remove the row
  figures: bench_pair_cycles=2048 synth_cells=13982 core_area_um2=22597
  cell_area_um2=3685.1 power_mw=70.65 setup_slack_ns=0.023362 hold_slack_ns=0.001562

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 12
   * - IR drop VDD_DE, VSS
     - 0.93%, 0.77%
     - passes (0.30%, 0.30% in run 09)
   * - unbuffered inputs
     - 4
     - 0
   * - setup slack, hold slack
     - +96.4 ps, +7.6 ps
     - +23.4 ps, +1.6 ps

The hold margin of 1.6 ps is small; it is the worst of the extracted FF
corner and leaves little room for a later ECO. The next whole run of the
partition, without the stale row, is the one the top's ``levels`` check reads.
