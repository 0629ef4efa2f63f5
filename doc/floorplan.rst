Bateleur-DSA floorplan
======================

The block is one top, ``bateleur_dsa``, with eight copies of the hardened
slice ``dsa_slice`` in two rows of four. Between the rows runs the arm of the
spine, and between columns 2 and 3 the trunk runs from the south edge to the
north edge. Every top port sits on the south edge at the foot of the trunk,
and every slice port sits on the slice's short edge facing the arm. The
figures below are those of the runs in ``runs/``; the flow recomputes every
size from the netlist it is given.

Slice
-----

Outline
~~~~~~~

The slice is 1 wide by 1.6 high at 54% utilization, counted as cells and
macros over the core. We size it from the netlist as it will be after scan:
every ``DFFHQN`` is counted at the area of its ``SDFH`` twin, and each chain
gets one ``DLLx1`` lockup latch.

.. list-table::
   :header-rows: 1

   * - quantity
     - slice-10
   * - cells, after scan (4,171 flops as ``SDFH``, 5 lockup latches)
     - 3,856 um2
   * - SRAMs, 2 x 16.72 x 21.6 um
     - 722 um2
   * - core at 54%
     - 71.39 x 118.80 um (440 rows of 1,322 sites)
   * - die
     - 75.71 x 123.12 um, height over width 1.626

The core is inset 2.16 um from the die on every side. Rows come in steps of
eight (2.16 um), so that an SRAM flush with the north core edge keeps its M4
pins on the M4 tracks (2.16 um is a multiple of the 0.27 um row, the
0.054 um site and the 0.048 um M4 pitch). Of the two row counts next to the
ideal height, the flow takes the one whose outline comes nearer 1:1.6, and
the site count then restores the area. A step is 1.8% of the height, so the
outline stays within 2% of 1.6.

That outline, derived from the netlist of slice-10, is now fixed: the slice's
flow configuration gives its core as ``CORE_SIZE`` (71.388 x 118.800 um),
which overrides the derivation. The repaired RTL's netlist differs from it by
a few square microns, which tipped the row choice to another outline and moved
the slice's pins under the top's floorplan (run record *Layout and sign-off of
the repaired RTL*). Slice-13 holds 3,864 um2 of cells after scan in this core,
54.1% with the SRAMs.

SRAMs and keep-outs
~~~~~~~~~~~~~~~~~~~

Both ``fakeram7_128x64`` sit in the north corners, flush with the north core
edge and with the west or east core edge, away from the port edge. Their pins
are on the west edge of the LEF (M4), so the west SRAM is placed ``MY``
(``FN`` in the DEF) and the east one ``R0``: both face the logic in the
middle. The flow finds them by master name and places them in name order.

.. list-table::
   :header-rows: 1

   * - keep-out
     - size
     - purpose
   * - hard halo (rows cut by the tap step)
     - 0.54 um each side
     - room for the SRAM grid's vias and pin access
   * - soft band in front of the pins
     - 4.32 um deep, 21.6 um high
     - room for hold buffers on the SRAM inputs

Each SRAM input needs about five hold buffers at every corner. With 73 data
and control inputs and ``BUFx2`` at 0.073 um2, that is 27 um2 per SRAM, or
29% of the band. The band is a soft blockage, so global placement keeps logic
out while later repairs may place buffers in it.

Pins
~~~~

The slice's 227 signal pins are on M5 along the south edge (the short edge),
spread evenly between 3 um corner margins and snapped to the M5 tracks. They
run west to east in the order in which the top's staging registers and
crossbar serve them:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - quad input
     - ``quad_valid``, ``quad_ready``, ``quad_data``
     - 51
   * - descriptor
     - ``quad_desc``
     - 38
   * - request
     - ``req_valid``, ``req_ready``, ``req_data``
     - 62
   * - fill
     - ``fill_valid``, ``fill_tag``, ``fill_data``, ``stale_fill``
     - 38
   * - config
     - ``cfg_hash_en``, ``cfg_bank_window``, ``flush_req``, ``flush_done``, ``clean``
     - 6
   * - BIST
     - ``bist_run``, ``bist_done``, ``bist_fail``, ``bist_fail_addr``
     - 18
   * - test
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 14

Bus bits run from bit 0 in the west. The upper row holds the slice ``N``
and the lower row ``FS``, which flips only north and south, so the
west-to-east order is the same in both rows. ``flow/pin_plan.py`` holds this order, and
the floorplan check reads it from there.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - cell rails
   * - M5
     - 0.12 um, pairs 0.072 um apart
     - 2.16 um
     - straps, also over the SRAMs, where they take the SRAMs' M4 rails
   * - M6
     - 0.288 um, pairs 0.096 um apart
     - 4.32 um
     - straps and the slice's supply pins

Signals route on M2 to M6 (M1 holds the cells' pins and rails), and nothing
of the slice lies above M6, so the top joins the M6 pins from M7.

The slice's share of the drop is 0.4% (below). With the timer's default
activity, the placed slice draws about 18 mW and its drop is estimated at
1.2% to 1.3%, peaking over a dense cluster of adders; an M5 pitch of 1.08 um
halves that. We keep 2.16 um until the workload's activity is known (run records
"Slice, first placement" and "Slice grid pitch"). The routed slice of run
slice-5 reads 0.66% on VDD and 0.74% on VSS at 26.9 mW, by the same method.
Sign-off, at the workload's activity, reads 0.32% at 15.5 mW on slice-10
(run slice-signoff-4), so the pitch stays 2.16 um.

Top
---

Outline
~~~~~~~

The two slice rows and the arm set the height, and the 2:1 outline sets the
width. The trunk takes what four slices and two channels leave:

.. code-block:: text

   height = 2 * slice height + arm + 2 * 2.16 um, rounded up to 2.16 um
   width  = 2 * height
   trunk  = width - 2 * 2.16 um - 4 * slice width - 2 * channel

.. list-table::
   :header-rows: 1

   * - quantity
     - top-14
   * - slice
     - 75.71 x 123.12 um
   * - arm
     - 69.12 um
   * - die
     - 639.36 x 319.68 um
   * - trunk
     - 314.93 um
   * - channels
     - 8.53 um (8.64 um before the snap of the slice origins)

Slices are placed by query on the master ``dsa_slice`` and ordered by the
index in their instance names: slices 0 to 3 west to east in the upper row,
4 to 7 in the lower row. Their origins are kept on a 0.432 um step, which
both the M5 pitch (0.048 um) and the site (0.054 um) divide, so the slices'
M5 pins land on the top's M5 tracks in either orientation. The channels
between neighbouring slices in a row are set to 8.64 um, within the 12 um
limit.
They hold no cells: the tap step drops row pieces under 14 um.

The arm started at 69.12 um, the nearest step to 70 um. At the trunk end it
carries the ports of the four slices on that side, about 860 signals. It has
1,440 M4 tracks and 1,080 M6 tracks, so half the tracks suffice. The first
global route of the top (run top-1) left at most 6 gcell edges over their
adjusted capacity, all with free tracks, so we keep 69.12 um.

Pins
~~~~

All 1,436 top ports are on M5 along the south edge at the foot of the
trunk, between 10 um margins from the trunk's sides:

.. list-table::
   :header-rows: 1

   * - order
     - group
     - pins
   * - 1 to 8
     - quad port ``p``: ``quad_valid[p]``, ``quad_ready[p]``, ``quad_data[80p+79:80p]``
     - 8 x 82
   * - 9 to 12
     - fabric channel ``c``: ``fab_req_valid``, ``fab_req_credit``, ``fab_req_data``, ``fab_fill_valid``, ``fab_fill_tag``, ``fab_fill_data``
     - 4 x 147
   * - 13
     - ring: ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - 100
   * - 14
     - TAP: ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
   * - 15
     - clock: ``clk``, ``rst_n``
     - 2
   * - 16
     - scan: ``scan_clk``, ``scan_en``, ``test_mode``, ``capture_domain``, ``scan_in``, ``scan_out``
     - 85

Unit placement
~~~~~~~~~~~~~~

The quad ingress, distributor and crossbar need no guide: their ports pull
them to the foot of the trunk, and their slice side pulls them up to the arm.
Descriptors, ring nodes, TAP and BIST control get a region over the trunk
north of the arm. Their registers are found by their unit's instance name,
and a logic cell joins them when most of its neighbours already belong
(three passes). Commit control stays free, because it gates the
distributor's ports.

Note that the placer keeps every other cell out of a region. A first version
also fenced the south units into the trunk below the arm; all unnamed logic
was then squeezed into the arms and the first global route overflowed badly
(run record "Top unit regions"). So only the north units are fenced.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - role
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - cell rails in the trunk and the arm
   * - M5, M6
     - as in the slice
     - 2.16 um, 4.32 um
     - straps over the top's rows, stopped at the slices
   * - M7
     - 0.544 um, pairs 0.544 um apart
     - 10.8 um
     - straps over everything; they take the slices' M6 pins
   * - M8
     - 1.6 um, pairs 1.6 um apart
     - 10.8 um
     - straps
   * - M9
     - 1.6 um, VDD and VSS 25 um apart
     - 50 um
     - straps under the bumps, and the block's supply pins

Each rail has a bump every 50 um along its own M9 straps, the VSS array
offset by 25 um in both directions, so both arrays are on a 50 um square
grid over the whole block, 91 VDD and 72 VSS bumps in all. The flow writes
their places to ``bumps.csv`` in the top's build folder, for the sign-off
run's feed points. Vias from M6 to M7 use a cut pitch of 0.078 um and those
from M8 to M9 one of 0.114 um, because the default via arrays break the kit's
via spacing. Sign-off DRC passes with this grid at both levels (runs
slice-signoff-4 and top-signoff-2).

IR drop split
~~~~~~~~~~~~~

The specification's limit is 3% at 1.25 times the workload's power, which is
2.4% at the workload's own power. The levels' drops add, so it is shared:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - at 0.63 V
   * - top
     - bumps to the slices' M6 pins
     - 2.0%
     - 12.6 mV
   * - slice
     - M6 pins to the cells
     - 0.4%
     - 2.5 mV

Scan
----

Every flop is on a chain but the clock controllers' own flops
(``u_core_occ``, ``u_ring_occ``, ``u_tap_occ``). After the floorplan, each
``DFFHQNx1`` to ``x3`` becomes the ``SDFHx1`` to ``x3`` of the same threshold
voltage; the flops with an asynchronous reset (``DFFASRHQNx1``: TAP, reset
synchronizers and the ring's commit state) keep their cell and get an ``AO22`` mux on D. Until the
stitch each scan input takes its flop's own data net, so no endpoint is left
open.

After the first global placement, chains are ordered by place:

* Slice: five chains (``SCAN_CHAINS``). The flops are cut into as many
  vertical stripes of equal count, west to east. Each chain runs up the west
  half of its stripe and down the east half in 2.16 um bands, so both ends
  lie near the south edge. A ``DLLx1`` on the last flop's clock ends each
  chain before ``scan_out``.
* Top: 40 chains, chain ``k`` ending in chain ``k mod 5`` of slice
  ``k div 5``. The top's flops are swept over the trunk clock by clock, and
  each sweep is cut into 40 pieces. Segment ``k`` takes piece ``k`` of the
  ring and TAP domains first and piece ``k`` of the core domain last, so that
  every segment enters its slice from the core domain. Within a clock the
  falling-edge flops (the TAP's ``tdo`` register) come first.
* A ``DLLx1`` stands at every change of clock between two rising-edge flops
  and closes each segment before it enters its slice, so a lockup latch
  stands wherever a chain enters or leaves a slice or changes clock domain
  between flops of one edge. The closing latch hangs on the slices' own clock
  net, since the gated branch of the segment's last flop ran up to 300 ps
  later and left the half cycle into the slice short (run record *Top, clock
  of the lockup latches into the slices*). A falling-edge flop needs no latch
  on either side, because data to or from it already has half a cycle. A
  latch on the inverted TAP clock missed hold in shift, and one ahead of the
  falling-edge flop raced it (run record *Top, first flat timing in every
  mode*). Such a flop then adds no shift cycle.

The stitch writes ``chain_map.csv`` (chain, order, flop, clock domain,
kind, inverts) beside each level's databases; the top's map lists each slice
chain in full under the slice's instance name. Every ``SDFH`` and every muxed
flop inverts from scan input to ``QN`` in the kit's cell models, and the
lockup latches do not.

.. list-table::
   :header-rows: 1

   * - level
     - scan elements
     - chains
     - flops a chain
   * - slice
     - 4,171
     - 5
     - 834 to 835
   * - top
     - 14,838 of its own (24 controller flops left off)
     - 40
     - 370 to 372 (one of them the falling-edge ``tdo``), then a slice
       chain: 1,204 to 1,207 flops

The figures are those of runs slice-10 and top-14. The top chains are 0.25%
apart and 293 flops under the limit of 1,500, with 80 lockup latches.

Flow
----

Each stage reads the database of the one before and writes its own, so make
restarts from the stage that changed. The scripts are in ``flow/``, the make
rules in ``tools/pnr.mk``, the results in ``build/pnr/<level>/``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - floorplan
     - ``flow/<level>/floorplan.tcl``
     - ``1_floorplan.odb``
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``2_scan_swap.odb``
   * - macros, pins, taps (and the north region)
     - ``flow/<level>/macros.tcl``
     - ``3_macros.odb``
   * - power grid (and bumps)
     - ``flow/<level>/pdn.tcl``
     - ``4_pdn.odb``
   * - global placement, legalized
     - ``flow/global_place.tcl``
     - ``5_global_place.odb``, ``global_place.def``
   * - scan stitch
     - ``flow/scan_stitch.tcl``
     - ``6_scan_stitch.odb``, ``chain_map.csv``
   * - placement again, repair, detailed placement
     - ``flow/detail_place.tcl``
     - ``7_place.odb``
   * - first global route
     - ``flow/global_route.tcl``
     - ``8_global_route.odb``
   * - placed reports
     - ``flow/report.tcl``
     - ``placed.def``, ``placed.v``
   * - clock tree
     - ``flow/clock_tree.tcl``
     - ``9_clock_tree.odb``
   * - repair after the tree
     - ``flow/repair_timing.tcl``
     - ``10_repair_timing.odb``
   * - global route, repair, antennas
     - ``flow/route_global.tcl``
     - ``11_route_global.odb``
   * - top only: shift clock balance at the scan clock
     - ``flow/shift_clock.tcl``
     - ``11_shift_clock.odb``
   * - top only: shift hold repair under the shift constraints, scan inputs
       50 ps below their minimum budget
     - ``flow/shift_repair.tcl``
     - ``11_shift_repair.odb``
   * - top only: functional input hold repair 25 ps below the minimum budgets
     - ``flow/port_hold.tcl``
     - ``11_port_hold.odb``
   * - decaps and fillers
     - ``flow/fill.tcl``
     - ``12_fill.odb``
   * - detailed route
     - ``flow/route_detail.tcl``
     - ``13_route_detail.odb``
   * - final reports and hand-off layout
     - ``flow/final.tcl``
     - ``final.def``, ``final.v``, ``final.spef``, ``<level>.lef``
   * - timing view of each corner
     - ``flow/views.tcl``
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
   * - GDS merge (KLayout)
     - ``flow/gds.py``
     - ``final.gds``

The power grid follows macro and pin placement because the grid generator
cuts its straps around the placed macros and builds their macro grids from
their places.

``make place-slice`` runs the slice through global placement and the
floorplan check, as CI does. It stops on a constraint that matches nothing
(any timer warning while the constraints are read), on an unconstrained
endpoint, unclocked register or loop (``check_setup``), on an illegal
placement of macros, taps or cells (``check_placement`` after legalizing),
and on an open supply (``check_power_grid`` on both rails, and every supply
pin on a supply net of its kind). ``make pnr-slice`` and ``make pnr-top``
go on to the placed databases and reports; ``make pnr-pictures`` draws
them. ``make route-slice`` and ``make route-top`` go on to the final DEF,
GDS and views, and hold the routed level to the floorplan check again;
``make route-pictures`` draws the routed levels.

Up to placement, timing is reported at SS with ideal clocks and the
constraints of ``constraints/<level>/func.sdc``, which carry the 28 ps
setup uncertainty and the 5% derates. From the clock tree on, every stage
loads SS and FF together and times propagated clocks.

The top is built around the routed slice's abstract and timing views, so
``make route-top`` first takes the slice to its views.

Clock tree and routing
----------------------

Clock tree
~~~~~~~~~~

The tree uses LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, with a
``BUFx12`` root) and is held to 30 ps of skew, the distance from the mean
that sign-off allows port registers at ASAP7. The platform estimates clock
wires at 51 ohm/um, and the tree is routed on M4 to M6 in the slice and M4
to M7 at the top, so clock wires are estimated on M5 (19 ohm/um).

The tree builder would put the SRAMs on a tree of their own, clocked well
ahead of the registers. Their clock pins therefore leave the net while the
tree is built. Each then hangs on the register leaf whose buffer lies
nearest, through a ``BUFx8`` of its own in front of the pin. The leaf must
reach the clock port through buffers alone, so an SRAM never sits behind a
register bank's clock gate. The buffer keeps the SRAM pin's 25 fF and its
long wire off the leaf, whose registers would otherwise see 84 ps of clock
slew (run slice-3, record "Slice, clock tree to GDS").

At the top, the slices' clock pins are sinks whose latency comes from
their timing views, so the top's own registers are balanced against the
slices' registers, not against their pins. The tree crosses the whole die,
so its buffers may stand 100 um apart, which takes levels out of it. Every
picosecond of insertion delay costs hold margin at the ports, because the
5% derates part a port's reference register from its capture register.

The placer keeps every cell out of the north region that does not belong to
its group, and the tree builder and the repairs put their new cells in no
group. A new cell therefore joins a region's group when most of the cells
on its nets belong to it, and moves to the middle of the cells that it
drives before it is legalized (``flow/region_join.tcl``). Without this, the
leaf buffers of the descriptor registers stood on the region's edge and
gave 429 clock pins more than 60 ps of slew (run record "Top, clock tree to
GDS").

Timing repair
~~~~~~~~~~~~~

After the tree the constraints are read again with the tree marked as
built, so the port budgets count from the registers' mean clock arrival.
Setup is repaired at SS and hold at FF, with both corners loaded, and
again on the global route's wires. The kit's delay cells (``HB1xp67`` to
``HB4xp67``), barred from synthesis, are freed for hold repair alone,
because they give a hold path its delay in about half the area of plain
buffers.

The slice keeps 10 ps of hold in hand, because hold inside a block reads a
few picoseconds worse in flat timing than in the block alone. The top keeps
5 ps.

The functional constraints hold ``scan_en`` low, so their hold repair never
sees its own paths to the scan enables. In the slice, each hold repair is
followed by one more with ``scan_en`` free on the core clock, zero input delay
at the registers' mean arrival, after which it is held low again. Loading the
shift constraints for that repair instead padded functional paths at the 10 ns
shift period and left -88.9 ps of setup at global route (run slice-7a).

After the scan stitch, every signal port of the slice gets a buffer of its own
beside it (``BUFx2``), and an input that the constraints hold constant gets a
single inserted buffer, so that no port drives or loads logic directly.

Routing and fill
~~~~~~~~~~~~~~~~

The global route is not allowed congestion, so an edge left over its
tracks stops the stage. The router does accept edges over their adjusted
capacity (25% of each layer held back) where tracks are free, and the top
leaves some at the foot of the upper slices' pins. Detailed routing starts
only when the worst setup slack at global route is above -47 ps (5% of the
period) at both levels. Antennas are checked after global route and
repaired if any are found. The kit has no antenna rules, so none are.

Decaps and fillers fill every gap in the rows, widest first and in each
threshold voltage, so the free area of the trunk and the arm holds
decoupling cells. They go in before detailed routing, because the decaps'
M1 shapes could break spacing to wires drawn before them. The kit's flow
has no metal fill rules, so no metal fill is inserted.

Views and GDS
~~~~~~~~~~~~~

The final stage writes the DEF, netlist and LEF abstract before extraction,
which drops the router's patches. Extraction uses the kit's one set of
rules, read once for each corner. Each corner's timing view is written in
a session of its own, because with several corners loaded every view gets
the slow corner's clock-to-output. The views read the constraints' copy
without input drivers (``build/synth/<level>/func_views.sdc``), which the
model would otherwise count into every arc.

KLayout streams the GDS from the final DEF. Every macro is first drawn
from its LEF, then the kit's layouts replace the standard cells and, at the
top, the slice's own GDS replaces its abstract. The SRAMs ship no layout
and stay as their LEF pins. The merge fails on any cell left empty.

Results
~~~~~~~

The layouts of runs slice-10 and top-14, which went through the sign-off
command whole (run records *Slice, second and third whole sign-off* and *Top,
second whole sign-off*):

.. list-table::
   :header-rows: 1

   * - figure
     - slice (slice-10)
     - top (top-14)
   * - setup at SS, flow's final report
     - +23.4 ps
     - +16.0 ps
   * - setup and hold by sign-off, every mode
     - +31.0 ps, +11.6 ps
     - +14.1 ps; hold misses in shift only (-116.8 ps)
   * - hold buffers
     - 1.93% of cell area
     - 4.20% of cell area
   * - SLVT cells
     - 3.5%
     - 5.8%
   * - cell area, cells
     - 4,166 um2, 29,221
     - 11,010 um2, 70,617
   * - router markers, sign-off DRC
     - 0, pass
     - 0, pass (410 windows sampled)
   * - static drop by sign-off, VDD and VSS
     - 0.32% worst
     - 0.97%, 1.04%

The drops are sign-off's, at the workload's activity with 3 mW added for each
SRAM. At the top the bumps feed the grid through five points along the strap
under each 16 um pad, and each slice draws the power of its own run.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a level's DEF, its LEFs and the flow's
settings, and fails unless every item holds:

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - top
   * - settings
     - utilization 54%, aspect 1.6, 5 chains
     -
   * - outline
     - height over width 1.6 within 2%
     - 0.5 within 2%
   * - utilization
     - 53.5% to 60% after placement
     -
   * - macro orientation
     - SRAMs flush north and west (``FN``) or east (``N``)
     - two rows of four slices, lower ``FS``, upper ``N``, trunk in the middle
   * - channels
     -
     - at most 12 um
   * - keep-outs
     - no cell in an SRAM halo, logic under 10% of each hold band
     - no cell over a slice
   * - pin side, layer and order
     - south edge, M5, the order above
     - south edge within the trunk, M5, the order above
   * - routing layers
     - flow and pins up to M6, supply pins on M6 only
     - flow and pins up to M7, grid on M8 and M9
   * - chains
     - 5 chains, lengths within 2%, at most 1,500, every scan flop once,
       traced pin to pin, ended by a lockup latch
     - the same with 40 chains, each entering its slice through a lockup latch

The utilization band allows 6 points for taps and repair before the clock
tree. ``make check-floorplan-test`` runs the check on
``tests/cases/slice_pin_north.def``, a slice with ``scan_out[0]`` on the
north edge, and passes only if the check refuses it.

Open points
-----------

* Up to top-14 the top's flow left its ports unbuffered (312 met logic
  directly) and repaired hold only under the functional constraints, so
  shift hold missed inside the ring domain and at the ring outputs (run
  record *Top, second whole sign-off*). Top-18 buffers every port and
  repairs shift hold under the shift constraints, and both checks pass in
  top-signoff-3 (run record *Whole build and sign-off from a clean clone*).
* The top's tree reached its registers up to 700 ps after the clock port in
  run top-8, and the 5% derates turn that into hold padding at every port. The kit's
  delay cells keep the hold buffers at 4.20% of the top's cell area (top-14),
  under 8%.
* The flow's own drop estimate on top-14 reads 2.59% on VSS, with one feed
  point a bump and the timer's default activity, over the top's share.
  Sign-off, at the workload's activity and with the bump feed points of
  ``signoff/bateleur_dsa.power.toml``, reads 1.04% (top-signoff-2).
* The clock slew limit stands at the typical corner, which the flow does not
  load, and the figures here are at SS.
* The SRAMs stand in the GDS as their LEF pins, since the kit ships no layout
  of them. Sign-off's LVS takes them as black boxes.
