Whole build and sign-off from a clean clone
===========================================

We ran ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` once in a fresh
clone of commit b13e00a with an empty build folder. It synthesized and laid
out both levels, ran the sign-off command whole at the slice and then at the
top, and then the project's own checks. The layouts came out byte for byte
as slice-10 and top-18 (the same ``final.def`` at both levels), so the
layout runs' figures describe this build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record          (slice-signoff-5)
   N/A   record   17 figures were written to runs/signoff.csv, not compared

The top's run (top-signoff-3) passed these checks before this record was
written: lock, size, structure, design, bench (18 of 18), placement,
coverage, crossings (16 of 16), grid, macros, parasitics, electrical (25 of
25), slack (84 of 84), corners, equiv, power, rtl, lvs, gatesim, ir and
routing, and then mutants (8,175 s into the run) and DRC (10,192 s, 410
sampled windows). The constraint audit of the routed top (sdc, exceptions,
clocks, constrained) was still running at SS in func, shift and capture after
more than two hours each, with bist behind them, and levels, goals and
record follow it. The top therefore has no verdict in this record and
``runs/signoff.csv`` has no row for it. The time-out of the audit under
``patience = 3`` is three hours.

The slice's figures equal those of slice-signoff-4: setup +31.0 ps at SS,
hold +11.6 ps at FF in every mode, drop 0.32%, 15.5 mW, mutants 100% and 95%.

Worst paths of the top in top-signoff-3, from the command's reports:

.. code-block:: text

   mode     corner  check  slack (ps)  path
   func     SS      setup       +3.4   u_distributor.g_port[2].u_window.g_run[0].rest[9] -> scan_lockup_16_372
   func     FF      hold        +7.5   fab_fill_tag[6] -> u_xbar.u_fill_router.fill_target[4]
   shift    SS      setup     +281.6   scan_clk -> u_tap_occ.u_scan_clk_sync.meta
   shift    FF      hold        +4.8   scan_in[37] -> u_tap.dr[0]
   capture  SS      setup       +3.4   as func
   capture  FF      hold        +8.6   fab_fill_tag[6] -> u_xbar.u_fill_router.fill_target[4]
   bist     SS      setup       +3.4   as func
   bist     FF      hold        +7.5   as func

Shift hold is +29.9 ps at SS and +19.7 ps at TT. The static drop of the top
is 1.04% on VSS and 0.97% on VDD at the workload's power, fed from the bumps,
so with the slice's 0.32% the two levels reach 1.70% at 1.25 times that
power against 3%. The top's flow reports 5.46% of cell area in hold buffers
and 5.1% SLVT cells (3.5% in the slice, 3.9% over the block).

Own checks
----------

``make signoff`` runs the own checks after the top's sign-off, so they had not
started in this build when the record was written. We ran them on the
identical build of top-18 and slice-10 (same ``final.def`` and netlists) in
another folder:

.. code-block:: text

   XCHECK PASS       48 quads taken, 104 fabric requests, 32 fills, 2235 output samples
   CAPTURE PASS      two pulses in the selected domain only, for each domain
   SCAN PASS         40 chains, 14500 shift cycles, 11 loads checked flop by flop (top)
   SCAN PASS         5 chains, 9201 shift cycles, 10 loads checked flop by flop (slice)
   BIST PASS         all 16 SRAMs pass March C-
   BIST FAIL         SRAM 11 (slice 5, stencil) at address 77, as planted
   flat timing FAIL  top-flat-7: hold -6.8 ps at FF on 11 inputs, -15.3 ps (SS) and
                     -16.7 ps (FF) on 7 scan inputs in shift; setup met; port paths only

``make check-targets`` reads both levels' sign-off reports and had no top
report to read.

What was not run or did not pass
--------------------------------

* Flat timing misses on port paths only (``signoff/pending``), as explained
  in *Bateleur-DSA constraints*, section *Reference of the top's port
  budgets*.
* ``signoff run --release`` was not run at either level.
