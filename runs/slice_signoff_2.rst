Slice, second and third whole sign-off
======================================

We ran the sign-off command whole on the slice three more times as the flow
changed. The RTL was the same in all three (the age-order module of commit
d4ca87c); the SRAM's simulation model changed before the last.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed or open
     - passed
   * - slice-signoff-2
     - slice-8 (commit 2d69ec8)
     - gatesim, electrical, drc (pending), record (pending)
     - 24 checks, slack 72 of 72
   * - slice-signoff-3 (stopped)
     - slice-9 (repair margins, layout-less SRAM in the GDS)
     - electrical
     - lvs, routing, equiv, rtl, slack and bench had reported
   * - slice-signoff-4
     - slice-10 (scan enable tree repaired)
     - none
     - SIGNOFF PASS, 27 checks; recorded in ``runs/signoff.csv``

Gate-level BIST run
-------------------

.. code-block:: text

   fail synth/test=mbist_fault,...: BENCH FAIL at 6653000 ps: MBIST_STATUS ...001:
        any fail is clear with SRAM 11 faulty

The gate-level runs flatten the slice and rename ``g_plane[1].u_sram`` to
``u_g_plane[1].u_sram.u_ram``, so the SRAM model's planted fault, which looked
for ``u_slice_5.g_plane[1]`` as one string, landed nowhere. The model now
finds each dot-separated part of the name in order (commit d4cd4a2), and
gatesim passed 24 of 24 on slice-10.

Scan enable slew
----------------

.. code-block:: text

   fail slew/func/SS: 66 pins over; worst g_plane[0].u_meta.g_tile[5].bits[3]$_DFFE_PP_/SE 0.3331 ns (at most 0.32)

Repair margins of 20% alone (slice-9) did not help: it then read 141 pins at
332 ps. The functional constraints hold ``scan_en`` constant, and a constant
net carries no slew, so repair never looked at that tree. Each design repair
now runs once more with ``scan_en`` free. At global route that pass found 8
slew violations and mended 7 nets, and electrical passed 25 of 25 on
slice-10.

M4 spacing at the SRAM pins
---------------------------

The 136 M4.S.2 markers lay between the fakeram's LEF pins and its own supply
straps, 24 nm apart, which the GDS merge had drawn from the abstract. The
merge now writes the layout-less SRAM as an empty cell, as the kit's flow
does. Sign-off's LVS takes it as a black box with its LEF pins, and drc then
had no marker under the pending row, which was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-8
     - slice-9
     - slice-10
   * - setup at SS, flow's final report
     - +15.9 ps
     - +21.5 ps
     - +23.4 ps
   * - hold at FF
     - +11.1 ps
     - +11.6 ps
     - +11.5 ps
   * - scan enable pins over 320 ps
     - 66
     - 141
     - 0
   * - hold buffers
     - 2.33%
     - 1.88%
     - 1.93%

The passing run (``signoff run signoff/dsa_slice.toml --record`` on
slice-10, commit 34e02bb):

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dsa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +31.0 ps at SS and hold +11.6 ps at FF over all four
modes, clock skew 22 ps, static drop 0.32% (2.2 mV, against 0.4%), power
15.5 mW of which 12.0 mW are the two SRAMs at 3 mW each and their Liberty
power, mutants 100% and 95%. The one surviving mutant (92) changes no port.
