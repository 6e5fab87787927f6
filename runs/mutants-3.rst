mutants-3: mutant draw after the timing changes
===============================================

``.ci/run`` in a clean clone of commit abbb90b, which runs ``signoff run signoff/pdec.toml
--only lock,design,bench,coverage,mutants`` beside synthesis and placement:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        14 of 14 items passed, 81 s
   PASS  coverage     9 of 9 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 492 s

Coverage stays at 100% of lines (1,821) and branches (656). 29 of 30 mutants of the whole
design are caught (96.7%, at least 85%), with one more proved equivalent, and 17 of 20 in
control logic (85%, at least 70%). The four survivors are mutants of run mutants-2 at the
lines where the RTL now puts them:

- ``fg_unit.sv:32``, bit 1 of the sum stuck at 0 in the saturation compare, equivalent on
  its module as shown in run mutants-2.
- ``path_unit.sv:125``, the clock-gate enable stuck at 1 in path unit 5, which changes
  power and not function.
- ``infoset_gen.sv:251``, one scan lane's condition inverted in the second mask.
- ``path_unit.sv:636``, ``fg_enable`` stuck at 0 as the load condition of ``result_lanes``
  in path unit 6 (``path_unit.sv:503`` of run mutants-2), which shows only from a power-up
  value other than all ones.
