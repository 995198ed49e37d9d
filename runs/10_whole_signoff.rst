Run 10: whole sign-off after the grid, abstract and scan changes
===============================================================

``make signoff THREADS=8`` ran on the layouts of commit 639b056: the
partition with M5 straps at 2.7 um and scan chains that end on an AND2 with
scan_mode and a port buffer, the top with M8 and M9 at 2.0 um on 6.0 um,
bump feed points every 2 um along each strap under a pad, and 51 VSS joints
to the partition. The partition took 8 minutes, the top 15, then the own
checks ran.

Partition
---------

``SIGNOFF OPEN bioko_de``: 27 checks passed, and only ``record`` is open, since
the run was not recorded. ir read 0.30% on both rails (0.4% allowed), structure
passed with scan_mode now read, and the port buffer check passed once the
chain's end gate drove its port through a buffer (a first start of this run,
without that buffer, failed ``port_buffers`` on the eight scan_out ports and
was stopped).

Top
---

``SIGNOFF FAIL bioko_dce``: 24 passed; failed crossings, lvs and electrical;
open ir, levels and record.

.. list-table::
   :header-rows: 1

   * - check
     - line
     - cause
   * - ir
     - ``drop/VDD: 2.7231 %``, ``drop/VSS: 2.8264 %`` (at most 2), at u_index/u_descriptor/u_macro
     - 5.2% and 8.3% before the wider M8 and M9 and the joints; still the
       spreading from four VDD and seven VSS bumps
   * - lvs
     - ``5 shorts: VDD_DE to _1229_, VSS to _1226_ to net375 to net5646, _1083_ to _1207_, ...``
     - the abstract step had split shapes that the abstract merged across
       gaps between pins by track, and gave scan_out[4] a 6 nm slice of a
       VDD_DE via pad (0.44 to 0.544 um); the top's router joined the pins
       there. Extraction for flat timing stopped on the same nets (RCX-0571,
       RCX-0577).
   * - electrical
     - ``slew/func/SS: 100 pins over; worst u_sketch/partial_rest_q[4][1][21]$_DFFE_PP_/SE 0.346 ns (at most 0.32)``
     - the scan_en tree of the rebuilt top; was clean in run 08
   * - crossings
     - ``unlisted/func: 8 crossings ... u_de.scan_out[7] (asynchronous) to scan_out[17]``
     - the partition's view now has an arc from its unclocked scan_mode pin to
       scan_out; listed as static afterwards, with the reason
   * - crossings
     - ``reset/rst_n: reg_rst_n to u_regport.u_host.reg_ack: stage 1 of 2 ...``, ``rst_n reaches u_de.rst_n``
     - the scan_mode bypass of each reset synchronizer lets the raw reset
       reach the flops; not a layout matter
   * - routing
     - passed, no marker and no short
     - 576 end-of-line markers in run 08

Own checks
----------

check-scan traced every chain of the partition and the top's own chains 0
to 9 and shifted them cleanly (the partition alone: 8 chains over 2,048
cycles), but the trace took the top's partition chains 10 to 17 as broken:
the change to the trace that let an end gate's scan_mode input be passed
over also let the clamp's enable trace back to a chain. The trace now
follows an end gate (scan_out_gate_N) by its A input alone. check-flat-timing
and check-clock failed because the top's extraction stopped (see lvs).
check-vt: SLVT 0.00% of 73,464 cells. The four-state runs of the final
netlist passed (``xcheck: PASS``, 1,500 cycles after release; ``power_cycle:
PASS``, VDD_DE off for 5,743 cycles with 6,401 partition signals forced
unknown), and so did the floorplan check. make signoff ended with
``signoff: FAIL: bioko_dce own-checks`` and exit status 2.
