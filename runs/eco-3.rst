eco-3: the ECO stage on run route-17, by sizing, with the registers' masters kept
================================================================================

The ECO stage (``flow/eco.tcl``) on the routed database of run route-17 (RTL of commit
7a4d6db) and its extracted parasitics, then detailed routing, via-stack repair, Vt recovery,
fill and GDS, as ``make gds ECO_PASSES=1`` runs them. The repair ran on 8 threads, detailed
routing on 14.

What changed in the stage
-------------------------

Run eco-2 repaired slew, setup and hold on run route-17's extraction and routed clean, but
read -1,507.7 ps: the incremental global route had taken over 600 of the repaired nets, most
of them nets of the electrical repair's 648 slew buffers, round the congestion. The stage
now repairs setup and hold only, and the setup repair sizes, swaps Vt and swaps pins and
adds or removes no buffer:

- no ``repair_design``: the slew misses stay listed under the electrical item;
- ``repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
  -skip_buffering -skip_buffer_removal``: the 10 ps are for the new routes of the repaired
  nets. With buffering and buffer removal the repair stopped at its first move
  (``RSZ-0074 Failed to build tree from global routes for pin 'u_crc_check/_07242_/Y'``):
  the incremental router holds no global route of a net that keeps its detailed wires;
- the registers, clock gates and macros are held by ``set_dont_touch`` through the setup
  repair, so that no clock pin moves and no clock net is routed again (eco-2 took 44 to 52
  register masters up a size and routed their clock nets again);
- ``repair_timing -hold -hold_margin 3`` after the registers are released: with them held,
  hold repair stopped on ``RSZ-3009 insert_buffer failed on drvr_pin
  'u_llr_ingress/_3052_/Y'``.

The repair
----------

On the SPEF of run route-17 at SS and FF (``make build/flow/7_1_eco_grt.odb``, 8 threads):

.. code-block:: text

   before: wns max -158.46, tns max -23086.23, worst slack min -8.21
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 942 endpoints with setup violations.
       final |       0 |     699 |        0 |      0 |    60 |    +0.0% |   10.023 | ...
   [INFO RSZ-0051] Resized 699 instances: 213 up, 0 up match, 0 down, 486 VT
   [INFO RSZ-0043] Swapped pins on 60 instances.
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
       final |       0 |      52 |            0 |    +0.0% |   3.033 |   0.000 | u_read_crossbar/path_word[508]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 52 hold buffers.
   legalisation: 640 cells moved or placed, max displacement 2.5 um
   eco: 640 cells changed (381 of them in Vt alone), 216 nets with new terminals, 576 wires removed, 0 of them clock nets
   Design area 28247 um^2 61% utilization.
   eco: setup 159.8 ps after the incremental global route, -158.5 ps before the repair

Setup repair reached +10.0 ps by sizing alone, where run eco-2 needed the electrical
repair's buffers before it. The stage's test passed, but its figure (+159.8 ps) is not an
estimate of the route: the nets that keep their detailed wires have no global route, so on
global-routing parasitics they carry no wire at all. The test catches detours of the
rerouted nets, as in run eco-2, and says nothing more. The extraction after detailed routing
is the measure.

Detailed routing
----------------

``flow/detail_route.tcl`` from the stage's global-routing database, 14 threads, as ``make
gds`` runs it: no marker after 9 passes, in 1 h 51 min (run eco-2: 11 passes, 2 h 3 min), at
a peak of 46.1 GB with up to about 40 GB of swap beside it; the first pass found 34,094
markers (eco-2: 93,720) and took about 42 minutes.

.. code-block:: text

   markers after each pass: 34,094  3,809  2,135  241  32  16  15  15  0
   Total wire length = 2320576 um.          (run route-17: 2,320,606 um)
   Total number of vias = 3144062.
   [INFO DRT-0267] cpu time = 11:40:15, elapsed time = 01:50:55, memory = 37414.00 (MB), peak = 46060.39 (MB)
   via_stack_repair: 0 markers against a supply net

Timing of the route
-------------------

The Vt recovery stage's first report, on the route's own extraction (``make
build/flow/8_vt.odb``):

.. code-block:: text

   vt_recovery: setup at SS before, worst slack -47.4 ps, total negative slack -234.8 ps; margin 25.0 ps

Run route-17 read -158.4 ps and -23,086 ps on its own extraction. The two worst paths, timed
at SS on the same SPEF, end at the read crossbar's path words 247 and 179 (-47.4 and -43.3
ps); the other 13 are nine of path unit 7's flip-mask bits (-15.8 ps and less), three
more path words and path unit 2's ``llr4[2][4]`` (-8.0 ps), down to -2.5 ps. On the worst path an OR5x2 drives one load through 29.8 fF, and the OA211x2
behind it reads 204.4 ps with the wire: the route of a net between repaired cells is longer
than the repair's parasitics of the first route gave it, by more than the 10 ps margin.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                                454.0 ^ u_metric_sorter/pointer_origin[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        8   14.4  159.1   92.3  620.1 v u_metric_sorter/_14884_/Y (INVx1_ASAP7_75t_R)
       10   15.0   91.3  108.1  728.2 v u_pointer_table/_2508_/Y (BUFx2_ASAP7_75t_R)
        1   29.8  145.9   79.9 1165.5 v u_read_crossbar/_7442_/Y (OR5x2_ASAP7_75t_SL)
        1    0.8   34.0  204.4 1369.8 v u_read_crossbar/_7443_/Y (OA211x2_ASAP7_75t_SL)
                               1392.1 v u_read_crossbar/path_word[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -47.4   slack (VIOLATED)

Vt recovery
-----------

``flow/vt_recovery.tcl`` (``make build/flow/8_vt.odb``, then ``make vt`` for the reports),
margin 25 ps, with the metric loop, the read crossbar and the clone's copy cones kept
(46,418 cells) and 44,449 of 188,144 cells free to change:

.. code-block:: text

   vt_recovery: 37372 cells changed Vt; SLVT 29.6% to 13.1%, RVT 53.3% to 67.2% of 188144 cells
   leakage at TT, 0.7 V, 25 C: standard cells 613.4 uW before, 338.3 uW after (macros 1289.0 uW, typical-only view)
   vt_recovery: func setup at SS, worst slack -47.4 ps, total negative slack -230.1 ps   (new extraction)
   vt_recovery: func hold at SS, worst slack 14.9 ps; at FF, 2.8 ps
   vt_recovery: shift setup at SS, worst slack 666.2 ps; hold 20.0 ps at SS, 3.2 ps at FF

The stage's own summary on the SPEF of the route before it printed a total negative slack of
-2,173.0 ps after the recovery; on the recovered database's own extraction the total is
-230.1 ps (-234.8 ps before), so the recovery left the misses as they were. The Vt mix and
leakage come from a database that misses setup, which the requirements ask of a
timing-clean one.

A second pass
-------------

The misses are on routes of repaired nets, which the stage can repair again on this route's
own extraction. The same stage, run on this route in a folder of its own (``make
build/flow/eco_pass2/7_1_eco_grt.odb``, 8 threads; the flow now runs it as a second pass
unless ``ECO_PASSES=1``):

.. code-block:: text

   [INFO RSZ-0094] Found 40 endpoints with setup violations.
       final |       0 |      15 |        0 |      0 |    13 |    +0.0% |   10.017 | ...
   [INFO RSZ-0051] Resized 15 instances: 5 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0043] Swapped pins on 13 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 16 cells changed (10 of them in Vt alone), 27 nets with new terminals, 576 wires removed, 0 of them clock nets

The 576 removed wires are mostly the scan-enable nets, which every pass routes again (see
the stage's comment). This pass has not been routed: a detailed route takes about two hours
here, and the sign-off run below came first. Run on 4 threads in a scratch folder, the
same pass gave the same figures.

Sign-off
--------

``signoff run signoff/pdec.toml -j 12 --record`` on the final database (Vt-recovered and
filled) and its GDS, with ``make -k -j4 own-checks`` beside it (``ECO_PASSES=1``, as the
flow then ran):

.. code-block:: text

   OPEN  rtl          4 of 6 items passed       3099 of 16399 registers, 94 of 1458 macro inputs (as route-17)
   OPEN  electrical   6 of 13 items passed      slew: 6335 pins over at SS, 332 at TT, 150 at FF; 19 scan ports unbuffered
   OPEN  slack        41 of 42 items passed     setup/func/SS: -0.047404 ns, 15 of 34206 endpoints, 0.2301 ns in all
   OPEN  clocks       13 of 16 items passed     port skew 52.466 ps at SS (at most 50.86); clock slew at TT 162.69 ps (at most 60)
   OPEN  goals        4 of 5 items passed       resumed decode 741 cycles (at most 660)
   PASS  drc, lvs, routing, grid, ir (0.96% VDD, 1.13% VSS), power (131.7 mW), placement, macros,
         parasitics, corners, sdc, constrained, exceptions, size, design, bench, structure,
         coverage, equiv, crossings, gatesim, mutants, lock
   SIGNOFF OPEN pdec (not signed off): 23 passed; open: rtl, slack, clocks, electrical, goals

Worst slacks from the sign-off's timing reports (func; shift meets setup by 666 ps and more):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - -47.4 (15 endpoints)
     - +14.9
   * - TT
     - +123.3
     - +9.7
   * - FF
     - +198.0
     - +2.8

Against run route-17 (no ECO stage): setup at SS from -158.4 ps on 770 endpoints to -47.4 ps
on 15, hold at FF from -8.2 ps to +2.8 ps, slew misses at SS from 6,473 to 6,335; wire
2,320,580 um against 2,320,610 um. The own checks give what route-17's gave: floorplan
(the two pin-side strips listed as open, 60% and 64%), scan, four-state, Vt (SLVT 13.1%,
RVT 67.2%), clocks (dclk flops 365 to 496 ps, SRAM clock pins 406 to 462 ps at SS) and
latency pass, and the views' read-back fails on its Liberty models (up to 90.2 ps
optimistic at SS), as listed.

Pictures: ``runs/route.png`` (``make picture-routed``) and ``runs/route_units.png``
(``flow/unit_map.tcl`` and ``flow/unit_picture.py`` on the final database).
