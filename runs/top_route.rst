Top, clock tree to GDS
======================

The top went through the same stages as the slice, around eight copies of
the routed slice's abstract and per-corner timing views, on M2 to M7 with
the grid on M8 and M9. Each run took 6 to 11 minutes on 8 threads, most of
it in the GDS merge, the final extraction and the views. Timing is at SS
for setup and FF for hold, on extracted parasitics read once for each
corner.

First route (top-4)
-------------------

The first top netlist reached GDS with no router marker. Its setup miss
(-380.9 ps) lay on the chain ends, which the functional constraints then
timed as data ports (the clock of ``g_slice[0].u_slice``, as the first
slice was then named, to ``scan_out[0]``).

The fill then used fillers alone, after detailed routing. The trunk and the
arm have about 110,000 um2 free, which took 3.47 million filler cells, a DEF
of 446 MB and a GDS of 441 MB. Decaps (``DECAPx1`` to ``DECAPx10``) now go
in with the fillers, widest first, ahead of detailed routing, because their
M1 shapes could break spacing to wires drawn before them. The DEF came down
to 176 MB, and the free trunk holds decoupling cells as the plan asks.

Hold buffers over the limit (top-5)
-----------------------------------

With the next top netlist, hold repair inserted 14,797 buffers (10,796
after the tree and 4,001 at global route), 9.94% of the top's cell area
against the specification's 8%. The tree reached its sinks 459 to 745 ps
after the clock port.

.. code-block:: text

   hold_buffer_area_pct 9.94

Following each hold buffer to the register that it feeds gave 4,426 on the
quad inputs into ``g_ingress``, 2,984 on the shift paths of the
distributor, 382 in the crossbar and 248 in the ring. The tree is
balanced against the slices' registers, which lie about 215 ps behind the
slices' clock pins, so the top's registers sit 710 to 750 ps behind the
clock port. A quad input counts from the registers' mean arrival, taken
early, while its register is taken late. On 700 ps of clock path the 5%
derates alone part the two by about 70 ps, and each input bit needed about
100 ps of delay:

.. code-block:: text

   641.0 ^ u_distributor.g_port[7].u_window.g_run[7].key[13]$_DFF_P_/CLK   (reference, early)
   744.5 ^ g_ingress[2].u_ingress.u_buffer.spare_data[30]$_DFF_P_/CLK      (capture, late)
  -112.3   slack (VIOLATED)

Five changes were tried from the same placement and judged by the hold
buffers they needed:

.. list-table::
   :header-rows: 1

   * - run
     - tree and repair
     - clock latency
     - hold buffers
     - hold buffer area
   * - top-5
     - as above
     - 459 to 745 ps
     - 14,797
     - 9.94% (routed)
   * - a
     - tree buffers up to 100 um apart
     - 379 to 674 ps
     - 9,037 after the tree
     -
   * - b
     - up to 200 um apart
     - 431 to 703 ps
     - 9,810 after the tree
     -
   * - c
     - 200 um, ``BUFx16f`` and ``BUFx24`` allowed
     - 355 to 621 ps
     - 7,853 after the tree
     - (140 ps of clock slew at a register)
   * - d
     - as a, hold repaired at global route alone
     - 379 to 674 ps
     - 12,313
     - 8.51% at global route
   * - e
     - as a, with the kit's delay cells for hold
     - 379 to 674 ps
     - 9,393
     - 5.67% at global route

A shorter tree alone was not enough, and repairing hold once, on routed
wires, saved little. The delay cells (``HB1xp67`` to ``HB4xp67``) give the
same delay in about half the area of ``BUFx2`` chains. Both levels now free
them for hold repair alone, and the top's tree buffers may stand 100 um
apart.

Clock slew in the north region (top-7)
--------------------------------------

With both changes, the next run (top-6) met the hold buffer limit at 5.46%.
On a later top netlist (top-7) the routed top came out as below, and 429
register clock pins had more than 60 ps of clock slew at SS, all in
``u_desc_table``.

.. code-block:: text

   slow setup_wns_ps -117.7
   fast hold_wns_ps 5.8
   hold_buffer_area_pct 5.72
   clock_pin_slew_ps 74.5

The descriptors sit in the north region, whose group keeps every other cell
out. The tree builder's buffers join no group, so each leaf buffer of those
registers stood on the region's lower edge (y = 192 um) and drove a wire of
50 to 64 um up to its registers. The flow now adds a new cell to a region's
group when most of the cells on its nets belong to it, and moves it to the
middle of the cells that it drives before legalizing. The same happens to
the buffers of the repairs. From the same placement, on global route wires
at SS:

.. list-table::
   :header-rows: 1

   * - new cells
     - clock pins over 60 ps
     - largest clock-pin slew
   * - in no group (top-7)
     - 621 of 14,910
     - 87.4 ps (``u_desc_table.base[771]``)
   * - joined to the region's group
     - 606 of 14,910
     - 85.9 ps
   * - joined and moved to their loads
     - 31 of 14,910
     - 71.0 ps (``u_xbar.u_fill_router.stale_gray[0]``)

The last setup misses of top-7 are three paths from ``scan_in[29]`` to
``scan_in[31]`` into registers of the ring clock. The functional
constraints time the chain inputs on ``clk`` with 380 ps of input delay,
and the crossing bound of one core period then leaves no room. These paths
only carry data in shift, so the fix belongs to the constraints.

Five chains a slice (top-8)
---------------------------

The last run took the current top RTL, with 40 chain ends, synthesized in
the layout's own build folder against the routed five-chain slice of run
slice-6. It is the first routed top with the region fix.

.. code-block:: text

   die_um 639.360 319.680
   scan order: 40 chains of 1208 to 1210 flops
   regions: 1223 new cells joined their neighbours' regions
   router_markers 0
   slow setup_wns_ps -181.4
   fast hold_wns_ps 8.0
   clock_pin_slew_ps 55.6
   hold_buffer_area_pct 6.27

The tree reached its sinks 422 to 699 ps after the clock port, and the
global route left 15 gcell edges over their adjusted capacity, all with
free tracks. The routed top meets setup at SS everywhere but on four chain
inputs (``scan_in[36]`` to ``scan_in[39]``) into ring clock registers, the same
constraint fault as in top-7. The largest clock-pin slew fell from 74.5 ps
to 55.6 ps at SS. The static drop estimate on VSS rose to 2.63%. All 13
items of the floorplan check passed on the routed DEF, the 40 chains
included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS
     - overflow, markers
   * - clock tree, constraints not yet read again
     - -622.9 ps
     - -698.2 ps
     -
   * - repair after the tree
     - -292.3 ps
     - +6.6 ps
     -
   * - global route, after repair
     - -233.8 ps
     - +8.3 ps
     - 15 edges over the adjusted capacity by 15 tracks
   * - detailed route, extracted
     - -181.4 ps
     - +8.0 ps (FF)
     - 0 router markers, 0 antenna nets

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-4
     - top-5
     - top-6
     - top-7
     - top-8
   * - setup WNS, TNS (SS)
     - -380.9 ps, -11.0 ns
     - -177.3 ps, -0.54 ns
     - -95.4 ps, -0.28 ns
     - -117.7 ps, -0.34 ns
     - -181.4 ps, -0.69 ns
   * - hold WNS (FF)
     - +6.4 ps
     - +7.7 ps
     - +8.5 ps
     - +5.8 ps
     - +8.0 ps
   * - hold buffer area
     - 5.59%
     - 9.94%
     - 5.46%
     - 5.72%
     - 6.27%
   * - largest clock-pin slew (SS)
     -
     - 52.8 ps
     - 59.1 ps
     - 74.5 ps
     - 55.6 ps
   * - global route, edges over the adjusted capacity
     - 528 by 594 tracks
     - 1,020 by 1,157 tracks
     - 748 by 841 tracks
     - 68 by 73 tracks
     - 15 by 15 tracks
   * - router markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - static drop, VDD and VSS
     -
     - 0.79%, 1.51%
     - 1.10%, 2.06%
     - 1.10%, 2.06%
     - 1.07%, 2.63%
   * - top chains
     - 1,407 to 1,408 flops
     - 1,482 to 1,484
     - 1,484 to 1,485
     - 1,484 to 1,485
     - 1,208 to 1,210 (40 chains)

Every global route left gcell edges over their adjusted capacity (25% of
each layer held back), all of them with free tracks (top-8: 15 edges). The router accepts
such a route, and detailed routing finished each time with no marker, in
40 to 93 s. The drop is estimated with the timer's default activity, the
bumps as sources and each slice drawing its own estimate (26.9 mW). VSS is
over the top's share of 2.0%.

Not checked
-----------

No sign-off run was made at the top, so DRC, LVS, flat timing across the
slices and the mode and corner timing of the sign-off command are not
judged. Shift, capture and BIST modes were not timed in the flow. The clock
slew limit of 60 ps stands at the typical corner, which the flow does not
load; the figures here are at SS, which bounds it.

Scan inputs outside shift (top-9)
---------------------------------

Run top-8 missed setup by 181.4 ps on four paths from ``scan_in[36]`` to
``scan_in[39]`` into ring-domain registers, the first flops of chains that
start in the ring domain. The functional constraints gave every scan input a
delay on the core clock, so each of these became a crossing into the ring
domain with a 380 ps budget. Those inputs carry data only in shift. An
exception from the scan inputs to the ring and TAP clocks, outside shift,
removed them; a first try with an exception from the scan inputs to
everything left the slices' scan inputs unconstrained before stitching, and
the global placement stage stopped on check_setup, as it should.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - hold buffers
   * - top-8
     - -181.4 ps
     - +8.0 ps
     - 6.27%
   * - top-9
     - +20.2 ps
     - +8.4 ps
     - 6.08%

Both figures are the flow's own, on extracted parasitics, one corner at a time.
