Top, first placement
====================

The first synthesized top (50,551 cells) was placed around eight copies of
the placed slice's abstract and timing model, through detailed placement and
a first global route. Timing is at SS with ideal clocks from
``constraints/bateleur_dsa/func.sdc``; the slices count with their placed
timing model.

.. code-block:: text

   slice_um 76.842 123.120
   die_um 639.360 319.680
   arm_um 69.120
   trunk_um 310.392
   pin plan: 1420 pins from 183.18 to 455.628 um on M5
   scan swap: 14379 flops swapped, 12 behind a scan mux, 24 left off the chains
   scan order: 32 chains of 1477 to 1479 flops

The floorplan check passed all 13 items. The channels came out at 8.26 and
8.69 um, because slice origins snap to 0.432 um. There are 91 VDD and 72 VSS
bumps. The 24 flops left off the chains are the three clock controllers'.
Chains 28 and 31 change clock (to ``ring_clk``, then to ``tck``), so the
top has 34 lockup latches: one before each slice and one at each change.

Arm
---

The first global route of run top-1 left 6 gcell edges over their adjusted
capacity by 6 tracks, all with free tracks, and run top-2 left 1. The arm's
first height of 69.12 um is kept; nothing in these routes asks for more.

Timing
------

Two kinds of path lead, neither of them a placement fault:

.. list-table::
   :header-rows: 1

   * - run
     - slack (ps)
     - from
     - to
     - cause
   * - top-1
     - -473.3
     - ``g_slice[4].u_slice`` (its lockup latch, falling edge)
     - ``scan_out[16]``
     - the functional constraints time the chain ends with the quad ports' 380 ps budget
   * - top-1
     - -377.8
     - ``u_commit_ctrl.state[1]``
     - ``u_distributor.g_port[0].u_window.has_pred[1]``
     - port gating reaches the windows through 26 levels
   * - top-2
     - -598.0
     - ``g_slice[4].u_slice``
     - ``scan_out[16]``
     - as above
   * - top-2
     - -512.3
     - ``u_mbist_ctrl.bist_run``
     - ``u_distributor.g_port[0].u_window.u_offer_arbiter.priority_mask[5]``
     - the same gating cone, 34 levels, now from the BIST controller

Run top-2 took commit control out of the north fence. Its path left the
worst list, and the BIST controller's start of the same cone took its place
at -512 ps, since that controller stays north with the TAP. Both drive
``ports_open`` into every port's window and arbiter; a register for it at
the distributor would cut the cone wherever its sources sit. The chain ends
need a shift-mode budget only, which is a matter for the constraints.

Not checked
-----------

No clock tree, no detailed route, no DRC count and no drop estimate at the
top. The slices are timed by a model of the placed slice, so their inner
paths are not in these figures. The top has 50,551 cells against the 16,000
planned, 14,415 of them flops.
