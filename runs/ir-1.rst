ir-1: power grid for the 2% static drop
=======================================

Run route-4 missed the IR limit at 3.40% on VDD and 3.09% on VSS (23.8 and 21.7 mV),
worst at the checkpoint memory. The sign-off adds 5 mW to each SRAM on top of its typical
view, which gives 5.43 mW with both clocks on ``dclk``, so each memory draws 14.9 mA. On
the route-4 grid that current reached the memory's M4 supply straps only through the two
core M5 straps of each net that crossed the macro (two-cut V4 and V5 arrays at each
crossing, up to 3.5 um of 0.096 um M4 strap), and then ran along 0.288 um M6 straps to an
M7 strap, of which none crossed the east memory column at the 21.6 um M7 pitch. The
checkpoint memory carries the same current as a stage memory on 18 VDD straps instead of
44. The logic, 37.6 mW of the 141.9 mW, was never the limit.

A candidate grid gives each memory its own grid (five M5 pairs of 0.216 um at 1.44 um
pitch over the middle of the macro, M6 at 2.7 um, two M7 pairs), joined to the core on
M8, and the core grid M5 at 2.7 um instead of 5.4 um, M6 narrowed from 0.288 to 0.16 um
and M7 at 10.8 um instead of 21.6 um. It is not in the flow: run route-9 routed it
globally together with a wire-length limit, and overflow rose from 1,059 to 2,231, so its
routing cost has to be measured alone first. The sign-off command's IR check has not run
on it.

Analysis
--------

The drop was read with OpenROAD's analyze_power_grid on the placed database of the flow
at commit d741b51 (171,968 cells and 10 SRAMs), copied from ``build/flow/4_place.odb``,
with the grid stored in it (the route-4 grid) and with each new grid rebuilt on the same
placement after ``pdngen -ripup``. OpenSTA's power at TT with a global activity of 0.08
gives 37.5 mW of logic. Each SRAM gets ``set_pdnsim_inst_power`` of 5 mW, which the
analysis adds to the typical view's 5.43 mW in its current map, as the sign-off adds
``macro_mw``. M8 and M9 get ``set_layer_rc -resistance 0.01``. To compare with route-4,
the route-4 floorplan was rebuilt from its ``flow/floorplan.tcl`` on the current netlist,
with the route-4 grid, a global placement and legalisation.

.. code-block:: text

   route-4 grid, route-4 floorplan, VDD then VSS
   Worstcase IR drop: 2.78e-02 V
   Percentage drop  : 3.98 %
   Worstcase IR drop: 2.71e-02 V
   Percentage drop  : 3.87 %

   current grid, current floorplan, VDD then VSS
   Worstcase IR drop: 9.35e-03 V
   Percentage drop  : 1.34 %
   Worstcase IR drop: 1.05e-02 V
   Percentage drop  : 1.50 %

.. list-table::
   :header-rows: 1

   * - grid, floorplan
     - worst VDD / VSS
     - checkpoint memory VDD / VSS
     - clock-gate clusters VDD / VSS
     - rest of the logic VDD / VSS
   * - route-4 sign-off (routed)
     - 3.40% / 3.09%
     - 3.40% / 3.09%
     - below 3.40% / 3.09%
     -
   * - route-4 grid, route-4 floorplan
     - 3.98% / 3.87%
     - 3.54% / 3.35%
     - 3.05% / 3.43%
     -
   * - route-4 grid, current floorplan
     - 4.31% / 4.53%
     - 4.31% / 4.53%
     - 1.71% / 2.47%
     - 1.19% / 1.04%
   * - current grid, current floorplan
     - 1.34% / 1.50%
     - 0.96% / 1.13%
     - 1.34% / 1.50%
     - 0.39% / 0.30%
   * - current grid, route-4 floorplan
     - 1.52% / 1.82%
     - 0.72% / 0.86%
     - 1.52% / 1.82%
     -

At the checkpoint memory the analysis reads 4% (VDD) and 8% (VSS) above the sign-off of
run route-4. Stage memory 6 reads 3.98% there, where the sign-off named the checkpoint
memory as worst. The clock-gate clusters (``ICGx1`` cells of over 50 uW, each driving a
whole gated clock before the trees) are worst on the candidate grid. They read 3.4% on the
route-4 grid, above what the sign-off found anywhere in the routed block, so the placed
analysis overstates them.

Making one level ideal shows where the drop comes from, at the checkpoint memory and at
the strongest clock gate (``u_crc_check/u_payload_gate/u_icg``, 0.28 mW), current
floorplan, VDD. The shares overlap.

.. list-table::
   :header-rows: 1

   * - level made ideal
     - checkpoint, route-4 grid (mV)
     - checkpoint, current grid (mV)
     - clock gate, route-4 grid (mV)
     - clock gate, current grid (mV)
   * - none
     - 30.1
     - 6.7
     - 12.0
     - 9.4
   * - M1 and M2 rails
     - 29.5
     - 6.7
     - 1.9
     - 0.7
   * - V1 to V3
     - 29.6
     - 6.7
     - 1.6
     - 0.7
   * - M4 and V4
     - 16.9
     - 4.7
     - 10.9
     - 8.6
   * - M5 and V5
     - 23.6
     - 6.0
     - 10.7
     - 8.3
   * - M6 and V6
     - 12.1
     - 4.9
     - 11.8
     - 8.9
   * - M7 and V7
     - 27.5
     - 4.9
     - 11.8
     - 9.2
   * - M8, V8 and M9
     - 28.6
     - 3.9
     - 11.9
     - 9.3

On the route-4 grid the memory's drop sits in its M4 straps and V4 (13 mV) and in M6 and
V6 (18 mV), with M5 and V5 next (7 mV). On the current grid no level holds more than
3 mV, and M8 and M9 hold the most, since the analysis feeds each M9 strap at its midpoint
only. The clock gate's drop is almost all on the rails between M5 straps and the M1 to M2
vias along them, where its 0.40 mA meets about 19 ohm.

Both new grids pass ``check_power_grid`` on both nets, and every V6, V7 and V8 array that
pdngen placed has a cut pitch of at least 0.078, 0.078 and 0.114 um. The core M5 straps
meet the 0.16 um M6 straps with 2 x 2 arrays of single V5 cuts (0.034 um apart, the
kit's default spacing). The cut-pitch count was seen to fail on a grid built without the
M6 to M7 ``-cut_pitch``, where pdngen placed V6 cuts at a 0.066 um pitch.

Alternative
-----------

Core M5 straps of 0.216 um (same pitch) halve the M2 to M5 via stacks' resistance and
took the clock-gate clusters to 1.04% / 1.14% (1.17% / 1.41% on the route-4 floorplan),
for 20.4% of the M5 tracks over the logic instead of 13.3% and 2.7% of M4 instead of
1.3%. It is left out because M4 is short of horizontal tracks and the clusters are within
the limit.

Not checked
-----------

The sign-off IR check needs a routed database and did not run on the candidate grid. The grid's
DRC is unchecked until a GDS is streamed (the new straps use the kit's wide power vias
for the 0.216 um M5, and M6 straps of 0.16 um). The analysis has no clock trees, so the
clock-gate figures are estimates. Its heatmaps per layer cannot be written without the
GUI, so the per-level shares come from runs with one level made ideal. Global routing
with the candidate grid ran only together with another change (run route-9).
