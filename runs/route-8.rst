route-8: read crossbar zone and a wire-length limit
===================================================

Run route-7 ended its repair at -225 ps on global-route parasitics, on the stage memories'
read data, which ran unbuffered from the east column to the read crossbar by the west
column. This run (RTL of commit db8a78e, flow of commit 4c466f9, 8 threads) added a
placement zone that holds the crossbar midway between the two columns' pin edges (36 x
36 um at 60% fill) and electrical repair of every wire over 80 um
(``repair_design -max_wire_length 80``) in placement, after the clock trees and at global
routing. It was stopped in the repair at global routing, once the overflow was known.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - buffers of placement's electrical repair
     - 2,693
     - 7,069
   * - area after the clock trees (um2)
     - 26,731 (58%)
     - 27,668 (60%)
   * - setup after the clock trees, before repair (ps)
     - -110.8
     - -59.3
   * - global-route overflow, with clocks
     - 1,059
     - 8,454
   * - wire (um)
     - 2,755,145
     - 2,939,541
   * - setup on global-route parasitics, before repair (ps)
     - -407.3
     - -533.7

The overflow gathers at the crossbar's zone (up to 709 in a 20 um square at x 120 to
140 um, y 80 to 100 um), where 512 read wires enter and 512 crossbar outputs leave, and
in the partial-sum array, whose nets the overflowed squares name 96,715 times against
8,243 in run route-7: the wire-length limit buffered the array's wide select nets, and the
buffers crowd it.

.. code-block:: text

    120     0     0     0     0     0     0    46   492   470   234   322    25     0     0
    100     0     0     0     0     0     1   305   666   251   191   256    26     0     0
     80     0     0     0     0     0     4   709   496     1    50    63    14     0     0
     60     0     5   152   133    87    20   126    16     0    17    37    39     0     0
             0    20    40    60    80   100   120   140   160   180   200   220   240

Both changes are withdrawn; the flow is that of run route-7 again. The read buses need
buffers of their own at the SRAM outputs rather than a global limit, with the crossbar
where global placement puts it.
