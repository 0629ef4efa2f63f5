Slice grid pitch
================

The first placed slice estimated 1.26% of static drop against its share of
0.4% (see the record of the slice's first placement). The estimate uses the
timer's default activity, since no workload activity exists yet, and 3 mW
for each SRAM, with the M6 straps as sources. Two denser grids were placed
from the same macro database and compared.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - power (mW)
     - drop VDD, VSS
     - WNS, TNS at global route
     - overflow
   * - 2.16 um
     - 4.32 um
     - 17.5
     - 1.26%, 1.25%
     - -201.8 ps, -87.0 ns
     - none
   * - 1.08 um
     - 4.32 um
     - 19.3
     - 0.72%, 0.58%
     - -201.4 ps, -108.7 ns
     - 2 gcell edges by 2 tracks
   * - 1.08 um
     - 2.16 um
     - 19.5
     - 0.63%, 0.61%
     - not routed
     -

The drop per milliwatt halves with the M5 pitch, and the M6 pitch changes
little, so the drop is taken along the cell rails between M5 straps. The
worst spot is a dense cluster of adders near the south edge, where the
default activity is high. The denser M5 grid takes 29% of the M5 tracks and
pushes wires to M3 (37% of the wire against 32%), which cost 22 ns of TNS.

We keep the 2.16 um pitch for now. Neither grid meets 0.4% at the default
activity, and the decision needs the workload's activity from the
testbench; the 1.08 um pitch is the first step if that still misses. The
figures are estimates and unchecked by sign-off.
