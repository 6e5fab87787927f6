route-2: the frozen RTL through the clock tree, global and detailed routing
==========================================================================

The upright placement of run place-5 (frozen RTL, ``flow/place.tcl`` as committed) went
through ``flow/cts.tcl`` on 8 threads, ``flow/global_route.tcl`` on 8 and
``flow/detail_route.tcl`` on 14.

Clock trees
-----------

Each SRAM clock buffer now hangs one level above the leaf buffer nearest to the macro, and
hold is repaired to 5 ps beyond the 8 ps of uncertainty.

.. code-block:: text

   before repair   wns max -238.85   tns max -55022.85   worst slack min -80.82
   [INFO RSZ-0051] Resized 518 instances: 143 up, 0 up match, 0 down, 375 VT
   [INFO RSZ-0046] Found 3354 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5590 hold buffers.
   Design area 26732 um^2 58% utilization.
   after repair    wns max -72.41    tns max -72.41      worst slack min -7.81

   dclk     tree: 2502 buffers and inverters, 27 clock gates, widest net 33 pins
   dclk     flops:  16870 pins    379.0    425.7    530.5
   dclk     SRAMs:     20 pins    441.4    459.6    479.9
   PASS  clock_report: dclk flops 379/426/531 ps, SRAM clock pins 441/460/480 ps; cfg_clk flops 120/126/132 ps

The SRAM clock pins arrive within the flops' spread (run route-1: up to 25 ps after the
latest flop), and the hold buffers halve (10,829 in run route-1). One setup endpoint is left
at -72 ps, and hold at FF is 8 ps short on a few endpoints.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1140913        797159           69.87%             8 /  1 / 4548
   M3             1703684       1038182           60.94%             1 /  5 / 296
   M4             1338064        898530           67.15%             8 /  0 / 15054
   M5             1323183        643510           48.63%             1 /  4 / 232
   M6              888898        540952           60.86%             6 /  1 / 2996
   M7              956400        225184           23.54%             1 /  4 / 149
   Total          7351142       4143517           56.37%            25 / 15 / 23275
   [INFO GRT-0303] Global routing runtime = 00:20:59
   tns max -213151.36
   wns max -334.53
   worst slack min -78.00

The stage no longer repairs on global-route parasitics. The overflow sits at the stage
memories' columns as in run route-1 (19,220 of it without clocks, run place-5).

Detailed routing
----------------

The router's first pass took 93 minutes on 14 threads and its memory peaked at 47.7 GB,
the machine's whole memory, so a swap file carried the rest. It left 351,796 markers:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      2      0      2      0      2      0     34      0      1      0      0
   CutSpcTbl            0      0      0      0      0   6534      0   8080      0   4241      0    278      0
   EOL                  0      0  16710      0   8630      0   5360      0   1702      0    485      0     54
   Metal Spacing      437      0   8791      0  14644      0   6695      0   2247      0   1333      0     56
   Recheck             23      0   9161      0   7259      0   4329      0   2038      0    383      0     44
   Short                0      3  34929   2494  16773    389  15778   1070   7403   1178   6076     73    145
   eolKeepOut           0      0  73513      0  27659      0  29773      0  19293      0   5512      0    180
   [INFO DRT-0267] cpu time = 18:36:15, elapsed time = 01:33:25, memory = 45957.56 (MB), peak = 47746.40 (MB)
   Total wire length = 2455488 um.
   Total number of vias = 3121284.

With ``-droute_end_iter 1`` the router went on to a second pass, which reached 10% in
9 minutes with its memory still at the machine's limit. At that pace it would have taken
about 80 minutes more. It was stopped, and no routed database was written. The markers are
mostly M2 to M4 spacing, end-of-line and shorts, where global routing had its overflow.
Further passes do not remove an overflow of this size, so the next run starts from the
floorplan: the memories must leave the
horizontal layers free across their rows without being turned. Run place-6 lost 200 ps by
keeping logic out of the rows, and run place-7, with the memories in back-to-back pairs,
cut the overflow without clocks to 1,348 at unchanged timing.
