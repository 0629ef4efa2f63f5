Whole build and sign-off, third run
===================================

We ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=--record``
once in a fresh clone of commit 0eafe19 with an empty build folder and an
empty home folder. It synthesized and laid out both levels, ran the sign-off
command whole at the slice and then at the top, and then the project's own
checks. It took 4 h 30 min and exited with 0. The slice came out byte for
byte as slice-10 (``final.def`` md5 786e2ac1...), and the top as top-21
(45a0e7cc...), the same DEF that ``make route-top`` built from the same
sources in a second clone (run record *Top, input hold against the flat
reference*, section *On main: top-21*).

Top-21 differs from top-18, which the second run built, by two changes:

* The scan inputs' crossings into the ring and TAP chains keep a 2,000 ps
  bound and no hold check (commits 60eff01 and 1219828), which the top's
  ``constrained`` check had found unbounded in top-signoff-4.
* The top's input paths are repaired against a minimum input delay 25 ps
  lower in the functional modes, and 50 ps lower for the scan inputs in
  shift (commits dffd1af and 0eafe19), so that they also hold against flat
  timing's reference. The committed budgets are unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record                          (slice-signoff-7)
   SIGNOFF PASS bateleur_dsa: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record                         (top-signoff-5)

The top's checks, with the seconds from the start of its run at which each
reported:

.. code-block:: text

   PASS  crossings    16 of 16     391 s    PASS  electrical   25 of 25   2302 s
   PASS  gatesim      24 of 24    1323 s    PASS  slack        84 of 84   2320 s
   PASS  equiv         6 of 6     1477 s    PASS  lvs           7 of 7    2584 s
   PASS  mutants       2 of 2     2153 s    PASS  ir            2 of 2    3523 s
   PASS  power         5 of 5     2255 s    PASS  drc           3 of 3    5576 s
   PASS  routing       6 of 6    12438 s    PASS  exceptions    3 of 3   13541 s
   PASS  constrained  33 of 33   13541 s    PASS  clocks       38 of 38  13542 s
   PASS  sdc          41 of 41   13545 s    PASS  levels, goals (3 of 3)
   N/A   record       18 figures were written to runs/signoff.csv, not compared

Lock, size, structure, design, bench (18 of 18), placement, coverage, rtl,
grid, macros, parasitics and corners passed as well. The slice's run took
1,763 s and recorded the same 17 figures as slice-signoff-6. The top's run
took 13,545 s (3 h 46 min); its four constraint audits ran side by side,
started 42 to 47 minutes into the run, and took 2 h 10 min (shift) and
2 h 57 min to 2 h 59 min (func, capture, BIST). ``--record`` wrote the top's 18
figures to ``runs/signoff.csv`` for the first time, and they are committed.

Worst paths
-----------

From the command's timing reports at each level:

.. code-block:: text

   slice (slice-signoff-7)
   mode     corner  check  slack (ps)  path
   func     SS      setup      +31.0   g_plane[0].u_sram.u_ram -> u_egress.g_queue[3].word[37]
   func     SS      hold       +30.8   u_coalescer.blocked[5] -> u_coalescer.recent_bank[0][1]
   func     FF      hold       +11.6   u_addr_meta.s2_row_index[10] -> u_ingress.quad_reg[16]
   shift    SS      setup    +4085.1   scan_en -> g_plane[1].u_meta.g_tile[4].u_gate.u_icg
   shift    FF      hold       +11.6   as func
   capture, bist               as func at both corners

   top (top-signoff-5)
   mode     corner  check  slack (ps)  path
   func     SS      setup      +21.4   fab_fill_data[120] -> u_xbar.u_fill_router.fill_half[56]
   func     SS      hold       +25.5   u_xbar.u_fill_router.fill_generation[0] -> u_distributor.g_port[6].u_window.tail[10]
   func     FF      hold        +7.0   the same path
   shift    SS      setup     +439.5   u_tap.tdo -> tdo
   shift    FF      hold        +7.0   as func
   capture  SS      setup      +21.6   fab_fill_data[120] -> u_xbar.u_fill_router.fill_half[56]
   capture  FF      hold        +7.0   as func
   bist     SS      setup      +21.4   as func
   bist     FF      hold        +7.0   as func

In top-signoff-4 the worst hold in shift was +4.8 ps at FF, from
``scan_in[37]`` into the TAP's data register; in top-signoff-5 the worst
hold of every mode is a path inside the top.

Figures
-------

* Static drop at the workload's power (136.99 mW at the top): top 1.044% on
  VSS (7.31 mV, at ``u_slice_6``) and 0.968% on VDD (6.77 mV, at
  ``u_slice_0``); slice 0.316%. The two levels reach 1.701% at 1.25 times that
  power against 3% (``make check-targets``).
* Hold buffers 5.21% of cell area at the top and 1.93% at the slice; SLVT
  6.7% of the top's 74,361 cells, 3.5% of the slice's 29,221, and 4.3% over
  the block's 308,129 (``make check-targets``, from the flow's final reports).
* The top synthesized to 45,993 cells. Its mutants score 96.7% and 100%, and
  its bench covers 99.1% of lines and 97.8% of branches. The floorplan
  check reads 40 chains of 1,204 to 1,207 flops with 80 lockup latches
  placed, and channels of 8.53 um between the slices.
* Layout pictures of top-21 and slice-10 were drawn by ``make
  route-pictures`` into ``runs/bateleur_dsa.png`` and ``runs/dsa_slice.png``;
  those files now hold top-24 and slice-13 (run record *Layout and sign-off of
  the repaired RTL*).

Shift power on this build (``make shift-power``, priced against
top-signoff-5's workload power of 137.0 mW):

.. code-block:: text

   run                 cycle    total  8 slices  a slice  top own  of workload
   shift_typical       10000    31.25     23.45     2.93     7.80        22.8%
   shift_slow          10000    28.09     21.18     2.65     6.92        20.5%
   capture_typical       943   257.25    200.36    25.05    56.89       187.8%
   capture_slow          943   217.57    170.87    21.36    46.70       158.8%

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
   flat timing PASS  top-flat-11: setup +23.4 ps (SS), hold +7.8 ps (FF), every mode
   TARGETS PASS      0 failed

``make signoff`` exited with 0. ``make handoff HANDOFF_RUN=top-signoff-5``
then gathered 83 views of commit 0eafe19 from this build in the same clone,
with its tree restored to the commit (the manifest reads ``clean tree``), and
every mode's written constraints read back on the hand-off netlists with the
same slack.

What was not run
----------------

* ``signoff run --release`` was not part of this target; it is run at each
  level on its own (run record *Release runs*).
* The layout runs repeat exactly at THREADS=8; other thread counts were not
  tried.
