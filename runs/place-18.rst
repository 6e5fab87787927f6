place-18: the RTL after its area give-back
==========================================

The RTL of commit 50e59b7 (run bench-3): the overlapped schedule with the shared
partial-sum array, the path units' spare lane and the merge from the path units' codeword
registers, through synthesis, the zoned floorplan and placement on 8 threads, with the scan
chains stitched on the final global placement in clock-gate order (commit 9a57e5d).

.. code-block:: text

   floorplan: cell area 22890.2 um2, macro area 2762.1 um2
   floorplan: starting utilisation 55.8%
   zones: zone_results            25273 cells,  3992.1 um2 padded in  6882.9 um2 (58%)
   zones: zone_partial_sums       23379 cells,  4014.8 um2 padded in  6372.7 um2 (63%)
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -282.843 | ...
       final |       0 |    1793 |       71 |      1 |    38 |    +0.1% |   17.678 | ...
   Design area 26717 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - place-17 (1349405)
     - place-18 (50e59b7)
   * - synthesised cells, with the ten macros
     - 198,988
     - 174,866
   * - partial_sum_array in synthesis (um2)
     - 6,176
     - 3,169
   * - starting utilisation
     - 63.4%
     - 55.8%
   * - setup before repair, ideal clocks (ps)
     - -239.8
     - -282.8
   * - after repair (ps)
     - +50.0
     - +17.7 (22 endpoints inside the 50 ps margin)
   * - area after repair (um2)
     - 30,618 (67%)
     - 26,717 (58%)
   * - floorplan check at global placement
     - utilisation and one pin-side strip open
     - 61 passed

The floorplan check passes again, so its two open rows leave the pending list. The start is
still 1.8 points over the specification's 54%. Setup is met at placement, 32 ps short of
the margin that stands for global routing, on the sequencer's plan times and the path
units' select valid.
