route-7: placement zones through the clock trees and global routing
===================================================================

The flow of commit 1189bd8 (RTL of commit db8a78e, the placement zones of run place-14,
scan chains ending on their own flops) ran from synthesis to the end of the global-routing
stage on 8 threads, with the repair on global-route parasitics that run route-6 had not
finished. Detailed routing did not start, because setup on global-route parasitics was
still 225 ps short.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - area (um2)
     - note
   * - placement, after repair
     - 0
     - 0
     - -
     - 25,833 (56%)
     - 2,693 buffers in 1,214 nets
   * - clock trees, before repair
     - -110.8
     - -4.6
     - -77.4
     - -
     -
   * - clock trees, after repair
     - -1.5
     - -0.002
     - -0.1
     - 26,731 (58%)
     - 5,427 hold buffers
   * - global routing, before repair
     - -407.3
     - -102.9
     - -43.6
     - -
     - 1,059 overflow
   * - after setup and hold repair
     - -75.1
     - -
     - -3.8
     - -
     - 8 endpoints left
   * - after the incremental global routing
     - -225.4
     - -5.4
     - -3.8
     - 27,214 (59%)
     -

Global routing with clocks ends at 1,059 overflow (M2 255, M4 584, M6 197), against 8,931
in run route-6, with 2,755,145 um of wire in 13.5 minutes. No 20 um square holds more than
74; the most lie over the partial-sum array and the metric sorter:

.. code-block:: text

    160     0     0     0     0     0     0     0     0    10    17    26     0     0     0
    140     0     0     0     0     0     0     0     7    12    25    50     1     0     0
    120     0     0     0     0     0     0     7    30    22    26    74     6     0     0
    100     0     0     0     1     0     0    14    19     6    28    63     4     0     0
     80     0     0     0     1     1     0    12     2     0     7    10     2     0     0
     60     0     0     2    65     6     0    20     0     0     2     5    12     0     0
     40     0     0     5    46    51     3    45     3     0     0    12    28     0     0
     20     0     0     0     3    28     2    62     4     0     0     0     4     0     0
      0     0     0     0     0    11     2    53     1     0     0     0     0     0     0
             0    20    40    60    80   100   120   140   160   180   200   220   240

Before repair, the worst paths run from the metric sorter's clone selects into row 0 of
the partial-sum array, through the select trees that synthesis built of BUFx2 cells:

.. code-block:: text

     10   85.3  482.1  144.1 1045.7 ^ u_partial_sum_array/_56122_/Y (BUFx2_ASAP7_75t_SL)
     10   86.2  574.6  169.3 1214.9 ^ u_partial_sum_array/_56123_/Y (BUFx2_ASAP7_75t_L)
      1    0.7   49.8  501.2 1716.1 ^ u_partial_sum_array/_56290_/Y (OA22x2_ASAP7_75t_R)
                             -407.3   slack (VIOLATED)

Electrical repair (764 slew and 3 capacitance misses, 1,352 buffers, 292 cells resized)
and setup repair (756 resized, 184 buffers) took the worst slack to -75.1 ps, and hold
repair added 7 buffers. The incremental global routing that follows lost 150 ps again on
the stage memories' read data, whose 64-bit buses run unbuffered from the east column to
the read crossbar, which global placement had put by the west column (x 18 to 54 um):

.. code-block:: text

      8   90.9   46.8  239.8  759.8 v u_stage_memory[2].u_memory/u_sram/rdata_out[37] (fakeregfile_128x64)
      1    0.9   21.9  796.5 1556.3 v u_read_crossbar/_4390_/Y (AO222x2_ASAP7_75t_R)
                             -225.4   slack (VIOLATED)

Fix for the next run: a placement zone holds the read crossbar midway between the two
columns' pin edges, and electrical repair breaks every wire longer than 80 um
(``repair_design -max_wire_length``), in placement, after the clock trees and at global
routing.

On the clock-tree netlist of this run the sign-off command passed ``rtl`` (7 of 7, 2 of
53,778 compare points resting on 20,000 random cycles), ``equiv`` (6 of 6), ``structure``
(7 of 7), ``crossings`` (6 of 6) and ``size`` (2 of 2, 163,980 synthesised cells).

Not measured: the overflow after the incremental global routing, for which the tool
writes no congestion report; detailed routing, DRC and LVS.
