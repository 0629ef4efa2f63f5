Slice, clock tree to GDS
========================

The stages after placement (clock tree, timing repair, global route with
antenna repair, decaps and fillers, detailed route, final reports, views and
GDS) first ran on the slice here. Four slice netlists passed through them
as the RTL changed, and each run settled one question.

Timing is at SS for setup and at FF for hold, with propagated clocks, the
5% derates and 28 ps and 8 ps of uncertainty. Final figures are on
extracted parasitics, read once for each corner.

First route (slice-3)
---------------------

The first netlist through the new stages had 24,157 cells. It reached GDS,
with no router marker and no overflow, but it missed setup by 215 ps on the
same port-to-port path as at placement (``rst_n`` to ``quad_ready``). The
tree reached the registers 198 to 216 ps after the clock port.

.. code-block:: text

   clock tree: g_plane[1].u_sram.u_ram/clk on clknet_leaf_52_clk, 15.2 um from its nearest register
   slow setup_wns_ps -214.8
   fast hold_wns_ps 0.5
   clock_pin_slew_ps 83.5

The SRAMs' clock pins leave the net while the tree is built and then join a
register leaf, so that they are not clocked ahead of the registers on a tree
of their own. This run hung each SRAM directly on the leaf nearest to it.
That leaf then drove a long wire and the SRAM pin's 25 fF, and its registers
and the SRAM saw 82 to 84 ps of clock slew, against the 60 ps that sign-off
allows at ASAP7. The other leaves gave 33 ps.

Two faults of the flow itself came to light:

* The GDS merge ended with status 0 and wrote nothing. KLayout swallows a
  ``SystemExit`` that carries a message, so the script's own refusal (an
  SRAM cell left empty) was silent. The script now prints its fault and ends
  with status 1. The empty cell came from the DEF reader, which leaves every
  LEF macro with a FOREIGN statement as an empty ghost cell. The reader now
  draws every macro from its LEF first, and the kit's layouts replace the
  standard cells afterwards.
* The constraint check stopped the repair stage on a warning about the
  libraries, since the kit's fast RVT library lacks a few XOR arcs that the
  slow one has. Such remarks are now named by code in the make rules and
  pass, while every other warning still stops the run.

SRAM clock buffer (slice-4)
---------------------------

The next netlist (24,679 cells) came with the RTL authors' fixes for the
long paths. Its first run repeated the slew fault on the SRAM leaves. Each
SRAM now gets a buffer of its own (``BUFx8``) in front of its clock pin,
driven from the leaf whose buffer is nearest. A first try put that buffer
beside the leaf buffer instead, which cured the registers but left the long
wire on the SRAM pin.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - largest clock-pin slew (SS)
     - setup WNS (SS)
     - hold WNS (FF)
     - hold buffer area
   * - on the nearest leaf
     - 83.5 ps (SRAM and its leaf)
     - -38.2 ps
     - 10.6 ps
     - 2.18%
   * - own buffer beside the leaf buffer
     - 74.1 ps (SRAM pins)
     - -36.8 ps
     - 10.2 ps
     - 3.08%
   * - own buffer at the SRAM pin
     - 39.0 ps
     - -37.6 ps
     - 10.8 ps
     - 2.33%

This netlist still missed setup at SS by 38 ps, on the chain ends
(``scan_lockup_N`` to ``scan_out[N]``, which the functional constraints then
timed as data ports) and on ``u_ingress.quad_reg`` to
``u_addr_meta.s1_height_drop`` in the RTL.

Delay cells for hold (slice-5)
------------------------------

The next netlist (25,187 cells, 4,084 flops) came with constraints that
no longer time the chain ends in functional mode. At the top, hold repair
with plain buffers broke the 8% limit on hold buffer area (record "Top,
clock tree to GDS"), so both levels now free the kit's delay cells
(``HB1xp67`` to ``HB4xp67``) for hold repair alone. Synthesis and setup
repair still may not use them.

.. code-block:: text

   clock tree: g_plane[0].u_sram.u_ram/clk on clknet_leaf_25_clk through sram_clock_buffer_0, 42.8 um from the leaf buffer
   router_markers 0
   slow setup_wns_ps 18.2
   fast hold_wns_ps 6.3
   hold_buffer_area_pct 1.40
   vt_SL_pct 2.8

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - setup TNS (SS)
     - hold WNS
     - overflow, markers
   * - global placement (ideal clocks)
     - +84.7 ps
     - 0
     -
     -
   * - clock tree, constraints not yet read again
     - -143.4 ps
     - -0.4 ns
     - -250.5 ps
     -
   * - repair after the tree
     - +5.1 ps (+46.7 ps before)
     - 0
     - +10.0 ps
     -
   * - global route, after repair
     - +15.7 ps (-5.7 ps before)
     - 0
     - +10.2 ps
     - no overflow
   * - detailed route, extracted
     - +18.2 ps
     - 0
     - +6.3 ps (FF)
     - 0 router markers, 0 antenna nets

The jump at the clock tree comes from the port budgets. Until the
constraints are read again with the tree built, the ports still count from
an ideal clock while the registers sit 215 to 230 ps later. Hold repair
after the tree then spends 42 ps of setup slack, which the repair at global
route wins back. The tree reached the registers 214 to 231 ps after the
clock port, and the SRAMs one buffer later (278 ps at SS).

The final hold WNS at FF (6.3 ps) is under the 10 ps margin that the repair
aims at. It lies on ``scan_in[0]`` into ``u_ingress.skid_quad[22]``, a port
path, and the next are 10.2 ps and more. The static drop estimate is 0.66%
on VDD and 0.74% on VSS at 26.9 mW, with the timer's default activity, so it
is an estimate and over the slice's share of 0.4%.

Five chains (slice-6)
---------------------

The coalescer then grew to 17 entries and the slice to five scan chains,
but the team's netlists still had four chain ends. This run synthesized the
current RTL into the layout's own build folder (``build/pnr/synth``, with
``SYNTH_DIR``), 26,016 cells and 4,192 flops, and took it through every
stage.

.. code-block:: text

   core_um 71.442 118.800
   die_um 75.762 123.120
   scan order: 5 chains of 838 to 839 flops
   router_markers 0
   slow setup_wns_ps 25.2
   fast hold_wns_ps 6.5

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS
     - overflow, markers
   * - clock tree, constraints not yet read again
     - -160.4 ps
     - -226.4 ps
     -
   * - repair after the tree
     - +4.2 ps (-1.9 ps before)
     - +10.0 ps
     -
   * - global route, after repair
     - +14.8 ps (-13.4 ps before)
     - +10.1 ps
     - no overflow
   * - detailed route, extracted
     - +25.2 ps
     - +6.5 ps (FF)
     - 0 router markers, 0 antenna nets

The tree reached the registers 198 to 218 ps after the clock port. The hold
WNS at FF lies on the port path from ``fill_data[20]`` into
``fill_taken_data[20]``. Hold buffers take 1.50% of the cell area, SLVT
cells are 4.0% of the cells, and the largest clock-pin slew is 53.0 ps at
SS. The floorplan check passed all 14 items on the routed DEF, chains
included. The drop estimate is 0.70% on VDD and 0.61% on VSS at 27.8 mW.

Not checked
-----------

No sign-off run was made on the routed slice, so KLayout's DRC, LVS,
sign-off extraction and the mode and corner timing of the sign-off command
are not judged here. The router's own check found no marker, and the kit
has no antenna rules. The SRAMs have no layout of their own and stand in the
GDS as their LEF pins. No metal fill was inserted, because the kit's flow has
no fill rules. Shift, capture and BIST modes were not timed in the flow.
