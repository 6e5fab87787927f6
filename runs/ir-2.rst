ir-2: static drop with the core M5 straps at 5.4 um
==================================================

The flow's grid keeps the memory grids, the 0.16 um M6 straps and the 10.8 um M7 pitch of
run ir-1, and puts the core M5 straps back at 5.4 um pitch and 0.12 um width. At 2.7 um
they doubled the global-route overflow on M4 in run route-10 (1,169 against 584), because
each core M5 strap brings a via stack from M2 to M5 through M4 at every row. With the clock
trees built, the worst static drop is 0.96% on VDD and 1.13% on VSS (6.7 and 7.9 mV). Both
are at the checkpoint memory and match the 2.7 um grid to the tenth of a millivolt. No
logic cell reads more than 0.72% (0.76% with the placement's wire parasitics). The grid
meets the 2% limit with the calibration margin of run ir-1, so ``flow/pdn.tcl`` is left as
it is.

Before the trees, the placed database reads 2.98% / 2.23% at the clock gates, twice the
1.47% / 1.31% that the 2.7 um grid gives on the same placement. Placement puts the eight
clock gates of the partial-sum array together near (112, 94) um, away from their flops.
Each gate drives its whole gated clock there and draws 0.12 mW (0.28 mW for the CRC
payload gate). That current runs along the M1 and M2 rails to the nearest M5 strap, which
is up to 2.7 um away on this grid. With the rails made ideal the clusters fall to 0.17%.
After clock tree synthesis and repair each gate sits next to its flops (the gate of path 5
at the centre of its 511 flops, (187.6, 131.0) um), where it drives a few buffers and
draws 2.2 uW. The placed figure therefore describes a placement that the flow does not
keep.

Analysis
--------

The drop was read with the method of run ir-1. OpenROAD's analyze_power_grid runs with
OpenSTA power at TT and a global activity of 0.08, 5 mW of ``set_pdnsim_inst_power`` on
each SRAM, and ``set_layer_rc -resistance 0.01`` on M8 and M9. The databases are copies of
run route-11's placed database (173,301 instances) and of its database after clock tree
synthesis and timing repair (181,046 instances, clocks propagated). Both carry the grid
that the pdn stage built from the current ``flow/pdn.tcl``, and ``check_power_grid``
passed on both nets in that stage. The 2.7 um grid of run ir-1 was rebuilt on both
databases after ``pdngen -ripup``, and a grid with 0.216 um M5 straps at 5.4 um on the
placed one. OpenSTA
gives 106.0 mW on the clock tree database, of which 54.2 mW are the memories' typical
views and 16.5 mW the clock trees, against 92.0 mW and 2.4 mW of clock when placed.

.. code-block:: text

   clock tree database, flow grid, VDD then VSS
   Worstcase IR drop: 6.74e-03 V
   Percentage drop  : 0.96 %
   Worstcase IR drop: 7.92e-03 V
   Percentage drop  : 1.13 %

   placed database, flow grid, VDD then VSS
   Worstcase IR drop: 2.08e-02 V
   Percentage drop  : 2.98 %
   Worstcase IR drop: 1.56e-02 V
   Percentage drop  : 2.23 %

The clock-gate clusters are the cells within 6 um of the 18 clock gates that draw over
50 uW on the placed database, taken at each gate's position in the database read. The
channel buffer memory reads 0.53% / 0.61% in every row.

.. list-table::
   :header-rows: 1

   * - database, grid
     - worst VDD / VSS
     - checkpoint memory VDD / VSS
     - stage memories VDD / VSS
     - clock-gate clusters VDD / VSS
     - rest of the logic VDD / VSS
   * - clock trees, flow grid
     - 0.96% / 1.13%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 0.41% / 0.40%
     - 0.72% / 0.67%
   * - clock trees, flow grid, placement wire parasitics
     - 0.96% / 1.13%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 0.47% / 0.46%
     - 0.76% / 0.71%
   * - clock trees, M5 at 2.7 um (run ir-1)
     - 0.96% / 1.13%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 0.26% / 0.27%
     - 0.50% / 0.43%
   * - placed, flow grid
     - 2.98% / 2.23%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 2.98% / 2.23%
     - 0.51% / 0.68%
   * - placed, flow grid, M1 and M2 rails ideal
     - 0.96% / -
     - 0.96% / -
     - 0.76% / -
     - 0.17% / -
     - 0.17% / -
   * - placed, M5 at 2.7 um (run ir-1)
     - 1.47% / 1.31%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 1.47% / 1.31%
     - 0.29% / 0.40%
   * - placed, M5 of 0.216 um at 5.4 um
     - 2.51% / 1.89%
     - 0.96% / 1.13%
     - 0.76% / 0.69%
     - 2.51% / 1.89%
     - 0.46% / 0.56%

The memories do not depend on the core M5 pitch, since their current reaches M8 through
their own grids. The worst logic cells with the trees are the SRAM clock buffers at the
west edge of the east memory column (x = 265 um), next to the memory halo. Estimating the
placement's wire parasitics adds 11.4 mW, most of it in the clock trees (21.0 mW instead
of 16.5 mW), and moves the logic by 0.04 to 0.06 points. Run ir-1 found the analysis 4%
(VDD) and 8% (VSS) above the routed sign-off at the checkpoint memory, so the sign-off
should read about 1.05% on VSS there.

Alternatives
------------

The track shares below are the share of track length within one spacing of a grid shape,
over the logic between the memory columns, counted from the grid shapes as in run ir-1.

.. list-table::
   :header-rows: 1

   * - core M5 straps
     - M4 tracks
     - M5 tracks
     - M6 tracks
     - placed clusters VDD / VSS
   * - 0.12 um at 5.4 um (flow)
     - 0.6%
     - 6.2%
     - 9.6%
     - 2.98% / 2.23%
   * - 0.216 um at 5.4 um
     - 1.5%
     - 9.7%
     - 9.6%
     - 2.51% / 1.89%
   * - 0.12 um at 2.7 um (run route-10)
     - 1.3%
     - 13.3%
     - 9.6%
     - 1.47% / 1.31%
   * - 0.216 um at 2.7 um
     - 2.7%
     - 20.4%
     - 9.6%
     - not run

Wider straps at 5.4 um take more of M4 than the 2.7 um grid of run route-10, because
the 0.216 um straps land on the kit's wider via stacks. They gain only half a point at the
placed clusters, since the drop there is on the rails and not in the stacks. M5 straps
over the clock gates alone and more M6 or M7 were not tried, because the clusters are gone
once the trees are built and no drop at them sits above M5.

Not checked
-----------

The sign-off IR check needs a routed database and did not run on this grid. The
calibration of run ir-1 covers the checkpoint memory only. The clusters and the clock
trees have not been compared with a routed sign-off, and the analysis carries no routed
wire capacitance. The grid's DRC is unchecked until a GDS is streamed. Global routing of
this grid belongs to run route-11, whose result is not part of this record.
