synth-3: cells given back, and registers that the RTL comparison can pair
=========================================================================

Two reports called for RTL changes after the freeze. The size check failed on the netlist
of commit abbb90b (158,240 logic cells against at most 150,000, run place-10), and the
comparison of the RTL with the netlist failed on 818 registers (run signoff-1).

Cells
-----

The timing changes of run place-9 cost about 12,500 cells, and setup repair at placement
now closes what they were for (run place-10). The costliest parts were given back or made
cheaper, each without moving a cycle (the bench passes bit-exactly after each step, with
the FIGURE lines unchanged):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - logic cells
   * - 628c6a9
     - before
     - 158,235
   * - c2b1825
     - sorter: each candidate's sum formed in cycle A, two sums compared at a time
     - 150,690
   * - ef52844
     - path unit: information bits and partial-sum pattern decoded from the codeword
       register, clone state 185 to 169 bits
     - 149,287
   * - 0502065
     - partial-sum array: g-step word select decoded after the slot and group registers
     - 147,505
   * - 48b0721
     - path unit to sorter: two 9-bit flip costs and a kept bit in place of four 12-bit
       penalties
     - 146,190
   * - 1de4263
     - sorter: pairwise order registered, beaten flags formed in cycle B
     - 145,777
   * - 2f24e75
     - path unit: partial-sum pattern registered by the clone again (515 ps off the worst
       placed path before repair)
     - 146,494

Placed in a scratch build (flow of commit 628c6a9 with setup repair, 2 threads), 0502065,
48b0721 and 1de4263 read -66, -14 and -138 ps before repair and 0 after it. Commit
2f24e75 was not placed. Unchanged modules move by up to about 500 cells from one synthesis
to the next, so differences of a few hundred cells are within that noise.

Register pairing
----------------

On a fresh synthesis of commit 628c6a9, ``signoff run signoff/pdec.toml --only rtl`` on the
synthesised netlist (copied into a folder laid out as ``[files]`` expects):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1610 s
           fail registers: 576 of 18038 registers' next states differ from the RTL: u_crc_check.payload_entries[1][146], ...
           note: 35 registers of the RTL have no partner: u_crc_check.syndrome[7][23], ...
           note: 288 registers of the final netlist have no partner: u_crc_check.pair_entry[0], ...

Yosys made memories of unpacked register arrays (the CRC check's syndromes and payload
entries, the sorter's arrays, the information-set generator's group counts) and merged
their ports into wider words, whose flops then carried the names of other elements. It
also folded the register behind the CRC check's payload-pair table into a ROM, and removed
a path unit's lane flag that was always set. The arrays are now packed, the table is read
as an or of its matching rows, and the lane flags are two registers (commits 16fc127 to
1e7810d). On the synthesised netlist of commit 1e7810d:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1517 s
           fail pending/*: nothing fails under the pending row pdec:rtl: remove the row
           note: not a full proof: 2 of 55252 compare points rest on 20000 random cycles (u_infoset_gen.remaining_first[8], u_infoset_gen.remaining_second[8])

Every register has a partner with the same next state, and only the failure of the pending
row's own rule is left. Building with slang's ``--no-implicit-memories`` in place of
packing did worse (640 registers differ, and the channel buffer's inputs), and was not kept.

Merged RTL
----------

Both sets of changes were merged at commit 7be1b34, where the sorter keeps the two-cycle
form of the area changes with its register arrays packed. It passes lock, design and bench
14 of 14 with the FIGURE lines unchanged. Its synthesis (ORFS, 2 threads, in a build of its
own) and the size check:

.. code-block:: text

   PASS  size         2 of 2 items passed, 86 s
   1.4532e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=1.6273e+05

On the outline of run place-10 this RTL would start at 49.9%, so the outline fixed at the
freeze (core 272.86 x 168.48 um) was taken back, where it starts at 54.0% (commit a29243f).
A clean clone of that commit passed CI (``.ci/run``) in 56 minutes, on a machine that was
also running the sign-off of run route-4: lock, design, bench, coverage (9 of 9) and mutants
(2 of 2), then placement with setup repair, ``signoff run --early`` (lock, placement,
exceptions, constrained and sdc pass) and the floorplan check (61 of 61, and its failing
case fails):

.. code-block:: text

   floorplan: starting utilisation 54.0%
   [INFO RSZ-0094] Found 284 endpoints with setup violations.
          0* |  ... | -131.433 |    -3811.5 |   -10638.4 |    284 | u_metric_sorter/held_ah...
       final |  ... |    0.391 |    -2870.0 |        0.0 |      0 | u_partial_sum_array/bet...
   [INFO RSZ-0051] Resized 34 instances: 7 up, 0 up match, 0 down, 27 VT
   Design area 25754 um^2 56% utilization.
   tns max 0.00
   wns max 0.00

The RTL comparison and gate simulation have not been run on the merged RTL, and it has not
been taken past placement.
