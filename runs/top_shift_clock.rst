Top, shift clock balance and port buffers
=========================================

Runs top-16 to top-18 took the top's two sign-off failures of top-signoff-2
(run record *Top, second whole sign-off*) at their causes: 312 unbuffered
ports, and hold in shift on scan inputs and ring outputs. All three used the
routed slice of slice-10, which the flow rebuilt byte for byte (same
``final.def``).

Causes
------

We timed top-14's routed database under the shift constraints with
extracted parasitics and read the failing paths clock by clock.

* Inside one domain the launch and capture clocks took different branches of
  the clock controller's output gate. The tree builder had made 14 copies of
  the OR gate behind the controllers, and each copy took its scan-clock input
  from a different point of a buffered wire that only shift uses, so the
  functional timing never saw it. The worst such path missed by 39.3 ps in the
  ring domain (the value[9] to value[6] scan path of the descriptor table).
* Across domains the three trees stood far apart in shift. At SS the core's
  registers sat near 800 ps and the ring's near 400 ps, so ``ring_out_data``
  changed 117 ps before the output budget's reference, the core's mean.
* The chains themselves crossed domains only through lockup latches, and
  none of those paths failed.

Fixes
-----

* No copies of gates in the top's clock tree (router setting in
  ``tools/pnr.mk``).
* Every signal port of the top gets a buffer, as at the slice. ``clk``,
  ``ring_clk`` and ``tck`` stay the roots of their trees. ``scan_clk`` is held
  constant in the functional constraints, so it gets a plain port buffer
  whose output feeds the three controllers' scan gates.
* A new stage, ``flow/shift_clock.tcl``, times the design under the shift
  constraints, follows every flop's clock back to its controller, and adds
  buffers on the scan clock's branch to the ring and TAP controllers until
  their mean arrival reaches the core's. Only shift passes these buffers.
* A second stage, ``flow/shift_repair.tcl``, repairs what is left of shift
  hold under the shift constraints at SS, TT and FF.
* Detailed routing is gated again at -47 ps of setup.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - what it showed
   * - top-16
     - the above, balance on the placement's estimate
     - The estimate put the core's tree 40% late (1,205 ps against about
       800 ps routed), so the ring received 19 buffers and arrived 150 ps
       after the core. Flat timing read -142 ps on scan inputs into the ring.
   * - top-17
     - balance and shift repair moved onto the global route
     - Balance within 11 ps. Sign-off (``--only slack,electrical``, stopped
       after SS and TT) read shift hold +12.6 ps at SS and -9.3 ps at TT on
       ``scan_in[37]`` into ``u_tap.dr[0]``, the TAP domain having come out
       11 ps later than the core.
   * - top-18
     - balance stops while a domain is still ahead of the core; shift repair
       to 15 ps at three corners
     - TAP 12.9 ps and ring 16.1 ps ahead of the core. The flow's own
       extraction read shift hold +25.5, +20.5 and +4.3 ps at SS, TT and FF.

Figures from the flow's reports:

.. code-block:: text

   run      setup SS   hold FF   hold buffers   cells    delay buffers   shift hold (flow)
   top-14     +16.0      +5.5        4.20%      70,617         0         not timed
   top-16     +11.1      +7.5        5.04%      72,974        35         +5.4 (placement)
   top-17      -0.0      +7.0        5.18%      73,851        31         +8.3 (global route)
   top-18      -0.0      +9.7        5.46%      74,425        29         +15.0 (global route)

The hold-buffer share stays under the 8% limit. Top-18's shift repair added
1,018 hold buffers against 442 at a 5 ps margin.

Flat timing of top-17 with slice-10 missed on port paths only (setup -6.0 ps
on one output at SS, hold -5.0 ps at FF on seven inputs, and in shift
-34.1 ps and -43.1 ps on seven scan inputs). Its reference pin lies in a
slice, whose registers the top's tree clocks ahead of its own. The reference
is settled in *Bateleur-DSA constraints*, section *Reference of the top's
port budgets*.

Not checked here: sign-off on top-17 was stopped before FF and before the
electrical check reported, to free the machine for the whole run of top-18.
