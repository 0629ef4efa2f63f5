Top, input hold against the flat reference
==========================================

Flat timing of top-18 with slice-10 (run top-flat-8, commit 13638b5) meets
setup in every mode and every path between the top and the slices, but
misses hold on port paths. Run top-19 adds hold margin to the top's input
paths so that they hold against both references. It was a scratch run on
the branch ``port-hold-margin`` (commit a39f370), built on the constraints of
commit 13638b5. Main took the same change at commits dffd1af and 0eafe19, on
top of the scan-input bound of commit 1219828, and builds run top-21 (section
*On main: top-21*).

Cause
-----

The sign-off command times the top with each slice as a macro, so its port
budgets count from the mean clock arrival at the top's own registers. Flat
timing links the slices' netlists, and its reference is the mean over every
register, the slices' included (*Bateleur-DSA constraints*, section
*Reference of the top's port budgets*). The slices hold about three
quarters of the block's registers, and the top's tree clocks them ahead of
its own:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - top's own mean (ps)
     - flat reference pin (ps)
     - gap (ps)
   * - func, SS
     - 696.5
     - 603.5 (``u_slice_6``)
     - 93
   * - func, FF
     - 394.9
     - 344.3 (``u_slice_6``)
     - 51
   * - shift, SS
     - 840.8
     - 739.7 (``u_slice_6``)
     - 101
   * - shift, FF
     - 449.4
     - 396.0 (``u_slice_6``)
     - 53

The top's own means come from the sign-off run top-signoff-4 and the
reference pins from top-flat-8. The tree builder balances each slice's clock
pin using the clock-tree paths of the slice's timing view, 148 to 160 ps
(minimum) and 227 to 238 ps (maximum) at SS, while the slice's registers
average 195.6 ps from its clock pin (slice-signoff-6). We did not trace which
of these the builder aims at, and the gap is larger than either difference.

Inputs that the sign-off command passes with a few picoseconds of hold then
miss against the earlier reference. In top-flat-8 that is -6.8 ps at FF on 11
fill and quad inputs in func, capture and BIST, and -15.3 ps (SS) and
-16.7 ps (FF) on 7 scan inputs into ring and TAP chains in shift.

Moving the slices' clock later instead would cost setup where a slice
launches into the top. The worst such path in top-flat-8, the slice's
``u_ingress.ready`` into the distributor's window, has 41.0 ps at SS, less
than the gap, so we left the tree as it is.

Fix tried
---------

* The shift repair stage lowers the scan inputs' minimum input delay by
  50 ps (``SCAN_IN_HOLD_MARGIN``) before it repairs hold.
* A new stage on the global route, ``flow/port_hold.tcl``, loads the
  functional constraints at SS, TT and FF, lowers the minimum input delay of
  the quad, fabric, ring and TAP inputs by 25 ps (``PORT_HOLD_MARGIN``) and
  repairs hold with the kit's delay cells.
* The budgets in the committed constraints are unchanged. The lowered
  minimum exists only in the repair's session.

A first try with 25 ps on every input in shift too left one scan input into
the ring domain at -12.8 ps (SS) and -3.9 ps (FF) in flat timing. The scan
inputs reach ring registers clocked about 70 ps after the scan clock's mean
at SS, so they got the larger margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, SS (ps)
     - flow hold, FF (ps)
     - hold buffers
     - cells
     - flat hold, FF (ps)
     - flat hold in shift, SS and FF (ps)
   * - top-18 / top-flat-8
     - -0.0
     - +9.7
     - 5.46%
     - 74,425
     - -6.8 (11 ends)
     - -15.3, -16.7 (7 ends)
   * - top-19 / top-flat-9
     - -0.0
     - +10.3
     - 6.43%
     - 76,250
     - +10.3
     - +30.8, +10.3

.. code-block:: text

   mode     corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing  verdict
   func     slow         -0.0         0.0        0      30.8        0.0        0  pass
   func     fast        158.2         0.0        0      10.3        0.0        0  pass
   shift    slow        276.0         0.0        0      30.8        0.0        0  pass
   shift    fast        605.9         0.0        0      10.3        0.0        0  pass
   capture  fast        158.2         0.0        0      10.3        0.0        0  pass
   bist     fast        158.2         0.0        0      10.3        0.0        0  pass
   flat timing: PASS                                                    (top-flat-9)

The new stage repaired 346 endpoints with 1,742 delay cells, and the shift
repair 736 with 1,101 (1,018 on top-18). Hold buffers stay under the 8%
limit. Setup at SS in flat timing is unchanged at -0.0 ps on the path that
binds top-18 as well, from ``u_distributor`` to a lockup latch.

Top-19 was not run through the sign-off command. It was built on the
constraints of commit 13638b5, before the scan inputs' crossings were
bounded (commit 1219828, run top-20).

On main: top-21
---------------

Commit 0eafe19 carries the two margins on top of the bound. ``make route-top
THREADS=8`` built run top-21 from it; ``make signoff`` in a clean clone of the
same commit built the same ``final.def`` (md5 45a0e7cc...) around the same
slice-10 (786e2ac1...). Figures from the flow's final report and ``make
flat-timing``:

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, SS (ps)
     - flow hold, FF (ps)
     - hold buffers
     - cells
     - flat hold, FF (ps)
     - flat hold in shift, SS and FF (ps)
   * - top-20 / top-flat-10
     - +25.4
     - +8.0
     - 4.58%
     - 73,097
     - +8.0
     - -27.1, -27.5 (scan inputs)
   * - top-21 / top-flat-11
     - +18.7
     - +7.8
     - 5.21%
     - 74,361
     - +7.8
     - +26.6, +7.8

.. code-block:: text

   mode     corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing  verdict
   func     slow         23.4         0.0        0      26.6        0.0        0  pass
   func     fast        218.1         0.0        0       7.8        0.0        0  pass
   shift    slow        306.1         0.0        0      26.6        0.0        0  pass
   shift    fast        626.3         0.0        0       7.8        0.0        0  pass
   capture  slow         23.4         0.0        0      26.6        0.0        0  pass
   capture  fast        217.6         0.0        0       7.8        0.0        0  pass
   bist     slow         23.4         0.0        0      26.6        0.0        0  pass
   bist     fast        218.1         0.0        0       7.8        0.0        0  pass
   flat timing: PASS                                                    (top-flat-11)

The port hold stage found 61 endpoints short of the margin and inserted 1,216
delay cells; the shift repair found 857 and inserted 989. Cell area rose
from 11,178.8 um2 (top-20) to 11,252.3 um2, utilization stays at 43%, and
detailed routing ended with no markers. The worst hold in every mode is now
inside the top (+7.8 ps at FF), not on a port path, so ``signoff/pending``
no longer lists flat timing. On the same build ``make scan-shift`` passed (40
top chains of 1,203 to 1,207 flops and the slice's 5, flop by flop) and
``make bist-netlist`` passed (March C- clean on all 16 SRAMs, and the planted
fault found in SRAM 11 at address 77). Top-21's whole sign-off run is in run record
*Whole build and sign-off, third run*.
