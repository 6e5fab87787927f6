Design review
=============

The plan of Saurimo-PDEC was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They recounted the pruned tree at
N = 512 and K = 164 with the plan's cost rules (594 f/g cycles in 94 steps, 124 forks) and
worked each case below through the plan. Rows 1 to 10 come from that review and rows 11
to 16 from a second review of the same plan. Bench runs are named by their ``+test``
argument, and the schedule table is :doc:`latency_table`.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 12 23

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - status
     - covered by
   * - 1
     - LLRs of nodes of 8 and less were neither copied on clone nor kept at the
       checkpoint. At N = 512, K = 164 the plain node [216, 224) has a repetition child
       of 4, and after its fork a clone runs the G step on stale LLRs of its own. At
       N = 128, E = 108, A1 = 45, A2 = 40 the checkpoint node [28, 32) has size 4 and is
       overwritten before the resume.
     - serious
     - small-node LLR registers copied on clone. Checkpoint on the nearest ancestor of 16
       or more, with the steps below it replayed.
     - fixed
     - ``+test=review`` (N = 512 with K = 164, N = 128 with E = 108, A1 = 45, A2 = 40,
       N = 512 with E = 864, A1 = 44, A2 = 41)
   * - 2
     - The partial sums were to be saved through one 64-bit write port while decoding
       went on. At A1 = 140, A2 = 139 the checkpoint falls at leaf 240 with eight paths,
       a clone about six cycles later rewrites rows not yet saved, and 128 cycles of
       save and restore are in no budget.
     - serious
     - save only the d left-sibling bits, with a fixed stall of ``ceil(d/64)`` words per
       live path, and restore them during the first CRC check
     - fixed. The save covers the kept partial-sum and information-bit words of each
       live path, a stall fixed by the descriptor (at most 40 cycles).
     - ``+test=review`` (140, 139 and 45, 40 bit-exact), core unit bench checkpoint set
   * - 3
     - The resumed decode misses 660 cycles. For K = 164 then 64 the checkpoint is on
       [0, 128) after 98 cycles, which leaves 398 f/g cycles and 63 forks. 93 of the 128
       second sizes after K = 164 miss with three-cycle forks.
     - serious
     - two-cycle fork loop, overlapped steps, rate-0 and repetition nodes evaluated in
       the parent's step, every descriptor's schedule computed by the model
     - open, listed as a miss. The second decode resumes from the checkpoint, and its
       worst case is 1,085 cycles without overlapped steps and with rate-1 and SPC
       nodes only up to 8.
     - schedule table, ``+test=workload`` (``resume_decode_cycles``)
   * - 4
     - With three-cycle forks the full decode needs 594 + 94 + 121 x 3 + 6 = 1,057
       cycles before the work of 34 forking special nodes, against 1,100.
     - serious
     - two-cycle fork loop, with both hypotheses' metrics computed ahead and penalties
       selected by the parent index
     - loop built, bound missed without overlap and with rate-1 and SPC nodes only up to
       8, listed as a miss
     - schedule table, ``+test=workload`` (``full_decode_cycles``), placed timing of the
       metric loop
   * - 5
     - Number formats were undefined. At E = 1728 four LLRs of -32 sum to -128, and
       f(-128, -128) wraps. The first fork of N = 512, K = 164 at aggregation level 16
       can add about 11,900 to a 12-bit metric.
     - serious
     - LLR sums, f and g saturate to plus or minus 127, candidate metrics saturate at
       4,095 before normalisation
     - built
     - ``+test=review`` (full-scale LLRs at E = 1728, rate-0 node with large penalties)
   * - 6
     - One N and K had two latencies. N = 512, K = 164 has 124 forks at E = 864 and 123
       at E = 432.
     - minor
     - latency is a function of the whole descriptor, tabulated with a bound per N
     - built
     - schedule table, every latency checked in every bench run
   * - 7
     - Shortening at N = 512, K = 164 with E from 329 to 359 gives 135 to 144 forks and
       up to 1,277 cycles.
     - serious
     - E limited to 108 times the aggregation level, any other E is an invalid
       descriptor
     - built
     - ``+test=invalid`` (E = 340), schedule table over the valid E
   * - 8
     - Some descriptors that pass a range check had no defined outcome: a K beyond the
       unfrozen positions, equal sizes, and beats without ``llr_sop`` after a reset of
       ``dclk`` alone.
     - serious
     - full validity rules, equal sizes decoded once with the result repeated, framing
       resynchronised on ``llr_sop``
     - built
     - ``+test=invalid``, ``+test=review`` (equal sizes), ``+test=dclk_reset``
   * - 9
     - Toggle-coded crossings made phantom events. A reset of ``cfg_clk`` alone returns a
       stored toggle to 0, and ``dclk`` then runs a command that nobody wrote. A reset of
       ``dclk`` alone fires one 2 to 3 cycles after the release.
     - serious
     - levels for static control, four-phase handshakes whose idle state is the reset
       state for commands and status
     - built
     - ``+test=dclk_reset``, ``+test=cfg_reset`` (no command runs, no count moves, an
       access in the first cycle after each reset), ``+test=registers``
   * - 10
     - SRAM clock pins (50 fF a macro) hung on leaf nets after the clock tree is built
       raise clock slew at TT from about 40 to about 150 ps against 60 ps, and add about
       30 ps of late clock to the SRAM hold at FF.
     - serious
     - a clock buffer for each SRAM, a sink of the register tree balanced with the flops
     - built in ``flow/cts.tcl``: each SRAM's two clock pins on a ``BUFx4`` of its own,
       hung on the register tree after the tree is built; the macros still arrive 60 to
       110 ps after the mean flop, so the balance is not met
     - ``make check-clocks`` (a buffer of its own for each SRAM, arrival inside the flops'
       range) on run route-1; slew at TT and hold at FF wait for the sign-off command on a
       routed database
   * - 11
     - With a registered ``res_ready`` a result transferred at edge t is still offered at
       edge t+1 and taken twice. Offering it for one cycle instead withdraws
       ``res_valid``, and a receiver that raises ready one cycle after valid never takes
       it.
     - serious
     - ``res_ready`` reaches the output register through one gate level within the
       527 ps east budget, and ``res_data`` changes only at a transfer or while
       ``res_valid`` is low
     - fixed
     - ``+test=backpressure`` (ready raised one cycle after valid, every result exactly
       once)
   * - 12
     - A reset that falls close to a ``dclk`` edge reaches some flops one edge later. If
       it closes a unit's clock gate first, a counter behind the gate keeps its value and
       the next candidate's LLRs go to wrong addresses. A gate closed at power-up does
       the same.
     - serious
     - clock gates forced open while their domain is in reset, and a minimum reset of 16
       cycles of each clock
     - fixed
     - ``+test=dclk_reset``, ``+test=cfg_reset`` (16-cycle resets in mid-traffic).
       Simulation resets every flop on one edge, so it cannot show the split edge itself.
   * - 13
     - The resumed decode misses 660 cycles once node latency is counted. For K = 164
       then 155, 410 f/g cycles and 113 two-cycle forks make 636, and 15 or more nodes
       need at least 29 more cycles.
     - serious
     - none yet. Node latencies are in the schedule model, and the resumed decode is
       still far above 660 (row 3).
     - open, listed as a miss
     - schedule table, ``+test=workload`` (``resume_decode_cycles``)
   * - 14
     - The result latency moved with gaps in the LLR input. With back-to-back beats the
       last beat is taken behind waiting beats and its writes end later than after a
       pause, so the decode started at different times.
     - serious
     - the decode starts ``K_IN`` cycles after the last beat is taken, long enough for the
       fullest input buffer
     - fixed
     - ``+test=backpressure`` (random input gaps, every latency checked),
       ``+test=random``
   * - 15
     - The CRC and RNTI flags and the path selection were undefined. With the CRC flag
       read as the first eight parity bits, a path of metric 0 that matches only those
       wins over a path of metric 12 that matches all 24, and a valid grant is lost.
     - serious
     - the CRC flag means all 24 parity bits match after descrambling, the RNTI flag the
       last 16. The lowest-metric path with the CRC flag is selected, else the
       lowest-metric path.
     - fixed
     - every run (results bit-exact against the model), ``+test=review`` (low-SNR
       candidates)
   * - 16
     - A descriptor with an invalid E, such as 500, was taken as E = 1728, so the block
       waited for 108 beats where the demapper sends 32, and gave no error results.
     - serious
     - a candidate takes ``ceil(E/16)`` beats of its own E, one beat for E = 0
     - fixed
     - ``+test=invalid`` (E = 500, E = 0, E = 340)
