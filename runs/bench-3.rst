bench-3: the RTL after its area give-back
=========================================

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants`` on commit
50e59b7, the overlapped schedule with the area give-back of the partial-sum array and the
path units (branch rtl-area) and the ``checkpoint_bits`` review set:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  coverage     9 of 9 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 315 s
   mutants all: 90 % (at least 85), 27 of 30 caught (1 set aside)
   mutants control: 100 % (at least 70), 20 of 20 caught
   lines 99.88 % (2,493 of 2,496), branches 99.549 % (883 of 887)

Every result is bit-exact against the model and every latency equals its row, so the cycle
figures of run bench-2 stand (988, 741, 1,114). Of the three survivors, the information
row gate's enable and the flip mask's replica bit are the two argued equivalent in
``tests/mutants/README.rst``. The third, a bit of the stage-2 small slot stuck at 0 in the
clone copy, is new with the shared array and has neither a test nor a worked argument yet.
