Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases
through it. A second review of the plan added cases S1 to S6. Each row gives the failing case, its severity,
the fix now in the specification (or the reason for none), and the test or run that covers it. Bench runs are
named as in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A recent token's key reads span about 10 cycles at 32 lanes. With the value distance counted from the
       score latency alone, the value lanes would need its probability before it exists.
     - The distance D is counted from a token's first key read and includes the longest read span. A
       four-entry queue holds probabilities of quantized tokens, which are ready early.
     - bench ``test=recent``, ``test=mixed``, ``test=random``
   * - R2
     - high
     - A sequence ending on a short group lets the next sequence's first value update overwrite sums that
       the normalizer has not yet sent, more so under output stall.
     - The next sequence's first key read waits until the normalizer has read those sums. Running sum and
       maximum are copied at the last probability, and the first token clears the sums.
     - bench ``test=mixed`` (back-to-back short sequences, results held, pile-up behind a held result)
   * - R3
     - medium
     - A recent value word holds 16 channels, so filling 32 lanes would put two slices of one channel on one
       sum in a cycle.
     - Recent value slices run over pairs of words, so lane i always updates sum 32k+i.
     - bench ``test=recent``
   * - R4
     - medium
     - A mantissa pass that reads both exponent and sign/fraction words takes 64 cycles and collides with the
       next group's exponent pass at 64 lanes.
     - The exponent pass writes exponents into the idle weight bank, and the mantissa pass reads only
       sign/fraction words.
     - bench ``test=workload_2bit`` (FIGURE cycles_per_group_2bit at most 128)
   * - R5
     - high
     - A key word read once and reused gives each token kind its own latency.
     - The key side reads the word of every lane cycle in the cycle before it, so the last read always feeds
       the last lane cycle and the latency is fixed.
     - stage-balance report; every token kind against the model in the bench
   * - R6
     - low
     - The reduction tree at 17 bits overflows when two half sums of recent slices are combined with an 8-bit
       relative shift.
     - The recent-slice combine is 25 bits wide.
     - bench ``test=recent``, ``test=extremes``
   * - R7
     - high
     - Thousands of tokens with equal scores overflow the sums, a value scale of 2^40 after 1.0 lands above
       the sums' top bit, and a large jump of the maximum needs the sums cleared.
     - The shared exponent rises with the largest term that a token adds and with the guard of a bound kept
       beside the sums, and the shift saturates so that a jump past the width clears the sums.
     - bench ``test=extremes``
   * - R8
     - high
     - The outline sized for 52,000 cells without scan flops starts near 61% and rises with the scan swap.
     - Utilization is counted with scan flops in place, and the outline is derived again from the first
       synthesis.
     - floorplan check (utilization), every flow run
   * - R9
     - medium
     - Ping-pong macros in opposite corners put their read bands 80 um apart, with no channel for the 512
       nets that leave each macro column, and the value bus cannot cross on vertical layers.
     - Orientations put both read bands of a pair next to the central gap, 15 um channels are kept in front of
       each column, and the value bus crosses on M6 and M4.
     - floorplan check (orientation, channels), global-route congestion map
   * - R10
     - low
     - Pin windows in the middle third of the west and east edges overlap the corner macros.
     - Stream pins stay in the openings between the macros less their halos, alternating M4 and M6.
     - floorplan check (pin windows)
   * - R11
     - high
     - A reset asserted just before an edge, while a beat is being accepted, lets the sender count a beat
       that the unpacker drops, and gated flops see no edge during reset.
     - The handshake outputs are gated by the asynchronously asserted reset after their flops, and every
       clock gate is on during its domain's reset.
     - bench ``test=reset_core``, ``test=reset_register``, ``test=reset_both``; four-state reset simulation
   * - R12
     - medium
     - Without a segment-start mark, a short group makes every later group of the sequence be read out of
       place.
     - A start bit marks every segment, and beat counts are checked at each start bit and at tlast.
     - bench ``test=malformed``
   * - R13
     - medium
     - An empty sequence divides by a zero running sum, and an infinite scale indexes the exp2 table out of
       range.
     - Scores are saturated, infinite or NaN inputs are errors of their group, and a sequence without a
       valid token gives the defined error result.
     - bench ``test=malformed``, ``test=extremes``
   * - R14
     - medium
     - With scan_en held in both modes, the shift-to-capture edges at scan flops and clock-gate test pins are
       timed in no mode.
     - The shift mode holds only test_mode and times scan_en as an input against the 5.0 ns clocks.
     - signoff timing in both modes (sdc, constrained, slack)
   * - S1
     - high
     - Value zeros are stored but never used, so a token with scale 1, zero -8 and codes 8 gives 8.0 in place
       of 0.
     - The zero sum Z accumulates probability times value zero with the sums' exponent and shifts, and the
       normalizer adds it to every sum.
     - bench ``test=extremes``, model test of value zeros
   * - S2
     - high
     - A dropped last group discards the beat with tlast, so the sequence never ends. A rejected query lets
       later groups attend to a stale query.
     - tlast ends the sequence also on a discarded beat. A sequence without a valid query drops every group
       and gives the error result.
     - bench ``test=malformed``
   * - S3
     - high
     - A register-domain reset during a write crossing changes the payload while the running core captures
       it.
     - Crossing payload registers have no reset and stay stable from request to acknowledge. Each reset's
       assertion is synchronized into the other domain before it clears handshake state there.
     - bench ``test=reset_register`` and ``test=reset_both`` (reset swept over a transfer); crossings check
   * - S4
     - medium
     - Writes to core registers are acknowledged and lost while the core is in reset.
     - Such a write completes with reg_err and has no effect, also when the reset cuts it off.
     - bench ``test=reset_core``
   * - S5
     - medium
     - Unused rows of a partial recent group carry stale memory that often holds NaN patterns, which would
       drop the group's valid tokens.
     - Rows beyond the valid count are neither checked nor used.
     - bench ``test=recent``
   * - S6
     - medium
     - An out-of-range score was both an error that drops its group and a value to saturate, and a group
       cannot be dropped after its tokens have changed the running state.
     - An out-of-range score is saturated, sets the error flag and keeps its group. Groups are dropped only
       for input errors, and a group's compute starts after its checks.
     - bench ``test=extremes``
