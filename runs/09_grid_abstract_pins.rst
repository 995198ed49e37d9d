Run 09: partition grid, abstract pins and bump feed points
=========================================================

The last whole runs (07 and 08) left the partition's static IR drop over its
0.4% share, 576 end-of-line keep-out markers at the partition's pins in the
top's routing check, and the top's IR judged without bump feed points. These
were judged with ``--only`` runs of their own, on layouts of this session.

Partition IR
------------

The drop of run 07 sat in the 12 um channels between mirrored banks, where
the side-select multiplexers and the bank clock buffers stand, with the
worst cell at (126.9, 24.6)::

  drop/VDD_DE: 0.92971 % (at most 0.4), 6.51 mV
  drop/VSS: 0.77257 %

The channel's cells sit between 119.6 and 127.6 um, and with M5 straps at
5.4 um only one VDD_DE strap (x = 124.69) met their rails. Its M2 to M5 via
stacks carried up to 65 uA a row and its M5 to M6 bar vias about 0.3 mA
each, which is about 1.3 and 1.8 mV of the 6.5. Halving the M5 pitch to
2.7 um puts three straps of each rail over every channel and twice as many
elsewhere, which divides those terms by about three in the channels and two
in the band above the banks. M6 and M7 stay as they were. The banks' M4
rails now meet six straps a rail each instead of three.

``signoff run signoff/bioko_de.toml --only ir,power,grid --out build/signoff/de_ir``
on the rebuilt partition::

  drop/VDD_DE: 0.29857 % (at most 0.4), 2.09 mV at clkbuf_0_u_banks__1055_ (120.204, 26.73)
  drop/VSS: 0.29886 % (at most 0.4), 2.09 mV

Power was 71.64 mW at the peak window. The partition routed with no marker
and 70.3 ps of setup slack at SS (was 40.9).

Partition pins in the top's abstract
------------------------------------

The abstract is open within 1 um of the partition's edge. The partition's
own wire at each pin, and the pin's own copy, stood there as obstructions of
no net, so the top's wire ending on the pin met an end-of-line keep-out
against them (``Lef58EolKeepOut/M4: 48``, ``M5: 528``). A step after the SS
session now moves every obstruction in that band that touches a signal pin
on its layer, directly or through other such shapes, into that pin. Where
the abstract had merged two pins' wires into one shape across the gap
between them (clk and scan_in[4], rec_tdata[67] and rec_tdata[96], among 10
shapes), each pin takes the part on its own track and the rest stays an
obstruction. 427 shapes moved into 399 pins, and no two pins touch. The
macro track check of the flow now reads a pin's first shape, since the
pin's bounding box took in jogs of the wire.

A first try that gave every shape of a merged group to the first pin it
reached joined rec_tdata[67] and rec_tdata[96], and extraction of the routed
top stopped on it (RCX-0577, two nets touching).

``signoff run signoff/bioko_dce.toml --only ir,power,grid,routing --out build/signoff/dce_route``:
routing passed with no marker (576 before).

Top IR with bump feed points
----------------------------

The floorplan writes the feed points, and signoff/bioko_dce.sources.toml is
the committed copy that the top's configuration includes. The stream targets
stop when the two differ. With one point a strap under each pad, M8 and M9
at 1.6 um on 10.8 um, the same run read::

  drop/VDD: 5.2029 % (at most 2), 36.4 mV at u_index/u_descriptor/u_macro (148.941, 121.344)
  drop/VSS: 8.3416 % (at most 2), 58.4 mV at u_index/u_descriptor/u_macro (148.941, 120.96)

The drop is spread over the whole north band (VDD 13 to 26 mV, VSS 27 to
50 mV in 20 um tiles), so it is the spreading resistance of M8 and M9 from
four VDD and seven VSS bumps, not a local fault. The grid was then changed
to M8 and M9 at their widest, 2.0 um, on 6.0 um (a net covers 33% of each
layer instead of 15%), the points to every 2 um along each strap under the
pad, and the partition's VSS straps joined across its north edge as well as
its west (51 joints, 18 before, since the M9 gap there is 10 um). Run 10
judges that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition IR VDD_DE / VSS
     - 0.93% / 0.77%
     - 0.30% / 0.30%
   * - top router markers at the partition's pins
     - 576
     - 0
   * - top IR VDD / VSS (bump feed points)
     - 9.6% / 44% without sources
     - 5.2% / 8.3% (old M8 and M9)
