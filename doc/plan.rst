Bateleur-DSA plan
=================

Bateleur-DSA is the depth-stencil surface addresser of one shader engine. It
takes 2x2-quad depth and stencil requests from the depth-test pipe on eight
ports, turns them into 64-byte bursts on the depth and stencil planes, keeps one
metadata bit per quad, which lets a read of a quad that was never written skip
memory, and sends bursts and metadata fetches to the memory fabric on four
credit-based channels. The GPU holds four such blocks.

We build the block in ASAP7 for a core clock of 943 ps at SS, 0.63 V and 100 C.
It is eight identical hardened slices under a top that holds the ports, the
distributor, the crossbar, the configuration ring and the test logic.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate before first synthesis
   * - slice
     - ``dsa_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 26,000 cells and two ``fakeram7_128x64``
   * - top
     - ``bateleur_dsa``
     - 1
     - 16,000 cells of its own, more with the larger distributor window (see Sizing)

The slice takes no parameter from the top and knows nothing of its own index.
All eight copies are the same hardened block. Ports, fields, registers and the
outcomes where requests meet are specified in *Bateleur-DSA interface*. The
slice's own ports are listed in *Bateleur-DSA integration notes*.

Targets
-------

These are the specification's limits that shape the plan. Port budgets and
uncertainties are given in *Bateleur-DSA constraints*.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C, with hold also closed at FF
   * - sustained raster workload
     - at least 0.9 quads per slice per cycle
   * - quad accepted to burst issued, uncontended
     - at most 14 cycles
   * - static IR drop
     - 3% per rail at 1.25 times the workload's power
   * - scan chains
     - lengths within 2% of each other, none over 1,500 flops
   * - SLVT share
     - at most 28% of cells
   * - hold buffers
     - under 8% of cell area

Function and pipeline
---------------------

A quad goes through the top in three cycles, through a slice in seven, and
through the crossbar in three. Each quad is steered to a slice by its screen
tile, ``slice = tx[2:0] ^ ty[2:0]``. A tile and its metadata word belong to one
slice.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``quad_ingress`` (x8)
     - port register and skid buffer at each quad port
   * - ``distributor``
     - the run window of each port, a round-robin arbiter and a staging register per slice, and the descriptor fields sent with each quad
   * - ``desc_table``
     - core copy of the eight descriptors in flops, with eight read muxes for the distributor and four for the crossbar
   * - ``xbar``
     - an input register per slice, base addition, a round-robin arbiter and credit counter per channel, fill routing by tag
   * - ``cfg_ring``
     - ring node, ring copy of the registers, commit handshake
   * - ``dsa_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_START and MBIST_STATUS
   * - ``mbist_ctrl``
     - starts the slices' engines, collects pass, fail and first failing address
   * - ``dsa_occ``, ``dsa_test_ctrl``
     - clock controllers and test-mode control

Distributor
~~~~~~~~~~~

Each port keeps a window of ``WINDOW_RUNS`` = 8 run entries. A run holds the
quads of one tile that share all their fields (tile, mip, array slice, surface,
planes and direction). Its entry stores those fields once and a 16-bit quad
mask. A quad joins
the youngest run of its port when its fields match and its position in the
tile, ``qy[1:0] * 4 + qx[1:0]``, is above the positions the run has held.
Otherwise it takes a free entry. A run sends its quads lowest position first,
which is their order of arrival. The order of a port's quads is therefore kept.
``quad_ready`` falls when the port's head quad can neither join a run nor find
a free entry.

Each slice has a staging register and takes one quad a cycle from it. Its
arbiter looks at the oldest run for that slice in each port's window, so quads
of one port reach a slice in order while runs for other slices go ahead of
them. Two rules come from the throughput study:

* The arbiter keeps the granted port until the granted run is empty, then
  moves on round robin. Quads of one tile then reach the slice together and
  close their bursts sooner.
* A port sends at most two quads in one cycle, to two different slices. The
  slices take turns at first choice, one cycle each.

The staging register appends ``quad_desc`` of the quad's surface from the
descriptor table.

Slice pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S0
     - ``slice_ingress``
     - input register, field unpack
   * - S1, S2
     - ``addr_depth``, ``addr_stencil``, ``addr_meta``
     - tile coordinates, mip rows, array and pitch products, block index ``B``
   * - S3
     - same, and ``meta_cache``
     - burst offsets and hash per plane, metadata index and tag, tile buffer lookup, SRAM address on a tile buffer miss
   * - S4
     - ``meta_cache`` (one per plane)
     - SRAM read, tag compare and hit select in one cycle
   * - S5
     - ``coalescer``
     - compare with all entries, merge or allocate
   * - S6
     - ``coalescer``, ``slice_egress``
     - bank-balanced issue into the request register

Metadata cache
~~~~~~~~~~~~~~

Each plane has a tile buffer of eight pairs in flops and one 128x64 SRAM behind
the ``meta_sram`` wrapper. The buffer serves the quads of its pairs and holds
their updates. The SRAM is read when a pair enters the buffer and written when a
dirty pair leaves it. SRAM accesses follow tile changes and stay well under
one a cycle.

* An SRAM word holds one pair, the tiles (x, y) and (x^1, y^1). Each tile has a
  14-bit tag, valid, dirty and its 16 quad bits.
* The word is direct mapped. The index is
  ``(B ^ (B >> 7) ^ (B >> 14) ^ (surface << 4)) & 127`` and the tag is
  ``{surface, B[17:7]}``. Index and tag together give back the surface and
  block, and no two pairs alias. On a surface 32 blocks wide the 128 pairs that
  a slice sees in a 64 x 32-tile region land in 128 different words.
* The pair number ``d = tx[0] ^ ty[0]`` equals bit 0 of the slice number for
  every pair a slice holds. The slice takes ``d`` from the quad in hand when it
  writes a pair back, and the word does not store it.
* The S4 read has the SRAM port first. Write-backs from the buffer and fill
  installs use free cycles, with two of them waiting at most. A third holds S3
  for a cycle.
* The clear pass after a core reset, and after a BIST, writes zeros to all
  128 words of both SRAMs in 128 cycles.

A pair found in neither the buffer nor the SRAM takes one of four miss entries
of its plane and sends a metadata read. A second miss on the same pair joins
the entry. Reads of the missed tile wait in a parking buffer of 16 quads and
go into S5 when the fill arrives, ahead of the pipeline. Writes do not wait,
and the entry merges their bits into the fill. A write to a tile whose read is
parked is parked behind it, because a read and a later write of one quad share a
burst address and must issue in order. When no miss entry or no parking place
is free, S3 holds and ``quad_ready`` falls. A fill that evicts a dirty word sends
that word out as a metadata write.

Coalescer
~~~~~~~~~

The coalescer holds ``COALESCE_ENTRIES`` bursts. An entry records the plane,
surface, hashed offset, direction, quad mask and clear mask. In S5 each plane
of a quad merges into the youngest entry for its plane, surface and offset,
only if that entry has the same direction and does not hold the quad's bit
already. Otherwise it allocates an entry. Both planes of a quad are placed in
the same cycle, and S5 holds when there is no room. A read's clear bit is the
inverse of the quad's metadata bit at S4, taken in the slice's order of quads.

In S6 an entry may issue only when no older entry has its address. Among those
we take the oldest whose bank, ``address[4:2]``, was not issued in the last
``bank_window`` cycles (CONTROL), and otherwise the oldest. Metadata requests go
first. One request leaves the slice a cycle.

Crossbar
~~~~~~~~

The crossbar registers each slice's request, adds the base that the kind and
surface select, and routes it by ``address[1:0]``. Each channel has a
round-robin arbiter over the slices, a credit counter that starts at 8, a
channel register and the fabric output register. Fills come back through a fill
register and go to the slice named in ``fab_fill_tag[7:5]`` with the 32-bit
half that ``fab_fill_tag[0]`` picks. The slice drops a fill whose entry or
generation does not match and pulses ``stale_fill``, which STATUS counts.

Sizing
------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - how it is set
   * - ``WINDOW_RUNS``
     - 8 runs a port
     - throughput study
   * - quads a port sends a cycle
     - 2
     - throughput study
   * - ``COALESCE_ENTRIES``
     - 16 planned, 16 to 32 accepted
     - first synthesis, for the slice nearest 26,000 cells
   * - tile buffer
     - 8 pairs a plane
     - one for each port that can interleave into a slice
   * - miss entries
     - 4 a plane
     - fixed
   * - parking buffer
     - 16 quads
     - one tile's reads
   * - fabric credits
     - 8 a channel
     - fixed by the interface
   * - ``SLICE_CHAINS``
     - 4
     - first synthesis (see Scan)

The throughput study rules out 8 coalescer entries, which fall just short of 0.9
on the lowest seed, so the range left for the size trim is 16 to 32.

A run entry is about 65 bits (45 of tile fields, the 16-bit mask and the last
position). Eight ports of eight runs are about 4,200 flops, against about 1,570
for a window of four single quads. The top's own estimate grows by that and its
read muxes, and we check it at first synthesis.

Throughput study
----------------

The reference model in ``model/ref`` has a cycle model of the whole block at the
level of this plan: the eight ports, the run windows and slice arbiters, the
slice pipeline with its tile buffers, SRAM port, miss entries and coalescer, the
crossbar with credits, and a fabric. The fabric model, which the testbench
fabric follows, is:

* a buffer of 8 requests for each channel, matching the credits
* each cycle, the oldest request whose bank is idle starts, at most one a channel
* a bank is busy for 4 cycles after a start, with 8 banks a channel
* a credit returns in the cycle after the start
* a metadata fill arrives 40 cycles after its request when no bank is busy

The sustained workload is a raster of overlapping triangles over 64 x 32 tiles
(512 x 256 pixels) of one surface at mip 0, with bases on 2 KB boundaries,
``hash_en`` set and ``bank_window`` 2. Port ``p`` walks tile rows ``4p`` to
``4p + 3``. Each triangle is 4 to 12 tiles wide, covers one to four of the
band's rows, and starts half its width after the previous one. Most tiles are
visited twice. A visit sends 8 to 16 quads of the tile as depth reads, then the
same quads as depth and stencil writes. The region's metadata fits the caches
(128 pairs a plane in each slice) and is loaded before the run. Each point runs
5,000 cycles after 1,000 of warm-up, on three seeds.

.. list-table:: Quads per slice per cycle, sustained raster, mean of three seeds
   :header-rows: 1

   * - window
     - arbiter
     - 8 entries
     - 16 entries
     - 32 entries
   * - four single quads
     - by quad
     - 0.507
     - 0.595
     - 0.585
   * - 1 run
     - by run
     - 0.579
     - 0.596
     - 0.594
   * - 2 runs
     - by run
     - 0.751
     - 0.764
     - 0.764
   * - 4 runs
     - by run
     - 0.855
     - 0.887
     - 0.890
   * - 8 runs
     - by run
     - 0.906
     - 0.952
     - 0.960
   * - 4 runs
     - by quad
     - 0.435
     - 0.695
     - 0.855
   * - 8 runs
     - by quad
     - 0.404
     - 0.666
     - 0.941

The goal is met by 8 runs with 16 or 32 entries and the run arbiter (lowest
seeds 0.944 and 0.951), and by 8 runs with 32 entries and a quad arbiter
(lowest 0.933). We take 8 runs, the run arbiter and 16 entries.

No window of 4 runs reaches the goal. Its slices find no run for them in any
window in 11% of their cycles. A visit puts its reads and its writes in two runs
bound for the same slice. Four runs then reach only two slices from each port,
and the chance that none of eight ports has a run for a given slice is
(6/8)^8 = 0.10. With 8 runs the slices starve in 4% of their cycles.

The quad arbiter interleaves runs of several ports into one slice quad by quad.
Each tile's bursts then stay open longer, the coalescer fills, and small windows
issue partly merged bursts that crowd the channels. With the run arbiter the
coalescer holds about 7.5 entries on average and bursts carry 3.4 quads.

.. list-table:: Other cases, 8 runs, run arbiter, 16 entries
   :header-rows: 1

   * - case
     - quads per slice per cycle
   * - uniformly random tiles over the same region (no goal)
     - 0.861
   * - uniformly random tiles over 512 x 512 tiles, metadata cold (no goal)
     - 0.482
   * - ``hash_en`` clear
     - 0.952
   * - one quad a cycle from each port
     - 0.878
   * - fabric that serves each channel in order
     - 0.760
   * - same, with channel arbiters that pass over the last three banks sent
     - 0.887

On the cold random surface nearly every visit misses, the parking buffer is
full in 35% of slice cycles, and metadata traffic is 0.45 requests a cycle.

The fabric's order matters most. If a channel served its requests strictly in
order, a busy bank would stall the channel and the block would miss the goal.
Bank-aware channel arbitration recovers most of the loss but not all of it. We
plan for the fabric model above and keep the bank-aware arbiter as the fix if
the real fabric proves to be in order.

The study is rerun with ``python3 -m model.ref.study --out build/ref``, which
takes about five minutes on two processes and writes ``throughput.txt``,
``throughput.csv``, ``latency.txt`` and ``THROUGHPUT.txt``.

Latency budget
--------------

The bound is for a quad with no other traffic whose metadata the slice holds,
and for every write. Cycle 0 is the cycle of the quad handshake, and the burst
is issued in the cycle that ``fab_req_valid`` is high.

.. list-table::
   :header-rows: 1

   * - section
     - stages
     - cycles
   * - top
     - quad port register, run window, slice staging register
     - 3
   * - slice
     - S0 to S6
     - 7
   * - crossbar
     - input register, channel register, fabric output register
     - 3
   * - total
     -
     - 13 (limit 14)

The cycle model gives 13 cycles for each quad of one plane. A quad that writes
both planes makes two bursts, and the slice issues one request a cycle. Its
second burst leaves at 14. That meets the limit with no margin.

A read whose metadata misses sends its metadata read at cycle 13, the cycle in
which its burst would otherwise have left. The fill takes the fabric latency L. It then passes the crossbar's
fill register and the slice's fill register, the read enters S5, then S6, and
the crossbar's three stages follow. The read's burst leaves at 20 + L. The
model gives 60 cycles for L = 40.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 0.943 ns
     - everything but the ring and the TAP
   * - ring
     - ``ring_clk``
     - 5 ns
     - ring node and ring copy of the registers
   * - TAP
     - ``tck``
     - 20 ns
     - TAP controller and its data registers
   * - scan
     - ``scan_clk``
     - 10 ns
     - every scan flop, in shift only

The three functional clocks are asynchronous to each other. Control signals
cross through the synchronizer wrapper, and the descriptors cross only under
the commit handshake, while they are held still.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pin and
released through a two-flop synchronizer of their own domain. Every other flop
uses the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset. The clock must therefore run while a reset is held. ``trst_n``
resets the TAP controller and instruction register asynchronously, as IEEE
1149.1 requires. Those flops are DFFASRHQNx1, reached in scan through a mux on
D. The fabric end of each channel is reset with the core, and each miss tag
carries a generation bit with which a fill from before a reset is dropped.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - purpose
   * - func
     - 0
     - 0
     - ``clk``, ``ring_clk``, ``tck``
     - normal operation
   * - shift
     - 1
     - 1
     - ``scan_clk`` at 10 ns on every scan flop
     - load and unload the chains
   * - capture
     - 1
     - 0
     - two pulses of ``clk`` at 943 ps, or of the clock that ``capture_domain`` picks
     - launch-off-capture transition test
   * - bist
     - 0
     - 0
     - ``clk``, ``tck``
     - March C- over the 16 SRAMs, started from the TAP

The clock controller ``dsa_occ`` builds each root from two integrated clock
gates and an OR gate, and no bare clock mux is used.

* The first gate passes ``clk``. It is open in functional mode, and in capture
  mode it opens for exactly two cycles once a synchronizer on ``clk`` has seen
  ``scan_en`` low and the gated scan clock low for six cycles.
* The second gate passes ``scan_clk`` while ``test_mode`` and ``scan_en`` are
  high.
* Each enable changes only while its own clock is low. The test protocol lowers
  ``scan_en`` only while ``scan_clk`` is low, and ``clk`` keeps running through
  shift.
* The controller's own flops and gates run on the free-running clock and stay
  off the chains, as listed exceptions.
* The ring and TAP roots have the same two-gate selector without the pulse
  counter. ``capture_domain`` picks the domain that gets the two pulses. The
  others stay stopped and their crossings hold still.

``dsa_test_ctrl`` drives every functional clock gate's test enable from
``scan_en`` and holds every synchronized reset inactive while ``test_mode`` is
high. Neither is ever taken from scan data.

Sequencing follows the rules of *Bateleur-DSA interface*: sections *Quad
request port* for when ``quad_ready`` is low, *Resets of one domain* for each
reset alone, *Configuration ring* for the commit, and *TAP* for when a BIST
start is accepted. In the core a commit raises ``flush_req`` to the slices.
Each slice stops taking quads, issues what it holds, writes back its dirty
pairs, invalidates its caches and raises ``flush_done``. The core then loads the
descriptors and CONTROL, acknowledges and opens the ports. ``mbist_ctrl`` starts
a BIST only while all slices report ``clean``, and the clear pass runs after
each BIST and each core reset before the ports open.

Power and IR drop
-----------------

M8 and M9 carry the top's grid, fed from VDD and VSS bumps on a 50 um pitch
over the whole block. The slices bring their grid up to M6 and are joined from
above. Each SRAM counts as 3 mW in the analysis.

The drops of the two levels add, and we share the limit between them.

.. list-table::
   :header-rows: 1

   * - share
     - at 1.25 times the workload's power
     - at the workload's power
   * - block limit
     - 3.0%
     - 2.4%
   * - top, bumps to slice pins
     - 2.5%
     - 2.0%
   * - slice, pins to cells
     - 0.5%
     - 0.4%

The analysis runs at the workload's own power, with the activity of the
sustained testbench run.

Scan
----

Every flop is on a chain except the clock controllers' own. Each slice has
``SLICE_CHAINS`` = 4 chains of equal length. Each top chain is a segment of top
flops followed by one slice chain, which gives 32 top chains. Top segments are
equal to within one flop, which keeps all chains within a few flops of each
other.

A DLLx1 lockup latch stands wherever a chain enters or leaves a slice and
wherever it changes clock domain. Chains are ordered by placement after the
first global placement of each level. SDFH flops have only QN, so the shift
simulation expects the inversions along a chain.

With K chains a slice, a top chain holds ``F_top / (8 K) + F_slice / K`` flops,
which must stay at or under 1,500.

.. list-table:: Flop estimate before first synthesis
   :header-rows: 1

   * - part
     - flops
   * - slice: pipeline registers S0 to S6
     - 600
   * - slice: tile buffers, miss entries, parking buffer
     - 2,300
   * - slice: coalescer at 16 entries, metadata queue, request register
     - 1,350
   * - slice: BIST and control
     - 150
   * - slice total, ``F_slice``
     - 4,400
   * - top: run windows
     - 4,200
   * - top: ports, staging, descriptors (both copies), crossbar, ring, TAP, BIST
     - 6,200
   * - top total, ``F_top``
     - 10,400
   * - top chain at K = 4
     - 325 + 1,100 = 1,425

K = 4 leaves 5% on these estimates. We set the final K after the first
synthesis of both levels, and raise it when a chain would pass 1,500.

Floorplan
---------

The floorplan is specified in *Bateleur-DSA floorplan*. In short:

* Slices are 1 wide by 1.6 high at 54% utilization, routed on M1 to M6, with
  both SRAMs on the edge away from the port edge.
* The top is 2 wide by 1 high and routed on M1 to M7. Slices sit in two rows of
  four, with the spine's arm between the rows and its trunk between columns 2
  and 3.
* Every top port is on the south edge at the foot of the trunk, in the order of
  the depth pipe and the fabric. Each slice has its ports on the edge facing
  the arm, in the distributor's order.
* Channels between slices in a row are at most 12 um wide.

Verification
------------

The reference model (``model/ref``) is the executable form of *Bateleur-DSA
interface* for the testbench: steering, block index, burst and metadata
addresses with the hash, the metadata state and clear bits, the burst rules,
a check of fabric requests against the quads taken, the crossbar's base
addition and fill routing, and the credit counter. Its tests include
hand-computed address examples and run the cycle model's traffic through that
check (``python3 -m unittest discover -s model/ref -p 'test_*.py'``). It writes
address vectors for the testbench to ``tests/cases`` with
``python3 -m model.ref.vectors tests/cases``.

The self-checking testbench drives the eight quad ports, a fabric with the
model's rules above, the ring and the TAP. Its sustained run prints
``FIGURE quads_per_slice_cycle`` and gives the activity for power. A separate
uncontended run prints ``FIGURE quad_to_burst_cycles``. Each reset is tested
alone in mid-traffic with an access in the first cycle after it ends. The
metadata cache protocol and the slice pipeline are model-checked in Murphi
before their RTL.
