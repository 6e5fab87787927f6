mutants-4: checkpoint information words and the equivalent survivors
====================================================================

``signoff run signoff/pdec.toml --only mutants`` on commit 1349405 passed with four survivors,
26 of 30 caught (86.7%, at least 85%) and 20 of 20 in control logic. One of them inverts bit
77 of row 0 in the second information word of the checkpoint save. No bench candidate kept more
than 64 information bits at its checkpoint, so that word was never saved with content that a
result reads. The ``checkpoint_bits`` set of the review run adds three candidates that keep 81,
137 and 105 bits, each sent at its smaller size. A copy of the RTL with the mutant applied by
hand fails the review run on result 1 of candidate 0 of the set, and the unchanged RTL passes.

With the set, on commit 9252d9c:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 433 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - commit 1349405
     - commit 9252d9c
   * - mutants caught, all
     - 26 of 30
     - 27 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - review run, dclk cycles
     - 87,443
     - 91,617
   * - review run, wall time
     - 4.2 s
     - 4.7 s

The other three survivors change state that no output reads, as argued in
``tests/mutants/README.rst``: the row-5 clock-gate enable of the information bits, the low bit
of the partial-sum block mask, and bit 1 of the replica mask in the flip mask. A copy of the RTL
with an assertion for each argument (no change of a row whose gate is closed, no block-mask bit
0 in a clone merge, no fork of one or two positions at a position with bit 1 set) ran all ten
bench runs without a failure. It saw 130 to 1,946 clone merges and 14 to 314 such forks a unit
in each run. A SymbiYosys induction of the one-hot origin selects of ``metric_sorter`` with the
gated clocks did not finish in 25 minutes and was stopped, so that step rests on the argument.
These three stay survivors of the draw.
