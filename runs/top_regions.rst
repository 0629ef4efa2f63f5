Top unit regions
================

The first top floorplan fenced the south units (quad ingress, distributor,
crossbar) into the trunk below the arm's upper edge, and the north units
(descriptors, ring, TAP, BIST, commit control) into the trunk above it,
each by the names of its registers. The run used an early synthesis of the
top RTL and the abstract of a stand-in slice of about the same size, before
the first slice netlist existed.

.. code-block:: text

   unit region south: 8433 cells
   unit region north: 3095 cells

The placer counted 21,850 um2 of free area outside the fences, and its
routing estimate put the top 1% of the die at 10.6 times the target. The
first global route found 16% of the die over capacity, up to 45 times it
near (482.2, 197.2) um, where the east arm meets the trunk.

The placer keeps every other cell out of a fence. Only the named registers
were members, so about 37,000 unnamed logic and buffer cells had only the two
arms beside the trunk, 21,850 um2 in all. They piled up where the arms meet
the trunk, which is where the global route overflowed.

The fix drops the south fence: the ports at the foot of the trunk pull the
south units there anyway. The north fence stays, and a logic cell joins it
when most of its neighbours already belong (three passes).

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - free area outside fences
     - routing estimate, top 1%
     - global route
     - WNS, TNS at global route
   * - top-0a
     - south and north
     - 21,850 um2
     - 10.6 times the target
     - 16% of the die over capacity
     - -1646.7 ps, -2277 ns
   * - top-0b
     - north
     - 82,944 um2
     - 1.43 times the target
     - 6 gcell edges over by 6 tracks, with free tracks
     - -347.1 ps, -118 ns

With the first real netlists, commit control was also taken out of the north
fence, because it is not among the units that the floorplan puts north and it
drives the distributor's port gating (record of the top's first placement).
