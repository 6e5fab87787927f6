route-11: the core M5 straps back at 5.4 um
===========================================

The flow of run route-10 (memory outputs buffered at their pins, setup margins of 50 ps at
placement and 30 ps after the clock trees) with the core M5 straps back at 5.4 um pitch,
and the memory grids, 0.16 um M6 straps and 10.8 um M7 pitch kept. Same netlist as
route-9 and route-10 (RTL of commit db8a78e with the derate matcher change of commit
4c466f9), pdn to global routing on 6 threads, detailed routing on 8.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-10
     - route-11
   * - placement, area after repair (um2)
     - 25,833 (56%)
     - 26,128 (57%)
     - 26,055 (57%)
   * - clock trees, after repair (um2)
     - 26,731 (58%)
     - 27,019 (59%)
     - 26,931 (59%)
   * - hold buffers after the trees
     - 5,427
     - 5,335
     - 5,116
   * - global-route overflow, with clocks
     - 1,059 (M2 255, M4 584, M6 197)
     - 2,061 (M2 452, M4 1,169, M6 326)
     - 871 (M2 205, M4 461, M6 178)
   * - setup on global-route parasitics, before repair (ps)
     - -407.3
     - -415.0
     - -226.9
   * - after setup repair (ps)
     - -75.1
     - -
     - -1.7
   * - after hold repair and the incremental reroute (ps)
     - -225.4
     - -
     - -55.0 (TNS -2.7 ns), hold -11.9
   * - area at the end of global routing (um2)
     - 27,214 (59%)
     - -
     - 27,350 (59%)

With its pins buffered, the east memories' read data no longer crosses the core on the
macro's drive, and the incremental reroute after repair costs 53 ps instead of 150. The
worst path left runs from the metric sorter's clone selects into the partial-sum array,
through select trees that global routing lengthened, with the array's gated clock 45 ps
ahead of the sorter's:

.. code-block:: text

                      444.4  444.4   clock network delay (propagated)
     2    8.1   38.6   67.1  511.5 v u_metric_sorter/clone_select[27]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    10   50.2  144.3   96.4  917.7 v u_partial_sum_array/_41556_/Y (BUFx3_ASAP7_75t_SL)
     4    8.9   53.5  196.5 1114.3 v u_partial_sum_array/_41557_/Y (BUFx2_ASAP7_75t_SL)
                      399.2 1416.4   clock network delay (propagated)
                             -51.8   slack (VIOLATED)

The hold miss left (-11.9 ps at FF) is a scan link between path-unit flops whose clocks
arrive 67 ps apart. Run route-12 orders the chains by clock gate.

Setup at the end of global routing is 5.4% of the period, and the overflow is 871 before
the repair's reroute, which writes no congestion report. Detailed routing started from
this database on 8 threads, with up to 47 GB of memory, and was stopped after two passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 148262.
   [INFO DRT-0267] cpu time = 05:14:30, elapsed time = 00:46:34, memory = 45274.23 (MB), peak = 46970.17 (MB)
   [INFO DRT-0199]   Number of violations = 59975.
   [INFO DRT-0267] cpu time = 07:19:21, elapsed time = 01:16:26, memory = 40024.50 (MB), peak = 46970.17 (MB)

.. list-table::
   :header-rows: 1

   * - markers after pass
     - M1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5 to M7 with V5, V6
     - total
   * - first (route-4, rows: 231,932)
     - 456
     - 82,616
     - 628
     - 33,360
     - 2,288
     - 21,921
     - 1,387
     - 5,606
     - 148,262
   * - second
     - 273
     - 25,589
     - 216
     - 15,358
     - 1,723
     - 12,599
     - 1,147
     - 3,070
     - 59,975

End-of-line keep-out on M2 is the largest class in both passes (47,100, then 16,122),
then shorts and end-of-line rules on M2 to M4. The second pass took 76 minutes for a
factor of 2.5, so at that pace the route needs several hours more, and it was stopped.
The router wrote neither a database nor its marker map, since both come at its end, and
``flow/detail_route.tcl`` now writes the markers after every pass and the database after
at most 20 passes.

Most markers of both passes are M2 end-of-line keep-outs at cell pins, which more room on
M2 would ease. Global routing of this run's clock-tree database again, with 0.5 of M2
held back instead of 0.35 and the stage's other settings, ended at 4,584 overflow (M2
1,194, M4 2,308, M6 907): the horizontal layers cannot take the wire that M2 gives up, so
the reserve stays, and the next floorplan has to cut horizontal demand instead.
