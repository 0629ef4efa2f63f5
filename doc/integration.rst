Bateleur-DSA integration notes
==============================

The block is one hard macro, ``bateleur_dsa``, of 639.36 x 319.68 um (run
top-24). It holds eight copies of the hardened slice ``dsa_slice``
(``u_slice_0`` to ``u_slice_7``) in two rows of four, with the shared top
logic in a spine between them. Every signal pin is on the south edge, and the
supply comes from bumps over the whole block. What the block does at its ports
is specified in *Bateleur-DSA interface*, and this note covers what the chip
must provide around it.

Both levels pass the sign-off command on the layouts of the RTL frozen at
commit cf04358: the slice (run slice-signoff-8 on slice-13) and the top (run
top-signoff-6 on top-24), and the project's own checks pass on the same build
(run record *Layout and sign-off of the repaired RTL*). What is still open is
listed under Open items, and the releases under Release.

Pins
----

All 1,436 signal pins sit on M5 at the south edge, 0.192 um apart, in one run
at the foot of the trunk between the second and third slice columns. They face
the depth-test pipe and the memory fabric, which both abut that edge. Within a
group, ports follow the order listed and each bus starts with bit 0 in the
west. The positions are those of run top-24, and the flow places the pins
again from ``flow/pin_plan.py`` on every build.

.. list-table::
   :header-rows: 1

   * - order
     - group
     - pins
     - x (um)
   * - 1 to 8
     - quad port ``p``: ``quad_valid[p]``, ``quad_ready[p]``, ``quad_data[80p+79:80p]``
     - 8 x 82
     - 181.74 to 307.50
   * - 9 to 12
     - fabric channel ``c``: ``fab_req_valid[c]``, ``fab_req_credit[c]``,
       ``fab_req_data[72c+71:72c]``, ``fab_fill_valid[c]``,
       ``fab_fill_tag[8c+7:8c]``, ``fab_fill_data[64c+63:64c]``
     - 4 x 147
     - 307.69 to 420.40
   * - 13
     - ring: ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_clk``, ``ring_rst_n``
     - 100
     - 420.59 to 439.60
   * - 14
     - TAP: ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - 439.79 to 440.56
   * - 15
     - ``clk``, ``rst_n``
     - 2
     - 440.75 to 440.94
   * - 16
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``capture_domain``,
       ``scan_in``, ``scan_out``
     - 85
     - 441.13 to 457.26

Quad port 0 starts in the west, and each quad port takes about 15.7 um of the
edge. The block's LEF carries the exact shapes.

Clocks
------

The three functional clocks are asynchronous to each other. Each enters at
its pin and passes the clock controller of its domain (``u_core_occ``,
``u_ring_occ``, ``u_tap_occ``), which selects between the functional clock,
two capture pulses and the scan clock with clock gates. No clock is generated
inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source at the chip
     - root inside the block
   * - ``clk``
     - 943 ps
     - core clock of the shader engine
     - core root, the top's core registers and the ``clk`` pin of each slice
   * - ``ring_clk``
     - 5 ns
     - configuration ring
     - ring node and ring copy of the registers
   * - ``tck``
     - 20 ns
     - the chip's TAP chain
     - TAP controller and its data registers
   * - ``scan_clk``
     - 10 ns
     - tester, in shift only
     - every scan flop, through all three controllers

The three functional clocks must keep running in shift and capture, because
each controller watches ``scan_en`` and the scan clock through synchronizers
on its own clock. The chip times the block with its Liberty views, whose arcs
start at the clock pins and so include the insertion delay of each tree.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a two-flop synchronizer in their own domain. The logic behind them resets
synchronously, so the domain's clock must run for at least four cycles while
the reset is asserted. ``trst_n`` clears the TAP controller, its instruction
register and the BIST start request asynchronously. What each reset does on
its own is specified in *Bateleur-DSA interface*, section *Resets of one
domain*. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - effect when asserted alone
   * - ``rst_n``
     - drops all core work and credits, clears the metadata SRAMs, then reloads
       the committed set before the quad ports open
   * - ``ring_rst_n``
     - withdraws a pending commit while the core keeps running on its set
   * - ``trst_n``
     - puts the TAP in Test-Logic-Reset with IDCODE selected, and a BIST under
       way runs on

At power-up the TAP must be reset, by ``trst_n`` or by five TCK cycles with
TMS high, before ``rst_n`` is released. Otherwise the core can sample an
unknown BIST start request as it leaves reset. While ``test_mode`` is high,
test-mode control holds all three resets inactive.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``capture_domain``
     - clocks running
   * - functional
     - 0
     - 0
     - any
     - ``clk``, ``ring_clk``, ``tck``
   * - memory BIST
     - 0
     - 0
     - any
     - ``clk`` at 943 ps and ``tck``, with ``ring_rst_n`` held low while
       ``ring_clk`` is stopped
   * - shift
     - 1
     - 1
     - held at its capture value
     - ``scan_clk`` at 10 ns, and the three functional clocks free
   * - capture
     - 1
     - 0
     - 0 core, 1 ring, 2 TAP
     - the three functional clocks free, ``scan_clk`` low

``test_mode`` and ``capture_domain`` are static for a whole test. While
``test_mode`` is high, every clock gate's test enable follows ``scan_en``, so
the chains shift through the gated branches.

Shift and capture
~~~~~~~~~~~~~~~~~

The tester gets its two at-speed pulses from the selected domain's clock
controller, not from its own clock. The sequence is:

* Raise ``test_mode``, set ``capture_domain``, then raise ``scan_en``. Each
  controller then passes ``scan_clk`` to its root.
* Shift the chains with ``scan_clk`` at 10 ns.
* Lower ``scan_en`` while ``scan_clk`` is low, and leave ``scan_clk`` low.
* The selected controller sees ``scan_en`` low and its gated scan clock low
  through two-flop synchronizers, counts six quiet cycles of its clock and
  opens its functional gate for two cycles. The launch and capture pulses are
  therefore about the ninth and tenth rising edges of the selected clock
  after ``scan_en`` falls, at that clock's own period. The other two domains get no
  pulse, so their crossings hold still.
* Keep ``scan_en`` low for at least twelve cycles of the selected clock,
  then raise it and unload.

``make capture-check`` runs this sequence on the RTL with the three clocks
free and counts two glitch-free pulses at every slice's ``clk`` pin in domain
0, and two at the ring or TAP root in domains 1 and 2, with none elsewhere.
It holds ``scan_en`` low for 1,200 ns in each domain.

Scan chains
-----------

The block has 40 chains from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k``
takes a segment of top flops, ring and TAP domains first and the core domain
last, and then passes chain ``k mod 5`` of slice ``k div 5``. A ``DLLx1``
lockup latch stands at each change of clock domain, before each slice and at
the end of each slice chain. The clock controllers' 24 flops are the only
flops left off the chains.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - run
   * - top, with the slices
     - 40
     - 1,204 to 1,207, through 80 lockup latches of the top and the slices'
       40
     - top-24
   * - slice
     - 5
     - 834 to 835
     - slice-13

A load therefore takes at most 1,207 shift cycles. The TAP's ``tdo`` flop is
clocked on the falling edge and adds no shift cycle, so the chain that holds
it shifts in 1,203. Scan flops have only an inverted output, and the chain map
(a hand-off view, built from the flow's ``chain_map.csv``) gives each
element's inversion. ``make
scan-shift`` shifts every chain of the routed netlists of top-24 and slice-13
and checks each flop, and it passed on both (run record *Layout and sign-off
of the repaired RTL*).

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The codes and
the MBIST_STATUS fields are in *Bateleur-DSA interface*, section *TAP*. From
Run-Test/Idle, an instruction scan takes 10 TCK cycles and a data scan of
``n`` bits takes ``n + 5``, both ending back in Run-Test/Idle.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data bits
     - TCK cycles, IR and DR scan
   * - IDCODE
     - ``0001``
     - 32
     - 47, or 37 after Test-Logic-Reset, which selects it
   * - MBIST_START
     - ``1000``
     - 1
     - 16
   * - MBIST_STATUS
     - ``1001``
     - 132
     - 147
   * - BYPASS
     - ``1111`` and every other code
     - 1
     - 16

The BIST runs March C- on all 16 SRAMs at once, at the core clock. The block
must be idle, with no traffic, no commit and no metadata held dirty, or the
start is refused after 64 core cycles and MBIST_STATUS shows the refusal. The
tester's sequence is:

#. With ``ring_rst_n`` low as in Modes, reset the TAP (``trst_n``, or five
   TCK cycles with TMS high) and release ``rst_n``.
#. Scan MBIST_START into the instruction register and a 1 into its data
   register (16 TCK cycles). Update-DR raises the start request.
#. Wait at least 64 TCK cycles in Run-Test/Idle.
#. Scan MBIST_STATUS and shift out its 132 bits (147 TCK cycles). Done is bit
   0. While done is 0 and running (bit 1) is 1, repeat this step.

The wait follows from the RTL. March C- takes 10 operations on each of 128
words, 1,280 core cycles. The start handshake and the engines' own start and
finish add under ten, so the engines finish about 1.22 us after Update-DR,
which is 61 TCK cycles. Done then passes a two-flop synchronizer on TCK, and
the status read captures 13 TCK cycles after it leaves Run-Test/Idle. With the 64-cycle wait, one status
read gets the result, and the whole test takes 227 TCK cycles (4.5 us) after
the TAP reset. When the BIST ends, the metadata SRAMs are cleared in 128 core
cycles before the quad ports open again.

``make bist-netlist`` runs the BIST through the TAP on the routed netlists of
top-24 and slice-13 (run record *Layout and sign-off of the repaired RTL*). It polls MBIST_STATUS with no wait, in reads of 148 bits
that check that TDI comes back after 132. MBIST_START ended at 1,193.1 ns. The first status read saw
the BIST running, and the second, ending at 7,713.1 ns, saw it done with all
16 SRAMs passing. With bit 0 of word 77 of slice 5's stencil SRAM planted
stuck at 0, the status read SRAM 11 failing at address 77 and no other.

Port budgets
------------

The block is timed against the budgets below, which are the chip's share of
each path. Each counts from the mean clock arrival at the block's registers.
The minimum is 0 ps everywhere, inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs see 10 fF. The derivation and the exceptions are in *Bateleur-DSA
constraints*, sections *Top port budgets* and *Exceptions*.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``quad_valid``, ``quad_data``
     - ``clk``
     - 380
     -
   * - ``quad_ready``
     - ``clk``
     -
     - 380
   * - ``fab_req_valid``, ``fab_req_data``
     - ``clk``
     -
     - 470
   * - ``fab_req_credit``, ``fab_fill_valid``, ``fab_fill_data``, ``fab_fill_tag``
     - ``clk``
     - 470
     -
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2,000
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 2,000
   * - ``tms``, ``tdi``
     - ``tck``
     - 8,000
     -
   * - ``tdo`` (falling edge)
     - ``tck``
     -
     - 8,000
   * - ``scan_in``, ``scan_out``, and every data port in shift
     - ``scan_clk``
     - 4,000
     - 4,000

Outside shift the scan inputs are held and ``scan_out`` is not strobed. The
resets are bounded by one period of their domain from the pin and have no
hold check.

Power
-----

The block has two rails, VDD and VSS. The top's grid is on M8 and M9, and the
block's supply pins are its M9 straps. Each rail has a bump every 50 um along
its own straps, with the VSS array offset by 25 um in both directions, which
gives 91 VDD and 72 VSS bumps (16 um pads) over the block. The slices bring
their grid up to M6 and are joined from M7. ``signoff/bateleur_dsa.power.toml``
holds the feed points under each bump.

Sign-off of the top (run top-signoff-6) gives 137.5 mW at the sustained
workload's activity, with the typical libraries and 0.70 V. The eight slices
draw 124.4 mW of it, 15.5 mW each as in run slice-signoff-8. That is about
196 mA on each rail, or 2.2 mA a VDD bump and 2.7 mA a VSS bump on
average. At 1.25 times the workload's power it is 172 mW. These figures are estimates,
because each SRAM is counted at the specification's 3 mW and rests on an
abstract with a typical view only.

The levels' drops add, so the specification's 3% at 1.25 times the workload's
power is shared between them. Sign-off runs at the workload's power, where the
limit is 2.4%.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - drop
     - run
   * - top
     - bumps to the slices' M6 pins
     - 2.0%
     - 1.05% VSS, 0.97% VDD
     - top-signoff-6
   * - slice
     - M6 pins to the cells
     - 0.4%
     - 0.32%
     - slice-signoff-8
   * - block
     - bumps to the cells
     - 2.4% (3.0% at 1.25 times)
     - 1.36% (1.705% at 1.25 times)
     - ``make check-targets`` on slice-signoff-8 and top-signoff-6

All these figures count from the bumps. The drop in the package and in the
chip's supply ahead of the bumps is not part of them and falls to the chip's
own budget. Of the block's 3.0% at 1.25 times the workload's power, 1.3
points are unused.

Shift and capture power
-----------------------

We estimated the block's power in scan shift from the top's own shift
simulation on the routed netlists (top-24 with slice-13, ``make
shift-power`` on the build of run record *Layout and sign-off of the
repaired RTL*). The simulation fills all 40 chains with random data and keeps
the activity of the next 400 shift cycles at 100 MHz, in which every chain's
output is checked. The timer links each slice from its own routed netlist and
parasitics and prices that activity under the shift constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - block (mW)
     - one slice (mW)
     - share of the workload's 137.5 mW
   * - shift at 100 MHz
     - TT
     - 31.2
     - 2.94
     - 23%
   * - shift at 100 MHz
     - SS
     - 28.4
     - 2.71
     - 21%
   * - capture pulses at 943 ps
     - TT
     - 258
     - 25.22
     - 187%
   * - capture pulses at 943 ps
     - SS
     - 218
     - 21.60
     - 159%

Capture is estimated, not simulated. We replay each net's transitions per
shift cycle once per core cycle under the capture constraints, so the scan
flops toggle 0.50 times a cycle as they do with random fill. During the two
pulses the block then draws about 1.9 times the workload's power, and 1.5
times the 1.25-fold power at which the static drop target is set. A capture
takes about 0.49 nJ, about 0.1% of the energy of the 1,207 shift cycles that
load a pattern. The figure is an upper bound for random fill, because it
counts the ring and TAP domains as if they pulsed too, and patterns with a
lower-toggle fill capture with less. The SRAMs are priced by the kit's
abstract view and the simulation has no delays, so glitches are left out;
both figures are estimates.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` gathers the views of both levels from a
routed and signed-off build into ``build/handoff/<level>/``. It starts no
layout step and reruns no simulation, so a missing input stops it by name.
The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - taken from
   * - layout
     - ``<level>.gds`` (the top merged with the slices' GDS), ``<level>.lef``
     - the routed database of each level
   * - timing models
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the flow's views stage, one corner a session
   * - netlists
     - ``<level>.v``, and ``<level>_physical.v`` with fill, tap and decap cells
     - the routed database
   * - parasitics
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``, and the flow's own
       ``_flow.spef``
     - the sign-off run's extraction, the flow's for the last
   * - constraints
     - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the committed constraints read on the routed database behind the
       tree and written out with every clock reference resolved
   * - scan
     - ``scan/chain_map.csv`` (each element with its order, clock domain, kind
       and inversion) and ``scan/chains.csv`` (each chain's ports, length,
       lockup latches, domains and segments, slice chains expanded)
     - the flow's chain map and the routed netlists
   * - test logs
     - ``tests/bist_clean.log``, ``tests/bist_fault.log``,
       ``tests/scan_shift.log``
     - ``make bist-netlist`` and ``make scan-shift`` on the routed netlists
   * - timing reports
     - ``timing/<mode>_<corner>_setup.rpt`` and ``_hold.rpt`` at SS and FF,
       ``timing/summary.txt`` with WNS, TNS and failing endpoints, and
       ``timing/flat/`` for the top with its slices linked flat
     - the sign-off run's timing folders and ``make flat-timing``
   * - IR drop
     - ``ir/ir_drop.rpt``, each rail's worst and mean drop at the workload's
       power and at 1.25 times, with the worst terminals
     - the sign-off run's drop maps

Each written SDC is read back on the hand-off netlist, with the slice's
hand-off views at the top, and must time like the routed database. It must
name neither the sign-off installation nor its port-budget helper, so the
chip can read it without them.

``build/handoff/manifest.csv`` lists every view, one row a file, with these
columns:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``path``
     - the file, relative to ``build/handoff``
   * - ``kind``
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``spef``, ``sdc``,
       ``chain_map``, ``test_log``, ``timing_report`` or ``ir_report``
   * - ``level``
     - ``dsa_slice`` or ``bateleur_dsa``
   * - ``bytes``, ``sha256``
     - size and hash of the file as written
   * - ``source``
     - the build file it was copied or derived from
   * - ``run``
     - the run named by ``HANDOFF_RUN``
   * - ``commit``, ``tree``
     - the repository's commit, and ``clean`` or ``modified`` for its
       working tree

``make handoff-test`` shows the target refusing a build without the slice's
parasitics or the top's FF extraction, and a clean BIST log that reports a
failing SRAM.

Slice partition
---------------

Each slice is identical and knows nothing of its index, so the top adds the
slice number to each request and routes fills back by it. All slice signals
are in the ``clk`` domain. The top drives ``rst_n`` from the synchronized core
reset and ``scan_en`` with the clock-gate test enable from test-mode control,
so the slice holds no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock from the clock controller
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, used synchronously
   * - ``test_mode``
     - in
     - 1
     - static test mode
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chain ends
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1
     - quad handshake
   * - ``quad_data``
     - in
     - 49
     - quad word bits [48:0]
   * - ``quad_desc``
     - in
     - 38
     - ``{array_pitch[17:0], height_blocks[9:0], pitch_blocks[9:0]}`` of the quad's surface
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - request handshake
   * - ``req_data``
     - out
     - 60
     - ``{kind[2:0], surface[2:0], offset[21:0], payload[31:0]}``
   * - ``fill_valid``
     - in
     - 1
     - a fill for this slice
   * - ``fill_data``
     - in
     - 32
     - the pair's half of the fill element
   * - ``fill_tag``
     - in
     - 4
     - ``{plane, entry[1:0], generation}``
   * - ``cfg_hash_en``, ``cfg_bank_window``
     - in
     - 1, 2
     - static settings, changed only while the slice is flushed
   * - ``flush_req``, ``flush_done``
     - in, out
     - 1
     - drain, write back and invalidate; done stays high while the request does
   * - ``clean``
     - out
     - 1
     - no quad in flight, no miss outstanding, no dirty metadata held, clear pass ended
   * - ``stale_fill``
     - out
     - 1
     - pulse for each fill dropped for its generation or entry
   * - ``bist_run``, ``bist_done``
     - in, out
     - 1
     - run March C- on both SRAMs; done stays high while run does
   * - ``bist_fail``
     - out
     - 2
     - fail of the depth (bit 0) and stencil (bit 1) SRAM
   * - ``bist_fail_addr``
     - out
     - 14
     - first failing word of each SRAM, depth in [6:0]

Slice request word. The offset is the hashed burst offset for bursts, ``B``
for a metadata read and ``{B, d}`` for a metadata write. In metadata requests
offset bit 21 gives the plane (0 depth, 1 stencil), so that the crossbar adds
the right base. The payload is the fabric's, but a metadata read carries only
``{plane, entry[1:0], generation, d}`` in [4:0]. The crossbar adds the slice
number as [7:5] of the fill tag and adds the base that the kind and surface
select.

A quad enters the slice's input register in the cycle after the handshake,
or later when the slice holds it in its skid register, and its requests leave
the slice's request register no earlier than seven cycles after the
handshake. The slice's ``quad_ready`` comes from a register, so it can still be
high in the first cycle of a core reset. The top resets its staging register at
the same edge and gates its own ports with the reset, so such a transfer is
dropped on both sides.

Open items
----------

* Top mutant 25 and slice mutant 92 survive the benches, each argued in
  *Bateleur-DSA verification*.
* The power and drop figures rest on the SRAM abstract's typical view and
  the specification's 3 mW an SRAM; they are estimates.
* The repaired design has had no release run (see Release).

Release
-------

Release 1.0 is the design of commit 0eafe19 (slice-10 and top-21), which
``make signoff`` signed off at both levels (slice-signoff-7, top-signoff-5)
and ``make release`` from a clean clone of commit 0887158 passed with the
release bars (slice-release-3, top-release-2; run record *Release runs*).

The design of this note, the RTL of commit cf04358 laid out as slice-13 and
top-24, repairs five faults of release 1.0 (*Bateleur-DSA plan*, section
*RTL freeze*). It passes the sign-off command at both levels (slice-signoff-8,
top-signoff-6) with every own check, flat timing included (top-flat-13), and
``make handoff HANDOFF_RUN=top-signoff-6`` built its 83 hand-off views. No
release run has been made on it.
