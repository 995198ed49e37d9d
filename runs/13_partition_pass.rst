Run 13: partition signed off
============================

The whole sign-off of the partition on the same layouts as run 12 (commit
d03585f), with the stale ``record`` row gone from the pending list and the
recorded figures of run 12 in ``runs/signoff.csv``::

  SIGNOFF PASS bioko_de: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup slack +23.4 ps and hold slack +1.6 ps over both modes and every
corner, 70.65 mW over the compare-busy window, and the figures within 2% of
the record. This is the run that the top's ``levels`` check reads.
