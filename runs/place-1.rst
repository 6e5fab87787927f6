place-1: first placement at the slow corner
===========================================

The RTL of commit 1d8d377 (before the checkpoint and resume, with the then unused
checkpoint memory kept by an attribute) was synthesised by ORFS at the slow corner with
LVT, RVT and SLVT cells, and taken through the project's floorplan, power grid and
placement stages: scan flop swap, global placement, port buffers, repair_design,
detailed placement. Timing is the func mode's SDC with placement parasitics and ideal
clocks. No repair_timing was run.

.. code-block:: text

   Design area 25097 um^2 55% utilization.
   tns max -1308347.62
   wns max -599.14

The violations fall into three groups, counted by the start and end unit of each failing
endpoint:

.. code-block:: text

   u_tree_sequencer -> u_path_unit[*].u_unit     1634   -599.1
   u_tree_sequencer -> u_partial_sum_array       3144   -507.9
   u_tree_sequencer -> u_info_bit_store          1312   -500.4
   u_path_unit[*].u_unit -> u_metric_sorter       151   -126.1
   u_metric_sorter -> u_partial_sum_array           3    -10.1

The worst path starts at the sequencer's fork index, crosses a 400 ps buffer tree to all
eight path units, selects the next fork's penalty there, and passes through the metric
sorter's survivor select into the path unit's penalty register:

.. code-block:: text

   u_tree_sequencer/fork_index[0]$_SDFFE_PP0P_/QN       101.6
   load_slew1777/Y (BUFx16f)                            278.1
   u_path_unit[5].u_unit/_06475_/Y (BUFx3)              506.4
   u_path_unit[5].u_unit/_06681_/Y (AND2x2)            1046.0
   u_metric_sorter/_16258_/Y (AO21x1)                  1318.3
   u_path_unit[1].u_unit/penalty_zero_total[1]/D       1563.2
   slack (VIOLATED)                                    -599.1

The other groups have the same cause: single sequencer flops (merge enable, merge stage and
position, clone enable) drive thousands of flops in the partial-sum array, the
information-bit store and the path units through long buffer trees.

The fix is in the RTL. Each unit now registers its own copy of the controls it needs,
issued a cycle early by the sequencer so that the schedule does not move, and the next
fork's penalties are computed and registered a cycle ahead of the metric loop's select
cycle. Unplaced synthesis of that change moved the worst slack from -217 ps to +103 ps; the
placed figure is in the next run.

A timing-driven global placement of the same netlist was stopped after more than an hour in
its rebuffering step (Rebuffer::fullyRebuffer) without finishing. The placement stage now
runs routability-driven only, and repairs after global placement.
