place-11: two floorplan trials against the overflow at the memory pairs
=======================================================================

Global routing of run route-4 ends with 26,161 overflow, with the platform's routing reserve
(35% of M2, 25% above). Binned over 20 um squares, nearly all of it lies in two places, as
in run route-3: the south-west pair of stage memories (4 and 5, x 80 to 120 um) with the
logic north of it up to y 80 um, and the north-east pair (2 and 3, x 180 to 220 um) down
into the partial-sum array at y 100 um. It is horizontal overflow (25,531 of 25,914 in the
report), on M2, M4 and M6.

Where the placer puts each unit (mean position and 10th to 90th percentile of its cells,
in um, from the placed database of run route-4):

.. code-block:: text

   unit0     7583 cells  mean (29, 53)   x 6-64     y 22-77
   unit3     7662 cells  mean (160, 58)  x 114-198  y 36-74
   unit5     7671 cells  mean (66, 24)   x 43-82    y 6-52
   u_read_crossbar      4262 cells  mean (132, 16)  x 111-158  y 9-25
   u_metric_sorter     21339 cells  mean (57, 112)  x 16-95    y 92-133
   u_partial_sum_array 49820 cells  mean (199, 119) x 131-268  y 86-152

All eight path units lie in the southern half between x 26 and 171 um, whatever row their
memory is in, with the sorter to the west and the partial-sum array to the east. The
memories' wires are a small share of what the units exchange with the sorter, the
crossbar and each other.

Two floorplans were placed with the flow of run route-4 on the same synthesised netlist,
in a scratch build on 4 threads, and routed globally without clocks with a single
congestion pass, against the same routing of route-4's own placement:

- face-to-face pairs: each pair's memories turned to face a 24 um channel between them,
  so that both reach the centre band through its mouth;
- screens: the back-to-back pairs of route-4, with a 35% density screen 16 um wide on each
  side of each pair, from the core edge to 6 um past the row.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - M2
     - M4
     - M6
     - wire length (um)
     - placed WNS (ps)
   * - back-to-back pairs (route-4)
     - 86,824
     - 34,837
     - 37,858
     - 10,419
     - 2,833,787
     - 0
   * - face-to-face pairs
     - 84,161
     - 33,149
     - 37,067
     - 9,368
     - not kept
     - 0
   * - screens beside the pairs
     - 82,753
     - 31,903
     - 35,361
     - 9,772
     - 2,775,013
     - 0

The wire length of the face-to-face trial was not kept, since the next trial's log replaced
its own.

Neither trial moves the overflow by more than 5%, and its two hot places stay where they
were, extended into the logic beside them. The overflow follows the density of the path
units' cluster and of the partial-sum array, not the memories' pin sides, so neither
floorplan was taken into the flow. With eight passes in place of one, the same placement
goes from 86,824 to 21,111 overflow, so the single-pass figures compare floorplans only
with each other. The horizontal layers carry the excess (M2 78%, M4 74%, M6 68% used,
against M3 61%, M5 45%, M7 23%), so less logic or shorter horizontal wires in those two
regions are what would help, and the cell count of the synthesised netlist is the first
lever.
