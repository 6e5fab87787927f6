bench-4: the CRC read window registered a cycle ahead
=====================================================

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants`` on commit
b861330, whose CRC check registers each path's 19-bit read window a cycle before its read.
Run route-14 had its worst setup paths (-92.5 ps after repair) from the information-bit
store's pending merge byte through that window and the offset select into the syndrome.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  coverage     9 of 9 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 398 s
   mutants all: 90 % (at least 85), 27 of 30 caught (1 set aside)
   mutants control: 100 % (at least 70), 20 of 20 caught

No cycle changes, so every latency still equals its row and the figures of run bench-2
stand. The three survivors are those of run bench-3. The window is correct only if the
rows do not change across the edge before a read. An assertion in the CRC check compares
``path_bits`` with their value of the cycle before in every reading cycle. On a copy of
the design whose CRC input toggled one bit every cycle, it failed in all ten bench runs
(``crc_check: path bits changed before a read``), and it holds in every run above.

Synthesis at SS gives 175,361 cells and 24,498 um2 against 174,866 cells and 24,400 um2
before, about 150 flops more.
