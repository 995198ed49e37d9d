Run 06: last router markers and the flat insertion
==================================================

Run 05 left four router markers at the top, all at the partition's west
pins, where the top's wire into a pin met the partition's own via onto the
neighbouring pin two M4 tracks away::

  Metal Spacing        _1231_  u_de  (34.560, 90.792) M4
  Lef58SpacingEndOfLine _1227_ u_de  (34.596, 91.229) M3

The partition's pins are now placed four tracks (0.192 um) apart. The
north edge holds about 400 pins over 198 um less the strap exclusions, so
the wider spacing fits.

A change of the partition's RTL in the working tree at that time put its
insertion at 226.4 to 253.5 ps and the partition pin at 108.9 ps, for a flat
estimate of up to 362 ps at SS. Two changes brought it back:

- leaf clusters of 30 sinks with BUFx24 allowed in the partition (the best
  of four trials on placement wires: 250 ps mean, 269 ps at most, against
  255 to 269 ps mean for the others);
- the top's clock gate of the partition (``u_de_clock_gate``) moved beside
  the partition's clock pin before the tree, so that the weak ICGx1 drives a
  short wire and the tree's trunk carries the 120 um from the ``clk`` port.

.. list-table::
   :header-rows: 1

   * - figure (SS, extracted)
     - run 05 flow on the new RTL
     - run 06
   * - router markers, top / partition
     - 4 / 0
     - 0 / 0
   * - ``u_de/clk`` arrival
     - 108.9 ps
     - 91.7 ps
   * - partition registers, min / mean / max
     - 226.4 / 242.4 / 253.5 ps
     - 221.7 / 231.2 / 253.8 ps
   * - top registers, min / mean / max
     - 323.7 / 329.9 / 335.6 ps
     - 297.8 / 302.6 / 311.1 ps
   * - flat estimate, partition registers
     - 335.3 to 362.4 ps
     - 313.4 to 345.5 ps
   * - flat skew estimate
     - 38.7 ps
     - 47.7 ps
   * - setup WNS top / partition
     - +15.6 / +93.6 ps
     - +24.2 / +96.4 ps
   * - hold WNS at FF top / partition
     - +13.6 / +11.7 ps
     - +14.8 / +7.6 ps

The flat figures add the top's arrival at the partition's pin to the
partition's own insertion, from two sessions; the project's flat check
measures them on both netlists together. The margin to 350 ps is 4.5 ps, and
the latest registers are the partition's buffer windows behind their clock
gate (``u_banks/tgt_window``), whose gate drives a two-level subtree. Clock
tree, global route and detailed route take 1 to 8 s each at either level.
