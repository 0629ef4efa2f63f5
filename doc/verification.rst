Bateleur-DSA verification
=========================

The top-level testbench ``bateleur_dsa_tb`` (``tb/``) drives one
``bateleur_dsa`` as ``dut`` and checks what it sees at the ports against
*Bateleur-DSA interface*. It was written from that document and from
*Bateleur-DSA plan*, not from the RTL. Each run is one test, chosen with
``+test=NAME``. A run ends with ``BENCH PASS`` as its last line, or prints
``BENCH FAIL`` with the first mismatches and raises ``$error``.

We keep the bench to plain SystemVerilog that Verilator 5 builds with
``--binary --timing`` and that also runs in four states. It has no DPI, writes
no files and reaches nothing inside ``dut``. The behavioural clock-gate cell in
``tb/asap7_icg_model.sv`` stands in for the kit's ``ICGx1_ASAP7_75t_R`` where a
build has no model of its own. It is kept in a file of its own so that a build
with the kit's model can leave it out.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - file
     - function
   * - top
     - ``bateleur_dsa_tb.sv``
     - clocks and resets, the quad port drivers, the core monitor, the tests
   * - package
     - ``dsa_tb_pkg.sv``
     - field layouts, expected addresses, the scoreboard, the fabric model, stimulus and descriptor sets
   * - ring driver
     - ``dsa_ring_driver.sv``
     - register writes and reads, COMMIT, ring resets, and a check of every packet that leaves
   * - TAP driver
     - ``dsa_tap_driver.sv``
     - TCK, instruction and data scans, TAP reset with TCK stopped

``clk`` runs at ``+period_ns`` (0.943 ns unless given), ``ring_clk`` at 5 ns
and ``tck`` at 20 ns, with unrelated phases. The ``bist`` run keeps
``ring_clk`` stopped low at first (see below). ``scan_clk`` stays low with
``test_mode``, ``scan_en`` and ``capture_domain`` at 0. Each quad port has a
queue that its driver presents in order, holding valid and data until the quad
is taken. Stimulus comes from the bench's own random generator, seeded with
``+seed=N`` (1 unless given), so a run repeats whatever seed the simulator gives
``$urandom``.

The fabric model is the one of the plan's throughput study. Each channel keeps
its requests in arrival order. In each cycle the oldest request whose bank is
idle, and whose bytes overlap no older request of its channel, starts, at most
one a channel, and the bank stays busy for 4 cycles. A burst's bank is
``address[4:2]``. A metadata request takes its bank from its 8-byte element
address ``E``, as ``E[4:2]`` (``address[5:3]`` of a metadata write), so a
read and a write-back of one element meet in one bank and keep their order.
Memory is read and written when a request starts, not when it arrives. The
credit returns in the next cycle. A metadata fill arrives 39 cycles after the
start of its read, unless a case gives the next reads, or every read of one
metadata element, a latency of their own. A core reset empties the model and
gives each channel its 8 credits back.

Surface 0 is the raster region of the study: 64 x 32 tiles at mip 0 (32 x 16
blocks), with the study's bases, ``hash_en`` set and ``bank_window`` 2. Port
``p`` walks tile rows ``4p`` to ``4p + 3``. Each triangle is 4 to 12 tiles
wide, covers one to four rows of the band and starts half its width after the
previous one. A visit reads 8 to 16 quads of a tile in position order and then
writes the same quads on both planes. The other surfaces have their own data
and metadata areas, apart from each other and from those of the second
descriptor set that the commit tests load.

Checks
------

The scoreboard splits each accepted quad into a depth part and a stencil part.
For each it computes the burst address, the quad-mask bit, the slice, and the
metadata element and bit, from the descriptor set that the core holds. Every
request that leaves the block is checked as follows.

* A burst carries only parts that were accepted and not yet issued, each in
  exactly one request of its kind, at the expected address and bit, from the
  expected slice, on channel ``address[1:0]``. A burst with an empty quad mask
  fails, and so does a write burst with a clear mask. Of two parts of one port
  at one position of one burst, the bench takes the older as the one that
  leaves first.
* A read's clear bit is 0 when the quad was written earlier in its slice's
  order, and 1 when it was not. A write counts as earlier if it came from the
  same port and was taken first, or if its own burst left before the read was
  taken. Metadata that memory already holds counts as written.
* A burst never carries a quad ahead of an older quad of the same port with
  the same address and the other direction.
* A read never issues while a metadata read of its pair, sent before the read
  was taken, still waits for its fill.
* A metadata read names a pair that an accepted quad of that slice uses, in
  the plane of its tag, with the sending slice in the tag. Two reads of one
  pair, or two reads on one miss entry, are never outstanding together.
* Metadata reads and writes go on channel ``E[1:0]`` of their element address
  ``E``. A write goes to a pair of its slice, sets no bit of a quad that was
  never written, and clears no bit that memory holds.
* No channel sends without a credit. A credit that comes back while the
  counter holds 8 is lost, even with a request in the same cycle.
* After a commit, memory holds every bit of every write taken before COMMIT
  was sent, and no metadata read sent before COMMIT still waits for its fill.
  A metadata request after the commit for a pair that no quad has used since
  COMMIT was sent fails as stale.
* While a commit is open, each quad is checked against both descriptor sets.
  Every quad matched to the old set must have been taken, and issued, before
  every quad matched to the new one.
* ``quad_ready`` is low at every clock edge with ``rst_n`` asserted, for 128
  cycles after its release (the clear pass), and before the first commit. No
  output is unknown after reset.
* Every ring packet comes out one ``ring_clk`` cycle later: a read of this
  block as a response, a write as command 0, other packets with the hop count
  less one, and read responses unchanged. A packet sent during ring reset, or
  in the two cycles after it, must not come out, and one sent in the third
  cycle must.
* Every TAP instruction scan captures ``0001``. IDCODE reads ``0x0DA5A001``
  and BYPASS delays by one bit. Every MBIST_STATUS scan is 148 bits long and
  must give back the first 16 bits of TDI after exactly 132.
* When every port streams quads of its own tiles into one slice, no port may
  have fewer than half of its quads taken by the time the first port has had
  all of its own taken. The plan gives each slice a round-robin arbiter over
  the ports, and this bound holds for it with room to spare.
* A BIST start that is refused closes the quad ports for 64 to 80 cycles.
  The block must wait 64 cycles for a drain before it refuses, and then
  reopens the ports.

Where two ports send the same quad, the slice may take them in either order.
We then accept either clear bit, and either order against the other direction,
and the run prints how often this happened. When a request could belong to
either of two such quads, the bench credits it to the one that keeps its own
port's order.

At the end of each run the bench waits for the block to go idle and commits the
set it holds once more, so that the flush check covers the whole run. It then
reads STATUS for the stale-fill count and the credit overflow flag that the run
expects.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks beyond those above
     - figure
   * - ``workload``
     - one read of each tile pair of the region to load its metadata, then the
       raster
     - none. This run's activity is the one used for power
     - ``quads_per_slice_cycle``: quads taken over 8 slices in 5,000 cycles,
       after 1,000 cycles of warm-up
   * - ``latency``
     - single quads with no other traffic on every slice: a cold read, then
       writes and reads of one plane and of both on the held tile and on the
       other tile of its pair, and a cold write. Then, in slices 0 and 5, a
       depth read in each of the eight bursts of a cold pair, which all wait
       for one fill
     - the eight bursts leave in the order of the plan's issue rule (see
       below)
     - ``quad_to_burst_cycles``: the largest count from the handshake to
       ``fab_req_valid``, over writes and held reads.
       ``read_miss_to_burst_cycles`` for the cold reads
   * - ``random``
     - uniformly random tile visits over the region with its metadata loaded,
       then random quads over all surfaces, mips, arrays and planes (quads with
       no plane and random reserved bits included), with idle cycles at the
       ports and fills 0 to 30 cycles late, then 800 quads on every mip and
       four array slices of surface 7, which this run sets to 1,023 block rows
       of 29 blocks and an array pitch of 60,000, so that block indices reach
       bit 17 without wrapping
     - none
     - ``random_quads_per_slice_cycle`` for the first part, 2,500 cycles
       after 500, no goal
   * - ``reset_core``
     - raster traffic, a core reset with requests and fills in flight, a quad
       offered in the first cycle after it, and a second reset later. Then a
       core reset with a write to DEPTH_BASE of surface 4 in the ring cycle
       after STATUS shows the reload done, and six core resets, each followed
       by that write 24 to 29 ring cycles after ``rst_n`` rises (see below)
     - STATUS still shows the set committed, and the ports reopen on it. The
       write after the reload is taken, and STATUS then reads 0 in bits
       [2:0]. Each write of the sweep is either refused, with the register
       unchanged and the committed set reloaded, or taken, with the ports
       closed and STATUS showing neither committed nor pending until a new
       COMMIT. The run prints the outcome of each
     -
   * - ``reset_ring``
     - packets for another node, an unused address, a ring reset in
       mid-traffic with a write sent during it and a read in the first cycle
       after, a ring reset followed by a packet in each of the five ring cycles
       after its release, a ring reset while a commit drains the block, a ring
       reset three cycles after the last write-back of a commit's flush (see
       below), then a core reset, then seven commits withdrawn by a ring
       reset 0 to 30 ring cycles after COMMIT while the block flushes (see
       below)
     - quads keep flowing through the ring reset, registers keep their
       contents, STATUS shows neither committed nor pending, the core keeps one
       set or the other after each ring reset during a commit and the bench
       reports which, and after the core reset the ports stay closed until a
       new commit. Each withdrawn COMMIT closes the ports, and the commit after
       the last one finds every write in memory
     -
   * - ``reset_tap``
     - MBIST_START shifted in while the core is held in reset, with
       ``trst_n`` asserted and TCK stopped until the core's reset has ended
       (see below), then IDCODE and BYPASS, IDCODE in a scan of 48 bits, a
       TAP reset with TCK stopped in the middle of a data scan while quads
       flow, IDCODE at once after, then a TAP reset during a BIST
     - after the core reset MBIST_STATUS shows no BIST done, running or
       refused, the long IDCODE scan gives back TDI after exactly 32 bits,
       quads keep flowing, and the BIST result is still readable and passes
     -
   * - ``commit``
     - a commit while one write-only miss of each slice waits 600 cycles for
       its fill, a new set written and committed in mid-traffic, with a write sent while
       the commit is pending, a commit on an idle block followed by a software
       clear of the metadata, a commit with a write to DEPTH_BASE of surface
       4 in the ring cycle after STATUS shows it done, and a commit back under
       random traffic
     - the write during the pending commit is refused, STATUS shows it until
       read, and the register keeps its value. The write after the commit is
       taken, and STATUS then reads 0 in bits [2:0]. After the clear, reads find every quad clear. The first
       commit ends only after the fills, with the written bits in memory
     -
   * - ``bist``
     - the tester's sequence with ``ring_clk`` stopped and ``ring_rst_n``
       asserted, from power-up and again with a COMMIT left in the ring (see
       below), then MBIST_START on a clean block holding clean pairs, whose SRAMs last read
       a valid word (a tile of each slice evicted from the tile buffer and read
       back), with a quad waiting, then writes to those pairs and misses on their SRAM words, a
       start that waits for a held fill with COMMIT written once the start
       has closed the ports and the fill released 30 cycles later, three
       starts against single reads 20 to 34
       cycles apart, a start on an idle block that holds dirty metadata, a
       start in mid-traffic, and a start cut short by a core reset
     - both tester's sequences read done and pass, the ports stay closed for
       at least the 1,280 cycles of March C- over 128 words, MBIST_STATUS shows
       done and pass, no written bit is lost over
       the clear pass, the start that waits for the fill is accepted and
       passes, and the commit written during its wait ends after the BIST
       with every later burst on the new set, each start against single
       reads is refused or passes and loses no quad (the run prints how many
       were accepted), the start with dirty metadata held is refused after 64
       to 80 cycles, the mid-traffic start is refused while quads keep
       flowing, and after the reset the BIST is no longer running and the
       ports reopen
     -
   * - ``meta_stress``
     - two surfaces at one offset, R-W-R and W-R-W on one burst cold and held,
       the four tiles of one block in two slices followed by a flush, two ports
       interleaving writes to tiles (0,0) and (2,2) of slice 0, reads of metadata that
       memory already marks written, twelve cold pairs of one slice with slow
       fills, two misses on one pair, stale fills, four stale fills in one
       cycle and four in the next, a real fill on channel 1 and a fill of the
       other generation for the same slice, plane and entry on channel 0 in
       the same cycle, then the same with the channels swapped, a write then a read of one quad (and a
       read then a write) while its pair is fetched, writes and reads of a
       pair and of its victim sent 38 to 61 cycles after the miss that
       installs them, eviction of words made dirty only by written bits, 320
       pairs of one slice written and read back, all eight ports streaming
       into each slice in turn, in each slice a tile read back from its
       SRAM with two writes right behind the read, and in each slice eight
       depth reads that load their pair from the SRAM with a write of the
       pair in S3 in the next cycle (see below)
     - STATUS counts every stale fill: one of the other generation that
       arrives before the real fill with wrong data, one for an entry with no
       read, all eight of the two busy cycles, and exactly one for each real
       fill that meets a stale one, whose read must issue. Evicting the eight
       written-only words gives at least 16 write-backs. The log prints the
       write-backs of each eviction case. The final commit finds the bit of
       every write that followed a load
     - ``interleave_quads_per_cycle``: 512 quads into slice 0 over the
       cycles from the first handshake to the last request, no goal
   * - ``mbist_fault``
     - the SRAM model with bit 0 of one word stuck at 0, chosen with
       ``+sram_fault=u_slice_S.g_plane[P]`` and ``+sram_fault_address=A``,
       a BIST, a few reads, and a second BIST
     - both BISTs show done, any fail, the fail bit of SRAM ``2S + P`` alone,
       and ``A`` as its first failing address. Without the two plusargs the
       run fails
     -
   * - ``credits``
     - credits held back under write traffic, then one credit returned on
       channel 2 while the block holds all eight, in a cycle in which it sends
       a request there, with every credit held back from that cycle on. Then
       two rounds of write-only misses on three miss entries of slice 0, whose
       fills land while held credits keep the slice's window full of clear
       reads of another pair (see below). Then, in every slice, sixteen
       stencil reads of one quad waiting on one late fill, with single-quad
       runs sent behind them, and reads of one burst on both sides of a short
       miss, followed by a write and a read of another quad of that burst
       (see below)
     - some channel runs out of credits and stops, STATUS shows the credit
       overflow, and channel 2 sends no ninth request after the extra return.
       The clear reads keep their clear bits. Every port has exactly 15
       single-quad runs taken while its slice's coalescer is full, and the
       last read of the burst leaves after the write
     -
   * - ``models``
     - one case for each counterexample of the Murphi models (names below)
     - every case drains within 3,000 cycles, and the fills kept over a core
       reset are counted as stale
     -

The cases of the ``models`` run, by counterexample:

.. list-table::
   :header-rows: 1

   * - counterexample
     - case
   * - ``meta_parked_read_after_write``, ``pipe_parked_read_overtaken``, ``pipe_order_by_address``, ``pipe_clear_from_merged``
     - on a cold pair of each slice, with fills 80 cycles late, one port sends R, W, R of one quad and R of another
   * - ``meta_fill_no_merge``
     - a write to a cold pair of each slice, then reads of it and of a neighbour once the fill is in
   * - ``meta_writeback_overtaken``
     - writes to two pairs of each slice on one SRAM word, a commit, and reads of both at once after it
   * - ``meta_victim_late``
     - a write to one pair and a read of another on the same word, fills in both orders, then reads of the written pair
   * - ``pipe_install_victim_in_buffer``
     - reads of tile 0 twice and of tile 1, cold on one word, with tile 1's fill first
   * - ``pipe_install_in_flight``
     - reads of quads 0, 0 and 1 of a cold tile, with the third sent 36 to 63 cycles after the others
   * - ``pipe_surface_merge``
     - reads of one offset on surfaces 2 and 3, both cold
   * - ``pipe_repeated_quad``
     - a write of one quad twice, then a read of it, on a cold tile of each slice
   * - ``meta_reset_stale_fill``
     - fills in flight at a core reset, delivered once the ports have reopened

Pairs on one SRAM word are chosen with the metadata cache's index ``B[8:2]``,
taking pairs whose ``B`` differs above bit 8, so that each case really evicts
a word and writes it back. The index only shapes these cases, and no check
depends on it.
``meta_reset_stale_fill`` goes beyond the interface, whose fabric drops every
fill at a core reset. It follows the rule that a fill naming no outstanding
read is dropped and counted.

Directed cases
~~~~~~~~~~~~~~

The bank order case of ``latency`` checks the issue rule of *Bateleur-DSA
plan*, section *Coalescer*: of the entries that may issue, the oldest whose
bank was not issued in the last ``bank_window`` cycles goes, and else the
oldest. The eight reads wait on one miss entry, so they become issuable in one
cycle. Only one slice sends and every channel holds credits, so each burst
reaches the pins a fixed number of cycles after it leaves the coalescer. The
bench replays the rule from those cycles, so a cycle in which metadata takes
the request register is allowed for. The two tiles of a pair lie in two banks,
and the log prints the banks in issue order (``0 3 0 3 0 0 3 3`` in slice 0
and ``2 1 2 2 1 2 1 1`` in slice 5 with ``bank_window`` 2).

The held-credit case of ``credits`` marks the metadata of the missed pairs
written at every position, so any install that reached the held reads would
clear their clear bits. A slice takes no quad while all four miss entries are
in use, so each round leaves one free. The first round uses entries 0 to 2, and
the second puts a miss with a 60-cycle fill first, so that its three late fills
use entries 1 to 3. The run prints how many read parts were waiting (194 in
each round).

The late ring reset of ``reset_ring`` needs the core's load to be seen at the
pins. The block first commits and holds a single dirty pair, on SRAM word 127,
so that the flush sends its one write-back at the end of its scan, just before
the load. The ring reset comes three cycles after that write-back, while the
ring still waits for the acknowledge, and the run prints ``ring reset after the
load: the core had loaded the new set``. The committed set moves surface 0 to
areas of its own, because the bench matches a quad against both sets and needs
their areas apart. The word index only shapes this case, and no check depends
on it.

The BIST case reads *Outcomes where requests meet* in *Bateleur-DSA interface*
as follows: once MBIST_START has closed the quad ports, a COMMIT is one during
a BIST. The start waits for a held metadata fill, COMMIT is written when
``quad_ready`` falls, and the fill is released 30 cycles later, well inside the
start's 64 cycles. The start must then be accepted, and the commit must wait
for the BIST and its clear pass.

The full-window cases of ``credits`` stall each slice from the ports. After a
commit, every slice gets sixteen stencil reads of one quad of a cold pair from
a port of its own, with the fill 300 cycles late. A part joins an entry only
while its quad is absent there, so each read takes an entry of its own, and all
sixteen wait on one miss entry. That leaves one of the 17 coalescer entries,
fewer than the two the coalescer must keep beyond the parts ahead, so no quad
moves from S2 into S3 until the fill (*Bateleur-DSA plan*, section *Slice
pipeline*). Stencil takes the highest free entry, so the last read waits in
entry 1. The pair's metadata marks every quad written, and each read must
leave with clear bit 0 once the fill has installed. Each port then sends its
slice 24 single-quad runs. The plan's buffers hold 15 of them: the port
register and its skid buffer, eight runs in the port's window, the slice's
staging register, and S0, its skid register, S1 and S2 of the slice. The run
fails unless every port has exactly 15 taken while its slice is stalled.

In the youngest-entry case each slice gets, from one port, two stencil reads of
quad 0 of a burst on a cold pair whose fill is 240 cycles late, a read of
another cold pair whose fill is 60 cycles late, and two more reads of quad 0 of
the first burst. They wait in entries 16, 15, 14, 13 and 12. Once the short fill
has installed, the read in entry 14 leaves, and the port sends a write and then
a read of quad 1 of the first burst. The write takes entry 14, behind the read
in entry 12. The read may join only the youngest entry of its burst, which is
the write, so it must take an entry of its own and leave after the write.

The write-behind-load case of ``meta_stress`` puts a write in S3 in the cycle
in which its pair loads from the SRAM, which the case before it does not reach.
After a commit each slice reads eight cold depth pairs. They are installed in
their SRAM words and leave the tile buffer, each of whose eight entries has
then been used once, in the order of the reads. In each of eight rounds every
slice gets four stencil reads of cold pairs, which take all four stencil miss
entries, and a depth read and a depth write of the next installed pair. The
read and the write wait in S2 and S1 until the first stencil fill (60 cycles,
the others 200) has installed, and then enter S3 in consecutive cycles. The read
loads its pair into the least recently used entry, so over the eight rounds
each entry takes one such load. The run's final commit must find every write's
bit in memory.

The first case of ``reset_tap`` shifts MBIST_START in while the core is held in
reset, so the request waits. ``trst_n`` is then asserted with TCK stopped, which
must clear the request (*Bateleur-DSA interface*, section *Clocks and resets*),
and the core's reset ends while TCK stays stopped. A request that survived
would start a BIST that is refused, because the clear pass is still running.
Once the ports have reopened, TCK restarts, and a scan of the first four bits of
MBIST_STATUS must show neither done, running nor refused. The case runs before
any traffic, because its core reset clears the metadata that the rest of the
run reads back.

The bench reaches nothing inside the block, so we confirmed with a scratch copy
of the bench that watched internal signals, outside the repository, that each
of the four cases above reaches its state in all eight slices.

The ``bist`` run starts with ``ring_clk`` held low and ``ring_rst_n``
asserted from power-up, as in memory BIST, where only ``clk`` and ``tck`` run.
Once ``trst_n`` and ``rst_n`` are released and the clear pass has had 300
cycles, the tester's sequence runs: MBIST_START with a 1, 64 TCK cycles in
Run-Test/Idle, and one MBIST_STATUS scan, which must read done, not running,
not refused and no fail. With the ring clock stopped from power-up the ring's
flops keep their start state, so this first pass depends on the simulator's
start values. The run therefore repeats the sequence with the ring's commit
request known to be set. With the core held in reset, the ring clock runs
through a ring reset, the set is written and COMMIT is sent, and the clock is
stopped before ``ring_rst_n`` is asserted again. ``trst_n`` is pulsed with TCK
stopped, ``rst_n`` is released, and the same sequence must again read done and
pass. The ring clock then starts, ``ring_rst_n`` is released, and the run
commits its set as the others do.

The reload sweep of ``reset_core`` asserts ``rst_n`` for six cycles on a
committed set, then writes DEPTH_BASE of surface 4 a fixed number of ring
cycles after ``rst_n`` rises, from 24 to 29, and reads STATUS at once. A
refused write must leave the register as it was, and STATUS must then show the
set committed with no commit pending before the ports open. A taken write must
read back, and the ports must stay closed while STATUS shows neither committed
nor pending, for 200 cycles after the last pending commit has cleared. The
register is then restored and the set committed again. In this run the writes
up to 26 ring cycles after the release are taken and those from 27 on refused,
so the sweep covers the ring cycle in which the reload request first reaches
the ring.

The withdrawn commits of ``reset_ring`` run after its core reset, with the
first descriptor set written back into the ring. In each round every slice gets
16 writes of both planes, one in each block row of surface 0, so that its dirty
pairs sit on SRAM words over the whole index range. Once the block is idle,
COMMIT is sent, and a ring reset of five cycles is asserted k ring cycles later
for k = 0, 5, ..., 30. As soon as the ports close, each slice gets a read and a
write of eight other pairs, which wait at the ports and are taken as soon as
they reopen, while a flush may still be under way. The scoreboard checks every
write-back against the pairs that quads used and the bits that they wrote, and
each read's clear bit. The commit after the last round must find every write in
memory. The run prints how many rounds had loaded the new set (none in this
run).

The fill case of ``meta_stress`` takes a cold depth pair of surface 4 whose
element is on channel 1. The fabric model sends a fill with the same slice,
plane and entry, the other generation and inverted data on channel 0, in the
cycle of the real fill. The read must issue and STATUS must count one stale
fill. The case is then repeated with a pair on channel 0 and the stale fill on
channel 1.

Planted faults
--------------

We planted one fault at a time in a scratch copy of the RTL, switched on by a
plusarg, built it as the runs are built, and ran the run that holds the new
check. All six faults are caught. The last two were planted again, by editing
a scratch copy of ``xbar.sv`` and of ``commit_ctrl.sv``, after the cases above
were added.

.. list-table::
   :header-rows: 1

   * - fault planted
     - run
     - first failure printed
   * - the flush no longer waits for outstanding miss entries
     - ``commit``
     - commit ended while metadata read 018200024 of slice 0 ... waits for its fill
   * - installed words never marked dirty
     - ``meta_stress``
     - after the commit, metadata 018080001 ... lacks written bits (the earlier block-tiles commit fails first)
   * - a read behind a miss ignores the written mask
     - ``meta_stress``
     - port 3 quad (60,36) ... read has clear bit 1 (the earlier R-W-R case fails first)
   * - stale fills of one cycle counted as one
     - ``meta_stress``
     - STATUS counts 4 stale fills after eight more in two cycles, expected 10
   * - the requests at the pins left out of the credit held at a return
     - ``credits``
     - STATUS 00000001 lacks the credit overflow after a credit returned at
       eight, then request on channel 2 without a credit
   * - a commit no longer waits for a BIST
     - ``bist``
     - MBIST_STATUS ...005: a commit written after the start closed the ports
       had it refused

The credit fault used to hide itself. A block that had counted the extra credit
held 8 by its own count when the credit of its request came back a few cycles
later, so it dropped that one as the overflow, and its count was right again.
The credits run now holds every credit back from the cycle of the extra return,
so the faulty block sends a ninth request and never sets the overflow flag.

The commit fault was hidden by the slices. Each slice keeps its flush off its
SRAMs until its clear pass has ended, so a commit that went ahead during a BIST
still loaded after it. The fault shows only while a start waits for a drained
block: a commit that goes ahead there keeps the block busy past 64 cycles and
has the start refused.

Sign-off mutants
~~~~~~~~~~~~~~~~

Sign-off's mutant check on the top left 13 survivors before the cases of
commit 4873a73. We answered them with the checks above, and ran each survivor
with the run that should catch it, on a bench built as sign-off builds its
mutant bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
   * - mip row sum loses its carry into block index bit 17 (slice 2)
     - ``random``
     - caught: a metadata read that no accepted quad uses
   * - row index adder propagates through bit 7 (slice 0)
     - ``random``
     - caught: a burst bit that no accepted quad explains
   * - slice 2's port arbiter never grants port 1 after port 0
     - ``meta_stress``
     - caught: port 1 had 10 quads taken while another had 24
   * - ring reset synchronizer one stage short
     - ``reset_ring``
     - caught: the packet of the second cycle after the release came out
   * - IDCODE length select stuck, so MBIST_STATUS is 32 bits long
     - every run that reads MBIST_STATUS
     - caught: TDI not given back after 132 bits
   * - March C- reads in its first element (slice 4)
     - ``bist``
     - caught: the first BIST fails, because the SRAMs last read a valid word
   * - the BIST start gives up after 48 cycles instead of 64
     - ``bist``
     - caught: the refused start closed the ports for 48 cycles
   * - MBIST_STATUS any-fail bit never set
     - ``mbist_fault``
     - caught: any fail clear with SRAM 11 faulty
   * - a tile loaded from the SRAM keeps its clean state when a write in S3
       touches it (slice 3)
     - ``meta_stress``
     - not caught then. The case of a read with two writes right behind it
       does not put a write in S3 in the cycle of the load. The
       write-behind-load case now catches it (survivor 109 below)
   * - merge into an older entry while entry 14 holds a younger one of the
       same address (slice 2)
     - ``credits``
     - open then. The youngest-entry case now catches it (survivor 97 below)
   * - a stencil part placed with its metadata pending does not hold its
       entry for that cycle (slice 3)
     - ``credits``
     - open then. The full-window case now catches it (survivor 108 below)
   * - S1 does not move into an empty S2 while S3 refuses (slice 4)
     - ``credits``
     - open then. The full-window case now catches it (survivor 95 below)
   * - a clock gate's test enable held low
     - none
     - open. It acts only with ``test_mode`` and ``scan_en`` high, which the
       bench never sets (survivor 25 below)

With no mutant the runs pass. ``mbist_fault`` catches its mutant only when it
is run, and it is now in the sign-off run list.

The slice's mutant check then left three survivors, which we answered with the
directed cases above. Each was run on the mutant bench as sign-off builds it,
with Verilator's start state all ones and random.

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - result
   * - the bank history writes its newest bank into the older slot, so the
       window keeps one stale bank in place of the last two
     - ``latency``
     - caught: slice 0 issued a burst of bank 0 in cycle 7887, where window 2
       puts bank 3 first
   * - coalescer entry 3 takes an install on its old miss entry while it is
       not waiting
     - ``credits``
     - caught: port 3 quad (0,2) surface 6 plane 0 read has clear bit 0
   * - the clear pass after a BIST starts the depth SRAM at word 32
     - none
     - no port can show it (survivor 92, argued below)

Sign-off's mutant check gave these figures. The first top row comes from the
CI run of the function sign-off on the frozen RTL with the slice's cases, and
top-signoff-2 gives the same. The slice's rows before and with its own cases
are those of commit 532870c, which added the cases, and slice-signoff-4 gives
the second. The rows with the top's cases come from sign-off's mutant check
alone (``--only mutants``) on the bench of commit 787833f, unchanged since.

.. list-table::
   :header-rows: 1

   * - level
     - all mutants (bar 85%)
     - control logic (bar 70%)
   * - ``bateleur_dsa``, before the cases for its survivors
     - 28 of 30, 93%
     - 16 of 20, 80%
   * - ``bateleur_dsa``, with them
     - 29 of 30, 97%
     - 20 of 20, 100%
   * - ``dsa_slice``, before the slice's cases
     - 29 of 30, 97%
     - 18 of 20, 90%
   * - ``dsa_slice``, with them
     - 30 of 30, 100%
     - 19 of 20, 95%
   * - ``dsa_slice``, with the top's cases as well
     - 30 of 30, 100%
     - 19 of 20, 95%

The top's check drew its mutants afresh after the RTL changes, and six
survived. The cases above catch five of them. Each was first run on the mutant
bench as sign-off builds it, with Verilator's start state all ones, and then
in sign-off's own check, whose logs gave these failures:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - first failure printed
   * - 21: the BIST start request loses its reset at ``trst_n``
       (``dsa_tap.sv``)
     - ``reset_tap``
     - MBIST_STATUS flags 0100: a start request cleared by trst_n still
       reached the core
   * - 95: S1 of slice 4's ingress never finds an empty S2 free
     - ``credits``
     - port 6 had 14 single-quad runs taken while slice 4 could not fill S3,
       expected 15
   * - 97: slice 2's youngest-match search leaves out entry 14 when it weighs
       entry 12
     - ``credits``
     - port 7 quad (425,0) surface 7 plane 1 read issued in burst 0027000d2
       ahead of the older port 7 write of that quad
   * - 108: a stencil part placed in entry 1 of slice 3 with its metadata
       pending does not hold the entry
     - ``credits``
     - port 5 quad (392,4) surface 7 plane 1 read has clear bit 1 in burst
       0027000c0
   * - 109: entry 0 of slice 3's depth tile buffer takes an SRAM hit as a miss
       for its dirty bit
     - ``meta_stress``
     - after the commit, metadata 018280093 holds 0000000000000200 and lacks
       written bits 0000020000000000
   * - 25: every clock gate's test enable held low (``dsa_test_ctrl.sv``)
     - none
     - argued below

The first form of the trst_n case came at the end of ``reset_tap``. Its core
reset cleared the metadata that the last traffic of the run reads back, and
top mutant 13 (bit 6 of fill slot 63 stuck at 0), which that traffic had
caught, then survived. The case now runs first, and ``reset_tap`` catches
mutant 13 again.

Mutant 25 holds the test enable of every clock gate low. The enable acts only
while ``test_mode`` and ``scan_en`` are both high, which is shift mode. There
the netlist shifts its chains, which the RTL does not have, so the RTL's ports
in shift mode say nothing about the design. The bench and every function check
of sign-off keep both inputs at 0 (``[[inserted]]`` in
``signoff/bateleur_dsa.toml``). In those states the test enables are 0 with or
without the mutant, so no port differs. Sign-off's mutant check sets such a
mutant aside when its analysis of it finishes, but on the whole top both of its
proofs for mutant 25 ended at their time limits with no answer. What the mutant
breaks is shift itself, since a flop behind a closed gate gets no shift clock.
We tied the test enables of the 45 clock gates of the routed slice-10 netlist
low in a scratch copy, and the scan shift simulation failed all five chains
(see *Planted faults* under *Test-structure simulations*). That simulation, not
the bench, is the check of the test enables.

The slice's survivor 92 starts the depth plane's clear pass after a BIST at
word 32 instead of 0. A BIST always runs to its end, because the BIST request
falls only when every slice is done or at a core reset, and a core reset
restarts the pass at word 0. March C- ends by writing 0 to every word and
reading it back, and the SRAM model's planted fault changes only what is read,
so the 32 words that the pass skips already hold zeros. The depth pass then
ends 32 cycles before the stencil pass, but the ports open, ``clean`` rises and
a flush ends only when both planes are done. The only work that the depth plane
can begin in those 32 cycles is the flush of a commit written during the BIST,
which reads 128 empty words, sends nothing and ends before the stencil plane's
flush. No port can tell the mutant from the design.

With the slice's cases (commit 532870c) the twelve runs take 192,704 core
cycles, against 191,655 before. The ring reset run pays for its new case: it
waits for the block to go idle where it waited a fixed 3,000 cycles, and it
holds the ports closed for 1,000 cycles after its core reset instead of
3,000. Sign-off's bench check measured 41.7 s for the runs, on a busy machine
where the runs as they were before took 42.9 s.

With the cases for the top's survivors (commit 787833f) the twelve runs take
198,266 core cycles, against 192,704 before: 976 more in ``credits``, 3,027 in
``meta_stress`` and 1,559 in ``reset_tap``. On a machine busy with other work,
sign-off's bench check measured 41 s for the runs at the top, with its note
that runs over 40 s slow gatesim and mutants, and 40 s at the slice.

Cases for the RTL repairs
-------------------------

With the cases for withdrawn commits, BIST without the ring clock, writes
around a commit or a reload, and a real and a stale fill in one cycle, the
twelve runs take 223,257 core cycles, against 198,266 before: 10,610 more in
``bist``, 7,545 in ``reset_ring``, 5,642 in ``reset_core``, 780 in
``meta_stress`` and 414 in ``commit``. Run one at a time in Verilator, as
sign-off builds them, they took 29.3 s against 25.4 s, and sign-off's bench
check at the top measured 31.5 s. Each of these cases fails on the RTL of
commit 04092fc, where the first failure of each run is:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - first failure printed
   * - BIST with a COMMIT left pending and the ring clock stopped
     - ``bist``
     - MBIST_STATUS ...004 with ring_clk stopped and ring_rst_n asserted
       after a COMMIT left pending
   * - write after STATUS shows the commit done
     - ``commit``
     - the write left STATUS 00000005 and DEPTH_BASE 01c00000, expected
       01c04000
   * - write after STATUS shows the reload done
     - ``reset_core``
     - the write left STATUS 00000005 and DEPTH_BASE 01400000, expected
       01404000
   * - write at the start of the reload
     - ``reset_core``
     - a write taken 27 ring cycles after the core reset, then STATUS
       00000001 and the quad ports opened without a COMMIT
   * - real and stale fill for one slot in one cycle
     - ``meta_stress``
     - the read whose real fill came on channel 1 never issued, and STATUS
       counts 12 stale fills, expected 11
   * - commits withdrawn during the flush
     - ``reset_ring``
     - after the commit, metadata 00190002e holds 0000000000002000 and lacks
       written bits 0000020000000000

What the runs do not check
--------------------------

* The order of requests on one channel (the crossbar's round robin over the
  slices) is not checked. The issue rule of ``bank_window`` is checked only in
  the bank order case of ``latency``, where one slice sends with credits in
  hand. Under contention the pins no longer show the slice's issue cycles.
* Later reads of another tile may pass a read that waits for its fill. This is
  allowed and not required, so it is not checked.
* Only the ``mbist_fault`` run plants an SRAM fault, in one word of one SRAM.
  It is run as
  ``+test=mbist_fault +sram_fault=u_slice_5.g_plane[1] +sram_fault_address=77``.
* A BIST start is not forced into the cycle of a quad handshake, because the
  TAP's update is asynchronous to the core. The three starts against single
  reads only make that cycle likely.
* The install cases sweep the gap between a miss and the quads that follow it,
  but do not confirm from the ports that a quad was in S3 to S5 during the
  install.
* The scan, capture and BIST clock modes of the clock controller are not run
  here, and ``test_mode`` stays low throughout.
* Throughput figures are judged against their goals by sign-off, not by the
  bench. A run that misses its goal still passes if every check passes.
* Sign-off builds the runs in two states. In four states every run fails
  once a fill is judged against a slice's ``generation`` flop, which has no
  reset and starts unknown: the four-state check deposits it (section
  *Four-state check*), but the bench reaches nothing inside ``dut`` and does
  not. Without a deposit the ``bist`` run's two tester's sequences with
  ``ring_clk`` stopped read done and pass before its first fill. With the same
  deposit made from a scratch module outside the repository, all twelve runs
  passed in four states: eleven on the bench of commit 43792f3 and ``bist`` on
  that of commit f3c14e0, whose TAP driver no longer drives TMS unknown in
  Run-Test/Idle. Those runs are not part of CI or sign-off.

Test-structure simulations
--------------------------

Three short simulations of our own cover the test structures that the bench
leaves out. They run in four states and write their logs to
``build/teststruct``. Each ends with a ``PASS`` line or raises ``$error``, and
its make target fails when the run fails or cannot start.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - checks
   * - ``make xcheck``
     - RTL of ``bateleur_dsa`` (``tests/xcheck``)
     - no control output is unknown after reset
   * - ``make capture-check``
     - RTL of ``bateleur_dsa`` (``tests/capture``)
     - two capture pulses in the selected domain and none elsewhere
   * - ``make scan-shift``
     - stitched netlists of the slice and the top (``tests/scan``)
     - every chain shifts, and every flop sits where the chain map says

The clock gate of the RTL and every cell of the netlists use the kit's
behavioural models. Since the kit has them for RVT only, the runs build a copy
with LVT and SLVT names in the build folder. In that copy each flop and latch
drives its output 10 ps after its clock edge. The models have no delay of their
own, and without one a flop at the end of a longer buffered clock path can
take its neighbour's new value within the same time step.

Four-state check
~~~~~~~~~~~~~~~~

Every input, the clocks included, is unknown for the first 5 ns. The clocks then
start, the three resets are asserted together, and the data inputs stay unknown
for the first 30 cycles of the 60-cycle reset. After the release the bench waits
for the clear pass, writes descriptor 0 and CONTROL over the ring, commits, and
polls STATUS until the set is committed. Each port then sends six quads of both
planes, three writes and then three reads. The fabric returns a credit for each request and an
all-clear fill 40 cycles after each metadata read. The run ends with an IDCODE
scan.

The control outputs are checked at every edge of their own clock:

* ``quad_ready`` and ``fab_req_valid`` on ``clk``, from the third edge after
  ``rst_n`` is asserted
* ``ring_out_valid`` on ``ring_clk``, from the third edge after ``ring_rst_n``
  is asserted
* ``tdo`` on ``tck``, in every Shift-DR cycle

Each slice's ``generation`` flop has no reset, and its power-up value is
arbitrary by design (*Bateleur-DSA interface*, section *Fill return port*). The
bench deposits 0 into it in all eight slices before the first clock edge, with
a force that is released 1 ns later. This is a choice of the simulation only,
and the RTL is unchanged. Without the deposit the run still shows no unknown
control output, but an unknown generation makes every fill's acceptance
unknown, and the block then sent 72 fabric requests instead of 104
(recorded at commit c8fa451).

``tdo`` is not checked outside Shift-DR. It is unknown after ``trst_n`` until
the first data register capture, which the interface allows because it does
not define ``tdo`` outside the shift states.

Capture check
~~~~~~~~~~~~~

With ``test_mode`` high, each ``capture_domain`` in turn gets a shift of eight
``scan_clk`` cycles at 10 ns with ``clk``, ``ring_clk`` and ``tck`` running.
``scan_en`` then falls while ``scan_clk`` is low, and ``scan_clk`` stays low for
a window of 1.2 us, which covers the TAP controller's six quiet ``tck`` cycles
and its two pulses. The bench counts rising edges at ten points: the ``clk`` pin
of each slice, the ring root and the TAP root.

* During the shift, every point must see all eight ``scan_clk`` pulses.
* In the window, every point of the selected domain must see exactly two
  pulses and every other point none.
* No pulse, and no low time between pulses, may be narrower than half the
  period of its domain's clock, rounded down to 471 ps, 2.5 ns and 10 ns.
* No point may be unknown while it is counted.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The run takes the netlist and the chain map from make variables
(``SCAN_SLICE_NETLIST``, ``SCAN_SLICE_MAP``, ``SCAN_TOP_NETLIST`` and
``SCAN_TOP_MAP``), by default the layout's ``final.v`` and ``chain_map.csv`` of
each level. The top takes the slices as their netlist. The netlists are not
make prerequisites, so a shift run never starts the layout.

``tests/scan/expected_stream.py`` reads the chain map and first fails if any of
its elements is not an instance of the netlist. From the map it takes each
chain's length, counted in shift positions, and the inversions along it. Each
SDFH flop and each scan-muxed TAP flop inverts, and a lockup latch neither
inverts nor adds a cycle, because it is open while the shift clock is low. A
falling-edge flop (the TAP's ``tdo`` register) followed by a rising-edge flop
takes its value half a cycle ahead of that flop and adds no cycle either, so
both hold one position, the falling-edge flop through one inversion less. It
then writes
the stream that the bench shifts in and the stream expected at ``scan_out``.
That is the input delayed by the chain's length, inverted when the chain
inverts an odd number of times.

A stream that comes out right shows that each chain is whole. It does not show
that the map names its flops in the right order, and the map is handed on. The
stream is therefore built from ``ceil(log2 L)`` loads of ``L`` cycles, where
``L`` is the longest chain, and a random tail of ``L + 16`` cycles. After load
``b`` every flop holds bit ``b`` of its position in the map, and the bench reads
each flop's output by its netlist name and compares. Any two flops differ after
some load, so a map that misplaces one is caught. The bench reports each chain
with its length and a pass or fail for the stream and for the flops.

With ``test_mode`` and ``scan_en`` high, the slice is clocked by the shift clock
directly. The top gets ``scan_clk`` through its clock controllers, with the
functional clocks running so that the controllers see ``scan_en``.

BIST simulation
~~~~~~~~~~~~~~~

``make bist-netlist`` runs ``tests/bist/bist_tb.sv`` on the routed netlists of
the top and the slice (``BIST_TOP_NETLIST``, ``BIST_SLICE_NETLIST``), with the
SRAM model of ``rtl/models`` and the kit's cell models, scan inputs,
``test_mode`` and ``scan_en`` low and the data ports idle. The bench resets the
TAP with TCK running, releases ``rst_n`` and ``ring_rst_n``, reads IDCODE,
shifts MBIST_START and reads MBIST_STATUS until it shows done or refused, at
most 20 times. It prints a table of the 16 SRAMs and ends with one line:

* ``BIST PASS: all 16 SRAMs pass March C-`` in the clean run
* ``BIST FAIL: SRAM 11 (slice 5, stencil) at address 77`` in the fault run,
  with ``+sram_fault=u_slice_5.g_plane[1] +sram_fault_address=77``, which
  holds bit 0 of that word at 0

A run passes only when the simulator ends without error and its last line is
exactly the expected one. The two logs (``build/teststruct/bist``) are kept as
the hand-off view of the BIST. ``make bist-netlist-test`` runs the fault run
against a wrong expected address and the clean run with the fault planted,
and passes only when both fail after printing their real result.

The first run on the routed netlist found the BIST start request unknown: it
was cleared only in Test-Logic-Reset, which needs TCK edges, and the core
sampled it before TCK had run. The RTL now clears it at ``trst_n`` too.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times the top with its eight slices as one design: the
top's routed netlist and parasitics, the slice's routed netlist, and the
slice's parasitics read once for each instance by path. Each mode's
constraints (``constraints/bateleur_dsa``) are timed at SS and at FF, one mode
and corner a run, with the 5% derates set again after the constraints. A run
fails on a cell without a timing view (taps, fillers and decaps aside), on a
driver with loads but no parasitics, on a warning while the constraints load,
and on negative slack. ``scripts/flat_timing_summary.py`` gathers the eight
runs into ``build/flat_timing/summary.txt``. ``make flat-timing-test`` must see
the check fail once with a slice's parasitics missing and once with the core
clock tightened to 600 ps.

The port budgets count from the mean clock arrival of the registers. Flat, that
mean takes in the slices' own registers, whose clock arrives later than the
top's, so a top port reads a few picoseconds less hold flat than with the
slices' views.

Targets that sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-targets`` reads the flow's final report of each level and the
report of each level's sign-off run. It holds the SLVT share of each level and
of the whole block to 28% of cells and the hold buffers of each level under 8%
of cell area. Static drop scales with current, so the drop at 1.25 times the
workload's power is taken as 1.25 times the two levels' sign-off figures
added, against 3%, and each level's figure is held to its share (2.0% top,
0.4% slice). A missing report, line or figure fails the check.
``make check-targets-test`` runs it on ``tests/cases/targets``, where the
slice's SLVT share, the top's hold buffers, the top's share and the total are
planted over their limits, and passes only when all four fail. Outline,
utilization, channels and chain lengths are held by the floorplan check.

Results
~~~~~~~

The netlist runs below took the layouts of runs slice-10 and top-14.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make xcheck``
     - pass: 48 quads taken, 104 fabric requests, 32 fills, 2,235 output
       samples checked
     - 2 s
   * - ``make capture-check``
     - pass: 2 pulses at the eight slice pins for domain 0, 2 at the ring root
       for domain 1, 2 at the TAP root for domain 2, none elsewhere
     - 1 s
   * - ``make scan-shift-slice`` on the routed slice
     - pass: 5 chains of 834 and 835 flops, 10 loads, 9,201 shift cycles,
       streams and flops of every chain pass
     - 5 s
   * - ``make scan-shift-top`` on the routed top and slice
     - pass: 40 chains of 1,204 to 1,207 flops with 80 lockup latches, 11
       loads, 14,500 shift cycles, streams and flops of every chain pass
     - 80 s
   * - ``make bist-netlist`` on the routed top and slice
     - pass: IDCODE ``0da5a001``, all 16 SRAMs pass March C- in the clean run;
       the fault run reports only SRAM 11 (slice 5, stencil), at address 77
     - 22 s
   * - ``make flat-timing`` on top-14 with slice-10 (top-flat-4)
     - fail, on port paths only: hold at FF -11.5 ps on 164 inputs in
       function, capture and BIST modes, and -188.3 ps at SS on 106 ring
       outputs in shift. Setup passes in every mode (worst +14.1 ps at SS)
     - 4 runs at a time, 95 s each

On top-13 the shift simulation failed chain 36 at the TAP's falling-edge
``tdo`` register, which sat behind a ring-domain lockup latch and raced it.
Top-14 has no latch beside a falling-edge flop (*Bateleur-DSA floorplan*,
section *Scan*).

Planted faults
~~~~~~~~~~~~~~

Each check was run once with a fault planted, and each one failed.

.. list-table::
   :header-rows: 1

   * - fault planted
     - run
     - failure printed
   * - ``quad_ready[3]`` forced unknown for 4 cycles after the commit
     - ``make xcheck XCHECK_ARGS=+plant=quad_ready``
     - ``quad_ready is 1111x111`` at four edges
   * - a third full-width pulse forced on the core root in domain 0's window
     - ``make capture-check CAPTURE_ARGS=+plant=third_pulse``
     - each of the eight slice pins saw 3 pulses, expected 2
   * - a 100 ps pulse forced on the ring root in domain 1's window
     - ``make capture-check CAPTURE_ARGS=+plant=narrow_pulse``
     - the ring root saw 3 pulses, 1 narrow
   * - positions 100 and 101 of slice chain 1 swapped in the chain map
       (``tests/cases/scan_map_swap.csv``)
     - ``make scan-shift-slice SCAN_PLANT=tests/cases/scan_map_swap.csv``
     - chain 1 stream pass, flops fail at both positions after load 0
   * - the test enables of all 45 clock gates tied low in a scratch copy of
       the routed netlist of slice-10, outside the repository
     - ``make scan-shift-slice SCAN_SLICE_NETLIST=COPY``
     - all five chains fail, stream and flops, from ``scan_out`` unknown in
       cycle 834

What these runs do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The netlist runs have no delays, so shift hold and the timing of lockup
  latches are left to the timing sign-off of the shift mode and to flat
  timing. The BIST runs show function, not timing at speed.
* The BIST runs on the netlist start one BIST on an idle block. A refused
  start, a start in mid-traffic and a reset during a BIST run in the bench on
  the RTL only.
* Flat timing reads the top's port budgets from the mean clock arrival of all
  registers, the slices' included, which is later than the top's own mean.
  Its port figures are therefore a few picoseconds off those of the top timed
  with the slices' views, which sign-off uses.
* The drop at 1.25 times the workload's power is the sign-off figures scaled,
  not a run of its own. Static drop is linear in the current, so the scaling
  is exact for the same activity.
* The four-state check and the capture check run on the RTL only.
* No capture data is simulated. The capture check counts clock pulses and
  does not load or compare flops.
