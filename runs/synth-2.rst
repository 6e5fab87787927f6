synth-2: area reductions
========================

After the checkpoint and resume were merged, the synthesised netlist had 155,387 logic
cells, over the size limit of 150,000. Four changes, none of which moves a cycle of the
schedule, brought it back:

- the CRC check keeps the payload as an A-bit number with a_0 as its most significant bit,
  so the payload register needs no alignment shift (a result-format change);
- the information-bit store decodes its write positions once per octet for all paths;
- the partial-sum array and the node-type lookup read through one-hot word selects shared
  by the paths, in place of shifted part-selects;
- the path units keep three sorted leaf magnitudes in place of eight, and their clone state
  is 167 bits in place of 209.

.. list-table::
   :header-rows: 1

   * - RTL
     - all cells
     - logic cells
     - registers
   * - 845fc10, before
     - 176,095
     - 155,387
     - 15,018
   * - aa57460, after
     - 161,197
     - 143,265
     - 14,738

Figures are the sign-off command's size check on each ORFS synthesis. The partial-sum array
is still the largest unit, at about 45,000 cells, 8 to 9 cells a bit, mostly its 8-way
clone select. Other forms of its select and merge terms gave nothing.
