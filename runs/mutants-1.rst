mutants-1: mutant draw on the merged RTL
========================================

``signoff run signoff/pdec.toml --only lock,design,bench,mutants`` on commit 7e440cd:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 668 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Four mutants survive. Each still needs a better test, and none has one yet:

- ``path_unit.sv:267``, a constant bit of ``fork_index + 2`` inverted in path unit 7, which
  looks up the magnitude of the fork after the next;
- ``path_unit.sv:491``, the restore of the penalty totals stuck on in path unit 0;
- ``path_unit.sv:105``, the path unit's clock-gate enable stuck at 1, which changes power
  and not function (the tool did not finish its proof);
- ``infoset_gen.sv:251``, one scan lane's condition inverted in the second mask. An earlier
  draw found the same kind of mutant on mask bits that are information positions in every
  N = 512 set, so it cannot change an output; this was argued from the RTL, not proved.

An earlier draw on commit 1d8d377 left six survivors. Added review candidates at low SNR
(for the information-bit store, an f/g compare bit and a clone select bit) and a repeated
burst of one-beat candidates in the invalid run (for the input buffer's age) now kill
those four.
