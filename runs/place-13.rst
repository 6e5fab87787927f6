place-13: memories in two columns on the west and east edges
============================================================

After eight congestion passes, the global routing of run route-5 leaves most of its
overflow over the two memory pairs, where the macros block M1 to M4 and only M6 runs
horizontally. The single-pass trials of run place-12 had missed this, as one pass shows
the broad overflow that later passes clear. Two placements of the frozen RTL (commit
7be1b34) were therefore routed globally without clocks with eight passes (the route
stage's layers and reserve): the CI placement of commit a29243f, with the memories in the
north and south rows, and the memory-column trial of run place-12, placed again on 4
threads (the same database as before: area and slack equal).

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - M2
     - M4
     - M6
     - max H
     - placed WNS (ps)
   * - memory rows (flow of commit a29243f)
     - 10,623
     - 1,402
     - 6,455
     - 2,599
     - 24
     - 0
   * - memory columns
     - 5,553
     - 1,817
     - 2,614
     - 1,008
     - 14
     - -7.2

Binned over 20 um squares, the rows leave 2,291 and 1,924 in the two squares over stage
memories 4 and 5 and 1,392 over 2 and 3. The columns leave no square over 411: the rest
lies in the partial-sum array (x 180 to 220 um, y 100 to 140 um, up to 400 a square) and
along the pin edge of the east column (x 220 to 240 um, up to 411):

.. code-block:: text

    160     0     0     0     0     0     1    14    46    21    74    92    15     0
    140     0     0     0     0     0     0    33    33    40   115   130    22     0
    120     0     0     0     0     0     2    65    74    69   318   377    34     0
    100     0     0     0     0     0    32   157    84    50   267   400   130     2
     80     0     0     0     0     1    24   121     0     1    22   131   138     0
     60     0     0     0     0     0    31    77     0     0     3    58   168     0
     40     0     0     0     5    20   106    70     1     0     7   158   375     7
     20     0     0     0     4    40   105    32     0     0     0   103   410    15
      0     0     0     0     0    31    54    23     0     0     0    99   411     5
               0    20    40    60    80   100   120   140   160   180   200   220   240

The columns halve the overflow, so the floorplan takes them: ``flow/floorplan.tcl`` stacks
the macros, ``flow/pins.tcl`` puts the south pins in the middle fifth of the edge, and
``flow/check_floorplan.tcl`` checks each column's order, orientation and pin side. The
check passes 61 of 61 on the placed database and rejects the turned memory of its failing
case. The clock trees on that placement (7 threads) took hold to -1.5 ps with 5,825
buffers, and left setup at WNS -12.3 ps, TNS -21.7 ps (area 26,554 um2, 58%); its global
routing was not run yet.
