Slice, first placement
======================

The first synthesized slice (26,904 cells, 4,114 flops, two SRAMs) went
through the whole placement flow: floorplan, scan swap, macros and pins,
grid, global placement, stitch, placement again, detailed placement and a
first global route. Timing is at SS with ideal clocks, 28 ps of uncertainty
and 5% derates, from ``constraints/dsa_slice/func.sdc``.

.. code-block:: text

   cell_area_after_scan_um2 3929.9
   macro_area_um2 722.3
   core_um 72.522 118.800
   die_um 76.842 123.120
   utilization_pct 54.00
   scan swap: 4114 flops swapped, 0 behind a scan mux, 0 left off the chains
   scan order: 4 chains of 1028 to 1029 flops
   wns max -206.9
   tns max -74837.7
   worst slack min -6.2

The floorplan check passed all 14 items. The CI path (``make place-slice``,
through global placement and the check) took 17 s on 8 threads. The first
global route reported no overflow.

Timing
------

The target of -47 ps (5% of the period) is missed by 160 ps. The worst
paths, for the RTL:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - cause
   * - -206.9
     - ``rst_n``
     - ``quad_ready``
     - a gate path from port to port; the budgets (450 ps in, 600 ps out) leave 315 ps, so ``quad_ready`` must come from a register
   * - -157.7
     - ``u_addr_meta.s2_pitch[0]``
     - ``u_addr_meta.block[15]``
     - multiply and add in one stage: 9 full adders and 4 majority gates, 26 levels
   * - -156.7
     - ``u_addr_meta.s1_array_slice[1]``
     - ``u_addr_meta.s2_array_offset[17]``
     - array offset product, 25 levels
   * - -141.2
     - ``cfg_bank_window[1]``
     - ``u_coalescer.free_count[5]``
     - a static setting through 27 levels after its 380 ps input budget
   * - -133.1
     - ``u_ingress.quad_reg[30]``
     - ``u_addr_meta.s1_rows[10]``
     - mip row sum, 27 levels
   * - -116.7
     - ``fill_tag[1]``
     - ``stale_fill``
     - a gate path from port to port; ``stale_fill`` should be registered

The ``cfg_*`` inputs change only while the slice is flushed, so a written
multicycle exception on them would also be sound; that is the constraints'
choice. The address units need their products split over S1 and S2.

Power grid
----------

With the timer's default activity the slice draws 17.5 mW (SRAMs at 3 mW
each), and the static drop estimate from the M6 pins is 1.26% on VDD and
1.25% on VSS, against the slice's share of 0.4%. The drop is under 1 mV over
most of the slice; it peaks at 8 mV over a cluster of adders near the south
edge. The grid pitch is followed up in the record on the slice grid pitch.

Not checked
-----------

No clock tree, so hold (-6.2 ps) is with ideal clocks only. No detailed
route, so no DRC count. The power is not the workload's.
