place-3: placement of the frozen RTL
====================================

The RTL of commit a842c5e, which is the frozen RTL of commit 146986e, went through
``make place`` on 4 threads: ORFS synthesis at the slow corner, floorplan, power grid,
scan flop swap, placement and repair_design, with ideal clocks and no repair_timing. It
answers the two worst path classes of run place-2:

- The metric sorter keeps the selected penalties of a leaf's next fork in its own
  registers, so that cycle B of the metric loop ends inside the sorter, without the wire to
  the path units and their penalty multiplexer. The loop's registers have no enables, and
  no high-fanout select is left in the loop.
- The path units register the f/g operands of register steps a cycle ahead, so that they
  meet the crossbar word in one OR gate, and ``fg_unit`` computes both ``b + a`` and
  ``b - a`` so that the late partial-sum bit only selects the result. Stage, size and kind
  decodes are registered, and the sequencer's ``metric_init`` comes from a register.

Every cycle count is unchanged, so the reference model and the vectors are as before. Each
moved timing point has an assertion that compares the registered value with the one it
replaces, and the new ``fg_unit`` was proved equal to the old one by a SAT check over
inputs from -127 to 127.

.. code-block:: text

   floorplan: cell area 22058.6 um2, macro area 2762.1 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 277.182 172.800 ) um
   place: 17122 flops swapped for scan flops
   Design area 25834 um^2 56% utilization.
   tns max -17836.47
   wns max -202.63

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - WNS (ps)
     - -220
     - -203
   * - TNS (ns)
     - -67.5
     - -17.8
   * - failing endpoints
     - 1,261
     - 368
   * - logic cells (sign-off size check)
     - 145,913
     - 145,714

The worst endpoints are now spread over several groups, each mostly wire and buffer delay
of a high-fanout control rather than logic depth:

.. code-block:: text

   u_partial_sum_array/beta_word[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  937.64 1140.27 -202.63 (VIOLATED)
   u_path_unit[6].u_unit/least_magnitude[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  963.28 1111.08 -147.80 (VIOLATED)
   u_path_unit[7].u_unit/decided[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  954.64 1087.86 -133.22 (VIOLATED)
   u_metric_sorter/beaten[0][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  961.42 1091.48 -130.06 (VIOLATED)

The partial-sum array's g-step read fans its slot decode out through a buffer chain.
Registering its 126-word one-hot select removed the path in a trial, but cost about 4,500
cells, and was left out. The path units' sort takes ``node_stage`` straight from the
sequencer. Run route-1 showed that repair after the clock tree takes the earlier
placement from -304 ps to -38 ps, so these groups are left to the flow's repair.

The placed WNS is not within the aim of about -50 ps. The bench passes with unchanged
cycle figures. A mutant run on commit 960d9ac, before the last change, caught 28 of 30 (all)
and 17 of 20 (control). The new survivor in ``fg_unit`` forces a bit that, as argued from the
RTL and not proved, does not change the saturation compare.
