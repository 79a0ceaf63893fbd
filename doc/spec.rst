Rabato-ATTN specification
=========================

Rabato-ATTN is a decode-attention engine. It attends one prescaled query head of 128 channels to a key/value
cache that arrives on a 256-bit AXI4-Stream port in groups of tokens, and returns 128 BF16 outputs and a
base-2 log-sum-exp on a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 as ``attn_engine`` and
runs at 1.1 GHz, so the cache port moves one 256-bit word per cycle.

Keys of the quantized cache are 2- or 4-bit codes quantized per channel, with a BF16 scale and zero for each
channel and group of 32 tokens. Values are 2- or 4-bit codes quantized per token, with a BF16 scale and zero
for each token. Up to 128 recent tokens stay in BF16 and arrive in groups of eight. The query is prescaled by
the caller (by log2(e)/sqrt(128)), so every score is a base-2 logit.

The stream format, the ports, the register map and the resets as seen from outside are given in the
interface specification (doc/interface.rst). This document gives the arithmetic, the units, the pipeline and
the physical plan. The Python model in model/ implements the arithmetic below bit for bit.

Arithmetic
----------

Formats
~~~~~~~

A BF16 number has a sign ``s``, an 8-bit biased exponent ``e`` and a 7-bit fraction ``f``. We write its
significand as ``m = 128 + f`` (8 bits), so that its value is ``(-1)^s * m * 2^(e - 134)``.

- ``e = 0`` (zero or subnormal) is taken as zero. Subnormals are flushed.
- ``e = 255`` (infinity or NaN) is an input error of the segment that carries it (see the interface
  specification for which fields are checked).

Every shift that drops bits inside an accumulator is an arithmetic shift right (rounding toward minus
infinity). Every conversion to a narrower result format (weights, mantissas, the FP32 score, BF16 outputs,
the log-sum-exp) rounds to nearest, ties to even (RNE). ``sat_shift(x, n)`` is ``x >> n`` for ``n`` below
the width of ``x`` and zero otherwise.

Weights of a quantized group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel ``c`` the query ``q[c]`` and the key scale ``sk[c]`` give the product significand
``P[c] = mq * ms`` (16 bits, at least 2^14) and the exponent sum ``ep[c] = eq + es``. A channel whose query or
scale is zero has ``P = 0`` and takes no part in the maximum. The block exponent is ``B = max ep[c]`` over the
other channels (``B = 0`` when there is none). Each weight is an 8-bit two's-complement integer

    ``w[c] = (-1)^(sq xor ss) * rne(P[c] * 2^(ep[c] - B - 9))``

whose magnitude is at most 127 (``255 * 255 / 512 < 127.5``). The weight's value is ``w[c] * 2^(B - 259)``.
A shift of more than 17 places gives zero.

The bias is the query times the key zeros. With ``Pz[c] = mq * mz`` and ``epz[c] = eq + ez``, the bias block
exponent is ``Bz = max epz[c]`` over channels where neither is zero (``Bz = 0`` when there is none), and

    ``T = sum over c of (-1)^(sq xor sz) * rne(Pz[c] * 2^(epz[c] - Bz))``

is a signed integer of 24 bits. The bias value is ``T * 2^(Bz - 268)``. Each term is rounded on its own, and
the sum is exact.

Weights of a recent group
~~~~~~~~~~~~~~~~~~~~~~~~~

Recent groups use the query in 8-bit block-floating form. With ``Bq = max eq`` over non-zero channels
(``Bq = 0`` when there is none),

    ``wq[c] = (-1)^sq * min(127, rne(mq * 2^(eq - Bq - 1)))``

and the weight's value is ``wq[c] * 2^(Bq - 133)``. Recent groups have no bias.

Recent mantissas
~~~~~~~~~~~~~~~~

A recent key or value row of 128 BF16 numbers has the row exponent ``E = max e`` over its non-zero elements
(``E = 0`` for an all-zero row). Each element becomes a 12-bit two's-complement mantissa

    ``r[c] = (-1)^s * rne(m * 2^(e - E + 3))``

whose magnitude is at most 2040, and whose value is ``r[c] * 2^(E - 137)``. The mantissa is fed to the lanes
as three 4-bit slices, ``r = 256 * r2 + 16 * r1 + r0``, where ``r2`` is signed (-8 to 7) and ``r1``, ``r0``
are unsigned (0 to 15).

Scores
~~~~~~

Every lane multiplies an 8-bit signed weight by a 5-bit signed operand: a key code (unsigned, 0 to 15, a
2-bit code zero-extended) or a recent slice. Products are 12 bits. The lanes and the reduction tree give the
integer score

- quantized: ``S = sum over c of w[c] * code[t][c]`` (19 bits signed), with value ``S * 2^(B - 259)``;
- recent: ``S = sum over c of wq[c] * r[t][c]`` (27 bits signed), with value ``S * 2^(Bq + E - 270)``.

The score is ``s = fp(S) + fp(T)`` where ``fp`` converts to a 24-bit significand with RNE (exact for the
quantized ``S`` and for ``T``), and the sum is rounded once more to a 24-bit significand with RNE. The exponent
field is 11 bits wide, so no intermediate overflows (the sum is therefore "FP32" in significand and rounding,
with a wider exponent). The score is then taken to fixed point with 8 fractional bits,

    ``x = floor(s * 256)``, saturated to the 18-bit range ``[-2^17, 2^17 - 1]`` (``-512 <= s < 512``).

A score outside that range is saturated and sets the sequence's error flag. Its group is kept.

Online softmax
~~~~~~~~~~~~~~

The running maximum ``M`` is an integer. A token's candidate is ``floor(x / 256) + 1``. The first token of a
sequence sets ``M`` to its candidate, and every later token raises ``M`` to its candidate when that is larger,
by ``d = candidate - M`` (otherwise ``d = 0``). Then ``a = 256 * M - x`` is at least 1, and with
``k = a >> 8`` and ``j = a mod 256`` the probability is

    ``p = TABLE[j] >> k`` (zero for ``k >= 17``), where ``TABLE[j] = floor(2^(16 - j / 256) + 1/2)``.

``TABLE[0] = 65536`` is met only with ``k >= 1``, so ``p`` is an unsigned 16-bit fraction, and the largest
token of a sequence gets ``p >= 32768`` (one half).

The running sum ``L`` is unsigned 32 bits, with value ``L * 2^(G - 28)``. ``G`` is its guard count. The first
token of a sequence sets ``L = 4096 * p`` and ``G = 0``. Every later token first takes the rise ``d`` into the
guard count: ``G = G - d`` when ``d <= G``, and otherwise ``L = sat_shift(L, d - G)`` and ``G = 0``. Then

    ``L = L + floor(p * 2^(12 - G))`` (zero for ``G >= 28``),

and when the result has bit 31 set, ``L`` is shifted right by one and ``G`` rises by one. A rise of the
maximum therefore costs ``L`` no bits while ``G`` is positive.

Value sums and the shared exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128 value sums ``A[c]`` and the zero sum ``Z`` are signed 34-bit integers that share one exponent ``X``
(13 bits, signed), so that ``A[c]`` stands for ``A[c] * 2^X``. An unsigned 34-bit bound ``V`` is kept beside
them, and every ``|A[c]|`` and ``|Z|`` is at most ``V``.

A token's terms are formed from its probability normalized to 16 bits, ``pn = p << lz``, where ``lz`` is the
number of leading zeros of ``p``. A token with ``p > 0`` has the exponent

- quantized: the larger of ``ev - 153`` (value scale non-zero) and ``ezv - 157`` (value zero non-zero), less
  ``lz``;
- recent: ``E - 157`` of its value row less ``lz``, when the row is not all zero.

A token with ``p = 0``, or with a zero scale and zero (or an all-zero row), has no exponent, so the exponent
follows what a token adds to the sums and never its scale alone.

The first token of a sequence sets ``X`` to its exponent (to -176, below every exponent, when it has none)
and clears the sums and ``V`` in place of a shift. Every later token takes the rise of the maximum into the
exponent, ``X = X - d``, so the sums keep their bits and stand for their share after the rise. Then the rise
of the exponent is ``r = max(0, e - X)`` for a token of exponent ``e`` (zero without one), the guard is
``g = 1`` when ``V >= 2^32`` before the token (else 0), and every sum is shifted by ``h = r + g`` before the
token is added, ``X`` rising by ``h``:

    ``A[c] = sat_shift(A[c], h) + term[c]``,  ``Z = sat_shift(Z, h) + z``  and  ``V = sat_shift(V, h) + b + 1``.

The terms use ``X`` after the update:

- quantized: ``u = floor(pn * mv * 2^(ev - 150 - lz - X))`` (at most 27 bits),
  ``term[c] = (-1)^sv * u * code[t][c]``, ``z = (-1)^szv * floor(pn * mzv * 2^(ezv - 150 - lz - X))`` (at most
  31 bits) and ``b = 16 * u + |z|``;
- recent: ``u = floor(pn * 2^(E - 153 - lz - X))`` (at most 20 bits) and ``term[c] = u * r[t][c]``, added
  slice by slice as ``(u * r2) << 8``, ``(u * r1) << 4`` and ``u * r0``; ``z = 0`` and ``b = 2048 * u``.

A zero scale or zero gives ``u = 0`` or ``z = 0``, and an all-zero recent row gives ``u = 0``. ``b + 1``
covers the token's terms and the rounding of the shifts, so ``V`` stays above every ``|A[c]|`` and ``|Z|``,
and the guard keeps ``V`` below 2^33. No sum can overflow.

Both ``L`` and the sums weight each token by ``p``. The truncations cost ``L`` at most two units a token,
against at least 2^30 once its guard has acted (before that ``L`` is exact). They cost a sum at most 16 units a
quantized token (the truncation of ``u`` times a code, and the shift) and 2041 a recent one, against a ``V``
of at least 2^29 from the first token that adds anything. A sequence holds at most 2^17 tokens (4,096
quantized groups), so ``L`` stays within 2^-12 of the sum of the probabilities and every sum within 2^-7.8 of
``V`` for every sequence that a caller can send. A token loses at most one unit of its ``u``, so a sum whose
terms are of one size keeps about ``27 - log2(N)`` bits over ``N`` tokens.

Normalizer and log-sum-exp
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a sequence each output is ``o[c] = (A[c] + Z) * 2^X / (L * 2^(G - 28))``. The normalizer forms
it with a reciprocal of ``L`` that is computed once per sequence:

1. ``lL`` is the position of ``L``'s leading one, ``Ln`` is ``L`` taken to 19 bits from its leading one
   (``L << (18 - lL)``, truncated when it is shifted right), and ``R = floor(2^37 / Ln)`` (20 bits).
2. For each channel, ``N = A[c] + Z`` (35 bits signed). ``N = 0`` gives +0. Otherwise ``lN`` is the position
   of the leading one of ``|N|``, and ``Nn`` is ``|N|`` taken to 16 bits, truncated when it is shifted right.
3. ``Q = Nn * R``. Its top 8 bits give the BF16 significand, rounded RNE over all lower bits of ``Q``; a carry
   out of the rounding raises the exponent.
4. The biased exponent is ``lQ + lN - lL - 34 + X - G + 28 + 127``, with ``lQ`` the leading-one position of
   ``Q``, plus the carry of step 3. At 255 or above the result is infinity, and at 0 or below it is zero, both
   with the sign of ``N``.

The log-sum-exp is base 2: ``lse = M + G - 28 + log2(L)``. With ``j`` the 8 fraction bits below the leading
one of ``Ln`` and ``LOG_TABLE[j] = floor(2^16 * log2(1 + j / 256) + 1/2)``, the fixed-point value
``(M + G - 28 + lL) * 2^16 + LOG_TABLE[j]`` is converted to FP32 with RNE. A caller that wants the natural
log-sum-exp multiplies by ln 2.

A sequence with no valid token (an empty one, one whose query was rejected, or one whose groups were all
dropped) gives 128 outputs of +0 (0x0000), a log-sum-exp of minus infinity (0xFF800000) and the error flag.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Stream unpacker
     - ``kv_unpacker``
     - input skid buffer, segment decode and checks, writes to the memories, recent row exponents
   * - Weight folder
     - ``weight_folder``
     - weights and bias of each group into a double-buffered weight bank
   * - Score lanes
     - ``score_lanes``
     - ``LANES`` 8-bit by 5-bit products, reduction tree, phase accumulate
   * - Online softmax
     - ``online_softmax``
     - score conversion, bias add, integer maximum, exp2 table, running sum, guard count
   * - Value lanes
     - ``value_lanes``
     - token queue, value-scale multiply, shared exponent and bound, 128 sums and the zero sum
   * - Normalizer
     - ``normalizer``
     - reciprocal, outputs, log-sum-exp, output skid buffer
   * - Sequencer
     - ``group_sequencer``
     - group order, ping-pong slots, key and value read addresses, lane phase
   * - Register port
     - ``reg_port``
     - ``clk_reg`` registers, request/acknowledge, crossings to and from the core

Each unit gates its own clock through ``clock_gate``. The memories sit behind ``sram_64x256``,
``regfile_128x64`` and ``sram_256x32``, and every synchronizer behind ``sync_cell``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
   * - ``u_key_mem0``, ``u_key_mem1``
     - fakeram7_64x256
     - key codes or recent key rows of slot 0 and slot 1
   * - ``u_value_mem0``, ``u_value_mem1``
     - fakeram7_64x256
     - value codes or recent value rows of slot 0 and slot 1
   * - ``u_scale_mem``
     - fakeregfile_128x64
     - key scales, value scales and recent row exponents, 64 words a slot
   * - ``u_zero_mem``
     - fakeregfile_128x64
     - key zeros and value zeros, 64 words a slot
   * - ``u_query_mem``
     - fakeram7_256x32
     - query exponents and sign/fraction bytes, 64 words a query slot

Code memories hold one group a slot. A 4-bit token takes words ``2t`` (channels 0 to 63) and ``2t + 1``
(channels 64 to 127), with channel ``c`` in bits ``4(c mod 64) + 3 : 4(c mod 64)``. A 2-bit token takes
word ``t``, with channel ``c`` in bits ``2c + 1 : 2c``. A recent row takes words ``8t`` to ``8t + 7``, word
``8t + b`` holding channels ``16b`` to ``16b + 15``, channel ``16b + i`` in bits ``16i + 15 : 16i``.

In the scale and zero memories, slot ``n`` starts at word ``64n``. Words 0 to 31 hold the key scales (or
zeros) of channels ``4j`` to ``4j + 3`` in word ``j``, 16 bits each, lowest channel lowest. Words 32 to 39
hold the value scales (or zeros) of tokens ``4j`` to ``4j + 3``. In the scale memory, word 40 holds the eight
recent key row exponents (byte ``t`` for token ``t``) and word 41 the eight recent value row exponents.

In the query memory, slot ``n`` starts at word ``64n``. Word ``j`` (0 to 31) holds the exponents of channels
``4j`` to ``4j + 3``, one byte each, and word ``32 + j`` their sign/fraction bytes (sign in bit 7).

Group timing
~~~~~~~~~~~~

A lane cycle multiplies ``LANES`` weights by ``LANES`` operands. A quantized token takes ``128 / LANES``
lane cycles and a recent token ``384 / LANES``, so a group takes ``4096 / LANES`` lane cycles (quantized) or
``3072 / LANES`` (a full recent group). At 32 lanes a 4-bit group is bound by the port at 148 cycles, a 2-bit
group by compute at 128, and a recent group by the port at 128. Group changes inside a sequence leave no gap
in the lanes when the next group has already arrived. A group's compute starts only after its last beat has arrived and passed its checks, and after
the weight folder has filled its bank.

On the key side of a recent token, the 32 lanes form two halves of 16. One 256-bit word holds 16 channels,
which give three slices of 16 lane operations, so a word feeds one and a half lane cycles. The halves are
combined with a relative shift of 0, 4 or 8 bits (25 bits wide), and a holding register keeps the word that a
lane cycle shares with the next. On the value side, recent tokens run slice by slice over pairs of words, so
lane ``i`` always updates sum ``32k + i``.

Score pipeline
~~~~~~~~~~~~~~

The score latency runs from the clock edge that loads a token's last key word into the key read register
(``score_s0_*``) to the edge that loads its probability register. It is 12 cycles for every token kind and
every ``LANES``. The key side reads, in the cycle before every lane cycle, the word that the lane cycle needs
(the later word where a recent lane cycle spans two), so the last read always feeds the last lane cycle.

The span holds the lane multiply, the reduction tree, the phase accumulate, the conversion to floating point,
the bias add, the conversion to fixed point with saturation, the maximum compare, the subtraction and the
exp2 table. Stage registers are named ``score_s<N>_*`` with ``N`` from 1 to 11 and the probability register
``score_s12_prob``. Each stage after the read register is balanced to a worst setup slack between 0 and 136 ps
(15% of the period) at the slow corner. The running maximum is the only loop. Its compare and update close in
one cycle, and a new token reaches it at most every two cycles (64 lanes). At the supported 16 and 32 lanes a
token reaches the running sum and the value-scale multiply at least four cycles after the one before it, so
both form the terms that do not depend on the token's probability in the cycle before (the guard count's take
of the rise, and the value lanes' exponent sums from ``X`` and ``V``).

Value reads trail key reads by a fixed distance ``D``, counted from a token's first key read. ``D`` is the
longest first-to-last read span at the chosen ``LANES``, plus the score latency, the value-scale multiply and
the broadcast registers. A four-entry queue between the softmax and the value-scale multiply holds the
normalized probability, its leading zeros, the rise ``d`` and the first-token flag of quantized tokens, whose
probabilities are ready early.
The per-token scale word, the shift ``h`` and the lane phase reach every lane and all 128 sums. The
sequencer's key and value slot selects and its one-hot weight block and half selects, the one-hot code,
slice and shift selects of both lane units, and the folder's job slot, entry index and bank write pick or
carry a word in every lane. A select that needs a decode is decoded one stage ahead into one-hot
registers, so that the register itself drives the lane gates and no decode is shared by the lanes. These
registers are cloned after placement so that none drives more than 24 loads, counted through buffers,
inverters and any decode of selects.

The stages are allocated as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - s0
     - key read register, half selects, row exponent, the weights of each half from the slot's bank
   * - s1
     - recent BF16 element to magnitude and round bit, slice and code selection, weight sign
   * - s2
     - the 8 by 5 products, with the round bit of a lowest slice added as one more weight
   * - s3
     - four-lane sums
   * - s4
     - half sums with the 0, 4 or 8 bit slice shift, 25-bit lane-cycle sum
   * - s5
     - 27-bit phase accumulate
   * - s6
     - normalize the score, exponent differences against the bias
   * - s7
     - order the operands, align the smaller one by the multiples of 8 of its shift, sticky bit of what
       falls below the guard bits
   * - s8
     - rest of the alignment shift, two's-complement add
   * - s9
     - normalize and round to 24 bits
   * - s10
     - shift to 8 fraction bits
   * - s11
     - saturate to 18 bits, running maximum and ``d``, whole part of ``a = 256 M - x`` against the updated
       maximum
   * - s12
     - fraction part of ``a`` (it depends on ``x`` alone), exp2 table and shift into the probability register

``D`` is the longest key-read span plus 14 cycles: 25 at 32 lanes and 37 at 16 lanes. ``LANES`` = 64 is not
supported, since a recent token would need eight key words in six lane cycles from one read port, and
elaboration stops on it.

Sequence changes
~~~~~~~~~~~~~~~~

At the end of a sequence the running sum, the maximum, ``G`` and ``X`` are copied at the last probability,
so the next sequence's first token can clear its sums instead of shifting them. The next sequence's first key
read is held until the normalizer has read the sums that its first value updates overwrite. Without output
stall this costs 58 cycles a sequence at 32 lanes (70 at 16), plus any stall of the result stream.

The normalizer reads eight sums a beat through the value lanes' own group select, which is idle while the
sums are read, since no value update of the next sequence can come before the read has ended. Its pipeline
has six stages: the sums, ``N = A + Z``, the magnitude of ``N``, ``Nn`` with its leading-one position, the
product ``Q`` (kept as its top ten bits and a sticky bit), and the BF16 result.

Floorplan
---------

The die is 260.928 by 175.500 um and the core 256.608 by 171.180 um, inside a margin of 2.16 um
(``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``). The core has an aspect of 1.5 and was sized so that
standard cells and macros fill 56% of it at the floorplan, counted with the scan flops (SDFH) that replace
every flop right after the floorplan is made. The netlist of commit 1134580 fills 55.78%, and
``flow/outline.tcl`` reports the figure in every run.

Data flows west to east. The four code macros stand flush in the core corners with their pin edges facing
the lanes: ``u_key_mem0`` (MY) and ``u_key_mem1`` (R180) in the west, ``u_value_mem0`` (R0) and
``u_value_mem1`` (MX) in the east. Each pair is turned so that both read bands (``rd_out``, the low end of the
pin edge) lie next to the gap between them. A soft placement blockage 15 um wide in front of each macro
keeps that strip free of logic, since the 512 nets that leave a macro on M4 turn onto vertical layers there.
The scale, query and zero memories stand along the north edge, around a central gap that takes the clock
pin.

The cache stream pins are on the west edge between the key macros, less their halos, alternating between M4
and M6. The result pins are on the east edge between the value macros in the same way. The register port,
the test ports, both clocks and both resets are on the north edge. Signals route on M2 to M7. M8 and M9 carry
only supply.

Power grid
~~~~~~~~~~

The cell rails on M1 and M2 are fed by via stacks up to M5 straps (0.216 um), which stand 5 um apart for
each net and meet the M8 straps of their net at every crossing, through via arrays of six rows of cuts, so
that the M6 pads in the stacks stay within the 0.64 um maximum width of M6. The M8 (horizontal) and M9 (vertical)
straps are 1.6 um wide and alternate between VDD and VSS every 7.5 um, so each net's straps stand 15 um
apart. The M9 straps are the block's supply pins. Each memory has its own M5 straps at a 2.16 um pitch that
cross its M4 supply bars and reach the M8 straps. The channels in front of the code macros carry the straps
but no stacks down to the rails, so the delay buffers of the memory clocks stand beyond them.

The grid was sized by the static drop of the placed design at 0.1 input activity (209 mW at 909 ps, with
the memories at their stated power). Straps 30 um apart with 0.12 um M5 dropped 29.6% on VDD. The grid
above gave an average drop of 0.5% and a worst of 5.8% on VDD and 4.2% on VSS in a few rows. These are
estimates from placement. The sign-off figure comes from the routed layout and the workload's power.

Clocks and resets
-----------------

``clk`` (909 ps) and ``clk_reg`` (4.0 ns) are asynchronous. Register writes cross into the core and status
crosses back by four-phase request/acknowledge handshakes with two-stage synchronizers. The payload registers
of a crossing have no reset and are held stable from the request until the acknowledge has returned, so the
receiving side never samples a changing payload. Each crossing is bounded by one ``clk`` period of
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Each reset is asserted asynchronously and released through a synchronizer in its own domain, and the flops
behind it are reset synchronously, so every datapath flop can be a scan flop. The handshake outputs
(``s_axis_kv_tready``, ``m_axis_out_tvalid``, ``reg_ack``) are gated after their flops by the asynchronously
asserted reset. Every clock gate is enabled while its domain's reset is asserted. The assertion of each
reset is synchronized into the other domain before it clears the handshake state there. ``test_mode``
bypasses the reset synchronizers.

Test
----

Full scan in eight chains, ordered by placement, one clock domain a chain where possible. Scan flops are
``SDFHx*``, which have only an inverted output, so the chains invert. Clock gates take ``scan_en`` on their
test pin.
