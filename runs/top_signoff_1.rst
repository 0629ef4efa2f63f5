Top, first whole sign-off
=========================

We ran the sign-off command whole on the top of run top-9 (commit 965160a,
slices of run slice-6 as macros), with the slice's own whole run beside it on
the same layout. The top's run was still going after 40 minutes on six
cores, when this record was written. These checks had reported by then:

.. code-block:: text

   PASS  lock, size, design, structure, grid, placement, bench, macros, coverage
   FAIL  crossings    14 of 20 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  equiv        5 of 6 items passed

What the failures show:

* ``crossings``: the test modes have no entries of their own for the fabric,
  TAP, ring and scan ports, which shift mode times on the scan clock
  (``crossings/unlisted.toml`` drafts ten entries). The functional entries all
  pass.
* ``rtl`` and ``equiv``: the slices' ``scan_in`` pins are driven by lockup
  latches in the final netlist and by the top's ports in the RTL, and
  ``[[inserted]]`` names only the top's ports, so those macro inputs stay
  unmatched. The rtl check also leaves a few crossbar request bits and the
  stale-fill total undecided, which then rest on its random runs.

Timing, electrical, drc, power, ir and levels had not reported. The top's
crossing entries for shift and capture and an ``[[inserted]]`` entry for the
slices' scan inputs are the next changes to its configuration.
