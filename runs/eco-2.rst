eco-2: the ECO stage on run route-17, with the wires of untouched nets kept
==========================================================================

The ECO stage (``flow/eco.tcl``) on the routed database of run route-17 (RTL of commit
7a4d6db) and its extracted parasitics, then detailed routing, via-stack repair, Vt recovery,
fill and GDS, as ``make gds`` runs them. The repair ran on 8 threads, detailed routing on
14.

What changed in the stage
-------------------------

In run route-17 the stage removed the wires of every signal net (186,118) and its
incremental global route then read -2,202.7 ps on global-routing parasitics. The stage now
removes the wires only of the nets that its repair touched: the nets on a new, resized or
moved cell, the nets whose terminals changed, and the scan-enable nets (on which a route
that went on from kept wires found no access point in run route-16). A cell that changed
only its threshold voltage in place keeps the pin shapes of its master, so its nets keep
their wires.

The repair
----------

On the SPEF of run route-17 at SS and FF (``make build/flow/7_1_eco_grt.odb``, 8 threads):

.. code-block:: text

   before: wns max -158.46, tns max -23086.23, worst slack min -8.21
   [INFO RSZ-0034] Found 689 slew violations.
   [INFO RSZ-0039] Resized 196 instances.
   [INFO RSZ-0038] Inserted 648 buffers in 688 nets.
   [INFO RSZ-0094] Found 699 endpoints with setup violations.
   [INFO RSZ-0051] Resized 400 instances: 128 up, 0 up match, 0 down, 272 VT
       final WNS 0.156 ps
   [INFO RSZ-0034] Found 135 slew violations.        (second electrical repair)
   [INFO RSZ-0032] Inserted 23 hold buffers.         (hold from -8.206 ps to +0.305 ps)
   eco: 1207 cells changed (207 of them in Vt alone), 1331 nets with new terminals, 1962 wires removed, 44 of them clock nets
   Design area 28299 um^2 62% utilization.
   after the incremental global route: wns max -1308.55, tns max -271090.75, worst slack min -38.00

The parasitics after the incremental global route mix global routes of the rerouted nets
with nets that keep detailed wires, and the stage prints them without judging them. The
same database on placement parasitics (``estimate_parasitics -placement``, SS) read
``wns max 0.00``, so the repaired netlist was routed. The clock nets among the removed wires
are leaf nets of the dclk tree and the partial-sum array's gated clocks (52 in the
database, each with 5 to 17 flops), whose flops the setup repair took from SDFHx1 to
SDFHx2, a master with other pin shapes.

Detailed routing
----------------

``flow/detail_route.tcl`` from the stage's global-routing database, 14 threads, as ``make
gds`` runs it. The router did not route from the wires that the stage left: its first pass
took 37.1 minutes (run route-17, from no wires: 35.7) at a peak of 47.6 GB with up to 37 GB
of swap. It ended with no marker after 11 passes, in 2 hours 3 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 93,720
     - 37.1
   * - 1
     - 10,503
     - 45.9
   * - 2
     - 5,918
     - 17.3
   * - 3
     - 822
     - 8.6
   * - 4 to 9
     - 188, 61, 42, 41, 41, 1
     - 1.2 to 5.0 each
   * - 10
     - 0
     - under 1

Wire 2,412,032 um (run route-17: 2,320,606 um), 3,235,420 vias, no antenna violation. The
via-stack repair found no marker against a supply net and removed nothing.

Timing of the route
-------------------

The Vt recovery stage's first report, on the route's own extraction:

.. code-block:: text

   vt_recovery: setup at SS before, worst slack -1507.7 ps, total negative slack -477368.5 ps; margin 25.0 ps

make was stopped there, before any cell changed Vt; the database was not filled, streamed
or given to the sign-off command. The worst path, timed at SS on the same SPEF:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                                 459.4 ^ u_path_unit[6].u_unit/llr2[0][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5   11.2  113.9  113.1  572.5 v u_path_unit[6].u_unit/llr2[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   11.4  107.0   84.5  657.1 ^ u_path_unit[6].u_unit/_11986_/Y (INVx2_ASAP7_75t_R)
        6  164.7  870.8  105.4  762.5 ^ load_slew9214/Y (BUFx2_ASAP7_75t_L)
        1    1.0  143.4 1918.6 2681.1 ^ u_path_unit[4].u_unit/_14009_/Y (AO22x1_ASAP7_75t_R)
                                2865.0 ^ u_path_unit[4].u_unit/g_llr8[4].lane[1]$_DFF_P_/D
                                -1507.7   slack (VIOLATED)

The electrical repair put the buffer ``load_slew9214`` on a net that the path units share,
and its six loads lie within a box of 58.9 um half perimeter, in path units 0, 1, 2, 4, 5
and 7. Routed, the buffer drives 164.7 fF. ``make guide-detour`` (``flow/guide_detour.tcl``,
a report of global-routing guides against each net's half perimeter) gives its reason:

.. code-block:: text

   make guide-detour DB=<this route>
   guide_detour: net9214                7 pins, half perimeter    58.9 um, guides  1318.4 um
   guide_detour: net9212                7 pins, half perimeter    60.6 um, guides  1138.3 um
   guide_detour: net9213                7 pins, half perimeter    56.3 um, guides  1126.3 um
   guide_detour: net9273                9 pins, half perimeter    58.6 um, guides  1080.2 um
   guide_detour: u_partial_sum_array/net9091  5 pins, half perimeter 82.4 um, guides 1000.4 um
   note  guide_detour: 940 of 186792 nets with guides over 3 x their half perimeter + 20 um

   make guide-detour              (run route-17's global-routing database)
   guide_detour: net8700                2 pins, half perimeter   158.8 um, guides   522.7 um
   guide_detour: u_partial_sum_array/_09547_  10 pins, half perimeter 131.0 um, guides 440.7 um
   note  guide_detour: 312 of 186118 nets with guides over 3 x their half perimeter + 20 um

The incremental global route took over 600 of the nets that it routed again round the
congestion, many of them a millimetre or more on a die of 277 x 173 um, and the detailed
router follows the guides. So the global-routing parasitics that the stage printed
(-1,308.6 ps) were the true warning, and the placement estimate (met) was not: it does not
see the guides. The stage now compares setup on its global-routing parasitics with setup
on the route before the repair and stops, leaving its database unrouted, when the first is
worse.

In the first global route, 312 nets are over the same bound. Among them are nets of the CRC
check (``u_crc_check/_01750_``: 92.4 um of half perimeter, 347.7 um of guides), the unit of
run route-17's worst setup path.

The stage with that test, run again on the same route (``make build/flow/7_1_eco_grt.odb``,
8 threads), repeated the repair and the global route exactly and stopped:

.. code-block:: text

   eco: 1207 cells changed (207 of them in Vt alone), 1331 nets with new terminals, 1962 wires removed, 44 of them clock nets
   Error: eco.tcl, 151 eco: setup -1308.6 ps after the incremental global route, -158.5 ps on the route before the repair; the database is not routed (7_1_eco_grt_rejected.odb)
   make: *** [Makefile:94: build/flow/7_1_eco_grt.odb] Error 1

Global routing beside kept wires
--------------------------------

The same repair followed by a full ``global_route -allow_congestion`` in place of the
incremental end (a scratch copy of the stage, 4 threads) routed only the nets without
wires: 280,899 um in all, no overflow, and -2,439.0 ps on its parasitics (``wns max
-2438.96``). The global router appears to take the detailed wires that the stage keeps as
used room and to find little room beside them, which would explain the incremental route's
detours too; this was not traced further.

A second scratch copy removed the wires of every signal net after the repair, kept the
clock wires, and ran a full ``global_route -allow_congestion`` with the router's default
of 50 congestion iterations (the flow's global-routing stage gives it 8). It was still in
them, at iteration 25, after about 80 minutes, and was stopped so that the work could land;
it gave no figure.
