Parula-CTI interface
====================

Parula-CTI takes template records, instance descriptors and per-vertex offsets from a 512-bit ingress stream, builds one compressed cluster per instance in one of its engines, and writes the clusters to memory through a 512-bit egress stream of addressed lines. A 16-bit register ring gives software the arena table and the status counters. This document gives everything that is visible at the ports of ``cti_top`` and of the hardened ``cti_engine``, with the outcome wherever two requests meet on one resource.

All core ports are sampled and driven on the rising edge of ``clk``. Ring ports are timed by ``ring_clk``. The engine count is the parameter ``ENGINES`` (6 to 8, built at 8). Engine ``e`` is ``u_engine_<e>``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``ingress_valid``
     - in
     - 1
     - A beat is present
   * - ``ingress_engine``
     - in
     - 3
     - Engine that the beat is for
   * - ``ingress_kind``
     - in
     - 2
     - Beat kind (table below)
   * - ``ingress_data``
     - in
     - 512
     - Beat payload
   * - ``ingress_credit``
     - out
     - 8
     - Bit ``e`` pulses once for each credit returned to engine ``e``
   * - ``ingress_ready``
     - out
     - 1
     - Low while the core is in reset
   * - ``egress_valid``
     - out
     - 1
     - An egress beat is present
   * - ``egress_write``
     - out
     - 1
     - 1 for a line with address and data, 0 for a completion-only beat
   * - ``egress_last``
     - out
     - 1
     - Last beat of the instance (its completion)
   * - ``egress_address``
     - out
     - 34
     - Line address (64-byte units)
   * - ``egress_data``
     - out
     - 512
     - Line data, zero in a completion-only beat
   * - ``egress_engine``
     - out
     - 3
     - Engine that built the instance
   * - ``egress_instance``
     - out
     - 16
     - Instance id from the descriptor
   * - ``egress_status``
     - out
     - 3
     - Completion status (table below), the same on every beat of an instance
   * - ``egress_credit``
     - in
     - 1
     - One pulse for each line the L2 port can take
   * - ``egress_ready``
     - out
     - 1
     - Low while the core is in reset
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous, active low
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word is present
   * - ``ring_in_data``
     - in
     - 16
     - Ring word
   * - ``ring_in_ready``
     - out
     - 1
     - The node takes the word; low throughout the node's reset
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word is present
   * - ``ring_out_data``
     - out
     - 16
     - Ring word
   * - ``ring_out_ready``
     - in
     - 1
     - The next node takes the word
   * - ``scan_enable``
     - in
     - 1
     - Scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs (west edge)
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs (east edge)

Ingress
-------

A beat transfers in every cycle in which ``ingress_valid`` and ``ingress_ready`` are both high. The front end keeps one credit counter for each engine and sends a beat for engine ``e`` only while its counter for ``e`` is above zero, decrementing it for the beat. Each pulse of ``ingress_credit[e]`` adds one credit. Beats for one engine are taken in the order they are sent, and beats for different engines may be interleaved in any way. A beat with ``ingress_engine`` at or above ``ENGINES`` is dropped.

Every engine has a four-beat buffer. While ``ingress_ready`` is low the front end holds all its counters at zero, and any beat that it offers is ignored. When ``ingress_ready`` rises, the block returns four credits to every engine, as four pulses on each bit of ``ingress_credit`` that all fall within the first 8 cycles in which ``ingress_ready`` is high. No credit pulse is driven while ``ingress_ready`` is low.

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``ingress_kind``
     - Record
     - Beats
     - Payload
   * - 0
     - Template header
     - 1
     - ``[1:0]`` slot (0 to 2), ``[31:16]`` template id
   * - 1
     - Template data
     - 32
     - Four 128-bit vertex words, word ``4b + i`` of beat ``b`` in ``[128i+127:128i]``
   * - 2
     - Instance descriptor
     - 1
     - ``[1:0]`` slot, ``[31:16]`` template id, ``[47:32]`` instance id, ``[51:48]`` arena, ``[63:56]`` grid exponent (signed)
   * - 3
     - Offsets
     - 16
     - Eight 64-bit lanes, vertex ``8b + i`` of beat ``b`` in ``[64i+63:64i]``, with x, y, z as FP16 in bits 15:0, 31:16 and 47:32 of the lane

Unused payload bits are ignored. A header for slot 3 is taken with its 32 data beats, loads nothing and leaves the other slots as they were. A template record is a header followed by its 32 data beats, and an instance record is a descriptor followed by its 16 offset beats. The beats of one record are sent to their engine without another record between them. A data or offset beat that does not belong to a record in progress is discarded and its credit is returned. This is how an engine resynchronizes after a core reset, since the front end abandons every record that it had started and begins again with a header or a descriptor. A header or descriptor that arrives before the record in progress is complete is outside this contract, and the result of that record and the next one is undefined.

A vertex word is ``{8'b0, triangle[23:0], z[31:0], y[31:0], x[31:0]}`` with FP32 positions. The triangle beside vertex ``v`` is triangle ``v``, three 8-bit vertex indices.

Templates
~~~~~~~~~

Each engine holds three template slots. A header sets its slot to empty. The slot holds the header's template id once the last of the 32 data beats is written. A descriptor is checked against its slot at the point where it stands in the engine's stream, so a descriptor sent before a reload uses the old template, and one sent after the reload's last data beat uses the new one. The engine holds the data of a reload until every earlier descriptor that names a slot in the same template memory has been read by the adder, so an instance never reads a row of a template that was loaded after it. Slots 0 and 1 share one memory, and slot 2 has the other. A descriptor whose slot is empty, is 3, or holds another template id faults with status 4.

Arithmetic
~~~~~~~~~~

Numbers follow the parameterized floating-point format of the reference document *Fixed and Floating Point Packages* (section on the floating-point package), with denormals enabled and round to nearest even. For each vertex ``v`` and axis ``a``:

1. The FP16 offset is widened to FP32. This is exact, and FP16 denormals become normal FP32 numbers.
2. The sum ``s = position + offset`` is one FP32 addition, rounded to nearest even. FP32 denormal results are kept.
3. The box is ``lo = min s`` and ``hi = max s`` over the 128 vertices, with -0 and +0 equal.
4. With grid exponent ``g``, the box in grid units is ``qlo = floor(lo * 2^-g)`` and ``qhi = ceil(hi * 2^-g)``, exact in the real numbers (outward rounding).
5. The axis width ``w`` is 0 when ``qhi = qlo``, and otherwise the number of bits of ``qhi - qlo``. The difference is exact (it can need 33 bits when the box spans most of the 32-bit range, and such an axis faults with status 3).
6. Each vertex is ``q = rne(s * 2^-g) - qlo``, where ``rne`` rounds to the nearest integer with ties to even. The result lies in ``0`` to ``2^w - 1``.

Faults
~~~~~~

An instance faults, and writes no lines, in the cases below. Only the first that applies, in this order, is reported.

.. list-table:: Completion status
   :header-rows: 1

   * - ``egress_status``
     - Meaning
   * - 0
     - Complete, lines written
   * - 4
     - The slot is empty, is 3, or holds another template id
   * - 1
     - An offset is infinite or NaN (FP16 exponent field all ones)
   * - 2
     - A sum is infinite or NaN
   * - 3
     - An axis needs more than 16 bits, or ``qlo`` or ``qhi`` does not fit a signed 32-bit integer
   * - 6
     - The arena is disabled
   * - 5
     - The arena has fewer than ``N`` lines left

An instance that faults with status 1 to 4 makes no allocation request. Every instance, faulted or not, takes its turn in the engine's adder and packer and its place in the engine's egress order.

Egress
------

A beat is sent in every cycle in which ``egress_valid`` is high. ``egress_valid`` is low while ``egress_ready`` is low. While ``egress_valid`` is low and ``egress_ready`` is high, every other egress output is zero. The L2 port returns one pulse of ``egress_credit`` for each line it has room for, and the block sends at most one beat for each credit, completion-only beats included. While ``egress_ready`` is low, credit pulses are ignored and the L2 port holds its count of granted credits at zero. When ``egress_ready`` rises, the L2 port grants only the places that are free in its buffer, and returns one further credit as each line that it still holds from before the reset drains.

The block spends a credit when its egress arbiter grants a line to an engine, some cycles before the line reaches the ports. The egress credit loop, from the arbiter's grant to the cycle in which a returned credit can be granted again, is 14 cycles plus the L2 port's return latency ``R``, the cycles from a beat at the ports to the credit pulse that it frees. For one beat per cycle the L2 port must grant a window of at least ``14 + R`` credits. The testbench uses ``R = 1`` and a window of 15.

Cluster lines
~~~~~~~~~~~~~

A successful instance sends ``N = 7 + ceil(W / 4)`` lines, where ``W = wx + wy + wz``, so ``N`` is 7 to 19. Line ``i`` is sent with ``egress_address = base + i``, where ``base`` is the arena's grant, and the lines go in order 0 to ``N - 1``. ``egress_last`` is high on line ``N - 1`` only. A faulted instance sends a single completion-only beat: ``egress_write`` 0, ``egress_last`` 1, address and data zero.

.. list-table:: Header line (line 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Instance id
   * - 31:16
     - Template id
   * - 39:32
     - Grid exponent
   * - 47:40
     - ``N``
   * - 55:48, 63:56, 71:64
     - ``wx``, ``wy``, ``wz``
   * - 79:72
     - Status (0)
   * - 127:96, 159:128, 191:160
     - ``qlo`` for x, y, z (signed)
   * - 223:192, 255:224, 287:256
     - ``qhi`` for x, y, z (signed)

Other bits are zero. Lines 1 to 6 hold the triangle stream, and lines 7 to ``N - 1`` the vertex stream. Bit ``k`` of a stream is bit ``k mod 512`` of its line ``floor(k / 512)``, counted from the stream's first line. Triangle ``t`` occupies triangle-stream bits ``24t`` to ``24t + 23``. Vertex ``v`` occupies vertex-stream bits ``vW`` to ``vW + W - 1``, with ``qx`` in the lowest ``wx`` bits, then ``qy``, then ``qz``. Bits past the end of the stream are zero.

Ordering
~~~~~~~~

The beats of one engine leave in the order of its descriptors, with each instance's completion last. Beats of different engines interleave in any order.

Latency
~~~~~~~

From a beat at the ingress ports to its entry in the engine's ingress buffer takes at most 6 cycles for every engine. From an output-bank read to the line at the egress ports takes at most 8 cycles for every engine. These are fixed pipelines and do not depend on traffic.

Arena table
-----------

The top-level allocator holds 16 arenas. Each has a base line address (34 bits), a size in lines (24 bits), a next offset (24 bits) and an enable bit. All are zero after a core reset.

When an engine has the box and ``N`` of a good instance, it asks the allocator for ``N`` lines of the descriptor's arena. The allocator serves one request per cycle, taking the engines in round-robin order. A request to a disabled arena is refused (status 6). A request with ``next + N > size`` is refused (status 5) and leaves ``next`` unchanged. Otherwise the grant is ``base + next`` and ``next`` grows by ``N``, so the following cycle can grant the same arena again from the new ``next``. The grant ``base + next`` and the line addresses ``base + i`` wrap modulo ``2^34``. The order in which simultaneous requests from different engines are served is free. A cycle in which a ring commit or enable write reaches the table grants nothing, whichever arena it writes. The L2 window is at most 255 credits.

Register ring
-------------

A ring word transfers in every ``ring_clk`` cycle in which its valid and ready are both high. A sender holds valid and its word until the word transfers. Every packet is two words.

.. list-table:: Ring packet
   :header-rows: 1

   * - Word
     - Request
     - Response
   * - 0
     - ``[15:14]`` op (0 read, 1 write), ``[13:8]`` hop count, ``[7:0]`` register address
     - ``[15:14]`` op (2 read response, 3 write response), ``[13]`` error, ``[12:8]`` zero, ``[7:0]`` register address
   * - 1
     - Write data (zero for a read)
     - Read data (zero for a write)

A request whose hop count is above zero is passed on with its hop count one lower. A request with hop count zero is served by this node and replaced by its response. Responses are passed on unchanged. The node holds one packet at a time. ``ring_in_ready`` is low from the cycle after it takes a packet's second word until that packet, or its response, has left, so packets leave in the order they arrive.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Register
     - Access
   * - ``8a + 0``
     - Arena ``a`` base ``[15:0]``
     - read, write
   * - ``8a + 1``
     - Arena ``a`` base ``[31:16]``
     - read, write
   * - ``8a + 2``
     - Arena ``a`` base ``[33:32]`` in bits 1:0
     - read, write
   * - ``8a + 3``
     - Arena ``a`` size ``[15:0]``
     - read, write
   * - ``8a + 4``
     - Arena ``a`` size ``[23:16]`` in bits 7:0
     - read, write
   * - ``8a + 5``
     - Arena ``a`` next ``[15:0]``
     - read, write
   * - ``8a + 6``
     - Arena ``a`` next ``[23:16]`` in bits 7:0, commits the entry
     - read, write
   * - ``8a + 7``
     - Arena ``a`` enable in bit 0
     - read, write
   * - ``0x80 + 2e``
     - Engine ``e`` instances completed with status 0
     - read, write clears
   * - ``0x81 + 2e``
     - Engine ``e`` instances completed with a fault
     - read, write clears
   * - ``0x90``
     - Block identity, reads ``0xC710``
     - read, a write is ignored

Arena ``a`` is at addresses ``0x00`` to ``0x7F``. Writes to words 0 to 5 of any arena go to one shared shadow entry and change no arena. A write to word 6 of arena ``a`` copies the shadow and its own data into the base, size and next of arena ``a`` in one core cycle, so a grant never sees a partly written entry. The enable is written only through word 7, which leaves base, size and next unchanged. A read of word 0 of arena ``a`` copies the whole entry of arena ``a`` into a read latch in one core cycle, and reads of words 1 to 6 of any arena return fields of the latch. A read of word 7 returns the live enable bit. Software rewrites an arena by clearing its enable, waiting for its outstanding instances to complete, and then writing words 0 to 6 and 7.

The shadow entry and the read latch are cleared by a core reset. Unused bits of a written word are ignored, and unused bits of a read word are zero. The counters are 16 bits and wrap. A completion is counted at most 2 cycles after its beat with ``egress_last`` leaves the egress ports. An unmapped address is answered with the error bit set, read data zero, and no effect. In a build with fewer than eight engines, the counter addresses of the missing engines are unmapped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Outcome
   * - Allocator
     - Several engines ask in one cycle, for one arena or several
     - One is served each cycle in round-robin order; their order is free, and each sees the ``next`` left by the one before
   * - Arena entry
     - A commit (word 6 write) and a grant to the same arena in one core cycle
     - The commit wins; the grant is retried in the next cycle from the committed entry
   * - Arena entry
     - An enable write and a grant to the same arena in one core cycle
     - The enable write wins; the grant is retried in the next cycle
   * - Arena entry
     - A ring read of word 0 and grants to the arena
     - The latch holds the entry as it was in one core cycle, never a mix of two grants
   * - Status counter
     - A ring clear and an increment in one core cycle
     - The clear wins and the increment is lost
   * - Egress merge
     - Lines of several engines
     - Interleave freely; each engine's lines stay in instance order with the completion last
   * - Template memory
     - A reload and the adder's reads of an earlier instance
     - The adder has the port; the reload's writes wait until the earlier instances have been read
   * - Offsets and staging memories
     - The next instance's write and the current instance's read of one row
     - The read happens first; a write never passes the read of its row

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and independent. Each is held low for at least 4 cycles of its own clock. ``ring_rst_n`` resets every node of the ring together.

A core reset alone clears every engine (template slots empty, buffers and queues empty), the allocator and arena table, the egress arbiter and its credits, and the status counters. ``ingress_ready`` and ``egress_ready`` fall when ``rst_n`` falls and rise once the synchronized core reset has ended everywhere, at most 8 cycles after ``rst_n`` rises. Beats and credit pulses while they are low are ignored. Every record in progress and every instance not yet completed is lost, so the front end abandons them and restarts each engine with a header or a descriptor. A ring access to a core register that is made during a core reset, or whose handshake with the core straddles one, is answered with the error bit set, and its write is lost. An access is made when its second word is taken. The node holds the core's half of the handshake in reset until it has seen the reset and withdrawn its request, so a core reset shorter than a ring cycle still aborts such an access. An access whose second word arrives within 3 ring cycles after ``rst_n`` rises may also be answered with the error bit, and its write is then lost. For a core reset that falls while the abort of an earlier one is still being acknowledged, which takes about five ring cycles, that window is 4 ring cycles. A later access that arrives while an abort is still being acknowledged waits for it and is then served normally.

A ring reset alone clears the ring node and its half of each handshake, and the core keeps working. A packet that the node held is lost and gets no response. An access that the core side had already taken before the ring reset still takes effect, and a read of word 0 still loads the read latch. ``ring_in_ready`` is low while the node is in reset and rises within 4 ring cycles after ``ring_rst_n`` rises.

Engine ports
------------

``cti_engine`` is hardened once and placed eight times. All its ports face the spine, and every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``reset_n``
     - in
     - 1
     - Synchronous reset from the top's reset pipeline, active low
   * - ``ingress_valid``
     - in
     - 1
     - A beat for this engine
   * - ``ingress_kind``
     - in
     - 2
     - Beat kind
   * - ``ingress_data``
     - in
     - 512
     - Beat payload
   * - ``ingress_credit``
     - out
     - 1
     - One pulse per freed buffer entry, and four after reset
   * - ``alloc_request``
     - out
     - 1
     - One-cycle pulse, a request for ``alloc_lines`` lines of ``alloc_arena``
   * - ``alloc_arena``
     - out
     - 4
     - Arena of the request
   * - ``alloc_lines``
     - out
     - 5
     - ``N`` of the request
   * - ``alloc_grant``
     - in
     - 1
     - One-cycle pulse, the answer to the engine's request
   * - ``alloc_status``
     - in
     - 2
     - 0 granted, 1 full, 2 disabled
   * - ``alloc_address``
     - in
     - 34
     - Base line address of a grant
   * - ``egress_announce``
     - out
     - 1
     - One-cycle pulse, a finished instance with ``egress_beats`` beats to send
   * - ``egress_beats``
     - out
     - 5
     - ``N``, or 1 for a faulted instance
   * - ``egress_grant``
     - in
     - 1
     - One-cycle pulse, send one beat
   * - ``egress_valid`` and the other ``egress_`` outputs
     - out
     -
     - As at the top, without ``egress_engine``; valid exactly 3 cycles after each ``egress_grant``
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     -
     - 1, 4, 4
     - Scan

The engine has at most one allocation request outstanding. The top never grants more beats than the engine has announced.
