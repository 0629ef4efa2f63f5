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

Top (top-release-1)
-------------------

Run in a clean clone of commit b0950ea, whose recorded figures are those of
commit 3acfe56. ``make synth-slice synth-sdc route-slice`` and ``make
synth-top route-top`` with ``THREADS=8`` built both levels into an empty
build folder in 7 min 30 s, and the two ``final.def`` came out byte for byte
as slice-10 and top-21 of run record *Whole build and sign-off, third run*
(MD5 786e2ac1ccb93d3f3f0599e014822704 and 45a0e7ccbda66c2c8da10f864997fe00).
The top's release run followed at once, with ``-j 12`` and its own output
folder; no run of the slice had been made in that build folder. It took
10,202 s (2 h 50 min) and failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail dsa_slice: no run of its own has judged this GDS
   FAIL  record       19 of 20 items passed
           fail power_mw: 13.068, recorded as 136.99 (within 2.74)
   SIGNOFF FAIL bateleur_dsa (not signed off): 28 passed; failed: levels,
         record; not applicable: frozen, antenna, rebuilt, faults

Both failures have one cause. The top's ``levels`` check looks for a passing
run of the slice on the same GDS under ``build/signoff``, and the top's
power counts each slice with that run's power (``signoff help levels``). In
``make signoff`` the slice's run comes first; here it had not been made, so
``levels`` found none and the power held the top's own cells alone:
13.07 mW against 136.99 mW recorded, which with the slice's 15.5 mW a copy
(slice-signoff-7) is the eight slices' 124 mW. Every other check passed, 28
in all, with the figures of top-signoff-5: setup +21.4 ps at SS, hold
+7.0 ps at FF, electrical 25 of 25, slack 84 of 84, drc 3 of 3 on 410
sampled windows, and the four constraint audits (constrained 33 of 33,
exceptions 3 of 3, clocks 38 of 38, sdc 41 of 41).

In the same build folder the slice's release run was then made into its
default folder (slice-release-2, ``-j 14``, 1,225 s): ``SIGNOFF PASS
dsa_slice``, 29 passed, record 19 of 19, setup +31.0 ps at SS, hold
+11.6 ps at FF, power 15.49 mW. After it, the top's ``levels`` and
``power`` alone (``--only levels,power`` into a folder of its own, which is
no sign-off) passed: ``levels`` read ``build/signoff/dsa_slice/report.json
says PASS``, and the power came to 136.99 mW with the note ``each dsa_slice
counts with the 15.49 mW of its own run``, the recorded figure. The top's
whole release run was not made again: it takes about three hours.

``make release`` now runs the slice's release run into its default folder
before the top's, on one build.

Release 1.0 (slice-release-3, top-release-2)
--------------------------------------------

``make release THREADS=8 SIGNOFF_JOBS=12`` ran whole in a clean clone of
commit 0887158 with an empty build folder, and exited 0 after
4 h 33 min (16,364 s wall clock, measured by ``/usr/bin/time``). The two
builds took 12 min, and both ``final.def`` came out byte for byte as
slice-10 and top-21 (the MD5 sums above).

The slice's release run (slice-release-3, 1,732 s) passed with the figures
of slice-signoff-7:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS dsa_slice: 29 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults

Setup +31.0 ps at SS and hold +11.6 ps at FF in every mode, power 15.49 mW,
drop 0.316%, mutants 100% and 95%, ``release`` true in its report.

The top's release run followed in the same build folder (top-release-2,
13,886 s):

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS bateleur_dsa: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults

Its figures are those of top-signoff-5: setup +21.4 ps at SS, hold +7.0 ps
at FF, power 136.99 mW (``each dsa_slice counts with the 15.49 mW of its own
run``), drop 1.044%, electrical 25 of 25, slack 84 of 84, drc 3 of 3 on 410
sampled windows with no judged marker, routing 6 of 6, constrained 33 of
33, exceptions 3 of 3, clocks 38 of 38, sdc 41 of 41, mutants 96.7% and
100%, coverage 99.1% of lines and 97.8% of branches. Its report says
``release`` true with no check left unrun. Mutant 25 survives as before
(*Bateleur-DSA verification*).

The top's run took 3,684 s longer than top-release-1. Its ``routing``
check ended at 13,738 s against 9,905 s there, and its four constraint
audits, run side by side, at 13,880 s against 10,185 s; the cause of the
slower audits was not looked into.
