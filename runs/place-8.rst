place-8: path units held beside their memories' pins
====================================================

Run route-3 found the odd path units on the far side of their memory pairs. This run held
each path unit, during both global placements, to a region 24 um wide on its memory's pin
side, from the macro row to the centre line (84 um), with the unit at about half density.
The regions were taken away before legalisation. Everything else is the flow of run route-3
(commit 28c6c0b), with the placement routed globally without its clocks
(``make congestion``).

.. code-block:: text

   place: path unit 1 held in x 102.3 to 126.3 um, y 86.4 to 170.6 um, 7056 cells
   [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
   [INFO GPL-0042] Number of overflowed tiles: 8337 (5.66%)
   Design area 27043 um^2 59% utilization.
   tns max -89632.06
   wns max -288.80
   M2             1140382        967242           84.82%            10 /  2 / 51500
   M4             1336844       1134717           84.88%            11 /  3 / 62399
   M6              888898        698858           78.62%             8 /  1 / 23105
   Total          7349091       5418746           73.73%            37 / 25 / 154139
   [INFO GRT-0018] Total wirelength: 3636814 um

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - overflowed tiles
     - overflow
     - wire length (um)
   * - route-3, units free
     - -158.6
     - -18.0
     - 1,009 (0.69%)
     - 2,474 (with clocks)
     - 2,643,876
   * - place-8, units held
     - -288.8
     - -89.6
     - 8,337 (5.66%)
     - 154,139 (without clocks)
     - 3,636,814

The placer takes the regions as fences for every other cell too (a first try at 40 um
stopped with ``GPL-0301``, utilisation 108.9%), so the rest of the logic was packed into the
strips between them, and the wire length grew by 38%. The worst path runs from path unit
5's penalty registers to the sorter across the held region (two x1 inverters of 130 and
147 ps). The regions are not taken into the flow. A next try would keep the units free and
act on the crossing wires: the memory pair's orientation against the centre, or a soft
blockage over the row beside each odd memory's back.
