Whole build and sign-off, second run
====================================

We ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``
once in a fresh clone of commit 13638b5 with an empty build folder. It
synthesized and laid out both levels, ran the sign-off command whole at the
slice and then at the top, and then the project's own checks. The layouts
came out byte for byte as slice-10 and top-18 (the same ``final.def`` at
both levels as in the first run, run record *Whole build and sign-off from a
clean clone*), so the layout runs' figures describe this build.

Constraint audit of the routed top
----------------------------------

In the first run the constraint audit of the top (sdc, exceptions, clocks,
constrained) was still running after more than two hours a mode. Its log
showed why. The audit times every port on its own, once before and once
after the exceptions are applied, which is 2,352 path searches a mode for
the top's 1,176 ports. We timed one such search on the routed top at SS in
the sign-off's timer: 3.5 to 5.2 s each, against 125 s for the first full
update. On an idle core that is about three hours a mode, against the
audit's base time-out of 60 minutes. The top's configuration now takes
``patience = 5``, and ``SIGNOFF_JOBS=12`` lets the four modes' audits run side
by side while the layout keeps eight threads.

The four audits started 34 to 37 minutes into the top's run and ran side by
side. Shift finished after 2 h 12 min, and func, capture and BIST after
3 h 14 min to 3 h 18 min, with the machine running other work beside them for
part of that time. The top's whole run took 3 h 55 min (14,080 s).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record                          (slice-signoff-6)
   N/A   record       17 figures were written to runs/signoff.csv, not compared

   FAIL  constrained  30 of 33 items passed, 14076 s     (top-signoff-4)
         fail crossings/func: clk to ring_clk: no bound on the paths to
           u_cfg_ring.g_descriptor[0].g_register[0].g_base.value[15]$_DFF_P_/SI,
           ... and 35 more; clk to tck: no bound on the paths to
           u_tap.dr[0]$_DFFE_PP_/SI, u_tap.dr[63]$_DFFE_PP_/SI
         fail crossings/capture: the same
         fail crossings/bist: the same
   PASS  exceptions   3 of 3     PASS  clocks   38 of 38     PASS  sdc   41 of 41
   PASS  levels       1 of 1     PASS  goals     3 of 3
   SIGNOFF FAIL bateleur_dsa (not signed off): 28 passed; failed: constrained;
         not applicable: frozen, antenna, rebuilt, faults, record

The top's other checks passed as in the first run: lock, size, structure,
design, bench (18 of 18), placement, crossings (16 of 16), coverage, gatesim
(24 of 24), grid, rtl, macros, equiv, parasitics, electrical (25 of 25), slack
(84 of 84), corners, lvs, mutants, ir, drc (3 of 3) and routing (6 of 6).

The failing paths run from ``scan_in`` into the first flop of each chain
that starts in the ring or TAP domain. The scan inputs' budget counts from
the core clock, so in the functional, capture and BIST modes these paths
are crossings from ``clk`` into ``ring_clk`` and ``tck``. The constraints
gave them a false path, which also removed the crossings' ``set_max_delay``.
The early sign-off in CI reads the synthesized top, whose chains are not yet
stitched, so it never saw them. Commit 60eff01 bounds them at 2,000 ps with
``-ignore_clock_latency`` and keeps them free of a hold check, and commit
1219828 applies the bound only to a netlist with scan flops, because the
early audit refused it on the synthesized top as an exception that matches
no path. The bound
counts the core's mean clock arrival at the reference pin (768 ps at SS),
the 380 ps input delay and the shift repair's hold padding. Our own timing
of top-18 with the sign-off's SS and FF extraction meets it by 470.6 ps at
SS and 991.2 ps at FF in all three modes, with the worst setup and hold of
each mode unchanged. The clock-level bound of 943 ps would miss by 586 ps,
because the reference pin's latency counts in the arrival.

With the bound in place of the false path the flow no longer rebuilds
top-18. In a clone of commit 1219828 it built run top-20 (the same layout
as with 60eff01, same ``final.def``), and the early sign-off of the top
passed lock, exceptions (3 of 3), constrained (33 of 33) and sdc (41 of 41):

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS (ps)
     - hold, FF (ps)
     - hold buffers
     - SLVT
     - cells
     - router markers
   * - top-18
     - -0.0
     - +9.7
     - 5.46%
     - 5.1%
     - 74,425
     - 0
   * - top-20
     - +25.4
     - +8.0
     - 4.58%
     - 6.8%
     - 73,097
     - 0

The figures are the flow's final reports. Top-20 has not been through the
sign-off command whole. On top-20 the scan shift of all 40 and 5
chains and both BIST runs pass, and flat timing (run top-flat-10) now meets
hold in the functional, capture and BIST modes but misses it in shift on
scan inputs into ring chains, -27.1 ps at SS on 6 endpoints and -27.5 ps at
FF on 11, the class that run top-19 repairs.

Worst paths of the top in top-signoff-4, from the command's reports (equal to
those of top-signoff-3, on the same layout):

.. code-block:: text

   mode     corner  check  slack (ps)  path
   func     SS      setup       +3.4   u_distributor.g_port[2].u_window.g_run[0].rest[9] -> scan_lockup_16_372
   func     FF      hold        +7.5   fab_fill_tag[6] -> u_xbar.u_fill_router.fill_target[4]
   shift    SS      setup     +281.6   scan_clk -> u_tap_occ.u_scan_clk_sync.meta
   shift    SS      hold       +29.9   u_xbar.g_input[2].u_input.out_data[56] -> u_xbar.mid_base_select[41]
   shift    FF      hold        +4.8   scan_in[37] -> u_tap.dr[0]
   capture  SS      setup       +3.4   as func
   capture  FF      hold        +8.6   fab_fill_tag[6] -> u_xbar.u_fill_router.fill_target[4]
   bist     SS      setup       +3.4   as func
   bist     FF      hold        +7.5   as func

The top's static drop is 1.04% on VSS and 0.97% on VDD at the workload's
power of 136.8 mW, so with the slice's 0.32% the two levels reach 1.70% at
1.25 times that power against 3%. The top's flow reports 5.46% of cell area
in hold buffers and 5.1% SLVT cells (3.5% in the slice, 3.9% over the
block). The top synthesized to 45,993 cells. Its mutants score 96.7% and
100%, and its bench covers 99.1% of lines and 97.8% of branches. The
floorplan check of this build reads 40 chains of 1,204 to 1,207 flops with
80 lockup latches placed, and channels of 8.53 um between the slices.

Shift power on this build (``scripts/shift_power.py`` on the shift
simulation's activity, priced against top-signoff-4's workload power):

.. code-block:: text

   run                 cycle    total  8 slices  a slice  top own  of workload
   shift_typical       10000    31.10     23.46     2.93     7.64        22.7%
   shift_slow          10000    27.86     21.18     2.65     6.68        20.4%
   capture_typical       943   256.47    200.44    25.05    56.04       187.5%
   capture_slow          943   216.60    170.93    21.37    45.67       158.4%

Own checks
----------

``make signoff`` ran the own checks on this build after the top's run:

.. code-block:: text

   XCHECK PASS       48 quads taken, 104 fabric requests, 32 fills, 2235 output samples
   CAPTURE PASS      two pulses in the selected domain only, for each domain
   SCAN PASS         5 chains, 9201 shift cycles, 10 loads checked flop by flop (slice)
   SCAN PASS         40 chains, 14500 shift cycles, 11 loads checked flop by flop (top)
   BIST PASS         all 16 SRAMs pass March C-
   BIST FAIL         SRAM 11 (slice 5, stencil) at address 77, as planted
                     (MBIST_START at 1,193.1 ns; the second status read, ending
                     at 7,713.1 ns, saw the BIST done)
   flat timing FAIL  top-flat-8: hold -6.8 ps at FF on 11 inputs in func, capture
                     and bist; -15.3 ps (SS) and -16.7 ps (FF) on 7 scan inputs
                     in shift; setup met; port paths only
   TARGETS PASS      SLVT 3.5% slice, 5.1% top, 3.9% block; hold buffers 1.93%
                     and 5.46%; drop 1.701% at 1.25 times the workload's power

``make signoff`` therefore exited with a failure, for the top's sign-off and
for flat timing. ``make handoff HANDOFF_RUN=top-signoff-4`` then gathered 83
views of commit 13638b5 from this build's layouts and sign-off results, and
every mode's written constraints read back on the hand-off netlists with the
same slack.

What was not run or did not pass
--------------------------------

* The top has no passing run. The constraint fix has been timed on top-18
  with our own scripts only, and the layout that main now builds, top-20,
  needs a whole run of the sign-off command at the top.
* Flat timing misses on port paths only (``signoff/pending``, and run record
  *Top, input hold against the flat reference* for the fix tried).
* ``signoff run --release`` was not run at either level, so release 1.0 is
  not marked.
* The top's figures were written to ``runs/signoff.csv`` by ``--record`` in
  the run's clone, but we did not commit them, because the run failed and the
  constraint fix changes its exception counts.
