Run 14: recorded sign-off of the top
====================================

``signoff run signoff/bioko_dce.toml --record`` on the layouts of commit
d03585f, after the partition's SIGNOFF PASS of run 13. The top's ``levels``
check now passes on the partition's run, and the figures are recorded, so
both pending rows went. Three items stay open with their figures::

  SIGNOFF FAIL bioko_dce (not signed off): 25 passed; failed: levels, record;
  open: crossings, ir, electrical
  fail drop/VDD: 2.7286 % (at most 2), 19.1 mV at u_index/u_descriptor/u_macro
  fail drop/VSS: 2.8313 % (at most 2), 19.8 mV at u_index/u_descriptor/u_macro
  fail slew/func/SS: 66 pins over; worst u_sketch/partial_rest_q[2][0][4]/SE 0.3404 ns (at most 0.32)
  fail reset/rst_n: reg_rst_n to u_regport.u_host.reg_ack: stage 1 of 2 ...;
       rst_n reaches u_de.rst_n, which is no flip-flop, and 301 more

``levels`` and ``record`` failed only on their now stale pending rows. With
those gone, the same layouts read SIGNOFF OPEN on IR drop, the scan-enable
slew and the reset crossing. Slack, clocks, routing, DRC, LVS, gate
simulation, equivalence, coverage, mutants and power pass. The next steps are
a denser bump feed or a wider upper grid over the north band for IR, a buffer
tree for scan_en into the sketch unit, and a look at the reset synchronizers'
scan_mode bypass as the crossing check sees it.
