bench-1: cycle goals on the RTL
===============================

The testbench's workload run on the RTL of commit 7e440cd (checkpoint and resume, area and
timing changes merged), through ``signoff run signoff/pdec.toml --only design,bench,goals``:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 96 s
   FAIL  goals        1 of 4 items passed, 0 s
           fail bench_full_decode_cycles: 1375 (at most 1100)
           fail bench_resume_decode_cycles: 1085 (at most 660)
           fail bench_latency_cycles: 1501 (at most 1300)
   figures: ... bench_pair_cycles=2307 slot_cycles=3.3221e+05

Every result is bit-exact against the model and every latency equals the model's table, so
the figures are those of the schedule, not of a fault. The full decode of 1,375 cycles is
the worst N = 512, K = 164 decode with its checkpoint stall (1,335 without it). The worst
resumed decode, 1,085 cycles at E = 864, A1 = 129, A2 = 132, has its checkpoint on a node of
16 at position 176, where the rest of the tree costs 92 steps and 143 forks.

The model reproduces the plan's pruned tree exactly (94 steps, 594 step cycles, 124 forks)
when it is given the plan's node limits, so the gap is in what is not built yet: rate-1 and
SPC nodes up to 32 (here 8), overlapped F and G steps, and node-type lookup ahead of the
register steps. The slot goal is met: 144 pairs of 2,307 cycles take 332,208 of 491,520.
