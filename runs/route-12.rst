route-12: scan chains ordered by clock gate
===========================================

The flow of run route-11 with one change: within each half stripe, the scan chain keeps
the flops of one clock gate together, in order of the gate's mean height, so that fewer
scan links join flops behind different gates. On route-10's clock-tree database, 2,456
of the 2,560 scan links that needed hold buffers joined flops of different gates, and
none joined two flops of one leaf buffer. Same netlist as route-11, global placement to
global routing on 4 threads; stopped in the hold repair at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - placement, area after repair (um2)
     - 26,055 (57%)
     - 26,116 (57%)
   * - hold endpoints and buffers after the trees
     - 2,920 and 5,116
     - 881 and 2,018
   * - area after the trees (um2)
     - 26,931 (59%)
     - 26,745 (58%)
   * - global-route overflow, with clocks
     - 871
     - 712
   * - setup on global-route parasitics, before repair (ps)
     - -226.9
     - -629.7
   * - after setup repair (ps)
     - -1.7
     - -144.4

The hold buffers fall by 60%, but setup at global routing is worse by 140 ps after
repair. The worst path before repair is a select tree in the partial-sum array, a BUFx2
that global routing left with 101 fF:

.. code-block:: text

    10   29.8  125.1   64.0  711.9 v u_partial_sum_array/_40627_/Y (BUFx2_ASAP7_75t_SL)
    10  101.3  374.5   97.9  809.7 v u_partial_sum_array/_40628_/Y (BUFx2_ASAP7_75t_SL)
     1   13.2  558.1  870.5 1680.2 ^ u_partial_sum_array/_41263_/Y (OAI22x1_ASAP7_75t_SL)
                            -629.7   slack (VIOLATED)

Within the partial-sum array the flops of one gate are the bits of one path, which the
placement interleaves with the other seven paths. Ordered by gate, each half stripe
crosses the array once for each path, and global placement, which sees the scan nets,
then pulls a path's bits into vertical runs. One run cannot tell this from the ordinary
spread between placements, but the change is withdrawn, and the flow keeps the chains of
route-11. The run was stopped in its hold repair to free memory for the detailed routing
of route-11.
