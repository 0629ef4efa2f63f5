Layout and sign-off of the repaired RTL
=======================================

The RTL repairs of commit cf04358 (a commit withdrawn during the flush, the
ring's commit state without ``ring_clk``, the refusal after a commit or a
reload, two fills for one slot, a write at the start of a reload) change logic
in ``meta_cache`` (inside each slice) and in ``commit_ctrl``, ``cfg_ring`` and
``fill_router`` (in the top). Both levels were laid out again from the new
RTL; no ECO was made on the databases of slice-10 and top-21. Each repair's
bench case and its first failure on the RTL of commit 04092fc are in
*Bateleur-DSA verification*, section *Cases for the RTL repairs*.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - slice-11 (scratch)
     - repaired RTL, in which the SRAM port's selects used the granted scan
       terms; outline derived from the netlist as before
     - the row choice tipped by 5.5 um2 to a core of 76.90 x 120.96 um,
       against the frozen 71.388 x 118.800
   * - top-22 (scratch)
     - top around slice-11
     - stopped at global route, setup -75.1 ps at SS against the stage's
       floor of -47 ps, on a path whose capture clock through the BIST
       result's clock gate came about 100 ps early
   * - slice-12 (scratch)
     - ``CORE_SIZE`` holds the core at slice-10's 71.388 x 118.800 um
     - routed, setup +8.0 ps (SS), hold +9.9 ps (FF), against +23.4 and
       +11.5 for slice-10
   * - top-23 (scratch)
     - top around slice-12, with the new ECO stage (``flow/eco.tcl``)
     - detailed route -0.5 ps at SS; the ECO stage resized 43 cells and
       routed 102 nets again with no marker, to +0.5 ps (SS) and hold +4.2
       ps (FF); 75,001 cells, hold buffers 5.80% of cell area, SLVT 6.9%
   * - top-flat-12
     - flat timing of top-23 with slice-12
     - setup -8.1 ps at SS in func, capture and BIST on two endpoints,
       ``fab_req_data[105]`` and ``[106]``; a slice's own path from
       ``g_plane[1].u_meta.g_tile[0].key[7]`` to the SRAM's write data read
       -4.5 ps flat in ``u_slice_3``
   * - slice-13
     - the SRAM port's selects take the state-only scan terms again (the
       scan is last in the port's order, so this is the same function), as
       committed at cf04358
     - routed, setup +20.2 ps (SS), hold +9.7 ps (FF), 29,578 cells
   * - top-24
     - top around slice-13; setup repair sees the fabric request outputs'
       maximum delay 20 ps above the budget (``FABRIC_OUTPUT_MARGIN``)
     - detailed route -5.7 ps at SS; the ECO stage resized 157 cells and
       routed 355 nets again with no marker and no antenna, to +6.4 ps (SS)
       and hold +7.0 ps (FF); 76,357 cells, hold buffers 6.69%, SLVT 6.0%
   * - top-flat-13
     - flat timing of top-24 with slice-13
     - met in every mode at both corners: setup +10.8 ps (SS), hold +7.0 ps
       (FF)

The scratch runs' databases were not kept; their figures are from the flow's
reports as the runs ended. In one of the scratch layouts the floorplan check
read a scan chain as broken where a ``CKINV`` cell stood on it: the check
followed only ``BUF``, ``INV`` and ``HB`` cells. It now follows ``CKINV`` as an
inverter (commit 1adb143).

Slice-13 and top-24 were built with ``make synth-slice synth-sdc route-slice
THREADS=8`` and ``make synth-top route-top THREADS=8`` in 5 min 1 s, from the
RTL, flow and stage rules of commit af32475. ``final.def``: slice
10ab5cca..., top 5e5b06d6....

Sign-off
--------

We ran ``signoff run signoff/dsa_slice.toml -j 12 --record`` and then
``signoff run signoff/bateleur_dsa.toml -j 12 --record`` on this build, with
the tree at commit f3c14e0 (the bench's TAP driver fix included):

.. code-block:: text

   SIGNOFF PASS dsa_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
         levels, faults, record                          (slice-signoff-8, 11 min 19 s)
   SIGNOFF PASS bateleur_dsa: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record                         (top-signoff-6, 1 h 14 min)

A first run of the slice with ``-j 4``, started before that fix, was stopped
by hand after 15 checks had passed, and the run above replaced it. ``--record``
wrote both levels' figures to ``runs/signoff.csv``. The top's checks, with
the seconds from the start of its run at which each reported:

.. code-block:: text

   PASS  bench        18 of 18      92 s    PASS  slack        90 of 90    762 s
   PASS  coverage      3 of 3      186 s    PASS  lvs           7 of 7     829 s
   PASS  gatesim      24 of 24     600 s    PASS  mutants       2 of 2    1647 s
   PASS  power         5 of 5      743 s    PASS  ir            2 of 2    1864 s
   PASS  electrical   25 of 25     749 s    PASS  drc           3 of 3    2435 s
   PASS  constrained  33 of 33    4089 s    PASS  clocks       38 of 38   4090 s
   PASS  sdc          41 of 41    4091 s    PASS  levels, goals (3 of 3)

Worst paths, from the command's timing reports at each level:

.. code-block:: text

   slice (slice-signoff-8)
   mode     corner  check  slack (ps)  path
   func     SS      setup      +36.9   u_addr_meta.block[10] -> g_plane[0].u_sram.u_ram
   func     SS      hold       +29.1   u_addr_meta.block[14] -> g_plane[0].u_meta.s4_surface[1]
   func     FF      hold        +9.7   u_addr_meta.s2_pitch_triple[4] -> u_addr_meta.s2_array_sum[6]
   shift    SS      setup    +3949.8   scan_en -> g_plane[1].u_meta.g_tile[1].u_gate.u_icg
   shift, capture, bist        hold as func; capture and bist setup as func

   top (top-signoff-6)
   mode     corner  check  slack (ps)  path
   func     SS      setup      +24.0   fab_fill_data[58] -> u_xbar.u_fill_router.fill_half[26]
   func     SS      hold       +33.3   u_distributor.g_port[7].u_window.young_run[0] -> young_run[7]
   func     FF      hold        +7.4   u_cfg_ring.g_descriptor[0].g_register[3].g_base.value[14]
                                       -> g_register[2].g_base.value[14]
   shift    SS      setup     +435.3   u_slice_4 -> scan_out[24]
   shift, capture, bist        hold as func; capture and bist setup as func

Figures:

* Power at the workload's activity: top 137.54 mW, slice 15.55 mW (137.0 and
  15.49 on release 1.0). Static drop: top 1.048% on VSS (7.33 mV, at
  ``u_slice_6``) and 0.971% on VDD (6.80 mV, at ``u_slice_0``); slice
  0.316%. The two levels reach 1.705% at 1.25 times that power against 3%.
* Synthesized cells: slice 25,870 (25,837 on release 1.0), top 46,274
  (45,993). Mutants: slice 100% and 95%, top 96.7% and 100%, with the same
  two survivors, slice 92 and top 25. Coverage: slice 99.3% of lines and
  99.4% of branches, top 99.2% and 98.2%.
* ``make check-targets``: SLVT 6.0% of the slice's 29,578 cells, of the top's
  76,357 and of the block's 312,981; hold buffers 2.31% (slice) and 6.69%
  (top) of cell area; ``TARGETS PASS: 0 failed``.
* ``make handoff HANDOFF_RUN=top-signoff-6`` gathered the 83 views, and every
  mode's written constraints read back on the hand-off netlists with the
  same slack. ``make shift-power`` on this build: shift at 100 MHz 31.19 mW
  (TT) and 28.38 mW (SS), capture pulses 257.67 mW (TT) and 218.46 mW (SS).

Rebuild
-------

A clean clone of commit 7632c08, whose detailed route and ECO stages source
a shared routing procedure, rebuilt both levels with the same two make
commands in 5 min 37 s. Both ``final.def``, ``final.v`` and ``final.spef``
came out byte for byte as slice-13 and top-24, and both GDS record for
record but for the dates in their library and structure headers. ``make
xcheck capture-check scan-shift bist-netlist flat-timing`` on that rebuild
passed with the same lines and figures as above.

CI
--

``.ci/run`` on a clean clone of commit 7632c08 with an empty home folder
passed 11 of 11 steps in 12 min 30 s, beside the last hour of top-signoff-6.

Own checks
----------

On the build of slice-13 and top-24:

.. code-block:: text

   XCHECK PASS       48 quads taken, 104 fabric requests, 32 fills, 2235 output samples
   CAPTURE PASS      two pulses in the selected domain only, for each domain
   SCAN PASS         5 chains, 9201 shift cycles, 10 loads checked flop by flop (slice)
   SCAN PASS         40 chains, 14500 shift cycles, 11 loads checked flop by flop (top)
   BIST PASS         all 16 SRAMs pass March C-
   BIST FAIL         SRAM 11 (slice 5, stencil) at address 77, as planted
   flat timing PASS  top-flat-13: setup +10.8 ps (SS), hold +7.0 ps (FF), every mode

.. code-block:: text

   mode     corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing
   func     slow         10.8         0.0        0      29.3        0.0        0
   func     fast        230.0         0.0        0       7.0        0.0        0
   shift    slow        375.6         0.0        0      29.3        0.0        0
   shift    fast        653.9         0.0        0       7.0        0.0        0
   capture  slow         10.8         0.0        0      29.3        0.0        0
   capture  fast        230.0         0.0        0       7.0        0.0        0
   bist     slow         10.8         0.0        0      29.3        0.0        0
   bist     fast        230.0         0.0        0       7.0        0.0        0

The worst flat setup path is inside the top, from
``u_xbar.mid_base_select[125]`` to ``u_xbar.fab_req_data[278]``; the
slices' worst is +20.2 ps, ``u_slice_7``'s path from
``g_plane[0].u_meta.g_tile[3].key[14]`` into its SRAM, as in the slice
alone.

Layout pictures: ``runs/bateleur_dsa.png`` (top-24) and
``runs/dsa_slice.png`` (slice-13), drawn by ``make route-pictures``.
