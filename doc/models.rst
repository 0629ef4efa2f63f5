Bateleur-DSA protocol and pipeline models
=========================================

The metadata cache is the part of the slice where ordering and replay can go
wrong without any single unit looking wrong. We checked it in two small Murphi
models before its RTL was written. ``meta_protocol.m`` holds the messages
between one slice's ``meta_cache`` and the fabric. ``slice_pipeline.m`` holds
the slice pipeline cycle by cycle, from the tile buffer lookup in S3 through
the SRAM, the miss entries and the coalescer to the request register. Both are
in ``model/murphi``, sized at the smallest point where requests collide.

The rules that the RTL must follow for the models to pass, and every
counterexample, are listed for the ``meta_cache`` and ``coalescer`` writers in
``model/murphi/FINDINGS.txt``. The rule numbers below refer to that list.

Running
-------

``make -f model/model.mk model`` (``make model`` from the top) translates each
model with Rumur, builds the verifier with ``-O2 -mcx16`` and two threads, and
runs it. A run fails if the verifier reports an error or a deadlock, or if it
takes more than 300 s. The target runs outside CI and needs the Debian package
``rumur``. Logs are written to ``build/model``.

.. list-table:: Results (Rumur v2025.02.02, two threads)
   :header-rows: 1

   * - model
     - deadlock check
     - states
     - rules fired
     - verifier time
     - result
   * - ``meta_protocol``
     - no rule enabled
     - 105,152
     - 415,696
     - 1 s
     - no error
   * - ``slice_pipeline``
     - every rule leaves the state unchanged
     - 16,617,722
     - 51,582,000
     - 141 s
     - no error

The whole target took 2 min 40 s of wall time, with translation and
compilation included. These figures are from the run of ``make model`` on the
models as they landed (commit 260a438), which have not changed since. Its log
is not kept.

Each model has a block of design-choice constants at its top, set to the rule
the RTL follows. Setting one to ``false`` (``FILL_LIFETIME`` to 2) reproduces
its counterexample. We ran every such setting once and each one failed as
listed below. The target itself runs only the chosen settings.

Metadata protocol model
-----------------------

The model has one plane of one slice and one SRAM index shared by two pairs,
so every miss can evict the other pair. Each pair carries one metadata bit,
which stands for any one quad. Quads are reads or writes of either pair in any
order. A hit reads or sets the bit. A miss allocates an entry and queues a
metadata read. The crossbar moves queued requests onto the channel against its
credits, and the fabric performs them in order. Fills come back in any order
and at any time. An install writes the SRAM word and queues the victim's
write-back. A flush writes back and invalidates for a commit or a BIST. A core
reset clears the cache, the queue, the channel and the credits, flips the
generation, and lets fills already on their way back arrive late.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - pairs on one SRAM index
     - 2
     - any number (14-bit tag)
   * - miss entries
     - 2
     - 4 a plane
   * - channel credits
     - 2
     - 8 on each of 4 channels
   * - request queue in the slice
     - 2
     - set by the RTL
   * - quads in one run
     - 4
     - unbounded
   * - core resets in one run
     - 2
     - unbounded

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - data
     - every read, whether a hit, behind a written miss or parked until its
       fill, returns exactly the bit that the quads written before it in slice
       order give, and when the slice is idle every written bit is in memory
       or in the cache
   * - ownership
     - a pair is never both in the SRAM word and in a miss entry, and never in
       two entries. A clean word equals memory, and no word, clean or dirty,
       has a write-back of its own pair in flight
   * - order and messages
     - a fill is taken only by the entry and generation that sent its read,
       a fill of the current generation is never dropped, and no credit
       returns above the grant
   * - deadlock
     - until the run ends, some rule is always enabled

A core reset may lose bits that were not yet written back, including
write-backs still in the fabric. The model then takes memory's bits as the
metadata. This is allowed, and *Bateleur-DSA interface* states it.

Left out:

* the tile buffer, which the pipeline model covers
* more than one quad bit a pair, since merging is checked with one bit
* other slices and the crossbar's round robin, since no metadata word is
  shared by two slices
* several channels, which the ``ORDERED_CHANNEL`` setting stands in for
* the clear pass after a reset, so quads may follow a reset at once, which is
  harder on the design than the clear pass
* the ring handshake of a commit, of which only the flush is modelled
* a credit returned later than its request is performed

Slice pipeline model
--------------------

Each firing of a cycle rule is one clock cycle of S3 to S6, evaluated from
the coalescer back to the input, with or without a new quad. The request
register, the fabric and fill arrival run as separate rules, so every credit
delay, fill latency and bank choice is covered. Two tiles of two surfaces share
one burst offset and one SRAM index. They meet in the tile buffer, the SRAM
word, the miss entries and the coalescer's address compare. Each tile has two
quads in the one burst.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - tile buffer entries
     - 1
     - 8 a plane
   * - SRAM words
     - 1, single port, two cycles an install
     - 128 a plane
   * - miss entries
     - 2
     - 4 a plane
   * - coalescer entries
     - 2
     - ``COALESCE_ENTRIES`` (17)
   * - metadata request queue and fabric queue
     - 2 and 2
     - set by the RTL
   * - quads in one run
     - 4
     - unbounded

.. list-table:: Checks
   :header-rows: 1

   * - property
     - how it is checked
   * - order
     - when a burst issues, no older quad of its address and the other
       direction is still waiting
   * - surface
     - every quad in a burst belongs to the burst's surface and direction,
       and one coalescer entry never waits on two misses
   * - read exactly once, right clear bit
     - every quad issues in exactly one request, and a read's clear bit is
       the inverse of its metadata bit in slice order
   * - ownership
     - a tile is never both in the SRAM word and in a miss entry, a ready
       tile buffer entry always has its SRAM word, and a missing one always
       has its miss entry
   * - deadlock
     - a state from which every rule leaves the state unchanged is a
       deadlock. A finished run clears the surface and starts again, so only
       a wedged pipeline stutters

Left out:

* the address stages S0 to S2, so quads enter at S3 at most one a cycle
* the stencil plane and bank conflicts between planes
* a second burst offset, so no traffic to other addresses of one surface
* the bank window, which the free choice of issue order covers
* core reset, flush and generation, which the protocol model covers
* replacement among several tile buffer entries, since the one entry is
  replaced at every change of tile

With three quads a run instead of four the model has about 1.0 million
states and takes 7 s (recorded at commit 260a438). We kept four because
R-W-R with a miss of the other tile in between needs them.

Decisions
---------

The models forced these choices. Each was open in the plan.

* A fill lands in its miss entry, and the entry frees only at the install
  (rules 1, 2).
* Writes never wait. Their bits merge at the install (rule 3). A read behind
  a miss takes the fill's own bit, not the merged one (rules 4, 5).
* The victim's write-back is queued in the same step as the install, ahead of
  any later metadata read (rules 6, 7).
* A pair's metadata read and write use one channel and the fabric keeps their
  order (rule 8). *Bateleur-DSA interface*, section *Addresses*, states it.
* The generation bit survives the core reset and covers a fill that outlives
  one reset (rules 9, 10).
* A read behind a miss takes its coalescer entry at S5 in slice order and the
  entry waits for the fill (rule 14). This replaces the plan's reads parked in
  the miss entry, which let a younger write of the same burst issue first.
* Merge and issue compare surface and offset, and a repeated quad allocates a
  new entry (rules 15, 16).
* The install's clear bits also reach reads in S4 and S5 (rule 18), and an
  install takes its victim out of the tile buffer (rule 19).
* Stalls: S3 holds for both install cycles, for a dirty tile buffer eviction,
  for a tile still loading, and for a tile change with no miss entry free.
  An install waits for a pending tag compare in S4 (rules 20 to 25).

Two of these cost bandwidth that the plan's throughput study should count. An
install takes two SRAM cycles, a victim read and a word write, so a miss costs
three SRAM accesses with its lookup. A read miss also holds a coalescer entry
for a whole metadata round trip, and a write of the same burst behind it waits
for that fill, outside the 14-cycle bound.

Counterexamples as testbench cases
----------------------------------

Each counterexample becomes a directed case in a testbench run. The events are
the model's, at the smallest size. The testbench repeats them with real quads.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - events
     - setting that shows it
   * - ``meta_parked_read_after_write``
     - ``+test=meta_stress``
     - read quad q of a cold pair, write quad q, fill with the bit clear. The
       read must issue with its clear bit set
     - ``PARKED_FROM_FILL``
   * - ``meta_writeback_overtaken``
     - ``+test=meta_stress``
     - write a pair, evict it dirty, read it again at once. The fill must
       carry the written bit
     - ``ORDERED_CHANNEL``
   * - ``meta_victim_late``
     - ``+test=meta_stress``
     - read pair 0 and write pair 1 on one index, both fill, then read pair 1
       again. The fill must carry the written bit
     - ``VICTIM_AT_INSTALL``
   * - ``meta_fill_no_merge``
     - ``+test=meta_stress``
     - write quad q of a cold pair, fill with the bit clear, read quad q. The
       read must have its clear bit at 0
     - ``MERGE_AT_FILL``
   * - ``meta_reset_stale_fill``
     - ``+test=reset_core``
     - read misses on an entry, core reset, a new miss on the same entry,
       the old fill arrives. It must be dropped and counted
     - ``FILL_LIFETIME`` at 2
   * - ``pipe_parked_read_overtaken``
     - ``+test=meta_stress``
     - read quad q of a cold tile, then write quad q. The read must issue
       before the write
     - ``READS_HOLD_WINDOW``
   * - ``pipe_surface_merge``
     - ``+test=meta_stress``
     - reads of two surfaces at one offset, both cold. Two bursts, one a
       surface
     - ``MATCH_SURFACE``
   * - ``pipe_order_by_address``
     - ``+test=meta_stress``
     - read quad q behind a miss, then write quad q. The write must not issue
       first
     - ``ORDER_BY_ADDRESS``
   * - ``pipe_install_victim_in_buffer``
     - ``+test=meta_stress``
     - reads of two cold tiles on one index, the second tile's fill first,
       then the first tile's fill with no further quads. Every read must issue
     - ``INSTALL_TAKES_TILE``
   * - ``pipe_install_in_flight``
     - ``+test=meta_stress``
     - three back-to-back reads of one cold tile, with the fill timed so the
       install falls while the last read is in S5. Every read must issue
     - ``RESOLVE_IN_FLIGHT``
   * - ``pipe_clear_from_merged``
     - ``+test=meta_stress``
     - as ``meta_parked_read_after_write``, through the coalescer
     - ``CLEAR_FROM_FILL``
   * - ``pipe_repeated_quad``
     - ``+test=meta_stress``
     - write quad q twice, then read quad q. Two write requests, then the read
     - ``MERGE_NEW_QUAD``

Open points
-----------

* The pipeline model follows the plan's stages as they were when it was
  written (S3 to S6). The RTL later moved the merge into S4 (commit 0a35952),
  and the model has not been changed since.
* The generation flop has no reset, so the four-state run after reset gives it
  a start value, as silicon would have one.
