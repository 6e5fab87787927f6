eco-4: the ECO stage's second pass, on run eco-3's route
========================================================

The flow as ``make gds`` runs it (``ECO_PASSES=2``): run eco-3's first pass of the ECO stage
on run route-17, then the same stage (``flow/eco.tcl``) on that pass's route and extraction
in ``build/flow/eco_pass2``, detailed routing, via-stack repair, Vt recovery, fill and GDS.
RTL of commit 7a4d6db. The repair and detailed routing ran on 14 threads.

The second pass
---------------

On the extraction of run eco-3's route (``make build/flow/eco_pass2/7_1_eco_route.odb
NUM_CORES=14``), the same figures as the 8-thread run in eco-3's record:

.. code-block:: text

   tns max -234.76
   wns max -47.40
   [INFO RSZ-0094] Found 40 endpoints with setup violations.
         67* |       0 |      15 |        0 |      0 |    12 |    +0.0% |  -39.818 | ...
       final |       0 |      15 |        0 |      0 |    13 |    +0.0% |   10.017 | ...
   [INFO RSZ-0051] Resized 15 instances: 5 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0043] Swapped pins on 13 instances.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 16 cells changed (10 of them in Vt alone), 27 nets with new terminals, 576 wires removed, 0 of them clock nets

Detailed routing ended with no marker after 8 passes in 1 h 8 min (eco-3's route: 9 passes,
1 h 51 min), at a peak of 47.5 GB with swap beside it:

.. code-block:: text

   markers after each pass: 17,118  1,682  565  9  5  4  4  0
   Total wire length = 2320559 um.          (run eco-3: 2,320,576 um)
   Total number of vias = 3143949.
   [INFO DRT-0267] cpu time = 07:28:00, elapsed time = 01:08:11, memory = 39356.06 (MB), peak = 47542.26 (MB)
   via_stack_repair: 0 markers against a supply net

A fresh checkout reran eco-3's via-stack repair and extraction before the pass, and with
them the pass's repair, because those two rules went by the date of their script. They
gave the same databases and the same repair. The Makefile now stamps them by content like
the other stages.

Why the repair's 10 ps did not hold
-----------------------------------

The Vt recovery stage's first report, on the route's own extraction:

.. code-block:: text

   vt_recovery: setup at SS before, worst slack -38.3 ps, total negative slack -103.0 ps; margin 25.0 ps

The repair's own table reads -39.8 ps after 67 moves and +10.0 ps at its end, after one
more pin swap. The worst path, from the tree sequencer's ``node_clone`` to the read
crossbar's ``path_word[247]``, timed on each extraction at SS:

.. code-block:: text

                                     eco-3 route    eco-4 route
   OR5x2 _7442_/Y load (fF)              29.8           29.8
   slew at OA211x2 _7443_ input (ps)    295.3 (C)      298.5 (B)
   OA211x2 _7443_ arc (ps)              113.6          106.9
   slack (ps)                           -39.8          -34.3

The pin swap on the OA211x2 gained 6.7 ps on the routed wires, where the repair counted
about 50. The repair's timing of a net that it has touched does not use that net's
extracted wire. Run again in a scratch folder on eco-4's own extraction, with placement
estimates made before the SPEF is read, it goes the same way (-38.3 ps to +10.0 ps after 2
resized cells and 12 pin swaps), while OpenSTA's own ``replace_cell`` on the same database
keeps the net's 29.8 fF. A third pass of the same stage would therefore chase the same
paths.

Four of the remaining misses have the same cause: in the read crossbar an OR5x2 collects
the eight paths' words and drives one OA211x2 at the register 78 to 92 um away.

.. code-block:: text

   distance  driver (OR5x2)          net                      worst path through it
   91.5 um   u_read_crossbar/_5917_  u_read_crossbar/_1962_   -38.3 ps, path_word[179]
   86.0 um   u_read_crossbar/_7442_  u_read_crossbar/_3271_   -34.3 ps, path_word[247]
   78.8 um   u_read_crossbar/_7511_  u_read_crossbar/_3331_   -10.2 ps, path_word[238]
   77.7 um   u_read_crossbar/_5586_  u_read_crossbar/_1664_    -7.7 ps, path_word[437]

Sizing cannot repair these, since OR5x2 is the largest OR5 in the kit, and the stage adds no
buffer: with buffering allowed, the repair stops on ``RSZ-0074 Failed to build tree from
global routes`` again, also with placement estimates made first.

Vt recovery
-----------

.. code-block:: text

   vt_recovery: 44454 of 188145 cells may change Vt, 46418 kept in the metric loop, the crossbar and the clone's copy cone, 2827 clock cells
   vt_recovery: 37420 cells changed Vt; SLVT 29.6% to 13.1%, RVT 53.3% to 67.2% of 188145 cells
   leakage at TT, 0.7 V, 25 C: standard cells 613.6 uW before, 338.2 uW after (macros 1289.0 uW, typical-only view)
   vt_recovery: func setup at SS, worst slack -38.0 ps, total negative slack -100.2 ps   (new extraction)
   vt_recovery: func hold at SS, worst slack 14.9 ps; at FF, 3.1 ps
   vt_recovery: shift setup at SS, worst slack 666.3 ps; hold 19.9 ps at SS, 3.2 ps at FF

The recovery left the misses as they were (-103.0 ps of total negative slack before it,
-100.2 ps after). The mix and leakage again come from a database that misses setup.

Sign-off
--------

``signoff run signoff/pdec.toml -j 12 --record`` on the final database (Vt-recovered and
filled) and its GDS, then ``make -k -j4 own-checks``:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed       3099 of 16399 registers, 94 of 1458 macro inputs (as eco-3)
   OPEN  electrical   6 of 13 items passed      slew: 6418 pins over at SS, 321 at TT, 150 at FF; 19 scan ports unbuffered
   OPEN  slack        41 of 42 items passed     setup/func/SS: -0.038011 ns, 8 of 34206 endpoints, 0.1002 ns in all
   OPEN  clocks       13 of 16 items passed     port skew 52.443 ps at SS (at most 50.86); clock slew at TT 162.69 ps (at most 60)
   OPEN  goals        4 of 5 items passed       resumed decode 741 cycles (at most 660)
   PASS  drc, lvs, routing, grid, ir (0.96% VDD, 1.13% VSS), power (131.7 mW), placement, macros,
         parasitics, corners, sdc, constrained, exceptions, size, design, bench, structure,
         coverage, equiv, crossings, gatesim, mutants, lock
   SIGNOFF OPEN pdec (not signed off): 23 passed; open: rtl, slack, clocks, electrical, goals

The eight setup misses at SS:

.. code-block:: text

   -38.0 ps  u_read_crossbar/path_word[179]          from u_tree_sequencer/node_clone
   -34.0 ps  u_read_crossbar/path_word[247]          from u_tree_sequencer/node_clone
   -10.2 ps  u_path_unit[2].u_unit/llr4[2][4]        from u_read_crossbar/path_word[144]
    -9.9 ps  u_read_crossbar/path_word[238]          from u_tree_sequencer/node_clone
    -7.4 ps  u_read_crossbar/path_word[437]          from u_tree_sequencer/node_clone
    -0.3 ps  u_path_unit[7].u_unit/flip_mask[20]     from u_path_unit[7].u_unit/fork_index[0]
    -0.3 ps  u_path_unit[7].u_unit/flip_mask[30]     from u_path_unit[7].u_unit/fork_index[0]
    -0.1 ps  u_path_unit[7].u_unit/flip_mask[18]     from u_path_unit[7].u_unit/fork_index[0]

Worst slacks from the sign-off's timing reports (func; shift meets setup by 666 ps and more):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - -38.0 (8 endpoints)
     - +14.9
   * - TT
     - +128.4
     - +9.7
   * - FF
     - +204.6
     - +3.1

Against run eco-3 (one pass): setup at SS from -47.4 ps on 15 endpoints to -38.0 ps on 8,
TNS from -0.23 to -0.10 ns, hold at FF from +2.8 to +3.1 ps, slew misses at SS from 6,335
to 6,418; wire 2,320,559 um against 2,320,576 um. The own checks give what eco-3's gave:
floorplan (the two pin-side strips listed as open, 60% and 64%), scan, four-state, Vt
(SLVT 13.1%, RVT 67.2%), clocks (dclk flops 365 to 496 ps, SRAM clock pins 406 to 463 ps
at SS) and latency pass, and the views' read-back fails on its Liberty models (up to
90.0 ps optimistic at SS, 62.9 ps at TT, 48.9 ps at FF), as listed.

Pictures: ``runs/route.png`` (``make picture-routed``) and ``runs/route_units.png``
(``flow/unit_map.tcl`` and ``flow/unit_picture.py`` on the final database).
