route-17: the RTL of bench-5 with a root buffer at the dclk pin and SRAM clock buffers hung by arrival, routed clean and through the sign-off run without the ECO stage
=======================================================================================================================================================================

The first layout of commit 7a4d6db (path selection by metric, information sets only for
valid candidates). Besides the RTL, two changes came from run eco-1, whose setup and hold
misses were traced to the routed clock: the clock-tree stage puts a BUFx16f at the dclk pin
(commit 1590ec8), and it sizes the SRAM clock buffers BUFx12f and hangs each from the
ungated tree net that brings its clock pins nearest the flops' mean arrival (commit
179ef65). Stages ran on 8 threads, detailed routing on 14.

Clock tree
----------

The root buffer was judged first on the clock-tree stage of the RTL before (SS, placement
estimate with M5 clock wires). Built into the tree, it made things worse:

.. list-table::
   :header-rows: 1

   * - tree, before the stage's repair
     - dclk clock pins, median and most (ps)
     - setup / hold (ps)
   * - as in run eco-1
     - 430, 493
     - -149.2 / -84.6
   * - root buffer before the tree
     - 470, 569
     - -172.5 / -85.1
   * - the platform's clock wire RC (51 ohm/um) for the tree
     - 428, 528
     - -153.8 / -84.6
   * - both
     - 492, 601
     - -163.3 / -107.5

Inserted after the tree on the repaired database of the same stage, it took the dclk pins
from 366-493 to 359-452 ps (median 430 to 389), setup from +27.3 to +30.4 ps and hold from
+9.1 to +15.1 ps, and with the platform's wire RC in the estimate from up to 538 to up to
512 ps. So the buffer goes in after the tree. On this RTL the first clock-tree stage (root buffer
only) started repair at -61.4 ps and ended at +30.2 / -2.1 ps, with dclk pins at 346 to
472 ps. The own clock report then put the SRAM clock pins at 367 to 492 ps against the
flops' 379 to 471 ps: BUFx4 buffers hung one level above the nearest leaf, and two of
them on the tree to the clock gates. With the SRAM buffers hung by arrival the stage
reports the SRAM pins at 396 to 441 ps against a flop mean of 406.5 ps in its own estimate,
and the tree stage ends at 0.0 ps setup (after repair from -80.0 ps) and -2.2 ps hold. The
own clock report on that database still fails at stage memories 2 and 7 (487 and 471 ps
against flops at 358 to 471 ps, its placement estimate).

Global routing
--------------

.. code-block:: text

   M2  73.21%  153       M5  54.22%   48
   M3  64.42%    3       M6  59.48%  120
   M4  70.04%  472       M7  27.26%    1
   Total overflow 797, wire 2,684,535 um (first global route, before repair)

   first round:  -302.1 ps before repair; 1,283 buffers on 750 slew nets; setup -> +0.03 ps;
                 26 hold buffers
   second round: 255 buffers on 159 slew nets; setup -119.8 -> +0.2 ps; hold met
   end of stage: setup -77.2 ps (TNS -0.24 ns), hold +1.1 ps; 28,238 um2, 61%

After the last legalisation and incremental route the worst path runs from the tree
sequencer's crc_start through the CRC check's window select (a BUFx2 on 51 fF) to the read
windows of the path rows, whose gated clock arrives 127 ps before the launch clock. Timing
was not within the 5% that the flow asks before detailed routing. Detailed routing was
started all the same, with four passes, because the ECO stage repairs on the routed
parasitics, as it did from run route-16 (-159.1 to -24.8 ps), and a detailed route takes
two hours.

Detailed routing
----------------

A first detailed route, ``make route`` with ``ROUTE_PASSES=4`` on 14 threads, was stopped
at the start of its pass 2, after 137,542 markers in pass 0 (32 min 42 s, peak 47.8 GB and
15 GB of swap) and 50,864 in pass 1 (59 min 23 s), so that the work could land between
runs; it left no database.

The route was then run again from the same global-routing database with the flow's
default of 20 passes (``flow/detail_route.tcl`` as ``make route`` runs it, 14 threads, the
earlier passes repeated exactly). It ended after 14 passes with no marker, in 3 hours 20
minutes, at a peak of 47.8 GB with up to 38 GB of swap in use:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 137,542
     - 35.7
   * - 1
     - 50,864
     - 56.3
   * - 2
     - 50,701
     - 54.8
   * - 3
     - 4,373
     - 34.1
   * - 4
     - 812
     - 6.1
   * - 5 to 9
     - 228, 63, 47, 38, 38
     - 1.2 to 1.9 each
   * - 10 to 13
     - 20, 8, 8, 0
     - under 1 each, and 3.6 for the last with its post-processing

Wire 2,320,606 um, 3,139,151 vias, and check_antennas found no net or pin violation.
The via-stack repair found no marker against a supply net and removed nothing.

The ECO stage was left out (``make eco ROUTED=7_route``): its new route of the repaired
netlist takes as long again, and the session's time went to the sign-off of this route.

Timing of the routed database
-----------------------------

The Vt recovery stage times the via-repaired route (``7_1_eco.odb``, the name that the
flow gives the repaired route) on its own extraction before it changes anything:

.. code-block:: text

   vt_recovery: setup at SS before, worst slack -158.5 ps, total negative slack -23085.3 ps; margin 25.0 ps

``make check-clocks`` on the same database and its SPEF, the first run of the own clock
report on extracted parasitics:

.. code-block:: text

   insertion delay at SS (0.63 V, 100 C), extracted parasitics from 7_1_eco.spef, no derates, in ps: min mean max
   dclk     flops:  16082 pins    364.9    416.5    495.5
   dclk     SRAMs:     20 pins    406.4    435.9    462.8
   cfg_clk  flops:    257 pins    162.4    165.4    169.2
   PASS  clock_report: dclk flops 365/417/496 ps, SRAM clock pins 406/436/463 ps; cfg_clk flops 162/165/169 ps

So the routed clock now arrives where the clock-tree stage put it (346 to 472 ps on its M5
estimate, 358 to 471 ps in the own report on placement parasitics), against 522 to 762 ps
in run eco-1. The root buffer and the clock wires on M4 to M7 account for it; the stage
memories 2 and 7, which the placement estimate put at or past the flops' latest, lie at 463
and 443 ps. Hold, which eco-1 missed by about 115 ps at every corner, is met at SS and TT.

The worst setup path is the one that global routing ended on:

.. code-block:: text

   461.7  u_tree_sequencer/crc_start$_SDFF_PP0_/CLK
   535.4  .../QN, then two BUFx12f wire buffers and an INVx1
   866.6  u_crc_check/_07235_/Y (BUFx2, fanout 9)
   982.5  u_crc_check/_07362_/Y (BUFx2, fanout 10, 25.1 fF, slew 198 ps)
  1074.7  u_crc_check/_07363_/Y (BUFx2, fanout 10, 58.0 fF, slew 330 ps)
  1374.3  u_crc_check/_07364_/Y (AO22x1, 299.6 ps on that slew)
  1451.2  u_crc_check/g_path[7].window[5]$_DFF_P_/D
  capture clock 339.1 ps; required 1292.8 ps; slack -158.5 ps

The window select fans out to every path's read window through a chain of BUFx2 cells,
whose last one is over the 320 ps slew limit, and the read windows sit behind a clock gate
whose clock arrives 123 ps before the launch clock. The global-routing stage had left this
path at -77.2 ps after its last legalisation, with no repair after it. The ECO stage's
electrical and setup repair on the extracted parasitics is the step that this route
leaves out.

The ECO stage's repair, and its global route
--------------------------------------------

``make picture-routed``, run without ``ROUTED=7_route``, reached the ECO stage through its
dependency on the final database and ran ``flow/eco.tcl`` on this route, beside the
sign-off below; make was stopped before its detailed routing, and the final database of
the sign-off was not touched. The stage's figures, on the route's SPEF at SS and FF:

.. code-block:: text

   before: wns max -158.46, tns max -23086.23, worst slack min -8.21
   [INFO RSZ-0038] Inserted 648 buffers in 688 nets.        (electrical repair)
       final |       0 |     400 |        0 |      3 |    25 |    +0.0% |    0.156 |    -5940.0 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 400 instances: 128 up, 0 up match, 0 down, 272 VT
   [INFO RSZ-0034] Found 135 slew violations.               (second electrical repair)
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: 1207 cells changed, 186118 wires removed
   after the incremental global route:
   Design area 28299 um^2 62% utilization.
   wns max -2202.68, tns max -408970.53, worst slack min -38.00

So the repair meets setup (+0.16 ps) and hold on the routed parasitics, but the parasitics
of the stage's incremental global route (``global_route -end_incremental``, from commit
1590ec8, its first run on this design) read -2,202.7 ps, worst into the path units' LLR
lane registers. On a small routed stand-in the same sequence (incremental start, a repair,
wires removed, incremental end, detailed route) rerouted only the changed nets and routed
clean, so the cause lies in this design's run and is not found yet. The stage's global-
routing database was not routed.

Sign-off
--------

``signoff run signoff/pdec.toml -j 12 --record`` on the final database (Vt-recovered and
filled) and its GDS, beside ``make -k -j4 own-checks ROUTED=7_route``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench (16 of 16), structure, coverage, equivalence, gate simulation (24 of 24), mutants, crossings
     - pass; the mutants' three survivors are those of run bench-5
   * - DRC, LVS
     - pass (1,271 s and 1,566 s); the deck ran on 101 of the die's 504 windows
   * - grid, IR
     - pass; 0.96% on VDD, 1.13% on VSS, as in run eco-1
   * - routing
     - pass (7,456 s)
   * - placement, macros, corners, parasitics, SDC, constrained, exceptions, power
     - pass; 131.71 mW on the bench's workload (SRAMs as their views and the assumed 5 mW
       each)
   * - goals, 4 of 5
     - the resumed decode, 741 cycles against 660, as in run bench-2
   * - slack, 39 of 42
     - setup at SS -158.4 ps in both modes (770 of 34,206 endpoints, TNS -23.1 ns), met at
       TT and FF; hold met at SS and TT, -8.2 ps at FF in both modes (16 endpoints, worst
       path unit 7's prepare_stage to node_stage)
   * - clocks, 13 of 16
     - skew at the dclk port registers 52.5 ps at SS against 50.9 ps (28 of 341 over),
       met at TT and FF; clock slew at TT up to 162.8 ps on 43 path-unit clock pins
       against 60 ps
   * - electrical, 6 of 13
     - 6,473 pins over slew at SS, 353 at TT, 162 at FF (worst 769 ps on partial-sum
       array gates at SS); 19 scan ports meet logic with no buffer
   * - rtl, 4 of 6
     - 3,099 of 16,399 registers and 94 of 1,458 macro inputs differ, behind the 303 RTL
       and 170 netlist registers of renamed arrays that have no partner

The run's last line, with the figures that ``--record`` wrote to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN pdec (not signed off): 23 passed; open: rtl, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same database:

.. code-block:: text

   PASS  four_state/outputs: 0 unknown output bits in 868 dclk cycles after reset, 2 results, 2 register reads (res_data unknown while res_valid low in 500 cycles)
   PASS  latency_table: 4 listed figures equal the bench, 108 decoded candidates inside their rows, 71 invalid candidates at 43 and 44 cycles, 9 listed figures unchecked
   PASS  vt_leakage: SLVT 13.5% (at most 32%), RVT 67.0% (at least 35%), LVT 19.5% of 188092 cells; leakage 344.5 uW in cells, 1289.0 uW in macros
   PASS  scan/shift: 16 chains shift, lengths 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 1072 255
   PASS  clock_report: dclk flops 365/417/496 ps, SRAM clock pins 406/436/463 ps; cfg_clk flops 162/165/169 ps
   FAIL  views_readback: Liberty pdec_SS at SS: 425 ports, model slack at most 90.0 ps above the block's (limit 5.0)
   FAIL  views_readback: Liberty pdec_TT at TT: 425 ports, model slack at most 62.9 ps above the block's (limit 5.0)
   FAIL  views_readback: Liberty pdec_FF at FF: 425 ports, model slack at most 48.8 ps above the block's (limit 5.0)
   PASS  views_readback: pdec_func.sdc alone at SS: setup -158.4 ps (block -158.4), hold 10.2 ps (block 10.2)
   PASS  views_readback: pdec_shift.sdc alone at SS: setup 666.4 ps (block 666.4), hold 19.7 ps (block 19.7)
   note  outline/utilisation: 61.4% of the core is used by the final cells, fillers left out; not judged here, since the starting utilisation is judged on the global placement
   FAIL  pin_room/u_channel_buffer/u_sram: the strip on the pin side is 60% full
   FAIL  pin_room/u_stage_memory\[5\].u_memory/u_sram: the strip on the pin side is 64% full
   58 passed, 0 open, 2 failed

The two pin-side strips are now listed in ``signoff/pending``, and the floorplan check run
again on the final database reports them as open (58 passed, 2 open, 0 failed). The Vt
recovery stage's report step, on the recovered database extracted again, reads func hold
-8.2 ps and shift hold -1.9 ps at FF, and its mix and leakage before and after are:

.. code-block:: text

   vt_recovery: 36035 cells changed Vt; SLVT 29.4% to 13.5%, RVT 53.5% to 67.0% of 188092 cells
   leakage at TT, 0.7 V, 25 C: standard cells 609.9 uW (LVT 67.7, RVT 10.0, SLVT 532.3), macros 1289.0 uW (typical-only view)
   leakage at TT, 0.7 V, 25 C: standard cells 344.5 uW (LVT 70.4, RVT 12.5, SLVT 261.6), macros 1289.0 uW (typical-only view)

The stage kept 46,417 cells in the metric loop, the crossbar and the clone's copy cones
(25,868 cells of the copy cones, 11,683 of them SLVT), so it gives back less than in run
eco-1 (209.7 uW), and the database misses setup before and after it.

Timing-driven global placement, tried again
-------------------------------------------

``global_placement -timing_driven -routability_driven`` in place of the routability-driven
one of ``flow/global_place.tcl``, on this run's power-grid database, 3 threads, beside the
sign-off, with a 90-minute limit: its first timing-driven iteration (Nesterov iteration
302, overflow 0.635) finished its rebuffering of 158,120 pins (20,251 buffers removed,
7,936 inserted, cell area -4.9%, worst slack -5 ns on its estimate), and the limit stopped
it in the rebuffering of the second (iteration 411, overflow 0.195) at 142,200 of 158,120
pins. Earlier tries had not finished a first iteration in 90 minutes.
