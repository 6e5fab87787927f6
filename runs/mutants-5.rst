mutants-5: slot 2 of the small partial sums
===========================================

Survivor 11 of the mutant draw on commit 66a7045 clears bit 50 of the flattened
``small_sum`` where path 7 copies it. Yosys puts path 7 in the low bits of the array, so the
bit is path 0's first bit of slot 2, and the mutant acts when path 7 takes a set bit from
path 0 in a clone or a checkpoint rotation. No test can show it. Slot 2 is read only by an
unmerged register step of a node of four, and the walk merges every such step, since the
left child of two is always special. ``tests/mutants/README.rst`` gives the argument.

A copy of the RTL outside the repository, with a check in the top level that no path unit
holds a valid register step of size 2 without its merged flag, ran all ten bench runs from a
zero start without a failure. In the same copy, the mutant's condition (path 7 copying a set
bit 1 from path 0, with no clear of slot 2 in that cycle) was counted. A second copy with
the mutant applied by hand also passed all ten runs. With ``walk_merged`` cleared for nodes of
four, the check stopped every run at the first register step of a node of four.

.. list-table::
   :header-rows: 1

   * - run
     - merged F steps of a node of four, path 0
     - G register steps of a node of eight, path 0
     - mutant conditions met
   * - workload
     - 50
     - 20
     - 0
   * - random
     - 68
     - 24
     - 2
   * - backpressure
     - 63
     - 22
     - 2
   * - backpressure, seed 2
     - 63
     - 22
     - 2
   * - review
     - 175
     - 91
     - 19
   * - invalid
     - 36
     - 14
     - 2
   * - dclk_reset
     - 9
     - 2
     - 0
   * - dclk_reset, seed 2
     - 9
     - 2
     - 0
   * - cfg_reset
     - 16
     - 5
     - 2
   * - registers
     - 14
     - 6
     - 0

No unmerged step of size 2 occurred. ``signoff run signoff/pdec.toml --only mutants`` on
commit 7a060ab, which changes only the README, gives the figures of run bench-3:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 298 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - commit 66a7045
     - commit 7a060ab
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - survivors with a worked argument
     - 2 of 3
     - 3 of 3

The proof in the draw left the mutant undecided within its time limit, so it stays a
survivor of the draw. The check ran from a zero start only. From a random start the RTL
copy stops at 1 ns on the ``penalties_cleared`` assertion of ``metric_sorter``, before the
first decode, so those runs judged nothing.
