Bateleur-DSA constraints
========================

The block has three functional clocks and a scan clock. Each clock enters at a
top port and passes the clock controller of its domain (``dsa_occ``), which
builds the domain's root from two integrated clock gates and an OR gate. One
gate passes the functional clock, the other the scan clock. The slices take the
core root on their ``clk`` port, so a slice sees a single clock in every mode.

We keep one constraint file for each level and mode under ``constraints/``. The
files of a level that share their clocks source that level's ``ports.sdc``,
which holds uncertainty, derates, drivers, loads and port budgets. All times
are in ps and loads in fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ps)
     - timed in
     - reaches
   * - ``clk``
     - ``clk``
     - 943
     - every mode
     - the core root, and in shift only the controllers' own flops
   * - ``ring_clk``
     - ``ring_clk``
     - 5000
     - every mode
     - the ring root, and in shift only its controller
   * - ``tck``
     - ``tck``
     - 20000, and 10000 in shift
     - every mode
     - the TAP root, and in shift only its controller
   * - ``scan_clk``
     - ``scan_clk``
     - 10000
     - shift
     - every root

The clocks are created on the ports and propagate through the controllers, so
the layout's clock trees and the timer see the same gates that the silicon
has. No clock is created on an inner pin.

Shift mode times every clock at 10 ns or less, as the specification asks, so
``tck`` is taken at 10 ns there. Only the TAP controller's clock controller
runs on it during shift, and the tighter period costs nothing.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - ``capture_domain``
   * - ``func``
     - 0
     - 0
     - held low
     - free, masked by ``test_mode``
   * - ``bist``
     - 0
     - 0
     - held low
     - free, masked by ``test_mode``
   * - ``capture``
     - 1
     - 0
     - held low
     - bounded, no hold check
   * - ``shift``
     - 1
     - slice: timed, top: 1
     - 10 ns
     - bounded, no hold check

In the slice's shift mode ``scan_en`` is left free and given an input delay on
``scan_clk``, so that its tree to every scan flop and clock-gate test enable is
timed once. The top holds it high by case analysis in shift, because flat
timing showed its 4 ns input delay against the controllers' one-period bound
(-4,251 ps) and against the falling-edge ``tdo`` flop (-348 ps), while scan
enable changes only between shift and capture (run record *Top, first flat
timing in every mode*). In the other modes it is held low.

In capture, ``capture_domain`` is left free so that each domain's two pulses
are timed at its own period. The ring and TAP controllers pass capture pulses
of ``ring_clk`` and ``tck`` in the same way as the core controller does for
``clk``.

The memory BIST runs in functional mode, so the ``bist`` files equal the
``func`` files apart from their name. The specification times the quad and
fabric ports in both.

Common settings
---------------

- Uncertainty is 28 ps for setup and 8 ps for hold on every clock.
- Cells and nets take 5% derates, early and late. The SRAM has a typical view
  only, so its own arcs take 10%. The slice has a timing view of its own at
  each corner, so the 5% holds for it at the top.
- Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
  every output sees 10 fF. The copies of the files that the layout uses to write a
  partition's timing views leave the drivers out, since the timing model would
  count the driver into every arc.
- Port budgets count from the mean clock arrival at the registers
  (``at_mean_arrival`` of the sign-off helper). Every ``-min`` is 0.

Reference of the top's port budgets
-----------------------------------

The top's budgets count from the mean clock arrival at the top's own
registers, as the sign-off command measures it with each slice as a macro.
This is the reference we hold the block to. Every top port is launched or
captured by a register of the top, never by one inside a slice, and the
chip's tree is balanced to the block through the top's own timing view.

Flat timing links the slices' netlists, so its helper takes the mean over
all registers, the slices' included. The top's tree clocks the slices'
registers well ahead of its own: on run top-17 the flat reference pin lies
in ``u_slice_4`` at 734.7 ps in shift at SS, while the top's core registers
average 902 ps on the global route. Flat timing therefore measures port
paths against an earlier point than the budget names. We keep its reference
as it is. The top's layout allows for it instead: input paths are repaired
against a minimum input delay lowered by 25 ps in the functional modes and
by 50 ps for the scan inputs in shift, in the layout sessions only
(``PORT_HOLD_MARGIN`` and ``SCAN_IN_HOLD_MARGIN`` in the top's flow
configuration; run record *Top, input hold against the flat reference*).
The same earlier point ends the fabric request outputs' budget sooner, so the
setup repairs of the top see the maximum output delay of ``fab_req_valid``
and ``fab_req_data`` raised by 20 ps (``FABRIC_OUTPUT_MARGIN``; run record
*Layout and sign-off of the repaired RTL*). The committed budgets are
unchanged. With that, flat timing of top-24 with slice-13 meets setup and
hold in every mode at both corners (run top-flat-13), the port paths and the
paths between the top and the slices included.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - source
   * - ``quad_valid``, ``quad_data``
     - ``clk``
     - 380
     -
     - specification
   * - ``quad_ready``
     - ``clk``
     -
     - 380
     - ours, as the inputs
   * - ``fab_req_valid``, ``fab_req_data``
     - ``clk``
     -
     - 470
     - specification
   * - ``fab_req_credit``
     - ``clk``
     - 470
     -
     - ours, as the fill return
   * - ``fab_fill_valid``, ``fab_fill_data``, ``fab_fill_tag``
     - ``clk``
     - 470
     -
     - specification
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2000
     -
     - specification, 40% of 5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 2000
     - specification, 40% of 5 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 8000
     -
     - ours, 40% as the ring
   * - ``tdo``
     - ``tck``
     -
     - 8000
     - ours, launched on the falling edge
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 380
     - 380
     - ours, idle outside shift
   * - every data port in shift
     - ``scan_clk``
     - 4000
     - 4000
     - ours, 40% of 10 ns

Slice port budgets
------------------

The slice budgets are ours. Every slice input is launched by a register of the
top (the distributor's staging register, the fill router's slot, the core copy
of the settings, the BIST controller), and every output is captured by one (the
crossbar's input register, the commit and BIST controllers). The paths run
along the spine, so we derive the budgets from the longest wire that the
floorplan allows.

The longest wire runs from the crossbar at the foot of the trunk to the far
port edge of an outer slice. With the plan's outline (slices of 73 x 117 um in
two rows of four, a 70 um arm, a trunk of about 300 um), the port edge of slice
0 lies about 150 um east or west of the trunk's centre line, plus 121 um along
the arm, and about 120 um north of the crossbar, so the wire is about 400 um
long.

We estimated the pieces from the slow Liberty (SS, 0.63 V, 100 C) and the
platform's wire values:

.. list-table::
   :header-rows: 1

   * - piece
     - delay (ps)
   * - launch, ``DFFHQNx2_ASAP7_75t_L`` clock to output, 6 fF
     - 79
   * - repeater, ``BUFx8_ASAP7_75t_L`` into 41 fF
     - 63
   * - 200 um of M4 (20.3 ohm/um, 0.19 fF/um), distributed
     - 58
   * - 400 um of M4 with two repeaters
     - 242
   * - the same with 5% late derate, with the launch
     - 337
   * - skew between the top's and the slice's registers at a port
     - 30

The outside share of an input path is then 367 ps. We give the top 380 ps
(40% of the period), which leaves the slice 943 - 380 - 28 = 535 ps from the
pin to its first register. The slice registers its inputs at S0 and its
requests at S6, so it needs well under half of that.

Outputs are symmetric. The slice's request register and a short wire to the
port edge take about 145 ps, and the crossbar's register needs the 400 um
wire, its setup and the same 30 ps of skew, about 305 ps. We give the top
380 ps here as well.

The synchronized core reset is one register in the trunk that fans out to
every slice and to the top's own registers. Its outside share is the launch,
the spine and one more level of fan-out, about 365 ps, so the slice gets an
input budget of 450 ps. The 465 ps that remain cover the slice's own reset tree
to about 6,000 flops (five levels of repeaters and the wire across the slice,
about 350 ps).

``quad_ready`` goes into the distributor's arbiter and the enable of the
staging register, which need most of the cycle, so the slice drives it with an
output budget of 600 ps and keeps 315 ps for itself. That is enough for a
register and the wire to the port edge, but not for logic behind the
register. A ready that depends on ``rst_n`` or on the pipeline's stall chain
inside the slice breaks this budget, since ``rst_n`` arrives at 450 ps.

No slice output may depend on a slice input without a register between them.
Such a path would get 943 - 380 - 380 - 28 = 155 ps inside the slice, and less
from ``rst_n``.

.. list-table::
   :header-rows: 1

   * - slice ports
     - input (ps)
     - output (ps)
   * - ``quad_valid``, ``quad_data``, ``quad_desc``, ``fill_valid``,
       ``fill_data``, ``fill_tag``, ``req_ready``, ``flush_req``,
       ``bist_run``, ``cfg_hash_en``, ``cfg_bank_window``, ``scan_in``
     - 380
     -
   * - ``rst_n``
     - 450
     -
   * - ``req_valid``, ``req_data``, ``flush_done``, ``clean``,
       ``stale_fill``, ``bist_done``, ``bist_fail``, ``bist_fail_addr``,
       ``scan_out``
     -
     - 380
   * - ``quad_ready``
     -
     - 600
   * - ``scan_en``, in shift only
     - 5000
     -

The top's own scan enable pin arrives at 4000 ps in shift, and its tree to the
eight slices takes well under a nanosecond, so the slice's 5000 ps leaves it
about 5 ns for its own tree.

Exceptions
----------

Every exception stands in the files with its reason right above it. The table
gathers them.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - case analysis on ``test_mode`` and ``scan_en``
     - every mode, ``scan_en`` not in shift
     - static in each mode
   * - case analysis 0 on ``scan_clk`` (top)
     - func, bist, capture
     - the scan clock is stopped low outside shift, and the test protocol
       stops it before scan enable falls
   * - disabled clock arc of each controller's functional gate (top)
     - shift
     - scan enable high clears the controller's pulse count, so the gate
       passes no edge. Its enable is a register, which case analysis cannot
       reach.
   * - ``set_max_delay`` 943 and no hold check, ``ring_clk`` to ``clk``
     - func, bist, capture
     - the commit request enters a synchronizer, and the descriptor registers
       hold still from request to acknowledge
   * - ``set_max_delay`` 943 and no hold check, ``clk`` to ``ring_clk``
     - func, bist, capture
     - single-bit flags and the Gray-coded stale-fill count enter
       synchronizers, and one core period keeps the count within one code
       step
   * - ``set_max_delay`` 943 and no hold check, ``tck`` to ``clk``
     - func, bist, capture
     - the BIST start request enters a synchronizer and is held until
       acknowledged
   * - ``set_max_delay`` 943 and no hold check, ``clk`` to ``tck``
     - func, bist, capture
     - status flags enter synchronizers, and the fail bits and addresses are
       read only while the synchronized done flag is high
   * - ``set_max_delay`` 943 and no hold check, ``scan_clk`` to the
       functional clocks
     - shift
     - the gated scan clock enters the controllers' synchronizers
   * - ``set_max_delay`` of one period and no hold check from ``rst_n``,
       ``ring_rst_n`` and ``trst_n``
     - every mode
     - asserted asynchronously. ``rst_n`` and ``ring_rst_n`` are released
       through synchronizers, and TMS is held high while ``trst_n`` rises.
   * - ``set_max_delay`` 943 and no hold check from ``capture_domain``
     - capture, and shift at the top
     - set before shift and held through capture
   * - false path to ``scan_out`` (slice)
     - func, bist, capture
     - the chain ends carry data only in shift, where they are timed on the
       scan clock. The lockup latch at each chain's end launches on the
       falling edge, and the tester strobes the pins only while shifting.
   * - ``set_max_delay`` 1300 and no hold check to ``scan_out`` (top)
     - func, bist, capture
     - as in the slice, but bounded so that repair keeps the wire from each
       slice's ``scan_out`` to the top's pin under about 570 ps. In shift
       that wire has about 830 ps, half a scan period less the output budget
       and the clock latency.
   * - false path to the D pin of every scan flop (top)
     - shift
     - with ``scan_en`` high an SDFH cell takes SI, and its Liberty function
       leaves D unread. The cells' unconditional checks on D would time
       functional paths between the ring and core domains, whose trees
       differ in shift (up to 300 ps on run top-15).

Each bound on a crossing is one core period, the shortest period in the block,
which also keeps the crossing wires short.

Known limits
------------

- OpenSTA passes no edge through an ASAP7 clock gate whose enable is held at
  1. In ``func`` and ``bist`` the top's controllers hold their functional
  gates open by ``test_mode``, so OpenSTA alone leaves the top's core
  registers unclocked in these modes. The layout's timer and the sign-off
  command time them, so we keep the case analysis as it is.
- The slice budgets rest on the plan's floorplan. They are to be checked
  against the first global route of the top.
