Run 04: partition routing
=========================

The first detailed route of the partition stopped at once::

  [ERROR DRT-0073] No access point for PIN/clk. 1 pins have none. 1 ports lie on no track of their layer.

The clock pin stood at y = 89.000 um, and M4 tracks lie at 0.012 um plus a
multiple of 0.048 um. The floorplan now puts both clock pins (the
partition's and the top's ``clk`` port) on an M4 track.

The second route ended with 87 markers after 14 rounds, every one at the
north edge (y = 114.13 to 114.21 um), between north pins and ``VDD_DE``::

  Cut Spacing   wr_data[21] VDD_DE  (11.275, 114.168) V4
  Corner Spacing  pair_tgt_len[0] VDD_DE  (76.019, 114.168) M4
  Short, Metal Spacing, EOL keep-out at x = 11.2, 16.6, 22.0, 76.0, 140.8 ...

The markers repeat at the 5.4 um pitch of the M5 straps: pins placed beside a
strap meet the via stack that joins the strap to the rail on the north edge.
Pins are now placed after the power grid, with the north edge closed over
each M5 supply strap and 0.3 um either side.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router markers
     - 87 (route stopped)
     - 0
   * - global route overflow over the adjusted capacity
     - 359 tracks
     - 86 tracks, all with free tracks
   * - setup WNS at SS, extracted
     -
     - +52.4 ps
   * - hold WNS at FF / SS, extracted
     -
     - +9.9 / +16.4 ps
   * - insertion at SS, extracted, min / mean / max
     -
     - 206.8 / 218.3 / 228.6 ps (skew 21.8 ps)

Detailed routing takes about 3 s once it closes.
