Slice, first whole sign-off
===========================

We ran the sign-off command whole on the slice at ``COALESCE_ENTRIES`` = 17 and
five chains, built from commit 78ac4d5 with the route stages of that time (no
SRAM clock buffer). The command took 47 minutes on six cores. It passed 24
checks, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings,
structure, clocks, sdc, constrained, exceptions, power, ir, routing and lvs,
and failed four.

.. code-block:: text

   FAIL  drc          3 of 4 items passed
   FAIL  slack        69 of 72 items passed
   FAIL  electrical   24 of 25 items passed
   ERROR record       0 of 1 items passed
   drc | rule/M4.S.2 | 18 of 'Min. horizontal spacing between M4 : 40nm' at (18.83, 100.14) ...
   slack | hold/shift/SS | -0.033296 ns, scan_en to u_mbist.bist_fail_addr[13]$_SDFFE_PP0P_/SE; 1 of 12801 endpoints
   electrical | port_buffers | 50 ports meet logic with no buffer or pad between: bist_done, bist_run, clean, ...
   record | run | runs/signoff.csv has no row for dsa_slice

Causes, as far as read:

* The flow buffers no port, so 50 signal ports drive or load logic directly.
* Hold repair runs with the functional constraints, where ``scan_en`` is held
  by case analysis. Its shift-mode path to a scan enable pin is never seen, and
  misses by 33 ps at SS and 23 ps at FF.
* The M4 spacing faults lie inside the SRAM's own abstract: its VDD and VSS
  straps on M4 start 24 nm from 34 of its edge pins, where the rule asks for
  40 nm. The kit's deck finds 68 such markers on the SRAM cell alone. The
  router added none; sign-off samples part of the die and saw 18.
* ``record`` needs a run with ``--record`` whose figures are committed, which
  waits for a run that passes.

Setup met at every corner and mode (+39.0 ps worst), hold in every mode but
shift. The static drop was 0.32% against the slice's 0.4% share, from a power
of 15.6 mW on the workload's activity. Each of the
four stands in ``signoff/pending`` until a flow change clears it.
