route-5: the frozen RTL through the clock trees and global routing
==================================================================

The merged RTL of commit 7be1b34 (run synth-3), placed on the outline of the freeze by the
CI run of commit a29243f, went through the clock-tree and global-routing stages of the
same flow on 8 threads. The comparison with the RTL, the gate simulation, the equivalence
and the size checks of the sign-off command ran on the clock-tree database (``signoff run
signoff/pdec.toml --only rtl,gatesim,equiv,size``, with the folder of files pointed at a
copy of it). Detailed routing was not started: global routing ends with overflow and
setup far from met, and the run is judged at this stage.

Placement
---------

.. code-block:: text

   place: 17241 flops swapped for scan flops
   [INFO RSZ-0038] Inserted 2907 buffers in 1418 nets.
   [INFO RSZ-0094] Found 284 endpoints with setup violations.
   Design area 25754 um^2 56% utilization.
   tns max 0.00
   wns max 0.00

Clock trees
-----------

.. code-block:: text

   before repair   tns max -9493.11   wns max -171.71   worst slack min -93.15
   [INFO RSZ-0046] Found 3268 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5619 hold buffers.
   Design area 26661 um^2 58% utilization.
   after repair    tns max 0.00       wns max 0.00      worst slack min -4.01

Against run route-4 (RTL of commit 628c6a9 on the wider outline), hold took 5,619 buffers
in place of 9,267, and the area after the tree is 26,661 um2 in place of 29,037.

Global routing
--------------

Eight congestion passes, 32 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              954410        724525           75.91%             6 /  1 / 2538
   M3             1560053       1050141           67.31%             3 /  3 / 100
   M4             1198963        882947           73.64%             9 /  1 / 8725
   M5             1183488        661806           55.92%             1 /  4 / 115
   M6              777831        513708           66.04%             5 /  1 / 3136
   M7              832055        236346           28.41%             1 /  2 / 52
   Total          6506800       4069473           62.54%            25 / 12 / 14666
   [INFO GRT-0018] Total wirelength: 2813721 um
   tns max -378151.28
   wns max -448.96
   worst slack min -291.98

The overflow is 44% below route-4's 26,161. Binned over 20 um squares, what the eight
passes leave lies over the two memory pairs themselves, where only M6 runs horizontally:

.. code-block:: text

    160     0     0     0     0    43    21     0     4     2  1198   161     0     0
    140     0     0     0     0    47    77     0     0     0  2101   347     1     0
    120     0     0     0     0     3    80     1    29     7   808   305    31     0
    100     0     0     0     0    15    48    51   159    41   602   281   179    38
     80     0     0     0     0     4    31    18    14     3    73    76    17   188
     60     0     0     0     0    46   104     7     0     0     0    18     2    31
     40     0     0     8     1   487   561    26     2     0     1    15    29    49
     20     0     0     8     3  2195   624    31     0     0     4     8    47    38
      0     0     0     0     0  2519   471    22     0     0     0     0    30    10
               0    20    40    60    80   100   120   140   160   180   200   220   240

The broad overflow of a single pass in the path units and the partial-sum array (run
place-12) is gone after eight. Of the 14,501 in the report, 9,423 lie in the squares over
stage memories 4 and 5 (x 80 to 100 um, y 0 to 40 um) and 2 and 3 (x 180 to 200 um, y 100
to 170 um), and 12,660 with the squares east of them. Timing on global-route parasitics, with no repair in the stage, is 449 ps short
at SS, and hold 292 ps.

Checks on the clock-tree netlist
--------------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 310 s
   OPEN  rtl          6 of 7 items passed, 1052 s
           fail random: 4 differences from the RTL in 64 random runs of 20000 cycles: u_derate_matcher.cand_first_k[1] in cycle 0, u_derate_matcher.cand_second_k[0] in cycle 0, u_derate_matcher.cand_second_k[1] in cycle 0, u_derate_matcher.cand_second_k[2] in cycle 0
           note: not a full proof: 2 of 53796 compare points rest on 20000 random cycles (u_infoset_gen.remaining_first[8], u_infoset_gen.remaining_second[8])
   PASS  gatesim      20 of 20 items passed, 1668 s

The RTL comparison proves the ports, all 195 outputs, 17,463 of 17,465 registers' next
states, every clock, reset and macro input equal to the RTL, where route-4's netlist had
576 registers apart. Its random simulation differs in cycle 0 only, in four of the low
bits (0 to 2) of the derate matcher's two K registers, which have no reset. The descriptor queue of the LLR
ingress stores both A and K = A + 24 (rtl/llr_ingress.sv), whose three low bits are equal,
and synthesis keeps one flop for each such pair: the synthesised netlist has flops for
bits 0 to 7 of the queue's A and only for bits 3 to 7 of its K. The RTL's two registers of
a pair can start from different random values, which fits the four bits found. Storing A
alone and adding 24 after the queue would leave no such pair; the item stays open until
the RTL is changed so and compared again.

Repair on global-route parasitics
---------------------------------

As a trial outside the flow, the global-routing database was read again with both
corners, the route stage's layers and reserve, and parasitics from global routing, then
repaired on 8 threads (``repair_design``, then ``repair_timing -setup``), without routing
the changed nets again:

.. code-block:: text

   before          tns max -378151.28   wns max -448.96
   [INFO RSZ-0034] Found 1110 slew violations.
   [INFO RSZ-0038] Inserted 2037 buffers in 1111 nets.
   repair_design   1416 s               tns max -247545.70   wns max -448.96
   repair_timing   1560 s               tns max -2274.85     wns max -64.40

Setup came to within 7% of the period in 50 minutes, so repair at global routing, which
run route-4 had skipped after 45 minutes without an end, is within reach of a stage on
this netlist.
