Release runs
============

``signoff run signoff/NAME.toml --release`` applies the release bars: no
item may be open, and the main figures are compared with
``runs/signoff.csv``. It can't be combined with ``--record``, so it is a
whole run of its own after the recording run.

Slice (slice-release-1)
-----------------------

Run in a clean clone of commit 3acfe56, which holds both levels' recorded
figures, on the build of run record *Whole build and sign-off, third run*
(slice-10, built from commit 0eafe19; the slice's sources are the same in
both commits), with ``-j 8`` and its own output folder. It took 2,377 s.

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS dsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults

Every other check passed as in slice-signoff-7, with the same figures
(setup +31.0 ps at SS, hold +11.6 ps at FF, drop 0.316%).

Top
---

Not run. The top's whole run takes about 3 h 46 min (top-signoff-5), and
the release run of the top is still to be made on the same build.
