bench-5: path selection, the start after an error candidate, STATUS.queued and K in nine bits
==============================================================================================

``signoff run signoff/pdec.toml --only design,bench,coverage`` and ``--only mutants`` on
commit 7a4d6db, which mends four faults that simulation against the specification had
found. Each has a bench test that fails on the RTL before it (commit d818185) and passes
on this one.

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     8 of 8 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 347 s
   mutants all: 90 % (at least 85), 27 of 30 caught (1 set aside)
   mutants control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - before
     - after
   * - the result took the lowest-numbered passing path, or path 0, though a rate-0 node
       after the last fork leaves the metrics out of path order
     - run ``path_order``, 11 shortened candidates at E = 108 and 216 from the model
     - the order assertion stops the run; without assertions 28 of 44 results differ
       (0x20105810 for 0x2890D810 on the first)
     - pass
   * - a valid candidate behind an invalid or interrupted one started late with the
       decoder idle
     - run ``after_error``, three pairs at E = 108, A = 65 and 64
     - first and second results 501 and 811 cycles after the last beat
     - 486 and 796, the latency table's rows
   * - STATUS.queued stayed 1 during the only decode
     - run ``registers``, STATUS read 300 cycles after the last beat (E = 1728)
     - 3
     - 1
   * - K = A + 24 wrapped in eight bits for A above 231, and an assertion fired on legal
       invalid descriptors
     - run ``invalid``, case ``sizes_beyond_range`` (54 candidates)
     - ``second_within_first`` stops the run
     - pass

The unit bench of the front end (``tb/unit/front.sh``) models when the information sets
are formed and passes its six runs. The figures of run bench-2 stand: full decode 988,
resumed decode 741, first-result latency 1,114 and pair 1,617 cycles. The three mutant
survivors are those of run bench-3.

A probe testbench, not kept in the repository, measured the start of a candidate that
waits for the decoder: its decode starts ``K_IN + 1`` (42) cycles after the edge at which
the last result of the candidate ahead appears on ``res_data``, so candidates of the worst
kind (E = 864, A1 = 130, A2 = 140) back to back give results every 1,914 cycles, as before
the change. Synthesis at SS (run route-17's first stage) gives 175,423 cells and 24,581
um2, against 175,361 and 24,498 before.

``make check-four-state`` on that synthesised netlist passes: 0 unknown output bits in
868 ``dclk`` cycles after reset. A landing check of ``make ci`` on a clean clone of commit
179ef65 passed in 25 minutes 46 seconds beside the layout run (lock, design, bench,
coverage, mutants, the early run, the floorplan check with 61 passed and its failing case).
