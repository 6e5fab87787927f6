route-3: the paired floorplan through the clock trees and the first routing pass
================================================================================

The RTL of commit 28c6c0b went through synthesis, the paired floorplan of commit 87352fb and
placement on 14 threads (WNS -158.6 ps, TNS -18.0 ns at SS with placement parasitics and
ideal clocks; the floorplan check passes 61 of 61), then ``flow/cts.tcl`` and
``flow/global_route.tcl`` on 14 threads and ``flow/detail_route.tcl`` on 12. A repeat of
the synthesis with ``YOSYS_MAX_THREADS=8`` gave the same netlist (same checksum) in the same
time (16 minutes, ABC 633 s on one core), so the variable does not shorten synthesis.

Clock trees
-----------

.. code-block:: text

   before repair   wns max -230.86   tns max -57261.62   worst slack min -70.61
   [INFO RSZ-0051] Resized 372 instances: 102 up, 0 up match, 0 down, 270 VT
   [INFO RSZ-0046] Found 3196 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5375 hold buffers.
   Design area 26617 um^2 58% utilization.
   after repair    wns max -19.25    tns max -26.13      worst slack min -0.69
   dclk     setup skew 284.65 (source latency 484.45 at u_metric_sorter/clone_select[45],
            target latency 229.79 at the clock gate of partial-sum path 5)
   cfg_clk  setup skew 47.68

The clock-tree stage ends within 20 ps of the period at placement parasitics, with 5,375
hold buffers (5,590 in run route-2). The dclk skew figure is the tree's latest flop against
a clock gate's input, not a skew between registers that talk.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1140054        764416           67.05%             4 /  0 / 288
   M3             1703380        973158           57.13%             1 /  3 / 12
   M4             1336864        840874           62.90%             4 /  0 / 1038
   M5             1323187        584052           44.14%             2 /  2 / 31
   M6              888898        499018           56.14%             4 /  0 / 1099
   M7              956400        202398           21.16%             1 /  1 /  6
   Total          7348783       3863916           52.58%            16 /  6 / 2474
   [INFO GRT-0303] Global routing runtime = 00:13:02
   tns max -127729.45
   wns max -270.07
   worst slack min -63.01

The overflow falls from 23,275 (run route-2, memories upright in single columns) to 2,474.
With global-route parasitics setup loses 250 ps against the clock-tree stage. The worst
endpoints are the penalty registers of path unit 0 (-270 ps) and the clone state of path
units 7 and 2, and max slew reaches 808 ps (limit 320 ps) on path-unit gates, which the
stage does not repair.

Detailed routing
----------------

The router's first pass took 97 minutes on 12 threads. Its memory rose to the machine's
47 GB by the half-way point, and a swap file carried another 15 GB. It left 213,920
markers, against 351,796 in run route-2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 213920.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      3      0      2      0      3      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   3645      0   2326      0    464      0    135      0
   EOL                  0  13538      0   5492      0   3209      0    552      0    107      0     23
   Metal Spacing      367   6240      0  10602      0   3762      0    652      0    287      0     24
   Recheck             20   8078      0   6189      0   2544      0    823      0    280      0     27
   Short                0  22849   1424   9262    206   7382    250   1919    103   1298     37     49
   eolKeepOut           0  61443      0  17375      0  16984      0   3214      0    659      0     72
   [INFO DRT-0267] cpu time = 15:50:11, elapsed time = 01:36:57, memory = 46692.22 (MB), peak = 47537.72 (MB)

The second pass was stopped after a few minutes, so no routed database was written, and
the fill, the GDS and the sign-off run did not run. At the pace of route-2's second pass,
thirty passes would not end within a working day at this overflow.

Cause
-----

The global-route overflow lies in two places, binned over 20 um squares from
``6_congestion.rpt``: 1,574 around the pair of stage memories 4 and 5 (x 80 to 100 um,
south row) and 744 around the pair of 2 and 3 (x 180 to 220 um, north row), almost all of it
horizontal. The pairs of memories 0 and 1 and of 6 and 7 have next to none. Counting each
path unit's cells by the side of its pair on which they were placed:

.. code-block:: text

   unit  pins  west of pair  east of pair
   1     east  4,677         796
   3     east  6,881          32
   5     east  5,590        1,638
   7     east  6,297          682

Every odd unit, whose memory faces east, was placed mostly west of its pair or in the
centre band towards the sorter, so its memory wires cross the pair in the row, where the
macros leave M6 as the only horizontal layer (M4 overflow 1,038, M6 1,099). Run place-8
held each path unit to the pin side of its memory during global placement.
