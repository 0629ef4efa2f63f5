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
     - estimate
     - synthesis
   * - slice
     - ``dsa_slice``
     - ``u_slice_0`` to ``u_slice_7``
     - 26,000 cells and two ``fakeram7_128x64``
     - 25,837 cells (slice-signoff-4), 26,904 at the first synthesis (slice-1)
   * - top
     - ``bateleur_dsa``
     - 1
     - 16,000 cells of its own
     - 45,993 cells of its own (top-signoff-2)

The top is about three times its estimate. Sizing gives the cause.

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
     - the run window of each port (``quad_window``), two buses that start runs in the slices of one row each, and a staging register per slice
   * - ``desc_table``
     - core copy of the eight descriptors and CONTROL in flops, with two read muxes for the distributor's buses and four for the crossbar's channels
   * - ``xbar``
     - an input register per slice, a round-robin arbiter, credit counter and channel register per channel, base addition, the fabric output registers
   * - ``fill_router``
     - fill input registers, a fill slot for each slice, plane and miss entry, a fill register per slice, the stale-fill count
   * - ``cfg_ring``
     - ring node, ring copy of the registers, ring side of the commit
   * - ``commit_ctrl``
     - core side of the commit, and the sequence that opens the quad ports after a core reset
   * - ``dsa_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_START and MBIST_STATUS
   * - ``mbist_ctrl``
     - starts the slices' engines, collects pass, fail and first failing address
   * - ``dsa_occ`` (x3), ``dsa_test_ctrl``
     - clock controllers of the core, ring and TAP domains, and test-mode control

Distributor
~~~~~~~~~~~

Each port keeps a window of ``WINDOW_RUNS`` = 8 run entries. A run holds the
quads of one tile that share all their other fields (mip, array slice,
surface, planes and direction). Its entry stores those fields once as a 42-bit
key, with the slice, the position of its first quad and a 16-bit mask of the
quads after it. A quad joins the youngest run of its port when its tile and
fields match and its position in the tile, ``qy[1:0] * 4 + qx[1:0]``, is above
the last position the run took. That run may still wait in the window or may
already be held by its slice. Otherwise the quad takes a free entry. When the
quad at the head of the port can do neither, the skid buffer fills and
``quad_ready`` falls. A quad with no plane is taken and dropped.

The runs of one port that go to one slice form a linked list. Each entry
records the run ahead of it for the same slice, and the window keeps the
youngest run of each slice as the tail. Only a run with nothing ahead of it may
leave, so the runs of a port reach a slice in order. Within a run the order is
free (*Bateleur-DSA interface*, section *Quad request port*). The slice takes
the quads of a run lowest position first, which is their order of arrival.

Two buses carry runs to the slices, one for each row (slices 0 to 3 and 4 to
7). Each bus starts at most one run a cycle. The choice is made a cycle ahead
and kept in registers, so the buses are steered from flops:

* A round-robin arbiter of the row picks a slice that wants a run and will not
  hold one in the next cycle.
* A round-robin arbiter of that slice picks a port that has a run for it.
* When both buses pick the same port, only one keeps it, alternating by cycle.
  A port therefore starts at most one run a cycle.
* The quad in the port register counts as a run for its slice before it has
  made one. A choice that finds no run when it is used is dropped.

A slice holds its run whole. When the run starts, the bus carries its key,
first position and mask, the window entry frees, and the staging register
takes the first quad. The slice then takes the other quads from its own copy of
the mask, one a cycle. A quad that joins the run while the slice holds it goes
straight into that mask. The slice asks for a new run only when at most one
quad is left and no quad is about to join.

The staging register rebuilds the quad word from the key and the slice number
(``qx[4:2] = slice ^ qy[4:2]``) and holds ``quad_desc`` of the run's surface.
The descriptor table is read once per run, on the bus that starts it, which
needs two descriptor reads a cycle.

Slice pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - S0
     - ``slice_ingress``, ``addr_meta``
     - input register and its skid register, field unpack, first terms of the block index
   * - S1
     - ``addr_meta``, ``addr_depth``, ``addr_stencil``
     - row index, array base with the block column
   * - S2
     - same
     - pitch product, block index ``B``
   * - S3
     - same, and ``meta_cache``
     - burst offset and hash per plane, lookup of ``{surface, B}`` in the tile buffer and the miss entries, SRAM read on a tile change
   * - S4
     - ``meta_cache`` (one per plane), ``coalescer``
     - SRAM read, 14-bit tag compare and hit select in one cycle; merge or allocate in the coalescer
   * - S5
     - ``coalescer``, ``slice_egress``
     - clear and pending bits of the parts placed in S4; issue choice into the request register

A quad moves from S2 into S3 only when both planes and the coalescer have room
for it and for every part in S3 and S4. S3 and S4 then
never stall, which keeps hold logic off the one-cycle SRAM compare. A plane has
room when no filled miss entry waits to install, no install runs, and a
replaceable tile buffer entry and a free miss entry are left after counting
the quad in S3. The coalescer must keep two free entries beyond the parts ahead.
When S2 cannot move, S0 to S2 fill, the slice's ``quad_ready`` falls and the
distributor holds the run.

The slice registers ``cfg_hash_en``, ``cfg_bank_window``, the fills and the
BIST request on entry, so that those inputs spend their budget on the wire.

Metadata cache
~~~~~~~~~~~~~~

Each plane has a tile buffer of eight pairs in flops and one 128x64 SRAM behind
the ``meta_sram`` wrapper. The buffer is fully associative, serves the quads of
its pairs and holds their updates. The SRAM is read when a pair enters the
buffer and written when a dirty pair goes back to its word. SRAM accesses
follow tile changes and stay well under one a cycle.

* An SRAM word holds one pair, the tiles (x, y) and (x^1, y^1). Each half holds
  a tile's 16 quad bits, valid, dirty and a 14-bit tag. Both halves carry the
  same tag, valid and dirty bits.
* The word is direct mapped. The index is ``B[8:2]`` and the tag is
  ``{surface, B[17:9], B[1:0]}``. Index and tag together hold
  ``{surface, B}``, and no two pairs alias.
* With a pitch that is a multiple of four blocks, a slice sees one block in
  four along a block row, and the index starts at ``B[2]`` so that those blocks
  take consecutive words. On a surface 32 blocks wide the 128 pairs that a
  slice sees in a 64 x 32-tile region land in 128 different words.
* The pair number ``d = tx[0] ^ ty[0]`` equals bit 0 of the slice number for
  every pair a slice holds. The slice takes ``d`` from the quads it has seen
  when it writes a pair back, and the word does not store it.
* A tile change replaces an empty buffer entry, or else the least recently
  used clean one, and never waits for a write-back. A dirty entry is written to
  its word in a free SRAM cycle once two or fewer entries are left to replace,
  and during a flush.
* The SRAM port serves, in this order, the clear pass, a tile change in S3, an
  install, the write of a dirty entry and the flush scan.
* The clear pass after every core reset and every BIST writes zeros to all
  128 words of both SRAMs in 128 cycles, with the ports closed.

A tile change reserves one of four miss entries of its plane for the S4 tag
compare. On a hit the entry frees, and the buffer entry becomes ready with the
SRAM bits and any writes made while it loaded. On a miss the buffer entry is
dropped and the miss entry sends a metadata read. A later lookup of the same
pair joins that entry, so two misses on one pair send one read. Writes never
wait. A write to a missing pair sets its bit in the entry's written mask and
goes on to the coalescer. A read of a missing pair goes on as well, marked
pending on its miss entry (see Coalescer).

A fill is written into its miss entry, never straight into the SRAM. The entry
installs it in two SRAM cycles while S3 and S4 hold no tile change. The first
cycle reads the victim word. The second writes the fill ORed with the written
mask and, if the victim is dirty, queues its write-back in the same cycle. When
the victim pair sits in the tile buffer, its bits and dirty bit come from there
and the buffer entry is dropped. A full metadata queue cancels the second cycle
and the install starts again. The miss entry frees at the install, which gives
every pending read its clear bit from the fill's own bit, not from the merged
word.

Metadata reads and write-backs of both planes leave through one in-order queue
of four requests. A write-back therefore reaches the fabric ahead of a later
read of its pair. Both go on the channel of their 8-byte element, in which the
fabric keeps their order (*Bateleur-DSA interface*, section *Addresses*).

A fill is taken only by a waiting entry of the same generation. The generation
is one flop per slice, without reset, that toggles as each core reset ends. A
fill that names an idle entry or the other generation is dropped and pulses
``stale_fill``.

A flush for a commit first writes the dirty buffer entries to their words. It
then reads every word, queues a write-back for each dirty one and writes the
word to zero. The scan comes last in the SRAM port's order and can lose any
cycle to another user, so each of its steps moves on only after the port has
granted the read or write it asked for.

Coalescer
~~~~~~~~~

The coalescer holds ``COALESCE_ENTRIES`` bursts. An entry records the plane,
direction, surface, hashed offset, quad mask and clear mask, whether a read in
it is pending and on which miss entry, and the older entry of the same address
if there is one. In S4 a part merges only into the youngest entry of its
plane, surface and offset, only with the same direction, only if its quad bit
is still clear there, and never into the entry chosen to issue in that cycle.
Otherwise it allocates an entry. The address compare runs a cycle early, while
the part is in S3, against the entries as the next cycle will hold them. The
part's clear and pending bits come from the tag compare and reach its entry a
cycle after the merge, off the SRAM path. Until they arrive the entry does not
issue a read that may be pending. Both
planes of a quad are placed in the same cycle. The depth part takes the lowest
free entry and counts as the older.

A read's clear bit is the inverse of its metadata bit in the slice's order of
quads. A pending read enters with clear bit 1, and the install clears it when
the fill's bit is set. An entry with a pending read does not issue. It holds its
burst for a metadata round trip, and a later write of the same burst waits
behind it in a younger entry.

An entry may issue when no older entry has its address and no read in it is
pending. Of those, the oldest whose bank, ``offset[4:2]``, was not issued in
the last ``bank_window`` cycles (CONTROL) issues. When every issuable entry's
bank was issued recently, the oldest issuable entry goes anyway, as in the
reference model, so a quad's second burst never waits behind its own first. Bases aligned to 2 KB keep this bank
equal to the memory's.

The request register takes one request a cycle. A spare register behind it
lets the grant go on without waiting for ``req_ready``. Bursts go first. The
metadata queue takes the register when no burst is ready, or after bursts have
taken it three times while metadata waited.

Crossbar
~~~~~~~~

Each slice's request enters a two-entry input register. A burst goes to
channel ``address[1:0]``, formed from the low bits of its offset and its base.
A metadata request goes to bits [1:0] of its 8-byte element address, reads and
write-backs alike. Those bits are ``offset[1:0]`` of a read and
``offset[2:1]`` of a write, because a metadata base is scaled by 8 or 16 and
does not change them.

Each channel has a round-robin arbiter over the slices that moves only while
the channel holds a credit, and a credit counter that starts at 8. Returned
credits are registered before they count. Which returns are ignored and set
``credit_overflow`` is the rule of *Bateleur-DSA interface*, section *Fabric
request port*.

The channel register holds the granted request and the one-hot select of its
base among the 32 of the descriptor table (surface, data or metadata, plane),
decoded there. Metadata requests name their plane in offset bit 21 for this
select. The next stage reads the base, scales a metadata base to 8-byte or
4-byte units, adds the offset and wraps the sum at 34 bits. A metadata read
gets the slice number as bits [7:5] of its fill tag. The fabric output register
follows.

Fill return
~~~~~~~~~~~

Up to four fills can arrive in one cycle for one slice, which takes one a
cycle. The fill router keeps a slot for every metadata read that can be
outstanding, one for each slice, plane and miss entry (64 slots of 32 bits).

* A slot is marked waiting, with its generation, when the channel register
  sends the read.
* A fill input register on each channel keeps the pair's 32-bit half, which
  ``fab_fill_tag[0]`` picks.
* Of the fills for one slot in one cycle, only those that name a waiting slot
  of its generation are candidates. The lowest channel among them is written
  into the slot, and every other fill is dropped and counted.
* Each slice's fill register takes one full slot a cycle.
* The stale count adds the router's drops and the slices' ``stale_fill``
  pulses, saturates at 255 and crosses to the ring in Gray code.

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
   * - runs started a cycle
     - 2, one bus per slice row, at most one from a port
     - top RTL
   * - ``COALESCE_ENTRIES``
     - 17
     - synthesis, for the slice nearest 26,000 cells within 16 to 32
   * - tile buffer
     - 8 pairs a plane
     - one for each port that can interleave into a slice
   * - miss entries
     - 4 a plane
     - fixed
   * - metadata queue
     - 4 requests a slice, both planes
     - fixed
   * - fill slots
     - 8 a slice, one per plane and miss entry
     - one for each metadata read that can be outstanding
   * - fabric credits
     - 8 a channel
     - fixed by the interface
   * - ``SLICE_CHAINS``
     - 5
     - chain lengths of the routed slice (see Scan)

Slice
~~~~~

The throughput study rules out 8 coalescer entries, which fall just short of
0.9 on the lowest seed, so the range left for the size trim is 16 to 32.
``COALESCE_ENTRIES`` is set after synthesis of the slice. The first synthesis
gave 26,904 cells at 16 entries (slice-1). Once the slice's long paths were
fixed in RTL, 16 entries gave 25,187 cells (slice-5). The trim syntheses of
commit aa2a1af, which are not kept as runs, gave 26,173 cells at 17 entries
and 26,483 at 18, so the value is 17, the nearest to 26,000. The slice that
signed off has 25,837 cells at 17 entries (slice-signoff-4), and its workload
run gives 0.929 quads per slice cycle (seed 1).

.. list-table:: Slice cells against ``COALESCE_ENTRIES``, first slice RTL
   :header-rows: 1

   * - entries
     - synthesis
   * - 8
     - 20,615
   * - 16
     - 26,904 (slice-1)
   * - 24
     - 32,967

The table is from syntheses of the first slice RTL that the plan recorded at
commit 987df2c, and no run record keeps them apart from slice-1. The figures
above are from later RTL.

Top
~~~

The top's synthesis with ``WINDOW_RUNS`` = 8, with the slices as macros, has
45,993 cells, 45,965 of them logic cells (top-signoff-2). The whole block is
therefore 8 x 25,837 + 45,993 = 252,689 cells against the 224,000 planned.

The breakdown by unit is of an earlier synthesis of the top, of 46,067 cells,
which the plan recorded at commit 987df2c and no run record keeps.

.. list-table:: Top cells by unit
   :header-rows: 1

   * - unit
     - cells
   * - port windows (8 x ``quad_window``)
     - 13,304
   * - fill router
     - 10,903
   * - crossbar, without the fill router
     - 6,435
   * - distributor, slice side and buses
     - 4,659
   * - ring
     - 3,850
   * - descriptor table
     - 3,771
   * - port registers (8 x ``quad_ingress``)
     - 2,096
   * - TAP, BIST control, commit control, clock controllers
     - about 1,060
   * - total
     - 46,067

The estimate of 16,000 cells for the top is missed by about three times. Two
storage units cause most of it.

* The port windows hold 64 runs of 76 bits (4,864 flops) with their join and
  lane logic. The estimate counted windows of four single quads.
* The fill router holds 64 slots of 32 bits (2,048 flops). The estimate had a
  single fill register on each channel.

These two units alone, 24,207 cells, exceed the whole estimate. The windows are
what reaches the workload's throughput (see Throughput study), and the slots
are needed because the fills for one slice can arrive on four channels in one
cycle. No function is cut to reach a number.

Throughput study
----------------

The reference model in ``model/ref`` has a cycle model of the whole block at the
level of the plan before the RTL: the eight ports, the run windows and slice
arbiters, the slice pipeline with its tile buffers, SRAM port, miss entries and
coalescer, the crossbar with credits, and a fabric. The fabric model, which the
testbench fabric follows, is:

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

On the cold random surface nearly every visit misses, the model's parking
buffer is full in 35% of slice cycles, and metadata traffic is 0.45 requests a
cycle.

The fabric's order matters most. If a channel served its requests strictly in
order, a busy bank would stall the channel and the block would miss the goal.
Bank-aware channel arbitration recovers most of the loss but not all of it. We
plan for the fabric model above and keep the bank-aware arbiter as the fix if
the real fabric proves to be in order.

The figures are those of the study at commit 150920e, where the model
landed. It is rerun with ``python3 -m model.ref.study --out build/ref``, which
takes about five minutes on two processes and writes ``throughput.txt``,
``throughput.csv``, ``latency.txt`` and ``THROUGHPUT.txt``.

The model differs from the RTL in several ways:

* Each slice has its own arbiter that may take a quad from any port in every
  cycle, with at most two quads from a port in one cycle. A granted run keeps
  its port until it is empty. The RTL moves whole runs over two buses.
* Reads of a missing tile wait in a parking buffer of 16 quads. In the RTL they
  wait in their coalescer entries.
* The SRAM index is hashed, a fill installs in one SRAM write, and metadata
  requests take the request register first. The RTL uses ``B[8:2]``, installs
  in two SRAM cycles and sends bursts first.

The study has not been rerun with these changes. The testbench's workload run
on the RTL (``+test=workload``, same raster, same window of 5,000 cycles after
1,000) gives these figures:

.. list-table:: Quads per slice per cycle, workload run on the RTL
   :header-rows: 1

   * - seed
     - ``FIGURE quads_per_slice_cycle``
   * - 1
     - 0.9152
   * - 2
     - 0.9131
   * - 3
     - 0.9187

These come from the slice with the merge in S4 and work-conserving issue, at
16 coalescer entries (commit 0a35952), and are not kept as runs. At 17 entries
the sign-off bench gives 0.929 on seed 1 (slice-signoff-4). With the merge in
a stage of its own (recorded at commit 987df2c) the same runs gave 0.8983,
0.9022 and 0.9123, because the room rule then reserved entries for ten parts
of two-plane writes and left only six of the sixteen entries for bursts.

Latency budget
--------------

The bound is for a quad with no other traffic whose metadata the slice holds,
and for every write. Cycle 0 is the cycle of the quad handshake, and the burst
is issued in the cycle that ``fab_req_valid`` is high.

.. list-table::
   :header-rows: 1

   * - section
     - registers
     - cycles
   * - top
     - port register, run choice and window entry, slice staging register
     - 3
   * - slice
     - input register (S0), S1, S2, S3, S4 with the coalescer entry, request register
     - 7
   * - crossbar
     - input register, channel register, fabric output register
     - 3
   * - total
     -
     - 13 (limit 14)

A quad of one plane makes its burst at cycle 13. A quad of both planes makes
two bursts that enter the coalescer in one cycle, and the slice issues one a
cycle, so the second leaves at 14, which meets the limit with no margin. The
latency run (``+test=latency``, seeds 1 to 3) on the RTL of commit 0a35952
measures 13 cycles for depth bursts and 14 for stencil bursts, as the study's
cycle model gives. The sign-off bench of slice-signoff-4 prints
``FIGURE quad_to_burst_cycles 14``.

A read whose metadata misses sends its metadata read from S4 through the
metadata queue. The fill passes the fill router's input register, slot and
fill register and the slice's own fill register, is written into the miss
entry and installs in two SRAM cycles. The coalescer entry then issues and the
crossbar's three stages follow. The latency run measures 69 cycles
(``FIGURE read_miss_to_burst_cycles`` in the sign-off bench of
slice-signoff-4) for a cold read of both planes, with
the testbench fabric's fill 39 cycles after the read starts at its bank. The
study's model gave 60 cycles for a fabric latency of 40.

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
the commit handshake, while they are held still. The stale-fill count crosses
to the ring in Gray code.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pin and
released through a two-flop synchronizer of their own domain. Most flops use
the synchronized reset synchronously, because ASAP7 scan flops have no
asynchronous reset. The clock must therefore run while a reset is held. A few
flops are cleared asynchronously instead, because the other side samples them
while their own clock may be stopped:

* ``trst_n`` resets the TAP controller and instruction register, as IEEE
  1149.1 requires, and the BIST start request with them, since the core
  samples it before TCK may have run.
* ``ring_rst_n`` clears the ring's commit request, ``committed`` and
  ``refused`` as soon as it is asserted, since the core can leave its own
  reset while ``ring_clk`` is stopped (memory BIST).

Those flops are DFFASRHQNx1, reached in scan through a mux on D.

The fabric end of each channel is reset with the core, and each miss tag
carries a generation bit. What becomes of a fill of a request made before a
core reset is given in *Bateleur-DSA interface*, section *Fill return port*.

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
* The ring and TAP roots have the same two-gate selector and pulse counter.
  ``capture_domain`` picks the domain that gets the two pulses. The others stay
  stopped and their crossings hold still.

``dsa_test_ctrl`` drives every functional clock gate's test enable from
``scan_en`` and holds every synchronized reset inactive while ``test_mode`` is
high. Neither is ever taken from scan data.

Sequencing follows the rules of *Bateleur-DSA interface*: sections *Quad
request port* for when ``quad_ready`` is low, *Resets of one domain* for each
reset alone, *Configuration ring* for the commit, and *TAP* for when a BIST
start is accepted. In the core, ``commit_ctrl`` opens the quad ports only in
its idle state.

* After a core reset it waits for the clear pass of every slice, then asks the
  ring for the committed set.
* A commit request closes the ports and waits until the top is idle. It then
  raises ``flush_req``, and each slice issues what it holds, writes back and
  invalidates its metadata and raises ``flush_done``.
* With every slice done and the crossbar idle, the core loads the descriptors
  and CONTROL, acknowledges and opens the ports.
* A ring reset that withdraws the request before the load leaves the core on
  its old set, or waiting for a set if it has none. During the drain, before
  ``flush_req`` rises, the core returns at once. Once ``flush_req`` has risen,
  it stays in the flush until every slice has raised ``flush_done`` and the
  crossbar is idle, since a slice's flush scan, once started, runs to its end.

``mbist_ctrl`` waits for the top to be idle and starts a BIST only while every
slice reports ``clean`` and no commit is under way. Otherwise it records a
refusal. The clear pass runs after each BIST and each core reset before the
ports open. When the ring node takes packets after a ring reset, and when it
refuses writes, is given in *Bateleur-DSA interface*, section *Configuration
ring*.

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
``SLICE_CHAINS`` = 5 chains of equal length. Each top chain is a segment of top
flops followed by one slice chain, which gives 40 top chains. Top segments are
equal to within one flop, which keeps all chains within a few flops of each
other.

A DLLx1 lockup latch stands wherever a chain enters or leaves a slice and
wherever it changes clock domain. Chains are ordered by placement after the
first global placement of each level. SDFH flops have only QN, so the shift
simulation expects the inversions along a chain.

With K chains a slice, a top chain holds ``F_top / (8 K) + F_slice / K`` flops,
which must stay at or under 1,500.

.. list-table:: Flops on chains
   :header-rows: 1

   * - part
     - flops
   * - slice at ``COALESCE_ENTRIES`` = 17, routed, ``F_slice`` (slice-10)
     - 4,171
   * - top, routed, ``F_top`` (top-14)
     - 14,838 (14,862 less the 24 controller flops)
   * - top chain at K = 4
     - 463 to 464 + 1,042 to 1,043 = 1,505 to 1,507, over the limit
   * - top chain at K = 5 (top-14)
     - 370 to 372 + 834 to 835 = 1,204 to 1,207

K was 4 until the slice grew to 17 coalescer entries and registered its
inputs. Four chains of its 4,192 flops (slice-6) would hold 1,048 each and
put every top chain over 1,500. K = 5 leaves 293 flops under the limit on the
longest chain.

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

The flow recomputes its sizes from the netlist it is given. *Bateleur-DSA
floorplan* gives those of runs slice-10 and top-14.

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
model's rules above, the ring and the TAP. Its runs and checks are described in
*Bateleur-DSA verification*. Its sustained run prints
``FIGURE quads_per_slice_cycle`` and gives the activity for power. A separate
uncontended run prints ``FIGURE quad_to_burst_cycles``. Each reset is tested
alone in mid-traffic with an access in the first cycle after it ends.

The metadata protocol and the slice pipeline were model-checked in Murphi
before their RTL. The metadata cache and coalescer above follow the decisions
of *Bateleur-DSA protocol and pipeline models*, section *Decisions*, and each
counterexample there is a testbench case.

RTL freeze
----------

The RTL is frozen at commit cf04358 (the contents of ``rtl/`` as of that
commit). It was first frozen at commit d4cd4a2, the RTL of release 1.0. The
last design changes before that came from the layout and the simulations of
the first full pass: one age-order module for the coalescer and the metadata
cache (commit d4ca87c), and the BIST start request cleared at ``trst_n``
(commit 9c3f5dd), which the BIST simulation of the routed netlist showed
unknown. Commit cf04358 repairs five faults seen at the ports, each with a
bench case that fails on the RTL before it (*Bateleur-DSA verification*,
section *Cases for the RTL repairs*): the commit withdrawn during the flush,
the ring's commit state without ``ring_clk``, the refusal after a commit or a
reload, two fills for one slot, and the write at the start of a reload.

Since cf04358 only a comment in ``rtl/`` has changed: the one over the
crossbar's credit logic in ``rtl/top/xbar.sv`` now names the request at the
pins among the credits held at a return. Synthesis of the top from the new
text gives the netlist of cf04358 byte for byte, and the layout built from it
gives top-24's ``final.def`` byte for byte.

From here an RTL change needs a reason from a report, a review or a failing
test, and the function sign-off in CI includes coverage.

Open points
-----------

* The workload run meets 0.9 quads per slice per cycle at 0.929 (seed 1,
  sign-off bench of slice-signoff-4), a small margin. The room rule still
  reserves an entry for each part in S3 and S4, including parts that will
  merge, and counting only real allocations would add margin.
* The top has 45,993 cells after synthesis (top-signoff-2) against its
  estimate of 16,000 (see Sizing).
* The misses of the latest sign-off runs stand in ``signoff/pending`` with
  their figures.
