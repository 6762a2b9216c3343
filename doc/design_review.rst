Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. A second reading of the plan and
the requirements found five more cases (D1 to D5). The revised matching
engine (specification, "Revised matching engine") was reviewed the same way
before its RTL, with the requirements and the specification alone, and its
findings are rows E1 to E8. A second reviewer read the section after those
fixes and found rows E9 to E12. Row E13 was found later by the step count
check against the model. Each row gives the failing
case, its severity, what was changed, and the testbench run or layout run
that covers it. Runs are named as in the testbench's table
(``tests/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two ingress stages, a scheduler stage, an address register, the read,
       a pin register and four or five arithmetic stages give 10 to 13
       cycles from beat to posterior
     - high
     - One ingress register; the lane register is the bank's address
       register; the pair's word is prefetched; four arithmetic stages with
       the flag compare in the last. Latency 7 and 6
     - ``latency`` (back-to-back pair), ``workload`` (worst latency over
       every ancilla)
   * - R2
     - Two windows closing after one round share the engine, so the second
       counted its predecessor's service as well, up to about 1,620 cycles
     - high
     - ``window_cycles`` is the service time from taking the node bank;
       ``window_wait_cycles`` is separate; the two windows of a round are
       six patches apart and double rounds alternate with single ones
     - ``workload`` prints both figures; ``step_limit`` has both windows of
       one round hit the limit
   * - R3
     - Patch 3 and patch 4 share posterior word 40 in every lane, so the word
       was read and written twice without a write mask and the round took
       about 488 cycles
     - high
     - Data qubits issue only as whole words once both patches are complete;
       beats fill the wait; a half of an invalid patch-round is written back
       unchanged
     - ``directed`` (patch boundary, split words), ``workload``
       (``round_update_cycles``), lane assertion that no read and write meet
       in one cycle
   * - R4
     - One beat or one data group a cycle gives 402 cycles at six lanes
       against 322
     - high at 5 or 6 lanes
     - Every lane takes work from its own sequence every cycle; lanes that a
       beat leaves idle take data words; budget ceil(1,932 / LANES)
     - ``workload`` at each lane count tried, recorded in ``runs/``
   * - R5
     - A gated counter whose enable is low in reset never sees the edge; a
       beat offered while the reset falls is taken on the resetting edge
     - high
     - Clock-gate enables forced on in reset; every register takes the fully
       synchronized reset; the link outputs are registers cleared by it
     - ``power_up`` (four-state start), ``core_reset`` and ``cfg_reset``
   * - R6
     - Round 0 and the first windows read history left from before the reset
     - high
     - Every history slot is written invalid with a zero syndrome after
       reset; a first window commits only rounds after the reset
     - ``power_up`` (24 rounds from unknown SRAM contents, and again after a
       core reset at round 30)
   * - R7
     - A missing ``ro_last`` shows only at the next beat, after 48 ancillas
       were written, so a model that drops the round disagrees with the RTL
     - high
     - Issued updates stand, the rest of the patch is discarded, its data
       qubits skip the round, its history word is invalid; the model does the
       same
     - ``framing_last`` and ``framing_tag`` (missing and early ``ro_last``, wrong tag, extra beat at
       beats 0, 10 and 19)
   * - R8
     - After the cycle limit, peeling and output still ran past 660; a queued
       window was built from overwritten history without report
     - high
     - The step limit counts from the window's start with peeling and output
       reserved; an overrun window is emitted marked; a window whose history
       would be overwritten is dropped, emitted marked and counted
     - ``step_limit``, ``backpressure`` (``corr_ready`` low for eight rounds)
   * - R9
     - One staging word deadlocked where data group 20 holds qubits of
       patches 0 and 1
     - medium
     - Three staging words; patch ``p``'s data words issue before patch
       ``p + 2``'s beats are taken
     - ``directed`` (patch 0 and 1 boundary), staging occupancy assertion
       in every run, ``workload`` (every beat taken at the ingress pace
       that the three staging words set)
   * - R10
     - A core reset alone reopened the link while the host still held the
       old configuration
     - medium
     - ``CTRL.run`` is cleared by a core reset and holds ``ro_ready`` low;
       the ingress restarts at a patch 0 beat after ``ro_last``
     - ``core_reset`` (reset during a history write, a weight write and a
       correction burst, then a register access in the first cycle after)
   * - R11
     - The SRAMs draw about 1.1 W/mm2 before any logic, near the static
       drop limit with the stock grid
     - medium
     - M7 straps, wide M8 and M9 straps, M9 at half the bump pitch so that
       every bump pad stands over a strap of its rail, feed points under
       the pads
     - Static IR on each rail with the workload's activity and feed points
       at the bump sites, in the third whole sign-off run
       (``runs/10_third_signoff.rst``)
   * - R12
     - Hold buffers after the find loop's address select cost 140 to 180 ps
       of its 675 ps
     - medium
     - Hold delay on register inputs ahead of the select; loop logic budgeted
       at 500 ps
     - ``node-address`` on the final layout (``tests/README.rst``): no hold
       cell between the address select and the pins, setup at SS and hold
       at FF at the 16 pins, and the third whole sign-off run's timing
   * - R13
     - A union or compression write built from an older copy of an
       eight-record word undoes a union made since
     - medium
     - Every node write merges into the latest copy of its word
     - The engine with this write was replaced by the revised one, whose
       counterpart is E9
   * - D1
     - A measurement error in a window's last committed round is paired
       inside that window, but the next window, loaded from the raw history,
       sees the later defect alone and commits false flips
     - high
     - Carry bits for each patch, toggled by committed time edges that cross
       into the next window, are added to the next window's first-row
       defects
     - ``directed`` (carry across the window boundary), ``workload``
   * - D2
     - Beats spaced evenly over the round put the second ancilla of a pair
       four cycles after the first, and the word was written at cycle 10
     - high
     - When the partner has not reached the lane within three cycles, the
       finished half is written with the other half as read, and the word is
       written again later
     - ``latency`` (one beat every four cycles)
   * - D3
     - A lost last beat closed the wrong patch, so either ``ro_ready`` stayed
       low for good or every later patch was misaligned
     - high
     - A wrong tag closes every patch from the expected one through the
       tagged one as invalid, discards up to ``ro_last``, and expects the
       patch after the tagged one
     - ``framing_tag``
   * - D4
     - After an invalid round, checks that still read 1 become false defects
       in the next round
     - high
     - An invalid round's history word holds the previous syndrome, so flip
       counts and defects compare with the last valid syndrome
     - ``framing_last``, ``framing_tag``, ``directed``
   * - D5
     - The asynchronously asserted reset dropped ``ro_ready`` and
       ``corr_valid`` between clock edges, inside a running neighbour's
       setup window
     - medium
     - ``ro_ready``, ``corr_valid`` and ``cfg_ack`` are registers cleared by
       the synchronized reset of their domain and change only on its edges
     - ``core_reset``, ``cfg_reset``; the sign-off structure and timing
       checks see them as register outputs
   * - D6
     - At the sustained workload's error rates (with 0.1% leakage) a window
       needs about 650 steps on average and up to 1,300, so that about half
       of the windows reach the default step limit of 600 and are emitted
       with the overrun mark; without leakage the mean is about 320
     - high
     - Open. The window service stays within 660 cycles, as the limit
       intends, but an overrun window's corrections are incomplete. A step
       profile (``runs/13_step_profile.rst``) led to the revised engine of
       the specification, reviewed in rows E1 to E12, which the RTL now
       holds and which overruns 7 of the 48 windows. A third engine in the
       model leaves 6, and those 6 need more than the 128-entry member
       table or the 64-entry defect list on any engine
       (``runs/15_third_design.rst``)
     - ``workload`` (``FIGURE window_overruns``, 7 of 48 windows, held to
       ``OVERRUN_COUNT`` and to the model)
   * - D7
     - After 65,536 rounds the 16-bit round number wraps; windows close only
       when ``R >= 8``, so one window per patch is skipped at the wrap, and
       rows of the next window are taken as before round 0
     - medium
     - A window closes when ``R mod 8 = offset(p)`` once the patch has
       closed eight rounds since the core reset, a sticky flag for each
       patch. The sequence number is a 16-bit count of each patch's windows
       that wraps, and only the first window after a reset has rows before
       round 0 (``r < 7 - offset(p)``). The specification, the model and
       the window queue follow this rule
     - Model test ``test_windows_cross_the_round_wrap``, which starts the
       round numbers at 65,520 and 65,528 and expects the windows of a run
       from round 0; ``power_up`` (first windows of patches 0 to 4 a round
       ahead of the rest) and every other run check the first windows. The
       testbench never reaches the wrap
   * - D8
     - The window queue holds 16 windows. With ``corr_ready`` low for more
       than about ten rounds, dropped windows fill it, and later windows are
       lost without a mark or a count
     - medium
     - A window that closes while the queue is full is lost. It counts in
       ``DROP_COUNT``, sets ``STATUS.dropped`` and uses up its sequence
       number, so the frame tracker sees a gap. The patch's carry bits are
       clear when its next window loads, because the patch's previous
       window is then always queued and dropped, or lost as well, which an
       assertion in the queue checks
     - ``backpressure`` (a second phase holds ``corr_ready`` low for 16
       rounds and needs at least one lost window; 6 are lost), model test
       ``test_lost_window_uses_up_its_sequence_number``
   * - E1
     - A wake radius, set when the far end was outside or in an even
       cluster, let a member sleep while the far end grew towards it, so a
       chain whose middle joined ``B`` was matched to ``B`` at both ends
       instead of through the chain
     - high
     - The wake radius was removed. Once its wait radii allowed for growth
       at the far end, it gave the same corrections as visiting every
       member and saved 1.8 steps a window over 3,000 model windows (a
       comparison not kept in the repository), for 640 registers. Every
       active member with an unsettled edge is visited
     - Model tests of the revised engine; the property test that the
       toggled edges explain every defect of each finished window
   * - E2
     - The node read, the member index decode, two 128-way look-ups, the
       compares and the wait arithmetic did not fit one period after the
       SRAM's 240 ps clock-to-output
     - high
     - The read data is registered at the macro pins and judged a cycle
       later, and each entry keeps an active bit, so one look-up serves.
       A visit costs two steps of read latency besides its judgements, and
       the model counts them
     - The revised engine's timing at SS after placement and the clock
       trees (``runs/14_revised_engine.rst``, runs 24 to 27): the engine's
       paths are within 5 ps of the period at placement, and the clock-tree
       stage meets setup and hold at both corners
   * - E3
     - A judgement issued right after a join saw the cluster numbers from
       before the relabel, joined the same cluster again and made a cycle
       in the tree
     - high
     - The relabel is made in the first step of the join's walk, and the
       next judgement waits for the walk
     - ``directed`` (patch 11: check 21 joins the even cluster of checks
       17, 22 and 25 and then judges its edge to 25 in the same visit)
   * - E4
     - The cost paragraph counted 45 bits an entry and about 4,000 cells,
       short of the fields listed and of the look-up, walk and relabel
       logic; utilization would pass 56%
     - high
     - The cost was counted again (43 bits, 2,560 more registers, 6,000 to
       10,000 cells, about 62% at sizing). The outline stays fixed, as the
       plan's changes after the first pass require, and the utilization
       after synthesis replaces the estimate
     - Synthesis and placement of the revised RTL
       (``runs/14_revised_engine.rst``): 65.5% at sizing, over the
       estimate
   * - E5
     - The 65th defect of a window past the list limit got the record 65,
       which names member 64, so a judgement hung an unrelated member from
       the wrong edge
     - medium
     - A defect past the list limit gets the record 0
     - ``step_limit`` (dense windows of up to 206 defects, marked
       overrun, in which defects past the list are appended as free
       nodes)
   * - E6
     - In the erasure phase the next edge's read could be issued before an
       append of the same node was written, so the node was appended twice
     - medium
     - No read of the next edge is issued before this edge's records are
       written; an edge costs four steps besides its append and walk
     - ``erasure`` (ancilla 4 flagged in one row, then data qubit 10,
       whose X edge in the next row starts at check 4)
   * - E7
     - An ancilla flagged in every row listed 31 edges for 16 distinct time
       edges, so two such ancillas passed the 32-edge limit
     - medium
     - A time edge flagged at both ends is listed once, under the lower
       row
     - Model test ``test_time_edges_listed_once``
   * - E8
     - W was ambiguous for the check after a visit's last edge, for peeling
       walks that share a step, for the start, and for new entries' state
     - medium
     - The specification states the visit's cost (judgements and two steps
       of latency), a walk's steps (two edges a step within each walk), the
       start (a list word a step and two steps of latency) and the state of
       a new entry
     - Model test ``test_measurement_error_steps``, which counts ``W`` of a
       window by hand
   * - E9
     - Two appends into one node word on consecutive steps: the second write
       was built from a copy read before the first, so the first record went
       back to 0, the node was appended twice and the tree stopped spanning
     - high
     - Every record write merges the word as read with the records written
       to it since (at most the two writes before it), as the engine above
       does for its node writes (R13)
     - ``directed`` (patch 7: a lone defect at check 16 appends checks 12
       and 13, then 20 and 21, each pair into one word). An erased edge
       inside one word is not a directed case
   * - E10
     - A pipeline that judges in the step of a record write, or starts the
       next erased edge's reads early, reached a lower ``W`` than the rules,
       so the RTL and the model could disagree near the guard
     - medium
     - A record write takes the port for a step in which a visit judges
       nothing, and the next erased edge's reads start after the last step
       of the one before
     - Model test ``test_measurement_error_steps``, and ``make step-check``
       in continuous integration, which holds the RTL's ``W`` and overrun
       mark to the model on every window of the twelve runs and of four
       heavier step runs. ``W`` and the mark agree on every window (run
       record "Step count check")
   * - E11
     - With ``PEEL_RESERVE`` at 0 and ``STEP_LIMIT`` at 600 an overrun
       window could end at ``W = 675``, past 660 cycles
     - low
     - The bound on ``W`` is stated for ``STEP_LIMIT`` at most 640 and
       ``STEP_LIMIT - PEEL_RESERVE`` at most 570; the reset values give 611
     - ``step_limit`` run (reset values; other values not run)
   * - E12
     - An erased edge past the 32-edge list was judged at weight 0 by one
       reading and at its programmed weight by another
     - low
     - Every judgement in growth takes the programmed weight
     - Model tests of the revised engine
   * - E13
     - The peel's guard stopped peeling between two walks with a defect
       still waiting, and the RTL left the overrun mark off, because it
       marked only a guard met inside a walk (``steps_limits``, windows 46
       and 59)
     - high
     - The mark is set whenever the guard stops the peel while a walk is
       under way or a defect with a tree edge waits
     - ``make step-check`` (``steps_limits``)
