Top, clock of the lockup latches into the slices
================================================

The top was rebuilt from the current RTL (the shared age-order module in the
slice) around a slice of run slice-8. Run top-10 routed with one path short
at SS in function mode:

.. code-block:: text

   Startpoint: scan_lockup_11_371 (negative level-sensitive latch clocked by clk)
   Endpoint: u_slice_2 (rising edge-triggered flip-flop clocked by clk)
    963.8 v u_distributor.g_port[1].u_window.g_run[6].u_key_gate.u_icg/GCLK
   1109.1 v scan_lockup_11_371/CLK (DLLx3_ASAP7_75t_SL)
   1257.6 ^ u_slice_2/scan_in[1] (dsa_slice)
   1279.5 ^ u_slice_2/clk (dsa_slice)
     -3.1   slack (VIOLATED)

The latch that closes each chain segment before its slice was clocked from the
net of the segment's last flop, here a run-window key register behind its
clock gate. That branch reached the latch 637 ps after the clock edge, while
the slices' clock pins see it after 336 ps, so the half cycle from the latch
into the slice kept only 170 ps for the latch and a wire across the trunk.
Global route had left -46.9 ps there that repair could not mend.

The stitch now hangs that latch on the slices' own clock net whenever the
segment ends in the slices' domain. Its hold side gains too, because the flop
before it is clocked later than the latch closes.

.. list-table::
   :header-rows: 1

   * - run
     - global route, setup at SS
     - routed, setup at SS
     - routed, hold at FF
     - hold buffers
   * - top-10 (latch on the flop's branch)
     - -46.9 ps
     - -3.1 ps
     - +8.4 ps
     - 5.96%
   * - top-11 (latch on the slices' net)
     - 0.0 ps
     - +15.7 ps
     - +7.8 ps
     - 4.97%

The figures are the flow's own final report, with the slices' timing views.
