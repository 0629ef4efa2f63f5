Second slice synthesis
======================

A second slice netlist (24,529 cells, 3,832 flops) replaced the first, and
both levels were placed again with the same scripts; the top netlist was
the same. The outline shrank with the netlist, and the address units'
products no longer lead.

.. code-block:: text

   core_um 70.902 114.480
   die_um 75.222 118.800
   utilization_pct 53.99
   aspect 1.5793
   scan order: 4 chains of 958 to 958 flops
   wns max -231.0
   tns max -23497.1

The outline is 1.3% short of 1.6, the nearest that rows in steps of
2.16 um allow: the other row count gave 1.637. The flow now takes whichever
of the two comes nearer.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-1
     - slice-2
   * - cells, flops
     - 26,904, 4,114
     - 24,529, 3,832
   * - die
     - 76.84 x 123.12 um
     - 75.22 x 118.80 um
   * - WNS, TNS at placement
     - -206.9 ps, -74.8 ns
     - -231.0 ps, -23.5 ns
   * - worst path inside the slice
     - -157.7 ps (``u_addr_meta`` product)
     - -77.1 ps (``u_ingress.quad_reg`` to ``u_addr_meta.s1_rows``)
   * - drop estimate, VDD
     - 1.26% at 17.5 mW
     - 1.20% at 18.4 mW
   * - top chains
     - 1,477 to 1,479 flops
     - 1,407 to 1,408 flops

The slice's worst path is still ``rst_n`` to ``quad_ready`` through four
gates (-231.0 ps), then ``cfg_bank_window`` into the coalescer (-62.9 ps).

At the top (run top-3) the distributor's port gating cone leads again, now
from the core reset synchronizer's output: ``u_test_ctrl.u_core_reset.sync``
to ``u_distributor.g_port[0].u_window.u_offer_arbiter.priority_mask`` at
-484.6 ps through 33 levels. With commit control, BIST control and the reset
each leading in one run, the cone is the fault, not where its sources sit.
The first global route left 3 gcell edges over by 3 tracks, all with free
tracks.

Not checked: clock tree, detailed route, DRC, and power at the workload's
activity.
