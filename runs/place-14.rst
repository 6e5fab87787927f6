place-14: placement zones from the units' wiring
================================================

Run route-6 ended global routing at 8,931 overflow, two thirds of it in the band west of
the east memory column. This run measures where each unit lands and which nets carry the
wire, tries two zone plans, and keeps the second. All three placements are global
placements of the RTL of commit db8a78e (netlist of this session's synthesis, 163,980
cells before scan), run by ``flow/global_place.tcl`` on 6 or 4 threads and routed globally
without clocks by the stage's settings (eight passes, M2 reserve 0.35, M3 to M7 0.25). The
unit figures come from ``flow/unit_map.tcl``: the box of the middle 80% of a unit's cells,
its cell density there, and the half-perimeter length of every signal net, booked to the
driving unit and its loads.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - M2
     - M4
     - M6
     - wire (um)
     - half-perimeter (um)
   * - no zones
     - 3,226
     - 1,017
     - 1,461
     - 677
     - 2,641,328
     - 1,644,303
   * - path units by their memories, bit-sliced partial-sum array
     - 371,019
     - 164,566
     - 136,739
     - 46,923
     - 3,680,451
     - 2,329,278
   * - partial-sum array and result units spread in place
     - 171
     - 42
     - 93
     - 33
     - 2,594,380
     - 1,608,963

Without zones
-------------

Global placement gathers the eight path units, the metric sorter and the read crossbar in
the west half, the information-set generator in the north-west, the partial-sum array
over the whole north-east and the information-bit store in the south-east with the CRC
check inside it. The wire splits as follows (first lines):

.. code-block:: text

      492566 um  30.0%  u_partial_sum_array (inside)
      114136 um   6.9%  u_info_bit_store (inside)
       76275 um   4.6%  u_metric_sorter (inside)
       62086 um   3.8%  u_crc_check (inside)
       61333 um   3.7%  u_infoset_gen (inside)
       60212 um   3.7%  u_info_bit_store -> u_crc_check
       42957 um   2.6%  u_path_unit[0] (inside)

Binned over 20 um squares, the overflow lies in x 200 to 240 um, the south-east corner
(up to 228 a square) and the east end of the array (up to 384):

.. code-block:: text

    120     0     0     0     0     0     0     4   100    53   132   192    11     0     0
    100     0     0     0     0     0     1     6    45    48   113   384    67     0     0
     80     0     0     0     0     0     0     1     2     0    17   129    60     0     0
     60     0     0     0     0     0     0     0     0     0     4    95    97     0     0
     40     0     0     0     0    12    29     5     0     0     7   205   228     0     0
     20     0     0     0     0    16    15     1     0     0     1   195   220     0     0
      0     0     0     0     0     2    12     0     0     0     0   189   176     2     0
             0    20    40    60    80   100   120   140   160   180   200   220   240

The nets named in the overflowed cells are mostly the array's (31,395 mentions), the
information-bit store's (12,170), ``path_bits`` (6,767) and the CRC check's (6,390).

Path units by their memories
----------------------------

The plan of the specification puts each path unit beside its own stage memory and the
array bit-sliced in the centre. Each path unit was fenced in a 51 um band beside its
memory, and the 4,088 array flops were fixed in 23 x 23 tiles, the eight paths' flops of
one bit together. Global routing then overflowed everywhere (371,019). Two structures
that the plan did not weigh decide it:

- Each path unit sends 189 bits of clone state and lookahead (``clone_state_all``,
  ``lookahead_all``) to all seven others. With the units at the two columns, these 1,512
  nets cross the die: 57,000 um of half-perimeter wire for each unit, against 6,000 when
  the units stand together.
- In the array, the selects, keep masks and merge patterns of each path reach all 511
  bits of that path. Bit-sliced, each of these wide nets spans the whole array, and the
  copy logic did not follow the fixed flops (next-state nets of 8.6 um against 0.7 um).

The path units therefore stay together, and the array is placed as global placement
forms it, path by path.

Spread in place
---------------

The zones of ``flow/zones.tcl`` keep the array in the north-east and the information-bit
store with the CRC check in the south-east, where unconstrained placement puts them, but
at lower fill: 63% and 58% of their cells' padded area, against about 70% elsewhere. The
path units, sorter, crossbar and front end take the west at a higher fill, where they
overflowed nowhere. Global routing ends at 171 overflow, at most 34 in a square (x 120 to
140 um, south, at the metric sorter). The zones steer global placement only and are
removed before legalisation, and the floorplan's half-density strips at the memory pins
are removed first, because global placement counts them as fixed area inside every
region (GPL-0301 stopped the first trial at 122% utilisation in a path-unit zone).

The floorplan check passes 61 of 61 on this placement. The flow of commit that carries the
zones continues in run route-7.

Not run: legalisation, repair and timing of the two rejected trials.
