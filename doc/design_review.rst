Design review
=============

The plan of Saurimo-PDEC was reviewed before design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They recounted the pruned tree at
N = 512 and K = 164 with the plan's cost rules (594 f/g cycles in 94 steps, 124 forks) and
worked each case below through the plan. Rows 1 to 10 come from that review and rows 11
to 16 from a second review of the same plan. Later rows come from reviews of later
changes. Rows 27 to 29 come from a review of the shared partial-sum array (commit 816aa18),
which replayed the array's merges, clears, checkpoint saves and restores for every valid
information set and pair of sizes and compared each beta read with the slots of the full
structure. Bench runs are named by their ``+test`` argument, and the schedule table is
:doc:`latency_table`.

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

Review of the decoder pipeline change
-------------------------------------

The change to the node functions and the schedule (rate-1 and SPC nodes special up to 32,
F and G steps overlapped, node types looked up ahead, the next G step read during a node's
forks) was reviewed before its RTL by a reviewer who had no part in it and worked from the
requirements, the specification and the change alone, with the reference model run but
not changed. The memory-column floorplan was reviewed in the same pass. No fault was found
in the tied rate-1 node of 32 (the eighth tied bit keeps its hard decision), the SPC node
of 32 whose parity flips on the last fork, the resume into a special node of 16 or 32 (525
decodes equal to a decode from the root), the forwarding at node boundaries, the decision
spacing (at most 2 cycles in every decode) or the track count at the column edges.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 12 23

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - status
     - covered by
   * - 17
     - The checkpoint node is found too late for a merged F and G pass. At E = 432,
       A1 = 19, A2 = 12 the checkpoint node [128, 256) is the right child of a pass whose
       left child is rate-0; built as specified, the pass is merged and the resumed decode
       forks on the sibling's totals. The merge rule for parents of 32 and more also needs
       the right child's type three operations ahead.
     - serious
     - both children's types in both information sets, and whether their masks differ,
       looked up when a split node is entered, before its F step is issued
     - fixed in the RTL of commit 1349405
     - directed resume runs E = 432, A1 = 19, A2 = 12 and E = 108, A1 = 25, A2 = 24
   * - 18
     - The data stage (SRAM read, crossbar, forwarding multiplexer, f/g unit) cannot close
       if the read buses detour through the congested band west of the east column: run
       route-6 reads -962 ps into the crossbar register alone.
     - serious
     - keep the crossbar and the path units together between the columns and measure the
       stage on the new RTL; if it misses, a second read register (full decode 905 to
       968 cycles, resumed 706 to 759)
     - fixed by the read register after the crossbar (commit 648bb64): setup met at
       placement with the 50 ps margin (run place-17); not yet measured after routing
     - placement and global routing of the changed RTL with repair
   * - 19
     - The resumed decode stays over 660 cycles: 706 at E = 432, A1 = 129, A2 = 131, and
       1,107 of 24,768 pairings at N = 512 over the bound. No single latency cut closes it.
     - serious
     - none within 2 to 4 f/g units and the stated function; listed as a miss. With the
       pipeline registers for the clock it is 741 (run bench-2); a two-level pass with a
       repetition lookahead reaches 631 in the schedule model, for about 2,100 flops
       (run model-resume-1), and is not built
     - open, listed as a miss
     - ``+test=workload`` (``resume_decode_cycles``), schedule table
   * - 20
     - The rank-merge formula of the change leaves out later lanes of smaller magnitude:
       a first word with magnitudes 9, 2, 9, 9 puts two entries in slot 0.
     - moderate
     - rank of new entry j counts list entries not above it, earlier new entries not above
       it and later new entries below it (20,000 random nodes agree with the model)
     - built in the RTL of commit 1349405, bit-exact with the model in every bench run;
       the unit test named here is not written
     - unit test of the selection with falling magnitudes in one word and ties across
       words
   * - 21
     - Empty list slots and unused lanes are not specified. A rate-1 node of 4 with every
       magnitude at 127 keeps four empty slots; a rate-1 node of 2 ranks stale lanes 2
       and 3.
     - moderate
     - a valid bit per list slot and a lane mask from the node size
     - built in the RTL of commit 1349405, bit-exact with the model in every bench run;
       the directed vectors named here are not written
     - directed vectors with saturated magnitudes and a rate-1 node of 2 after a register
       step
   * - 22
     - The model takes the eight LLRs of a folded right child of 8 in one cycle, the units
       four a cycle. At E = 108, A = 12 the decode takes 182 cycles, not 181; 179 of 589
       single-size decodes differ by 1 or 2 cycles, the worst figures do not.
     - moderate
     - one more cycle in the model for a folded child of 8, and the table regenerated
     - fixed: the RTL of commit 1349405 matches the model's cycles in every bench run
       (run latency-1)
     - latency-table check, core unit bench at E = 108, A = 12
   * - 23
     - No M7 strap stands over the east memory column: the last M7 pair is at x 263.4 um
       and the column spans 266.6 to 275.0 um, so each SRAM's 7.1 mA reaches M7 over
       about 6 M6 straps, an estimated 9 to 10 mV of local drop against 14 mV.
     - moderate
     - an M7 and M9 pair over each column
     - open
     - static IR drop of the sign-off command, worst node at each macro
   * - 24
     - The floorplan leaves the partial-sum array, information-bit store and CRC check to
       the placer, and they crowd the band west of the east column, where two thirds of
       the 8,931 overflow of run route-6 lie.
     - moderate
     - the two units are held by placement zones where global placement puts them, at a
       lower fill; a bit-sliced array in the centre, as proposed, overflowed everywhere
     - fixed, 171 overflow without clocks (run place-14)
     - run place-14, route-7
   * - 25
     - The change's estimated 10,000 to 15,000 cells would start at 57.6 to 59.2% of the
       fixed outline, against 54%.
     - moderate
     - the cheaper clone option (origin index and flip bits instead of copied lists), and
       the changed path unit synthesised alone before the RTL lands
     - open: the RTL of commit 1349405 started at 63.4% (run place-17); the shared
       partial-sum array and the path units' spare lane bring it to 55.8% (run place-18)
     - size check, die area goal
   * - 26
     - The order of the pointer-table writes is not specified: at E = 108, K = 36 the
       written stage's pointer may still name the parent when a forwarded F16 step reads
       the high half, mixing the parent's low half with the path's own high half.
     - minor
     - the written stage's pointer set with its first half-word write, after the clone's
       copy lands
     - built in the RTL of commit 1349405 (assertion ``set_after_clone``); the directed
       run named here is not written
     - directed run at E = 108, K = 36 with an assertion on the pointer
   * - 27
     - The hazard table of the specification still says that a rate-0 node clears its
       slot. With the shared array a rate-0 node clears only at offset 0 of the highest
       slot's range, and then the whole array.
     - minor
     - hazard row reworded; the G step still takes beta = 0
     - fixed
     - replay of the array's merges and reads against the full slots
   * - 28
     - Only the schedule holds the rule that a complete slot is read by its G step before
       a later node merges into or clears its bits. The closest case, the G step of the
       node of 4 at 16 against the repetition node of 2 at 24, keeps 9 cycles.
     - minor
     - none in the RTL; the replay found at least 9 cycles in every valid decode
     - open, no assertion
     - bench runs (bit-exact), replay of every valid decode
   * - 29
     - The requirements describe the partial-sum array as 8 x 511 flops (4,088 copied
       on clone). The shared array holds 8 x 263 (2,104), with the same contents at every
       read: 944,035 beta reads over all 589 information sets and all 30,790 pairs of
       sizes with their checkpoint save and resume, 0 different.
     - moderate
     - stated in the specification as a departure from the requirements' figure, for
       their authors to accept
     - open, to be accepted
     - replay of every beta read, ``bench-3``
