bench-2: cycle goals of the overlapped schedule
===============================================

The testbench on the RTL of commit 1349405: rate-1 and SPC nodes special up to 32, F and G
steps overlapped, node types looked up ahead of the register steps, and the pipeline
registers that the clock needs (crossbar register, registered lookups, the merge a cycle
after its clone). Run with ``signoff run signoff/pdec.toml --only design,bench,goals``, and
the mutants and coverage in a run of their own on the same commit:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 38 s
   ERROR goals        3 of 5 items passed, 0 s
           fail bench_resume_decode_cycles: 741 (at most 660)
   figures: bench_full_decode_cycles=988 bench_resume_decode_cycles=741
            bench_latency_cycles=1114 bench_pair_cycles=1617 slot_cycles=2.3285e+05
   PASS  coverage     11 of 11 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 470 s

The goals check errs on ``die_area_um2``, which only a placed run measures. Every result is
bit-exact against the model and every latency equals its row of the latency table.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - bench-1 (7e440cd)
     - bench-2 (1349405)
   * - full decode, N = 512, K = 164, with the checkpoint save (cycles)
     - 1,100
     - 1,375
     - 988
   * - resumed decode, worst pairing (cycles)
     - 660
     - 1,085
     - 741
   * - last LLR to first result, N = 512 (cycles)
     - 1,300
     - 1,501
     - 1,114
   * - 144 candidate pairs (cycles)
     - 491,520
     - 332,208
     - 232,848

The worst resumed decode, 741 cycles at E = 432, A1 = 129 and A2 = 131, misses its bound.
Over the 24,768 pairs of sizes at N = 512 (E, K1 > K2), the model gives this
distribution of the resumed decode (``model.schedule``, the same schedule as the RTL):

.. list-table::
   :header-rows: 1

   * - cycles
     - pairs
   * - 0 to 349
     - 639
   * - 350 to 449
     - 5,040
   * - 450 to 549
     - 5,940
   * - 550 to 649
     - 9,330
   * - 650 to 699
     - 2,838
   * - 700 to 749
     - 981

3,009 pairs resume in more than 660 cycles. Their checkpoint lies early in the tree, at
position 128 (1,520 pairs), 0 (720) or 176 (448), because the two information sets first
differ at a leaf there, so the resumed decode walks most of a dense tree. For the worst
pairs (K2 = 153 or 154, checkpoint at 176) the rest of the tree is 378 read cycles and 102
forks, a floor of 582 cycles, and about four cycles of pipeline latency at each of its 42
nodes bring it to 741. The first change of the schedule (special nodes up to 32, overlap)
took the worst resumed decode from 1,085 to 706 cycles, and the pipeline registers that
placement needed cost 35 of them.
