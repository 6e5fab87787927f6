route-13: the overlapped schedule's RTL at 63.4% does not route
===============================================================

The RTL of commit 1349405 (run place-17) through the clock trees and global routing, on 8
threads. A first clock-tree stage failed to legalise after hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4537 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7844 hold buffers.
   Total Placement Failures:        204
   [ERROR DPL-0036] Detailed placement failed.

The 204 cells lay in the front end by the LLR pins and stage memory 5. Commit 9a57e5d
stitches the scan chains on the final global placement, ordered by clock gate within each
half stripe, so that a scan link rarely joins two gated branches of the tree, and lets the
legaliser reach 60 um after hold repair. Stitched before the full placement (run route-12)
the gate order had pulled flops away from their logic.

.. list-table::
   :header-rows: 1

   * - figure
     - first clock-tree stage
     - route-13
   * - setup at placement before repair, ideal clocks (ps)
     - -239.8
     - -354.6
   * - after repair, 50 ps margin (ps)
     - +50.0
     - +50.0
   * - setup after the trees, before repair (ps)
     - -141.8
     - -229.0
   * - hold endpoints, hold buffers
     - 4,537, 7,844
     - 1,331, 3,549
   * - after repair
     - legalisation failed
     - setup met at the 30 ps margin, hold +3.7 ps, skew 63.8 ps
   * - area (um2)
     - -
     - 31,540 (69%)

Global routing then ended far from routable, and the run was stopped in its repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              945555        860450           91.00%             8 /  1 / 47306
   M3             1558819       1264952           81.15%             2 /  5 / 2860
   M4             1197346       1078722           90.09%             8 /  1 / 42099
   M5             1171882        888279           75.80%             1 /  3 / 1773
   M6              813516        657790           80.86%             8 /  1 / 22282
   M7              777779        387236           49.79%             1 /  3 / 831
   Total          6464897       5137429           79.47%            28 / 14 / 117151
   wns max -333.39

Route-11 ended at 871 overflow with the previous RTL at 59% after its trees. At 69% the
horizontal layers are over 90% used, mostly over the partial-sum array in the north-east,
the centre, and the front end in the south-west, and setup on the routed estimate is -333
ps before repair (partial-sum block mask to the sums, stage memory 3 to the crossbar
register). The area is the cause, so the next RTL gives area back before any routing.
