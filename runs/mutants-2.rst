mutants-2: mutant draw on the frozen RTL
========================================

``signoff run signoff/pdec.toml --only lock,design,bench,coverage,mutants``, as ``make ci``
runs it, on commit 3426fed (the frozen RTL of commit 146986e) in a clean clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        14 of 14 items passed, 72 s
   PASS  coverage     9 of 9 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 500 s

The draw moved with the RTL changes of run place-3. 28 of 30 mutants of the whole design
are caught (93.3%, at least 85%), with one more proved equivalent, and 16 of 20 in control
logic (80%, at least 70%). Six survive, and none has a better test yet:

- ``fg_unit.sv:32``, bit 1 of the sum stuck at 0 in the saturation compare ``value > 127``
  of path unit 0;
- ``tree_sequencer.sv:842``, the reset of ``issue_channel`` stuck off;
- ``path_unit.sv:564``, the restore of the penalty totals stuck on in path unit 5, the
  survivor ``path_unit.sv:491`` of run mutants-1 at its new line;
- ``path_unit.sv:117``, the path unit's clock-gate enable stuck at 1, which changes power
  and not function;
- ``infoset_gen.sv:251``, one scan lane's condition inverted in the second mask, which was
  argued from the RTL to touch only a position that every N = 512 set takes;
- ``path_unit.sv:503``, ``fg_enable`` stuck at 0 as the load condition of
  ``result_lanes`` in path unit 6.
