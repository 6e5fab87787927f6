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
logic (80%, at least 70%). Six survived:

- ``fg_unit.sv:32``, bit 1 of the sum stuck at 0 in the saturation compare ``value > 127``
  of path unit 0. For a 9-bit signed value the compare reads only bits 8 and 7. A Yosys
  SAT check of ``fg_unit`` alone against the mutant finds no difference, and the same check
  with bit 7 forced finds one. The module has no state, so the mutant is equivalent, and
  only the command's proof over the whole design did not finish.
- ``tree_sequencer.sv:842``, the reset of ``issue_channel`` stuck off. The flag is written
  together with ``issue_valid``, and a stale value reaches the crossbar only while
  ``data_valid`` is 0, when no read is enabled and no f/g result is loaded. A private copy
  with the mutant beside a correct copy of the flag ran all ten runs from all ones: the flag
  differed in 212 to 3,969 cycles a run, never with ``data_valid`` or ``issue_valid`` set,
  and every run passed.
- ``path_unit.sv:564``, the restore of the penalty totals stuck on in path unit 5 (the
  survivor ``path_unit.sv:491`` of run mutants-1). Two review candidates were added (tags
  14 and 15, a checkpoint at a repetition node entered by eight paths after a checkpoint
  whose kept totals differ), and the review run now catches it.
- ``path_unit.sv:117``, the path unit's clock-gate enable stuck at 1, which changes power
  and not function.
- ``infoset_gen.sv:251``, one scan lane's condition inverted in the second mask, which was
  argued from the RTL to touch only a position that every N = 512 set takes.
- ``path_unit.sv:503``, ``fg_enable`` stuck at 0 as the load condition of ``result_lanes``
  in path unit 6. The register then keeps its power-up value. The mutant runs start from
  all ones, and with all four lanes counted the unused lanes add f/g results of operands
  that are zero in those steps. From a zero start the review run catches it at once.

With the two candidates, ``--only lock,design,bench,coverage,mutants`` on commit fbbebb7
passed every group: 28 of 30 (all) and 17 of 20 (control), coverage 100% of lines and
branches, the ten runs in 25.8 s. The new vectors have not yet run in gate simulation.
