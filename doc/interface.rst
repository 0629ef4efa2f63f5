Bateleur-DSA interface
======================

Bateleur-DSA turns 2x2-quad depth and stencil requests into 64-byte memory
bursts and metadata fetches. This note gives what is seen at the ports of the
block (``bateleur_dsa``) and of its slice partition (``dsa_slice``), and the
registers that software sees over the configuration ring and the TAP. It is
written to verify from. Bit ranges are ``[msb:lsb]``; a field of port ``p`` of
a packed vector occupies ``[W*p+W-1 : W*p]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - resets
     - logic
   * - ``clk``
     - 0.943 ns
     - ``rst_n``
     - quad ports, distributor, slices, crossbar, fabric ports, core copy of the descriptors, BIST engines
   * - ``ring_clk``
     - 5 ns
     - ``ring_rst_n``
     - ring node and ring copy of the registers
   * - ``tck``
     - 20 ns
     - ``trst_n``
     - TAP controller, instruction and data registers
   * - ``scan_clk``
     - 10 ns
     - none
     - every scan flop, in shift mode only

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a
two-flop synchronizer of their own domain; the logic behind them resets
synchronously, so the clock must run for at least four cycles of a reset.
``trst_n`` resets the TAP controller, the instruction register and the BIST
start request asynchronously. ``ring_rst_n`` clears the ring's commit request,
``committed`` and ``write refused`` as soon as it is asserted, whether or not
``ring_clk`` runs, so a core that leaves reset while the ring is held in reset
never sees a commit request.
The three functional clocks are asynchronous to each other.

Quad request port
-----------------

Eight ports, each a valid/ready pair and 80 bits of data. A transfer happens in
a ``clk`` cycle in which both ``quad_valid[p]`` and ``quad_ready[p]`` are high.
``quad_valid`` must not fall, nor ``quad_data`` change, while a request waits.

.. list-table:: Quad word (``quad_data[80*p+79 : 80*p]``)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [13:0]
     - ``qx``
     - quad column in the mip level (pixel x / 2)
   * - [27:14]
     - ``qy``
     - quad row in the mip level (pixel y / 2)
   * - [31:28]
     - ``mip``
     - mip level, 0 to 15
   * - [42:32]
     - ``array``
     - array slice
   * - [45:43]
     - ``surface``
     - descriptor index
   * - [47:46]
     - ``planes``
     - bit 0 depth, bit 1 stencil
   * - [48]
     - ``write``
     - 1 write, 0 read
   * - [79:49]
     - reserved
     - ignored

A quad covers 2x2 pixels and a tile 8x8 pixels, so a tile holds 4x4 quads.
The derived coordinates are:

* tile ``tx = qx >> 2``, ``ty = qy >> 2``; quad in tile ``qx[1:0]``, ``qy[1:0]``
* block of 2x2 tiles ``X = tx >> 1``, ``Y = ty >> 1``
* slice ``s = tx[2:0] ^ ty[2:0]``

``quad_ready[p]`` is low while ``rst_n`` or its synchronized copy is asserted,
until the metadata clear pass after reset has ended in every slice, until a
committed descriptor set has been loaded, and while a commit drains the block.
Otherwise it falls only when the port's window is full.

Ordering. Consecutive quads of one port that belong to one tile and share every
field but the quad position form a run, and leave for the slice in any order.
Otherwise quads of one port that go to one slice keep their order. Quads of one
port that go to different slices, and quads of different ports, may be
reordered. A quad with no plane is taken and dropped at the port, and does not
end a run. Every rule below about "older" and "younger" quads refers to the
order in which a slice receives them, which for two ports is free.

Addresses
---------

Each descriptor describes a surface in blocks of 2x2 tiles. Block index
``B`` (18 bits, taken modulo 2^18) of a quad is

::

   rows(m)  = sum over i < m of ceil(height_blocks / 2^i)
   B        = array * array_pitch + (rows(mip) + Y) * pitch_blocks + X

Every mip level shares the pitch of mip 0 and starts at its own block row.
Software keeps a surface within 2^18 blocks; beyond that the index wraps, for
the data and the metadata alike. Quads lie inside their surface (``X`` below
``pitch_blocks``, ``Y`` below ``ceil(height_blocks / 2^mip)``), and array
slices do not overlap (``array_pitch`` at least ``rows(n) * pitch_blocks`` for
the ``n`` mip levels in use).

The planes and metadata areas of the descriptors in use must not overlap in
memory. Requests of different surfaces are not ordered against each other.

Burst offsets, in 64-byte units, before hashing:

.. list-table::
   :header-rows: 1

   * - plane
     - offset
     - bytes a pixel
     - quads a burst
     - quad bit in the burst mask
   * - depth
     - ``{B, ty[0], tx[0], qy[1], qx[1]}`` (22 bits)
     - 4
     - 4 (2x2 quads)
     - ``{qy[0], qx[0]}``
   * - stencil
     - ``{B, ty[0], tx[0]}`` (20 bits)
     - 1
     - 16 (a tile)
     - ``{qy[1:0], qx[1:0]}``

With ``hash_en`` set, the offset ``o`` becomes ``o ^ (o[9:5] ^ o[14:10])`` in
its five low bits; the mapping stays one to one. The burst address is the
plane's base plus the hashed offset. Its channel is ``address[1:0]`` and its
bank ``address[4:2]``. A metadata request goes to the channel given by bits
[1:0] of its 8-byte element address, reads and write-backs alike, so that both
reach the fabric on one channel, and the fabric keeps the order of requests to
one address within a channel. Bases aligned to 2 KB keep the slice's bank choice
equal to the memory's.

Metadata
--------

Metadata holds one bit per quad and per plane: the bit is set once the quad has
been written since the surface was cleared. A block's metadata is one 8-byte
element at ``meta_base * 8 + B`` (8-byte units) of its plane's metadata area,
little-endian. Metadata addresses are taken modulo 2^34 of their unit, so
software places the metadata areas within the first 64 GB.


.. list-table::
   :header-rows: 1

   * - bits
     - tile
     - pair ``d = tx[0] ^ ty[0]``
   * - [15:0]
     - ``(2X, 2Y)``
     - 0, member A
   * - [31:16]
     - ``(2X+1, 2Y+1)``
     - 0, member B
   * - [47:32]
     - ``(2X, 2Y+1)``
     - 1, member A
   * - [63:48]
     - ``(2X+1, 2Y)``
     - 1, member B

Member A is the tile with ``tx[0] = 0``. The quad's bit in a tile's 16 bits is
``qy[1:0] * 4 + qx[1:0]``. The two tiles of a pair go to the same slice. A slice
caches a pair as one word, keyed by ``(surface, B)``, and writes a pair back
as the 4-byte half ``2 * element + d``.

The surface is cleared by software writing zeros to its metadata area while the
block holds no metadata of it (after a commit, or a core reset).

Fabric request port
-------------------

Four channels. A request is sent in a cycle with ``fab_req_valid[c]`` high;
there is no ready. The block sends on channel ``c`` only while it holds a
credit for it. Each channel starts with 8 credits after a core reset, spends
one for each request and gets one back for each cycle in which
``fab_req_credit[c]`` is high. A credit returned in a cycle in which every
request that left on the channel before that cycle has had its credit back is
ignored and sets ``credit_overflow`` in STATUS.

The fabric end of every channel is reset with the core and drops the requests
in flight. ``fab_req_valid`` can be high in the first cycle of a core reset,
from a register loaded before it, and the fabric end drops that request too.

.. list-table:: Request word (``fab_req_data[72*c+71 : 72*c]``)
   :header-rows: 1

   * - bits
     - field
   * - [71:69]
     - ``kind``: 0 depth read, 1 depth write, 2 stencil read, 3 stencil write, 4 metadata read, 5 metadata write
   * - [68:66]
     - slice that sent it
   * - [65:32]
     - address, 34 bits: bursts in 64-byte units, metadata reads in 8-byte units, metadata writes in 4-byte units
   * - [31:0]
     - payload

.. list-table:: Payload
   :header-rows: 1

   * - kind
     - payload
   * - burst read
     - [31:16] quad mask, [15:0] clear mask
   * - burst write
     - [31:16] quad mask, [15:0] zero
   * - metadata read
     - [7:0] fill tag, the rest zero
   * - metadata write
     - [31:0] the pair's 32 bits: [15:0] member A, [31:16] member B

The quad mask marks the quads of the burst that the request carries. In a
read, a clear-mask bit marks a quad whose metadata bit is 0: memory is not read
for it and the fabric returns the clear value. Every accepted read quad
appears in exactly one read request, whether or not any of its quads needs
memory, so the depth pipe gets an answer for every read. Every accepted write
quad appears in exactly one write request.

Fill return port
----------------

A fill arrives in a cycle with ``fab_fill_valid[c]`` high and is always taken.
A fill may arrive on any channel.
``fab_fill_data[64*c+63 : 64*c]`` is the 8-byte metadata element and
``fab_fill_tag[8*c+7 : 8*c]`` the tag of its read:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:5]
     - slice
   * - [4]
     - plane: 0 depth, 1 stencil
   * - [3:2]
     - miss entry
   * - [1]
     - generation
   * - [0]
     - pair ``d``

A fill whose tag names no outstanding read, or an outstanding read of the
other generation, is dropped and counted in STATUS. When several fills in one
cycle name the same slice, plane and miss entry, the one on the lowest channel
among those of the outstanding read's generation is taken, and every other one
is dropped and counted.

The fabric end drops every fill of a request made before the last core reset.
A fill that outlives one core reset anyway is dropped by its generation and
counted. One that outlives two is taken as current. The generation changes
once at the end of each core reset and has no reset value, so its power-up
value is arbitrary.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads of one plane, same burst address, same direction
     - may share one request; each quad is in exactly one request
   * - same surface, same burst address, different direction (R-W-R, W-R-W)
     - requests issue in the slice's order of the quads: a quad never joins a request that issues ahead of a request holding an older quad of the same address and other direction
   * - two quads at one position of one burst, same direction
     - the second goes into a new request, issued after the first
   * - same quad read after a write, same slice
     - the read's clear bit is 0: the write counts, cached or not
   * - same tile, reads behind a metadata miss
     - reads wait for the fill; later reads of other tiles, or of the tile's other plane, may pass them; later reads of the same tile and plane may not pass them, and a read that joins an older read's request issues with it
   * - same metadata word in two slices
     - cannot happen: a pair of tiles goes to one slice
   * - write-back and a later read of one metadata element
     - the write-back leaves the slice first and both use one channel, so the read returns the written-back bits
   * - two misses on one pair
     - one metadata read; the second waits on the first entry
   * - all miss entries in use
     - the slice stops taking quads until one frees
   * - same channel, no credit
     - requests wait; order per channel is the crossbar's round robin over the slices
   * - commit against traffic
     - ports close, every quad already taken is issued, dirty metadata is written back, the new set loads, ports open; no request mixes two sets
   * - BIST against traffic
     - MBIST_START closes the quad ports; the BIST starts once the block is drained, its caches are flushed and no commit is under way (the reload after a core reset counts as a commit under way), and is refused if that has not happened within 64 cycles, after which the ports reopen; MBIST_STATUS reports the refusal
   * - commit during a BIST
     - the commit waits until the BIST and the clear pass after it have ended; a BIST counts as under way from the moment MBIST_START closes the quad ports, so a commit written while the start waits for the block to drain waits too

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core (``rst_n``)
     - every quad, request, miss and credit of the core is dropped; credits return to 8; cached metadata, dirty or not, is lost; the clear pass writes every metadata word; the core then asks the ring for the committed set and loads it; ports open after that. A core reset during BIST ends the BIST and is followed by the clear pass.
   * - ring (``ring_rst_n``)
     - a pending commit is withdrawn (see Configuration ring); the core keeps the set it holds, and keeps running; the ring's registers keep their contents but are marked uncommitted, so a later core reset waits for a new commit
   * - TAP (``trst_n``)
     - the TAP goes to Test-Logic-Reset with IDCODE selected; a BIST under way goes on and its result stays readable

No port takes a transfer while the logic behind it is in reset.

Configuration ring
------------------

The ring is one node: a packet on ``ring_in`` leaves on ``ring_out`` one
``ring_clk`` cycle later, changed or not. Packets sampled at the first two
rising edges of ``ring_clk`` after ``ring_rst_n`` rises are lost, and from the
third on they are taken.

.. list-table:: Ring word (``ring_in_data[47:0]``, ``ring_out_data[47:0]``)
   :header-rows: 1

   * - bits
     - field
   * - [47:46]
     - command: 1 write, 2 read, 3 read response, 0 none
   * - [45:44]
     - hop count
   * - [43:32]
     - register address
   * - [31:0]
     - data

A write or read with a hop count of 0 is for this block. A write is applied,
unless it is refused, and leaves as command 0. A read leaves as a read response
with the register's value in the data field. The other fields of both leave
unchanged. Other packets, command 0 included, leave with the hop count
less one; read responses pass unchanged. COMMIT reads as zero.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - bits
   * - ``0x000 + 8*s``
     - DEPTH_BASE of descriptor ``s``
     - [31:0] in 64-byte units
   * - ``0x001 + 8*s``
     - STENCIL_BASE
     - [31:0] in 64-byte units
   * - ``0x002 + 8*s``
     - DEPTH_META_BASE
     - [31:0] in 64-byte units
   * - ``0x003 + 8*s``
     - STENCIL_META_BASE
     - [31:0] in 64-byte units
   * - ``0x004 + 8*s``
     - GEOMETRY
     - [9:0] ``pitch_blocks``, [25:16] ``height_blocks``
   * - ``0x005 + 8*s``
     - ARRAY_PITCH
     - [17:0] ``array_pitch`` in blocks
   * - ``0x040``
     - CONTROL
     - [0] ``hash_en``, [2:1] ``bank_window``
   * - ``0x041``
     - COMMIT
     - write 1 to commit the set
   * - ``0x042``
     - STATUS (read only)
     - [0] committed, [1] commit pending, [2] write refused, [3] credit overflow, [15:8] stale fills (saturating at 255); a core reset clears bits [15:8] and [3]

Other addresses, and bits outside the fields, read as zero and ignore writes.
Writes to STATUS, and to COMMIT with bit 0 clear, change nothing. A write to a
descriptor register or CONTROL changes the ring's set and clears
``committed``. ``committed`` is set when the core has loaded the set whole.

Writes are refused (and set ``write refused``, cleared by a STATUS read) while
a commit is pending. After a ring reset they are also refused until the core
has shown for four ``ring_clk`` cycles that it is not loading. After that first
settle only a pending commit refuses writes, so a write in the ring cycle after
the STATUS read that shows the commit complete is taken.

Commit. Writing COMMIT raises a request to the core. The core closes the quad
ports, lets every taken quad issue, writes back and invalidates its metadata,
loads the descriptors and CONTROL, acknowledges, and opens the ports.

A ring reset that withdraws the request before the load leaves the core on its
old set, or waiting for a commit if it has none loaded. A withdrawal during the
drain, before any slice has started its flush, takes effect at once. Once a
flush has started, the core keeps its ports closed until every slice has
finished it (write-backs sent, metadata cache zeroed) and the fabric requests
have left.

Reload. After a core reset the core loads the committed set again (see Resets
of one domain). The reload shows as a commit pending: STATUS bit 1 is set and
writes are refused until it completes. A write or COMMIT that arrives in the
ring cycle in which the ring starts the reload is refused too, and the core
loads the committed set whole. A register write taken before that cycle
clears ``committed``, and the core then waits with its ports closed for a
commit.

TAP
---

IEEE 1149.1, with a 4-bit instruction register that captures ``0001``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - ``0001``
     - 32 bits, ``0x0DA5_A001``
   * - MBIST_START
     - ``1000``
     - 1 bit; Update-DR with 1 asks the core to run March C- over all 16 SRAMs
   * - MBIST_STATUS
     - ``1001``
     - 132 bits, below
   * - BYPASS
     - ``1111`` and every other code
     - 1 bit

.. list-table:: MBIST_STATUS, shifted out from bit 0
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - done
   * - [1]
     - running
   * - [2]
     - refused: the last start came while the block was not drained and flushed
   * - [3]
     - any fail
   * - [19:4]
     - fail of SRAM ``n`` = slice ``n/2``, plane ``n%2``
   * - [131:20]
     - first failing address of SRAM ``n`` at ``[20+7n+6 : 20+7n]``

A refused start leaves done and the fail fields as the last BIST left them. A
core reset clears done and refused.

A start is accepted only while no quad is in flight, no miss is outstanding and
no dirty metadata is held; during BIST the quad ports are closed. When the BIST
ends, or a core reset cuts it short, the clear pass runs before the ports open.

Test ports
----------

``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` high holds
every synchronized reset inactive and gives the clock-gate test enables to
``scan_en``. ``capture_domain[1:0]`` picks the domain that gets two capture
pulses in a capture cycle: 0 core, 1 ring, 2 TAP. ``scan_in`` and ``scan_out``
are the chain ends; the chain map lists them.
