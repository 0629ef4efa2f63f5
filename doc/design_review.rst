Bateleur-DSA design review
==========================

Before design work started, the plan was reviewed against the requirements
in three independent passes. The passes were kept apart from the writing of
the plan and worked from the requirements and the plan alone. Each looked for
one kind of fault across the whole design (ordinary operation, then limits,
errors and mode changes, then the budgets) by working concrete cases through
the plan, and reported only faults that a case could show. A later pass
covered the quad window, the clear-bit reads, the coalescer and the ring. Each
row below is one fault, given by the case that breaks the plan, with the
change we made and the run that shows the fix holds. Runs of the testbench are
named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With one FIFO per quad port, a head quad waiting for a busy slice holds
       up the whole port. Eight ports with independent slices serve
       8 x (1 - (7/8)^8) = 5.25 slices a cycle, which is 0.66 quads per slice
       cycle against the 0.9 required.
     - serious
     - A window per port whose entries are granted out of order across slices,
       keeping order within a slice, and a staging register per slice. The
       sustained workload is defined as a screen-space raster.
     - ``+test=workload`` (FIGURE quads_per_slice_cycle), ``+test=random``
       reported without a goal, and the reference model's throughput study
   * - 2
     - A register holding only the last tile thrashes when ports 0 and 1 write
       tiles (0,0) and (2,2) of slice 0 in turn. Every quad then costs a
       write-back and a read on the single-port SRAM, so the slice reaches
       0.5 quads a cycle.
     - serious
     - An eight-entry fully associative tile buffer per plane, written back on
       eviction, so SRAM accesses follow tile changes rather than quads.
     - ``+test=meta_stress`` (two ports interleaving on one slice, SRAM
       accesses counted per quad), ``+test=workload``
   * - 3
     - A metadata word pairing (x, y) with (x+1, y) is cached by slices s and
       s^1. Both write it back, and the second write-back undoes the first
       slice's bits.
     - serious
     - A word pairs (x, y) with (x^1, y^1), which the steering sends to the
       same slice.
     - ``+test=meta_stress`` (adjacent tiles in two slices, write-backs
       checked against the reference model)
   * - 4
     - A coalescer that merges by plane, direction and address takes read R2
       into R1's entry in the sequence R1, W1, R2 on one burst, so R2 issues
       ahead of W1.
     - serious
     - A quad merges only into the youngest entry of its address, and only if
       the direction matches. An entry never issues ahead of an older entry
       of its address.
     - ``+test=meta_stress`` (R-W-R and W-R-W), slice pipeline model
   * - 5
     - The 14-cycle latency bound left out metadata misses. A first read of a
       cold tile waits for a fill and takes at least 21 cycles even with a
       one-cycle fabric.
     - serious
     - Writes never wait for metadata and their bits merge when the fill
       arrives. The bound covers writes and reads whose metadata is held. A
       read miss adds a memory round trip, which the plan states separately.
     - ``+test=latency`` (FIGURE quad_to_burst_cycles), miss round trip in
       ``+test=meta_stress``
   * - 6
     - A core reset alone leaves credits and miss tags inconsistent with the
       fabric. A counter reset to zero kills its channel, one reset to full
       overruns it, and a stale fill with a reused tag installs wrong
       metadata.
     - serious
     - The fabric end of each channel is reset with the core. Miss tags carry
       a generation bit and stale fills are dropped and counted.
     - ``+test=reset_core``, ``+test=credits``, metadata protocol model
   * - 7
     - A commit sent as a toggle fires when a ring reset returns the toggle to
       0, and after a core reset it depends on the parity of the commit
       count.
     - serious
     - Commit is a request and acknowledge handshake. A ring reset withdraws
       the request without a load, and the core asks for the committed set
       after its own reset.
     - ``+test=reset_ring``, ``+test=reset_core`` with a committed set held
   * - 8
     - A commit in mid-traffic gives one quad offsets from the old pitch and a
       base from the new set, and leaves cache tags computed under the old
       tiling.
     - serious
     - A commit applies only to a drained block, after the metadata caches
       have written back and invalidated.
     - ``+test=commit``, every burst checked against one descriptor set
   * - 9
     - The metadata SRAM was never invalidated. At power-up the first lookup
       reads unknown valid, dirty and tag bits, and a BIST cut short leaves
       words of all ones.
     - serious
     - A clear pass over all 128 words after every core reset and after a
       BIST cut short. MBIST_START is refused unless the block is drained and
       flushed.
     - four-state simulation after reset, ``+test=bist`` (start in
       mid-traffic, start cut short by a reset), ``+test=reset_core``
   * - 10
     - One descriptor read port each for the distributor and the crossbar
       cannot serve 7.2 quads and 2.25 requests a cycle.
     - serious
     - Eight read muxes for the distributor and four for the crossbar,
       counted in the top's cells.
     - ``+test=workload``, the top's cell count at first synthesis
   * - 11
     - An arm 36 um high gives 1,312 tracks on M4 and M6 for about 1,200 wires
       of four slices at the trunk end.
     - serious
     - The arm is about 70 um high and is recomputed from the first global
       route of the top.
     - global route of the top with no overflow in the arm
   * - 12
     - In the clock controller's hand-over, scan_clk stays high for 5 ns after
       the last shift edge, so the OR swallows two capture pulses sent two
       cycles later. Scan enable on its own gate passes clk during shift, and
       the controller's counter flops cannot sit on a chain.
     - moderate
     - The clk gate opens only after the gated scan clock has been low for six
       clk cycles, scan_en falls only while scan_clk is low, and the
       controller's flops and gates are listed exceptions.
     - ``make capture-check``, which counts two pulses at every slice's
       clock pin
   * - 13
     - A synchronous TAP reset needs tck to run. With tck stopped after
       power-up, the instruction register can hold MBIST_START.
     - moderate
     - trst_n resets the TAP controller and instruction register
       asynchronously (DFFASRHQNx1), and scan reaches them through a mux.
     - ``+test=reset_tap`` (TAP reset with tck stopped, then IDCODE)
   * - 14
     - A read of a quad whose metadata bit is clear produced no request, so
       the depth pipe got no answer for it.
     - serious
     - Every read quad goes out in exactly one read request, with a clear mask
       that marks the quads memory need not read.
     - ``+test=meta_stress`` (cleared-quad reads), slice pipeline model
   * - 15
     - The coalescer could merge quads of two surfaces that share a burst
       offset.
     - serious
     - Coalescer entries hold the surface index, and a quad merges only into
       an entry of its own surface.
     - ``+test=meta_stress`` (two surfaces at one offset), slice pipeline
       model
   * - 16
     - A window of four quads per port is shorter than the run of quads that
       a port sends to one tile, so a port still blocks on a busy slice.
     - serious
     - Each window entry holds a run of quads of one tile (the shared fields
       and a quad mask), a port holds several runs, and their number comes
       from the reference model's cycle study.
     - ``+test=workload``
   * - 17
     - A core reset alone could load a ring set that software had only partly
       written.
     - serious
     - The ring set is marked uncommitted from its first write, and by a ring
       reset, until the next commit. A core leaving reset waits for a
       committed set.
     - ``+test=reset_core``
   * - 18
     - A ring reset during a commit could corrupt the set being loaded.
     - serious
     - The ring registers keep their contents through a ring reset, the
       request is withdrawn at once, and writes are refused until the core
       shows that it is not loading.
     - ``+test=reset_ring``
   * - 19
     - The ring and TAP logic had no capture clock, so their flops were never
       tested at speed.
     - serious
     - Each domain's clock controller passes two capture pulses of its own
       clock, and the static input capture_domain picks the one domain pulsed
       in a capture.
     - ``make capture-check`` in each domain, timing in capture mode

Review of the changed plan
--------------------------

The distributor, the metadata cache rules, the sizes and the latency budget
changed once the reference model and the Murphi models had run, so the plan was
reviewed again in the same way, in a pass given only the requirements, the
plan and the interface. Where a case did not happen in the RTL, the row says
what prevents it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 20
     - A read of a quad written earlier takes its clear bit from the fill
       alone, so it reads as clear while the pair is being fetched.
     - serious
     - None needed: a read takes pending and clear from the miss entry's
       written mask, so a written quad is never clear.
     - ``+test=meta_stress``
   * - 21
     - An install frees its miss entry or drops the victim's buffer entry while
       quads of those pairs are still in S3 to S5.
     - serious
     - None needed: an install starts only with S3 empty and no tile change in
       S4, and entry into S3 is closed while a filled entry waits.
     - ``+test=meta_stress``
   * - 22
     - A metadata write-back and a later read of the same element travel in
       different units and banks, so the fabric may reorder them.
     - serious
     - The interface orders requests to overlapping bytes on a channel, and
       both take their channel and bank from the element address.
     - ``+test=meta_stress``, Murphi protocol model
   * - 23
     - A commit flush runs while a write-only miss is outstanding, and the late
       fill installs a dirty word under the old set.
     - serious
     - None needed: the flush starts only when every miss entry is idle.
     - ``+test=commit``
   * - 24
     - The clear pass after a BIST leaves valid tile buffer entries, and a
       later install loses written bits.
     - serious
     - None needed: the clear pass empties the tile buffers and frees every
       miss entry.
     - ``+test=bist``
   * - 25
     - A commit during a BIST flushes March C- data as metadata.
     - serious
     - A commit now waits until the BIST and its clear pass have ended.
     - ``+test=bist``
   * - 26
     - A quad joins a run in the cycle its slice lets the run go, or in the
       cycle a waiting run starts, and is lost.
     - serious
     - None needed: a join needs the live hold flag, and a joining quad's bit
       is ORed into the run as it starts.
     - ``+test=workload``, ``+test=random``
   * - 27
     - The second burst of a two-plane quad leaves at 15 to 18 cycles.
     - serious
     - The slice merges in S4 and issues work-conserving, so the bursts leave
       at 13 and 14 cycles.
     - ``+test=latency`` (FIGURE quad_to_burst_cycles)
   * - 28
     - The room rule reserves coalescer entries for every part in flight, so
       two-plane writes leave only six entries for bursts and the workload
       falls under 0.9.
     - serious
     - With the merge in S4 fewer parts are in flight, and the workload run
       gives 0.929 in the sign-off bench of run slice-signoff-4. Counting only
       real allocations is left open.
     - ``+test=workload`` (FIGURE quads_per_slice_cycle)
   * - 29
     - A run switch finds the staging register still full.
     - moderate
     - None needed: a run starts only in a cycle in which the staging register
       is free, else the choice is dropped and the run waits.
     - ``+test=workload``
   * - 30
     - An MBIST start and a quad handshake meet in one cycle.
     - moderate
     - The start closes the ports first and is refused if the block is not
       drained within 64 cycles.
     - ``+test=bist``
   * - 31
     - An installed word whose bits come from the written mask is left clean
       and loses them on eviction.
     - moderate
     - None needed: a word is installed dirty when any bit was written.
     - ``+test=meta_stress``
   * - 32
     - A credit returned while the block holds 8, in a cycle in which a
       request spends one, is counted instead of flagged.
     - moderate
     - The request at the pins in the cycle of the return counts as held
       (*Bateleur-DSA interface*, section *Fabric request port*).
     - ``+test=credits``
   * - 33
     - The stale-fill count can step by more than one a cycle across a Gray
       crossing.
     - moderate
     - None needed: the Gray copy follows the count by at most one a cycle.
     - ``+test=meta_stress``
   * - 34
     - The generation flop has no reset, so a four-state run sees unknown fill
       matches.
     - moderate
     - Kept by design, since a reset must not clear it. The four-state check
       gives it a start value, as silicon would have one.
     - four-state check after reset
   * - 35
     - The south-edge interfaces do not fit a 12 um trunk.
     - moderate
     - Wrong case: 12 um bounds the channels between slices; the trunk is
       about 300 um wide and holds every pin at its foot.
     - floorplan check
