route-6: the memory columns through the clock trees and global routing
=====================================================================

Commit db8a78e (the frozen RTL with K = A + 24 formed after the descriptor queue) was
synthesised, placed on the memory columns of run place-13 and taken through the clock-tree
and global-routing stages on 8 threads (``make grt``), with repair on global-route
parasitics now a part of the global-routing stage. The RTL comparison and the size check
of the sign-off command ran on the floorplan and clock-tree databases (``signoff run
signoff/pdec.toml --only rtl`` and ``--only size``, with the folder of files pointed at a
copy). Detailed routing was not started.

Synthesis and placement
-----------------------

In a clean clone of commit db8a78e, ``.ci/run`` passed in 53 minutes (the flow ran beside
it), with:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 78 s
   PASS  coverage     9 of 9 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 457 s

The flow's own build of the same commit gave:

.. code-block:: text

   PASS  size         2 of 2 items passed, 71 s
   figures: synth_cells=1.6398e+05 logic_cells=1.4661e+05 registers=17209
   floorplan: cell area 22203.8 um2, macro area 2762.1 um2
   floorplan: starting utilisation 54.3%
   place: 17241 flops swapped for scan flops
   Design area 25802 um^2 56% utilization.
   tns max 0.00
   wns max 0.00

The change removed 32 queue flops and added two small adders, yet the cell count moved from
145,320 to 146,610, within the noise of about 500 cells per module from one synthesis to
the next (run synth-3). The outline of the freeze is kept, at 54.3% starting utilisation.

Clock trees
-----------

.. code-block:: text

   before repair   tns max -2026.38   wns max -196.48   worst slack min -84.24
   [INFO RSZ-0046] Found 3220 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5867 hold buffers.
   Design area 26727 um^2 58% utilization.
   after repair    tns max 0.00       wns max 0.00      worst slack min 1.55

Setup and hold are met on placement parasitics after the tree, with 5,867 hold buffers
(5,825 on run place-13's column placement, 5,619 on the memory rows of run route-5).

RTL comparison
--------------

.. code-block:: text

   synthesised netlist (floorplan database)
   FAIL  rtl          7 of 8 items passed, 1256 s
           fail pending/*: nothing fails under the pending row pdec:rtl: remove the row
   clock-tree netlist
   FAIL  rtl          7 of 8 items passed, 1120 s
           fail pending/*: nothing fails under the pending row pdec:rtl: remove the row
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 2 of 53778 compare points rest on 20000 random cycles (u_infoset_gen.remaining_first[8], u_infoset_gen.remaining_second[8])

The random simulation that found four differing K bits on route-5's netlist now passes,
and the only failure left is the rule that a pending row under which nothing fails must
go, so the row is removed. The routed netlist of this RTL has not been compared yet.

Global routing
--------------

Eight congestion passes, 34 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              952582        741856           77.88%             4 /  0 / 3144
   M3             1558819       1033132           66.28%             2 /  1 / 99
   M4             1197346        910180           76.02%             4 /  0 / 3794
   M5             1181871        675523           57.16%             2 /  1 / 110
   M6              777831        505656           65.01%             3 /  0 / 1740
   M7              832055        234600           28.20%             1 /  1 / 44
   Total          6500504       4100947           63.09%            16 /  3 / 8931
   [INFO GRT-0018] Total wirelength: 2835157 um
   tns max -339197.16
   wns max -823.23
   worst slack min -131.94

With the clock trees and hold buffers routed, the columns leave 8,931 overflow against the
14,666 of the memory rows (run route-5), and the worst square holds 942 in place of 2,519.
Binned over 20 um squares (8,717 in the report), two thirds of it lies in the band west of
the east column (x 200 to 240 um), where the stage memories 2, 3, 6 and 7, the checkpoint
memory and the east result pins meet the information-bit store and the CRC check, and the
rest over the partial-sum array (x 140 to 220 um, y 100 to 160 um):

.. code-block:: text

    160      0     0     0     0     0     0     1   108    92    60   115     5     0
    140      0     0     0     0     0     0     1    91    95   143   121    11     0
    120      0     0     0     0     0     0    15   250   213   472   580    50     1
    100      0     0     0     0     0     2    28   197   169   379   942   178     5
     80      0     0     0     0     0     0     5     9     2    73   385   160     9
     60      0     0     0     0     3     6     1     0     0    11   216   234     7
     40      0     0     0     2    42    73    10     0     0    22   532   525    18
     20      0     0     0     0    41   111     5     0     0     3   399   495    29
      0      0     0     0     0    21    58     2     0     0     0   377   482    25
              0    20    40    60    80   100   120   140   160   180   200   220   240

Before repair, setup on global-route parasitics is 823 ps short (route-5: 449 ps), as the
placement estimate does not see the detours of that band.

Repair on global-route parasitics
---------------------------------

The stage now repairs on global-route parasitics (``repair_design``, then setup and hold
repair) and routes the changed nets again after legalising them:

.. code-block:: text

   repair_design   [INFO RSZ-0034] Found 797 slew violations.
                   [INFO RSZ-0039] Resized 305 instances.
                   [INFO RSZ-0038] Inserted 1486 buffers in 797 nets.
   incremental global routing after it: about 30 minutes
   repair_timing   [INFO RSZ-0094] Found 1254 endpoints with setup violations.
                   iteration 0: WNS -962.403 ps, TNS -295659.3 ps, worst endpoint
                   u_read_crossbar/path_word[40]

Setup repair had only started when this record was written, so the stage's final slack,
hold and overflow are not known yet. The incremental routing after ``repair_design`` took
as long as the eight passes themselves, because the nets around the overflow in the east
band are routed again. The worst endpoint after ``repair_design`` is a read-crossbar
register fed from the stage memories, whose read data crosses that band.

Trial: the CUGR router
----------------------

``global_route -use_cugr`` on the placed database without clocks (4 threads, 3 minutes)
reported a total wire overflow of 423,469 and 111,970 nets with overflow after its maze
stage, against 5,553 overflow of the default router in eight passes (run place-13). It is
not used.

Next
----

The overflow left in the east band and over the partial-sum array is still too much for
the detailed router to finish clean. Counted over the congestion report's entries in the
band (x 200 to 240 um), the nets named most often belong to the partial-sum array (39,246
mentions), the information-bit store (25,376), the path bits between them (13,334) and the
CRC check (8,389), with the stage read data (4,241) well behind. This suggests that the
array, the store and the CRC check are placed against the east column (their positions
were not measured in this run), and spreading them away from it is the next floorplan
change to judge at global routing.
