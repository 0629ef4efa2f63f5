Slice, sign-off fixes in the flow
=================================

The first whole sign-off of the routed slice (run record "Slice, first whole
sign-off") failed three checks that come from the layout: unbuffered ports,
hold in shift mode, and M4 spacing beside the west SRAM. We took the same
netlist as slice-6, bit for bit, through the changed flow (slice-7) and ran
sign-off again on slack, electrical and drc alone.

Port buffers
------------

The flow buffered no port, so 50 signal ports drove or loaded logic
directly. Detailed placement now buffers every signal input and output
with a ``BUFx2`` beside its pin, right after the stitch. The buffering
command leaves out inputs that the constraints hold constant, so
``scan_en`` gets its buffer from a single insertion and then a fanout tree
behind it. Clock and unread ports are left alone.

.. code-block:: text

   Inserted 137 BUFx2_ASAP7_75t_R input buffers.
   Inserted 87 BUFx2_ASAP7_75t_R output buffers.

Hold repair later swaps some of the input buffers for the kit's delay cells
(``HB2xp67``), which are buffers too. In the routed DEF all 226 signal ports
that meet a cell meet exactly one buffer. The switch is ``BUFFER_PORTS`` in
the level's settings, and only the slice has it on so far.

Hold in shift mode
------------------

The functional constraints hold ``scan_en`` low by case analysis, so no hold
repair ever saw its tree to the scan enables. Sign-off found one such path
in shift mode.

.. code-block:: text

   hold/shift/SS  -0.033296 ns, scan_en to u_mbist.bist_fail_addr[13]$_SDFFE_PP0P_/SE; 1 of 12801 endpoints
   hold/shift/TT  -0.024286 ns
   hold/shift/FF  -0.023013 ns

The first try (slice-7a) read the shift constraints over the functional
ones for a second hold repair. At the shift clock of 10 ns every path has
setup slack to spare, so the repair padded functional paths too: two delay
cells (153 ps) went in front of an SRAM address pin. Setup fell to -45.0 ps
after the tree and to -88.9 ps at global route, under the slice's limit of
-47 ps, and the stage stopped before detailed routing.

Now ``scan_en`` is set free under the functional clock, with the shift
constraints' least input delay (0 at the registers' mean clock arrival),
for one more hold repair after the functional one in both repair stages.
Case analysis then holds it low again. Setup at 943 ps keeps the repair off
functional slack.

.. code-block:: text

   shift hold before repair: -13.7 ps      (after the tree)
   Inserted 41 hold buffers.
   shift hold after repair: 10.0 ps
   shift hold before repair: 10.6 ps       (global route)

M4 spacing at the SRAMs
-----------------------

The router is not the cause. Each of the 18 markers is one of a pair of
edges at x = 18.832 and 18.856 um, where an M4 supply strap of the west SRAM
ends 24 nm short of one of its M4 signal pins. In the SRAM's LEF the
``VDD`` and ``VSS`` straps start at x = 0.048 um and the signal pins lie at
x = 0 to 0.024 um. Wherever a pin's track falls inside a strap (34 of the
138 signal pins), the two stand 24 nm apart end to end, against the rule's
40 nm. The GDS draws the SRAM from this LEF, and sign-off reads its pin
shapes as metal.

We ran the flow's KLayout deck on the SRAM's M4 shapes alone and on the M4
within 2.5 um of both SRAMs' pin edges in the routed slice-6 GDS:

.. list-table::
   :header-rows: 1

   * - layout
     - M4.S.2 markers
     - where
   * - SRAM cell alone
     - 68
     - 34 pin and strap pairs
   * - slice-6, both pin edges with their routing
     - 136
     - x = 18.832 and 18.856 um (west), 56.906 and 56.930 um (east)

The routed edges hold no marker beyond the SRAMs' own pairs, and slice-7's
GDS gives the same 136. Sign-off samples 36 of the die's 104 windows, which
held 9 of the west SRAM's pairs and none of the east one's, so a run over
every window would count 136.

No routing blockage, pin access setting or keep-out can move these shapes,
because both belong to the macro. The flow is unchanged here and the item
stays open. It needs either an SRAM abstract whose straps stop 40 nm from
its pins, or an entry in ``signoff/pending`` that gives this cause.

Results
-------

Slice-6 was judged by the whole sign-off run, slice-7 by runs of slack and
electrical and of drc alone. Flow figures are the final report's. Besides
the three items, slack and electrical passed in every mode and corner, and
sign-off now asks for the pending rows of port buffers and shift hold to be
removed.

.. code-block:: text

   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass hold/shift/SS: 0.020393 ns (at least 0), u_egress.count[2]$_SDFF_PP0_/QN to u_coalescer.free_count[5]$_SDFF_PP0_/SI
   pass setup/func/SS: 0.031022 ns
   fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (18.83, 100.57) in dsa_slice, ...

.. list-table::
   :header-rows: 1

   * - figure
     - slice-6
     - slice-7
   * - port_buffers
     - 50 ports without a buffer
     - 0 ports without a buffer
   * - hold/shift at SS, TT, FF
     - -33.3, -24.3, -23.0 ps
     - +20.4, +14.7, +9.4 ps
   * - worst setup, sign-off (func, SS)
     - +39.0 ps
     - +31.0 ps
   * - worst hold, sign-off (func, FF)
     - +4.4 ps
     - +9.4 ps
   * - M4.S.2 markers, sign-off
     - 18
     - 18, the same places
   * - setup WNS at SS, flow
     - +25.2 ps
     - +16.7 ps
   * - hold WNS at FF, flow
     - +6.5 ps
     - +9.4 ps
   * - cells, cell area
     - 28,854, 4,132 um2
     - 29,508, 4,174 um2
   * - hold buffers
     - 1.50% of cell area
     - 2.06% of cell area
   * - router markers
     - 0
     - 0

The top has not been run with these changes. Its settings keep both the
port buffers and the shift hold repair off until it is. LVS and the other
sign-off groups were not run on slice-7.
