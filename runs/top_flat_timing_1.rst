Top, first flat timing in every mode
====================================

We ran the flat timing check (``make flat-timing``) on run top-11: the top's
routed netlist and parasitics with the routed slice of run slice-8, whose
parasitics were read once for each of the eight instances. Function and BIST
modes passed at both corners. Shift failed at both and capture at SS:

.. code-block:: text

   mode     corner  setup WNS   setup TNS  failing  hold WNS   hold TNS  failing
   func     slow         15.7         0.0        0      26.2        0.0        0
   func     fast        189.1         0.0        0       7.8        0.0        0
   shift    slow      -4251.5    -24541.5       10    -330.8  -341465.3     1453
   shift    fast      -3679.6    -21331.3        6    -188.5  -203635.6     1714
   capture  slow       -164.2      -164.2        1      26.2        0.0        0
   capture  fast        189.1         0.0        0       7.8        0.0        0
   bist     slow         15.7         0.0        0      26.2        0.0        0
   bist     fast        189.1         0.0        0       7.8        0.0        0

The flow times only the functional constraints, so none of these had been
seen before. The top timed with the slices' views showed the same paths to
within 16 ps.

* Shift, -4,251 ps: ``capture_domain`` and ``scan_en`` had 4 ns of input
  delay on the scan clock and a 943 ps bound to the functional clocks at
  once. Scan enable is static through shift and ``capture_domain`` through
  shift and capture, so the shift constraints now hold ``scan_en`` high by
  case analysis and give ``capture_domain`` only the bound, as capture does.
  This also removes ``scan_en`` to the falling-edge ``tdo`` flop (-348 ps).
* Capture at SS, -164 ps: each clock controller's pulse counter drives the
  enable of its clock gate at the root, but the tree builder balanced the
  counter with the leaves, 560 ps after the gate. The controllers' registers
  now leave the tree while it is built and hang on their clock port behind a
  buffer of their own.
* Shift, -117 ps: a slice's chain leaves through its lockup latch half a scan
  period before the strobe, and repair had strung the wire from an upper
  slice to its ``scan_out`` pin with 14 small buffers (950 ps). Outside shift
  those outputs had a false path, so no repair saw them. A 700 ps bound now
  replaces the false path.
* Shift hold, -41 ps at FF: chain 39 ended in the TAP domain and entered its
  slice through a lockup latch on the TAP's inverted clock. Every chain now
  takes its share of the ring and TAP flops first and of the core domain
  last, so each enters its slice from the core domain through a latch on the
  slices' own clock net.
* Shift hold, -331 ps over 1,453 endpoints: functional paths from the ring's
  registers into the descriptor table, which scan enable blocks in shift. With
  ``scan_en`` held high by case analysis they should leave the shift report;
  whether the scan flops' conditional arcs drop them is judged on the next
  run.

The next run (top-12) carries all four changes.
