coverage-1: line and branch coverage of the bench
=================================================

``signoff run signoff/pdec.toml --only design,bench,coverage`` on the RTL of commit
7e440cd measured 99.57% of lines and 99.04% of branches before any change, against a bar
of 90% of each. The uncovered points were these:

- ``reset_sync``, the test-mode bypass. Both dclk reset runs now also release a reset with
  ``test_mode`` at 1, check that ``llr_ready`` rises sooner than after a release in mode
  ``func`` (three edges), and decode a candidate in that mode. A private copy of the RTL
  with the bypass broken fails the bench.
- ``path_unit``, f/g steps whose parent has size 2. Such a step needs a size-2 node whose
  first position carries information and whose second is frozen, which no valid descriptor
  gives (checked with the model over all 589 valid pairs of E and K). Excluded with that
  reason.
- ``crc_check``, the arm of the path-order assertion for a dead path. Every decode has at
  least 36 information bits and so at least 32 forks, which leave all eight paths alive.
  Excluded.
- ``infoset_gen``, a lookup at stage 9. The sequencer looks up children only, so the stage
  is 8 at most. Excluded.

With the bench change and the three exclusions the run gives:

.. code-block:: text

   lines     100 % (1622 of 1622)
   branches  100 % (617 of 617)

Two low-SNR review candidates (seeds 9120 and 9275) were added to the model's vectors for
the mutant ``path_unit.sv:267`` of run mutants-1, which they now catch. The ten runs took
21 s together. Coverage runs in CI from this run on.
