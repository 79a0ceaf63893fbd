Rabato-ATTN interface
=====================

``attn_engine`` has a cache stream input on its west edge, a result stream output on its east edge, and a
register port and the test ports on its north edge. Both streams and the core run on ``clk``. The register
port runs on ``clk_reg``, which is asynchronous to ``clk``. ``clk`` must run more than twice as fast as
``clk_reg``. ``clk_reg`` may stop between register transfers, but runs during a reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - 
     - register clock, 4.0 ns
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``s_axis_kv_tdata``
     - in
     - 256
     - ``clk``
     - cache stream data
   * - ``s_axis_kv_tvalid``
     - in
     - 1
     - ``clk``
     - 
   * - ``s_axis_kv_tready``
     - out
     - 1
     - ``clk``
     - registered, low throughout a core reset, and with ``ENABLE`` at 1 does not wait for ``s_axis_kv_tvalid``
   * - ``s_axis_kv_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a sequence
   * - ``s_axis_kv_tuser``
     - in
     - 8
     - ``clk``
     - segment kind, code width, start bit, recent token count
   * - ``m_axis_out_tdata``
     - out
     - 128
     - ``clk``
     - eight BF16 outputs, or the log-sum-exp
   * - ``m_axis_out_tvalid``
     - out
     - 1
     - ``clk``
     - low throughout a core reset
   * - ``m_axis_out_tready``
     - in
     - 1
     - ``clk``
     - registered at the boundary
   * - ``m_axis_out_tlast``
     - out
     - 1
     - ``clk``
     - the log-sum-exp beat
   * - ``m_axis_out_tuser``
     - out
     - 1
     - ``clk``
     - error flag of the sequence, on every beat
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write when 1
   * - ``reg_addr``
     - in
     - 6
     - ``clk_reg``
     - word address (byte address bits 7:2)
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - ``clk_reg``
     - valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan modes, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - 
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - chain outputs

Both streams follow AXI4-Stream. A beat moves in a cycle where ``tvalid`` and ``tready`` are both high.
``s_axis_kv_tready`` and the register behind ``m_axis_out_tready`` sit at the block edge (skid buffers).

Cache stream
------------

A sequence is one query segment, then quantized groups, then at most sixteen recent groups, with ``tlast`` on
the final beat of its final segment. Quantized groups of 4-bit and 2-bit codes may be mixed. A sequence must
hold no more than 2^17 tokens (4,096 quantized groups), the length up to which the running sum and the value sums keep their stated
accuracy (Rabato-ATTN specification, Value sums and the shared exponent).

.. list-table:: ``s_axis_kv_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 query, 1 quantized group, 2 recent group, 3 reserved (an error)
   * - 2
     - width
     - quantized groups: 0 for 4-bit codes, 1 for 2-bit codes
   * - 3
     - start
     - 1 on the first beat of every segment
   * - 7:4
     - count
     - recent groups: valid tokens, 1 to 8

Only the first beat of a segment is decoded. The other beats' ``tuser`` is ignored except for ``start``.

.. list-table:: Segments
   :header-rows: 1

   * - Segment
     - Beats
     - Order of beats
   * - query
     - 8
     - beat ``b`` holds channels ``16b`` to ``16b + 15`` as BF16, channel ``16b + i`` in bits ``16i + 15 : 16i``
   * - 4-bit group
     - 148
     - key scale/zero and key code beats alternating (16 each, scale/zero first), 48 more key code beats,
       value scale/zero and value code beats alternating (4 each), 60 more value code beats
   * - 2-bit group
     - 84
     - as the 4-bit group, with 32 key code beats and 32 value code beats in all
   * - recent group
     - 128
     - 64 key row beats (eight a token, token 0 first), then 64 value row beats

A scale/zero beat holds eight pairs. Pair ``i`` has the scale in bits ``32i + 15 : 32i`` and the zero in bits
``32i + 31 : 32i + 16``. Key scale/zero beat ``n`` covers channels ``8n`` to ``8n + 7``, and value scale/zero
beat ``n`` covers tokens ``8n`` to ``8n + 7``. The value of a dequantized key is ``scale * code + zero`` for
its channel, and that of a value is ``scale * code + zero`` for its token. Codes are unsigned.

A 4-bit key or value code beat ``n`` holds token ``n / 2``, channels ``64 (n mod 2)`` to ``64 (n mod 2) + 63``,
channel ``c`` of the beat in bits ``4c + 3 : 4c``. A 2-bit code beat ``n`` holds token ``n``, channel ``c`` in
bits ``2c + 1 : 2c``. A recent row beat holds 16 BF16 channels, as a query beat does. The rows of a recent
group beyond its count are carried but ignored: their contents are never checked or used.

The query is accepted at one beat per eight cycles once the input skid buffer is full, so its first beats
may be taken on consecutive cycles. Every other beat can be accepted in every cycle, unless
both slots of the memories are still in use.

Errors
~~~~~~

Each of the following is an error. Every error sets the sequence's error flag and a sticky bit of ``STATUS``:
bit 1 for a saturated score, bit 0 for every other error. The stream is always accepted at its normal rate.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - a segment ends early (a start bit or ``tlast`` before its last beat)
     - the segment is dropped; a start bit begins the next segment normally
   * - a beat follows a complete segment without a start bit
     - beats are discarded up to the next start bit
   * - kind 3, a recent count of 0 or above 8, a quantized group after a recent group, or a seventeenth
       recent group
     - the segment is dropped, and beats are discarded up to the next start bit
   * - a sequence that does not begin with a query, or a query segment that is not the first
     - the sequence has no valid query: every group up to ``tlast`` is dropped
   * - a query element that is infinite or NaN
     - the sequence has no valid query
   * - a key or value scale or zero, or an element of a used recent row, that is infinite or NaN
     - the group is dropped
   * - a score outside ``-512 <= s < 512``
     - the score is saturated, and the group is kept

A dropped query segment leaves the sequence without a valid query, and a later query segment does not
replace it. Groups accepted before a second query segment are dropped as well, so such a sequence gives the
error result. Beats without a start bit at the beginning of a sequence are discarded like those after a
complete segment, and a query segment after them is the first segment. A complete segment followed by
discarded beats is kept. Every recent segment that starts counts toward the sixteen and ends the quantized
groups, also one that is dropped.

``tlast`` ends the sequence in every case, also on a beat that is being discarded. A sequence always gives
exactly one result, which is the error result when it has no valid token. A sequence without a valid token
that had no stream error (a query followed by ``tlast``) sets the error flag of its result but not the
sticky bits of ``STATUS``.

Result stream
-------------

Each sequence gives 17 beats. Beat ``b`` (0 to 15) holds outputs ``8b`` to ``8b + 7`` as BF16, output
``8b + i`` in bits ``16i + 15 : 16i``. Beat 16 holds the base-2 log-sum-exp as FP32 in bits 31:0, zero
elsewhere, and has ``tlast``. ``tuser`` is the sequence's error flag on all 17 beats. Results leave in the
order of their sequences. The error result has 128 outputs of +0 (0x0000) and a log-sum-exp of 0xFF800000.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The requester raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until it has seen ``reg_ack``. The block raises
``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid, and holds them until ``reg_req`` falls. It then drops
``reg_ack``, and a new request may start in the cycle after ``reg_ack`` is seen low. For registers of the
register domain, ``reg_ack`` rises at the first ``clk_reg`` edge that finds ``reg_req`` high. A request
raised in the first two ``clk_reg`` cycles after ``rst_reg_n`` rises can be acknowledged up to two edges
later. Requests that reach core state take a round trip through two synchronizers each way.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x00
     - ``ID``
     - R
     - register
     - 0x4154_0000 plus ``LANES``
   * - 0x04
     - ``CTRL``
     - RW
     - core
     - bit 0 ``ENABLE`` (reset 1): the cache stream is accepted; bit 1 ``CLEAR`` (write 1): clears the sticky bits of ``STATUS``, reads 0; other bits read 0 and are ignored on write
   * - 0x08
     - ``STATUS``
     - R
     - core
     - bit 0 sticky stream error, bit 1 sticky score saturation, bit 2 busy, from the first beat of a sequence until its result is counted in bits 31:16; bits 31:16 results whose last beat has been taken (wraps); other bits read 0
   * - 0x0C
     - ``SCRATCH``
     - RW
     - register
     - 32 bits, reset 0

Writes to read-only registers and to unused addresses have no effect and set ``reg_err``. Reads of unused
addresses return 0 with ``reg_err``. With ``ENABLE`` at 0, ``s_axis_kv_tready`` stays low from the next
segment start on, and sequences already accepted complete normally.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``CLEAR`` and a new error in the same core cycle: the new error wins, and its bit stays set.
- A sticky bit is set before the first beat of its sequence's result.
- A ``STATUS`` read returns a snapshot taken in one core cycle while the request is in the core.
- Only one register transfer is in flight at a time, so register requests never meet each other.

Resets
------

``rst_n`` resets the core and ``rst_reg_n`` the register port. Each is asserted asynchronously and released
synchronously in its own domain. The minimum length of either reset is 4 cycles of ``clk_reg`` and 20 cycles
of ``clk`` (whichever is longer), which covers the two-stage synchronizers of both domains and the
handshakes between them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``s_axis_kv_tready`` and ``m_axis_out_tvalid`` are low from the moment of assertion. The core's control
       state and ``STATUS`` are cleared, sequences in flight are lost, and ``CTRL`` returns to its reset
       value. The register port keeps answering: reads of core registers return 0 with ``reg_err``, and
       writes to core registers complete with ``reg_err`` and no effect, as does a core write whose crossing
       is cut off by the reset. A core read that the core has taken when ``rst_n`` is asserted returns its
       value from before the reset or the reset value without ``reg_err``, or 0 with ``reg_err``. For up to
       three ``clk_reg`` cycles after ``rst_n`` rises, core register requests can still be answered as
       during the reset. Data registers have no reset, so ``m_axis_out_tdata`` is undefined while
       ``m_axis_out_tvalid`` is low.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is low from the moment of assertion, ``SCRATCH`` clears, and a transfer in flight is
       abandoned. The core keeps running. A core register write in flight is either taken whole or not at
       all, since its payload is held stable and is never reset.
   * - both
     - both of the above.

No port accepts a transfer while the logic behind it is in reset. A transfer may start in the first cycle
after a reset has ended.
