place-17: the overlapped schedule's RTL meets placement
=======================================================

The RTL of commit 1349405 (the overlapped schedule of run bench-2 with its pipeline
registers: crossbar register, registered lookups, one-hot read owners, operation queue head
register, plan registers reset, lookahead register, the merge a cycle after its clone with
beta forwarding, and the information bits of a merge cycle registered) through synthesis,
the zoned floorplan and placement of the flow, on 6 threads. Run place-16 placed the same
schedule before those registers.

.. code-block:: text

   floorplan: cell area 26367.0 um2, macro area 2762.1 um2
   floorplan: starting utilisation 63.4%
   zones: zone_results            25940 cells,  4083.4 um2 padded in  7040.4 um2 (58%)
   zones: zone_partial_sums       45345 cells,  7825.9 um2 padded in 12422.1 um2 (63%)
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -239.768 | ...
       final |       0 |     666 |       38 |      0 |    29 |    +0.0% |   50.021 | ...
   Design area 30618 um^2 67% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - place-16 (abd73a9)
     - place-17 (1349405)
   * - synthesised cells, with the ten macros
     - 191,489
     - 198,988
   * - starting utilisation
     - 61.3%
     - 63.4%
   * - setup at SS before repair, ideal clocks (ps)
     - -
     - -239.8
   * - after repair, with the 50 ps margin (ps)
     - -267
     - +50.0 (0 endpoints below the margin)
   * - area after repair (um2)
     - 29,676 (65%)
     - 30,618 (67%)

Setup at SS is met at placement, with scan flops, clock gates, 5% OCV, 30 ps of
uncertainty and the 50 ps margin that stands for global routing. The paths that crossed
units in one cycle in run place-16 now start or end at the registers that the RTL added.

The area is the open item. The registers for the clock added 2.1 points to the 61.3% of
run place-16, so the design starts at 63.4% of the outline fixed at the freeze, against the
specification's 54%. At global placement the floorplan check reads 63.9% (taps and port
buffers included) and finds the 4 um strip on the pin side of stage memory 5 61% full,
against 60%. Both stand in signoff/pending. Hold, the clock trees and routing follow in run
route-13.
