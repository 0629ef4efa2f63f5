Top, second whole sign-off
==========================

We ran the sign-off command whole on the top of run top-14 (commit ff2cb92
for the layout, the slices of run slice-10, whose own run had passed), after
the slice's passing run on the same GDS and RTL.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, grid,
         gatesim, equiv, rtl, macros, power, lvs, parasitics, corners,
         mutants, ir
   PASS  crossings    16 of 16 items passed
   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 312 ports meet logic with no buffer or pad between
   FAIL  slack        78 of 84 items passed
         fail hold/shift/SS: -0.039295 ns, u_cfg_ring.g_descriptor[7].g_register[1].g_base.value[9]/QN
              to u_cfg_ring.g_descriptor[1].g_register[0].g_base.value[6]/SI; 66 of 16317 endpoints miss
         fail output_hold/shift/SS: -0.11679 ns, u_cfg_ring.ring_out_data[40]/QN to ring_out_data[40];
              24 of 390 endpoints miss
         (TT and FF alike: -39.7 and -41.2 ps on scan inputs, -87.8 and -69.8 ps on outputs)

What the failures show:

* ``port_buffers``: the top's flow had port buffering off, so its pins meet
  logic directly. The buffering that the slice uses would also have buffered
  ``ring_clk`` and ``tck``, which it took for data ports, so it needs the list
  of clock ports to leave alone.
* ``hold/shift``: chain paths inside the ring domain. The top's flow repaired
  hold only with the functional constraints, which hold ``scan_en`` low, so no
  repair saw a scan input there. The slice runs a second hold repair with
  ``scan_en`` free, which the top had switched off.
* ``output_hold/shift``: in shift the output budgets count from the scan
  clock's mean arrival at the registers, which the core's registers set. The
  ring's registers are clocked earlier through their own controller, so
  ``ring_out_data`` changes before that reference.

Crossings, rtl and equiv, which had failed on the first run for want of
configuration entries, pass, as do drc (410 windows sampled), routing, lvs,
levels and mutants (93% and 80%). The static drop, fed from the bumps under
16 um pads, is 1.04% on VSS and 0.97% on VDD against the 2.0% share, with the
slices drawing the 15.5 mW of their own run each (power 136.8 mW in all).
Setup passes in every mode (+14.1 ps at SS in function mode).

The run ended:

.. code-block:: text

   ERROR sdc, exceptions, clocks, constrained: openroad had not finished after
         60 minutes (patience = 3 triples every time-out); see timing/func/SS/audit.log
   ERROR record: runs/signoff.csv has no row for bateleur_dsa
   SIGNOFF FAIL bateleur_dsa (not signed off): 23 passed; failed: slack, clocks,
         electrical, sdc, constrained, exceptions, record

The constraint audit ran while the machine also ran CI and the timing checks
of top-15, so these four checks were not judged on the routed top. They are
not pending rows, because the early sign-off in CI runs and passes them on
the synthesized top, and a pending row under which nothing fails fails that
run. The next whole top run takes ``patience = 3``.
``make check-targets`` on slice-10 and top-14 passes: SLVT 4.0% of the
block's cells, hold buffers 1.93% and 4.20%, drop 0.32% and 1.04% at the
workload's power and 1.70% at 1.25 times it.

A scratch run on the same slices (top-15) switched on the port buffers, with
the four clock ports left out, and the second hold repair with ``scan_en``
free. The flow read shift hold -30.3 ps before and +6.0 ps after that repair,
setup -0.0 ps at SS and hold +8.4 ps at FF. Sign-off's electrical and slack
checks on it (``--only electrical,slack``) gave:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  slack        81 of 84 items passed
         fail hold/shift/SS: -0.11693 ns, u_commit_ctrl.state[2]/QN to
              u_distributor.g_slice[1].stage_desc[34]/SI; 305 of 16317 endpoints miss
         fail hold/shift/FF: -0.067611 ns; 496 of 16317 endpoints miss

The ring outputs' hold passed there, because the port buffers delay them.
The scan-input holds got worse: the flow's repair times the chains under the
functional clocks, and in shift the controllers' trees for the core, ring and
TAP domains stand up to 300 ps apart, which it does not see. The next step is
a hold repair under the shift constraints themselves, with ``scan_clk``
buffered as a data port outside shift. Top-15 is not part of the flow.
