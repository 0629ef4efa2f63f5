Bateleur-DSA integration notes
==============================

The block is one top, ``bateleur_dsa``, holding eight copies of the hardened
slice ``dsa_slice`` (``u_slice_0`` to ``u_slice_7``). Every slice is identical
and knows nothing of its index, so the top adds the slice number to each
request and routes fills back by it.

Slice ports
-----------

All slice signals are in the ``clk`` domain. The top drives ``rst_n`` from the
synchronized core reset and ``scan_en`` with the clock-gate test enable from
test-mode control, so the slice holds no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock from the clock controller
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, used synchronously
   * - ``test_mode``
     - in
     - 1
     - static test mode
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - chain ends
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1
     - quad handshake
   * - ``quad_data``
     - in
     - 49
     - quad word bits [48:0]
   * - ``quad_desc``
     - in
     - 38
     - ``{array_pitch[17:0], height_blocks[9:0], pitch_blocks[9:0]}`` of the quad's surface
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - request handshake
   * - ``req_data``
     - out
     - 60
     - ``{kind[2:0], surface[2:0], offset[21:0], payload[31:0]}``
   * - ``fill_valid``
     - in
     - 1
     - a fill for this slice
   * - ``fill_data``
     - in
     - 32
     - the pair's half of the fill element
   * - ``fill_tag``
     - in
     - 4
     - ``{plane, entry[1:0], generation}``
   * - ``cfg_hash_en``, ``cfg_bank_window``
     - in
     - 1, 2
     - static settings, changed only while the slice is flushed
   * - ``flush_req``, ``flush_done``
     - in, out
     - 1
     - drain, write back and invalidate; done stays high while the request does
   * - ``clean``
     - out
     - 1
     - no quad in flight, no miss outstanding, no dirty metadata held, clear pass ended
   * - ``stale_fill``
     - out
     - 1
     - pulse for each fill dropped for its generation or entry
   * - ``bist_run``, ``bist_done``
     - in, out
     - 1
     - run March C- on both SRAMs; done stays high while run does
   * - ``bist_fail``
     - out
     - 2
     - fail of the depth (bit 0) and stencil (bit 1) SRAM
   * - ``bist_fail_addr``
     - out
     - 14
     - first failing word of each SRAM, depth in [6:0]

Slice request word. The offset is the hashed burst offset for bursts, ``B``
for a metadata read and ``{B, d}`` for a metadata write. In metadata requests
offset bit 21 gives the plane (0 depth, 1 stencil), so that the crossbar adds
the right base. The payload is the
fabric's, but a metadata read carries only ``{plane, entry[1:0], generation,
d}`` in [4:0]; the crossbar adds the slice number as [7:5] of the fill tag and
adds the base that the kind and surface select.

A quad enters the slice's input register in the cycle after the handshake,
or later when the slice holds it in its skid register, and its requests leave
the slice's request register no earlier than seven cycles after the
handshake. The slice's ``quad_ready`` comes from a register, so it can still be
high in the first cycle of a core reset. The top resets its staging register at
the same edge and gates its own ports with the reset, so such a transfer is
dropped on both sides.
