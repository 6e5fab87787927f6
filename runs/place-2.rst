place-2: placement after the timing and area changes
====================================================

The RTL of commit 7e440cd (checkpoint and resume, area reductions, and the controls of
every unit registered from copies issued a cycle early) went through ``make place`` with
the flow of commit ef033de: ORFS synthesis at the slow corner, floorplan, power grid, scan
flop swap, global placement with pins and chains, port buffers, a second global placement
(routability-driven), repair_design, detailed placement. Timing is the func mode's SDC with
placement parasitics and ideal clocks. No repair_timing was run.

.. code-block:: text

   floorplan: cell area 21844.8 um2, macro area 2762.1 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 274.806 172.800 ) um
   place: 16310 flops swapped for scan flops
   Design area 25607 um^2 56% utilization.
   tns max -67513.82
   wns max -220.48

The sign-off command's size check on the synthesised netlist gives 145,913 logic cells
(163,837 in all, 16,314 registers) against the limit of 150,000.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - WNS (ps)
     - -599
     - -220
   * - TNS (ns)
     - -1,308
     - -67.5
   * - area (um2)
     - 25,097
     - 25,607

The controls from the sequencer no longer limit timing. Two paths remain, both inside the
list paths:

.. code-block:: text

   u_metric_sorter/beaten[1][127]/QN               115.5
   u_metric_sorter/_15067_/Y (XNOR2x2)             412.2    rank count
   u_metric_sorter/_16686_/Y (BUFx2)               843.4    select fan-out
   u_path_unit[0].u_unit/penalty_zero[7]/D        1171.8
   slack (VIOLATED)                                -220.5

   u_path_unit[2].u_unit/fg_stage[1]/QN            117.7
   u_path_unit[2].u_unit/g_fg[1].u_fg_unit/_438_  1002.3    f/g unit
   u_path_unit[2].u_unit/clone_state[13]/D        1174.3

The first is cycle B of the metric loop: the rank count of each candidate, the one-hot
select of the survivors, then their next penalties into the path units. The second is a
register step, where the f/g unit's output goes into the leaf registers through the clone
select. The next changes are to register the rank count's partial sums in cycle A, and to
give the register steps' f/g output its own register ahead of the clone select; neither
changes the two-cycle fork. The WNS is not yet within 5% of the period (-51 ps).
