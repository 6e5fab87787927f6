eco-1: the ECO stage on route-16, a clean routed database, and the clock as the limit
====================================================================================

The ECO stage of commit bda62ba on the routed database of run route-16 (RTL of commit
b861330, 4,751 router markers, extracted parasitics of the sign-off run on that database),
then the via-stack repair and the sign-off, on the same 15-core machine with 47 GB of
memory and 80 GB of swap space. The stage ran by hand in the build folder of route-16 with
the commands that ``make eco`` runs, except that detailed routing was given 12 passes
(``ROUTE_PASSES=12``) where the flow's default is 20. The fill database of the sign-off
below was made from the ECO database, since the Vt recovery stage completed only later
(below).

Repair on the routed parasitics
-------------------------------

Before repair the stage reads -159.10 ps and TNS -30.14 ns at SS, hold -8.95 ps. Its
repairs, in 16 minutes:

.. code-block:: text

   [INFO RSZ-0038] Inserted 776 buffers in 818 nets.
       final |       0 |     450 |        0 |      2 |    37 |    +0.0% |  -24.812 |    -6218.4 |      -24.8 |      1 | u_info_bit_store/g_path\[6\].u_clock_gate/u_icg/ENA
   [INFO RSZ-0051] Resized 450 instances: 155 up, 0 up match, 0 down, 295 VT
   [INFO RSZ-0038] Inserted 1 buffers in 136 nets.
       final |       0 |     109 |            0 |    +0.0% |   0.100 |   0.000 | u_llr_ingress/g_entry[1].entry_data[88]$_DFF_P_/D
   eco: 1503 cells changed, 188985 wires removed

The second electrical repair found 135 slew misses and buffered one net. The others are on
the ``node_state_all`` nets and on sorter and path-unit nets, where the resizer reports
RSZ-0075 (``makeBufferedNet failed``).

A new route of the repaired netlist
-----------------------------------

Every signal wire was removed and the netlist routed again, globally with the settings of
the global-routing stage and then in detail, because a route continued from a routed
database stops on pins without an access point (DRT-1231, run route-16). Two other ways of
continuing were tried first and dropped. OpenROAD's single-step detailed routing, with
passes that rip up only at markers, did nothing on the loaded database, since the router
knows no markers until a pass has routed, and a first pass in its incremental rip-up mode
stopped on an assertion in ``FlexDR::initDR_mergeBoundaryPin``.

Global routing ends at 799 overflow (M2 187, M4 387, M6 167), against 533 for the
netlist before repair, and its parasitics give -105.2 ps and hold -105.0 ps. Detailed
routing on 14 threads took 1 hour 59 minutes, with a peak of 47.8 GB and about 36 GB of
swap:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 133,902
     - 18
   * - 1
     - 50,865
     - 33
   * - 2
     - 50,776
     - 32
   * - 3
     - 4,529
     - 23
   * - 4
     - 989
     - 4.5
   * - 5 to 9
     - 299, 151, 62, 37, 37
     - 1 to 2 each
   * - 10, 11
     - 12, 6
     - under 1 each

The passes after the fourth take minutes, so the flow's default of 20 passes costs little
beyond the first four. The last six markers did not move in the last two passes:

.. code-block:: text

   violation type: Short
       srcs: net:u_read_crossbar/_0988_ net:VSS
       bbox = (132.0080, 51.2870) - (132.1120, 51.2890) on Layer M4
   violation type: Short
       srcs: net:u_info_bit_store/_06934_ net:VDD
       bbox = (207.8070, 70.9930) - (207.8100, 71.0270) on Layer M3

The other four are M3 spacing misses between a signal and VDD or VSS. All six lie on the
grid's via stacks from the M2 rails to an M5 strap. ``flow/via_stack_repair.tcl`` reads
the last pass's markers and removes the VIA23, M3 patch, VIA34 and VIA45 of each stack
that a marker touches against a supply net (6 stacks, 24 shapes). Each rail keeps the
stacks 5.4 um away on both sides.

Sign-off
--------

``signoff run --only timing,layout,decks,logic -j 14`` on the fill database before the
via-stack repair, then ``--only drc,lvs,routing,grid`` on the repaired one:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 279 s
   FAIL  lvs          7 of 8 items passed, 345 s
           fail pending/*: nothing fails under the pending row pdec:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1177 s
           fail pending/*: nothing fails under the pending row pdec:drc: remove the row
   FAIL  routing      6 of 7 items passed, 1664 s
           fail pending/*: nothing fails under the pending row pdec:routing: remove the row

Routing, DRC and LVS pass on the repaired database, whose GDS is the first clean one of this
design, and their pending rows are removed. Before the repair LVS found the two shorts
above, and DRC already passed. The IR check passes before and after the repair with the
same figures (its row is removed too), on 132.4 mW from the power check's workload:

.. code-block:: text

   VDD  Worstcase IR drop: 6.74e-03 V   Percentage drop  : 0.96 %
   VSS  Worstcase IR drop: 7.92e-03 V   Percentage drop  : 1.13 %

Power, placement, macros, corners, parasitics, SDC, constraints, exceptions, size,
structure, equivalence and crossings pass. The other results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - -147.9 ps at SS (530 endpoints, TNS -17.0 ns); met at TT and FF
   * - hold, both modes
     - -114.9 ps at SS (1,536 endpoints), -109.8 ps at TT (2,509), -111.9 ps at FF (3,324)
   * - clocks, 12 of 16
     - port-register skew 62.4 ps at SS and 53.0 ps at TT against 50.9 ps (18 and 7 of 341
       over), met at FF; clock slew at TT 84.5 ps on 17 path-unit clock pins
   * - electrical, 6 of 13
     - 1,799 pins over slew at SS, 319 at TT, 259 at FF; 17 scan ports without a buffer
   * - rtl, 4 of 6
     - 2,033 registers and 94 macro inputs differ; gatesim passes (below)

Against run route-16 the slew misses at SS fell from 6,277 to 1,799 and the port-register
skew at SS from 77.6 to 62.4 ps, but hold, which the repair had met on the old wires, now
misses by 115 ps on a third of the registers.

The clock branches after routing
--------------------------------

The worst setup path runs from a flop behind a clock gate in path unit 1 to a flop of the
ungated register tree in the same unit. At SS the launch clock arrives at 747 ps and the
capture clock at 474 ps. The dclk input net alone, 48 fF to the roots of the two trees
with a 390 ps slew, reaches the gated tree's root at 206 ps (late) and the register tree's
at 124 ps (early). The worst hold path
is the same skew seen from the other side, in the information-set generator. On the routed
parasitics the 15,931 dclk clock pins of registers and memories arrive from 522 to 762 ps at SS (late; median
600 ps, 99th percentile 749 ps), with the path units' gated groups latest (means 603 to 665
ps, maxima up to 762 ps) and the read crossbar earliest (531 to 566 ps). The clock-tree
stage, which estimates clock wires with M5's resistance (``set_wire_rc -clock -layer M5``),
put the same pins at 374 to 493 ps, and the router takes clock wires on M4 to M7 with
no wider rule. So the routed clock adds about 150 ps of insertion and doubles the spread,
and both the setup and the hold misses follow from it. The repair on route-16's extracted
clock wires did not carry over to the new route, since the clock nets were routed again.

The fixes that follow from this run: a root buffer at the dclk pin with both tree roots
beside it, clock wires estimated and routed on the same layers (M5 to M7 or a wider rule),
and an ECO stage that keeps the clock wires when it routes again.

Vt recovery, RTL comparison and gate simulation
-----------------------------------------------

``make check-vt`` on the ECO database: SLVT 29.9%, RVT 53.0% and LVT 17.1% of 189,018
cells; 615.9 uW of cell leakage at TT (SLVT 538.5 uW), and 1,289 uW in the SRAMs from their
typical views (an estimate). The Vt recovery stage on the same database and its SPEF
swapped SLVT to LVT and LVT to RVT in 16 bands of slack with the worst setup slack held at
-147.7 ps. Its first run stopped on its own check: after the last band (LVT cells with 25 ps
and more) the timer's incremental worst slack read -757.7 ps, and it still did after the
band had gone back, while ``report_checks`` in the same session gave -147.7 ps as the worst
path. The stage now takes the worst slack from the worst path of each group, and its second
run kept every band:

.. code-block:: text

   vt_recovery: setup at SS after, worst slack -147.7 ps, total negative slack -17690.3 ps (SPEF of the routed database)
   vt_recovery: 53911 cells changed Vt; SLVT 29.9% to 6.6%, RVT 53.0% to 75.3% of 189018 cells
   PASS  vt_leakage: SLVT 6.6% (at most 32%), RVT 75.3% (at least 35%), LVT 18.1% of 189018 cells; leakage 209.7 uW in cells, 1289.0 uW in macros

.. list-table::
   :header-rows: 1

   * - unit
     - SLVT before
     - SLVT after
     - given back
     - leakage at TT before (uW)
     - after (uW)
   * - partial-sum array
     - 9,287
     - 18
     - 9,269
     - 110.4
     - 9.5
   * - information-bit store
     - 7,044
     - 437
     - 6,607
     - 65.5
     - 10.3
   * - path unit 0 (the others alike, 2,359 to 3,104 given back each)
     - 3,271
     - 167
     - 3,104
     - 32.5
     - 5.1
   * - CRC check
     - 2,135
     - 153
     - 1,982
     - 24.0
     - 4.3
   * - tree sequencer
     - 2,365
     - 935
     - 1,430
     - 27.0
     - 13.8
   * - metric sorter (kept)
     - 5,179
     - 5,179
     - 0
     - 54.4
     - 54.4
   * - read crossbar (kept)
     - 1,929
     - 1,929
     - 0
     - 31.9
     - 31.9
   * - all
     - 56,593
     - 12,394
     - 44,199
     - 615.9
     - 209.7

Extracted again and timed in each mode by the stage's report step, the recovered database
reads the same as before it: func setup -147.7 ps at SS, hold -115.3 ps at SS and -112.2
ps at FF.

The recovered database, filled and streamed again, passes DRC, LVS, grid and placement
(``--only drc,lvs,grid,placement``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  drc          3 of 3 items passed, 749 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 107902 markers lie in 17 rules that stock blocks break too, and are not judged

The DRC deck runs on a sample of windows, so the other 403 windows of each GDS are not
checked by these runs.

The metric loop (the sorter and 197 path-unit registers with the 2,334 path-unit cells
between them) and the read crossbar kept their cells. The total negative slack grew by
0.7 ns at an unchanged worst slack. Timing is not met before or after the stage, so the
stage's requirement that setup and hold hold after it is not shown yet.

The RTL comparison fails 4 of 6 items, while the bench passes on the synthesised and the
final netlist (``--only gatesim``, 20 of 20 items, 298 s). 303 registers of the RTL and 170
of the netlist have no partner. They are unpacked register arrays of this RTL, which
synthesis turns into memories and renames (the pointer table's ``read_owner`` and
``stage_owner``, the path units' ``staged_magnitude`` and ``held_lanes``), and the derate
matcher's channel write data and mask, which take the names of the nets that they drive.
Each register without a partner is a free input to the comparison, so the registers behind
it differ too, such as the read crossbar's 512 ``path_word`` flops behind ``read_owner``.
The arrays are to be packed, as in run synth-3.

Hand-off views
--------------

``make views`` and ``make views-readback`` on the Vt-recovered database wrote the GDS,
LEF, netlists, Liberty and SPEF for each corner (one session a corner) and an SDC for each
mode:

.. code-block:: text

   readback: north/M5    85 pins: cfg_clk cfg_rst_n reg_ack reg_addr reg_rdata reg_req reg_wdata reg_write
   readback: south/M5    36 pins: dclk dclk_rst_n scan_en scan_in scan_out test_mode
   readback: west/M4    163 pins: llr_data llr_desc llr_ready llr_sop llr_valid
   readback: east/M4    162 pins: res_data res_ready res_valid
   FAIL  views_readback: Liberty pdec_SS at SS: 425 ports, model slack at most 80.9 ps above the block's (limit 5.0)
   FAIL  views_readback: Liberty pdec_TT at TT: 425 ports, model slack at most 58.1 ps above the block's (limit 5.0)
   FAIL  views_readback: Liberty pdec_FF at FF: 425 ports, model slack at most 45.0 ps above the block's (limit 5.0)
   PASS  views_readback: pdec_func.sdc alone at SS: setup -147.7 ps (block -147.7), hold -115.3 ps (block -115.3)
   PASS  views_readback: pdec_shift.sdc alone at SS: setup 745.4 ps (block 745.4), hold -55.0 ps (block -55.0)

The Liberty models stay optimistic by as much as on the clock-tree database (74, 56 and 47
ps there), mostly on hold at the result and scan outputs, since ``write_timing_model``
leaves out the derates and gives each output arc one delay.

Own checks
----------

On the final netlist of the Vt-recovered database, ``make check-scan`` passes (16 chains
shift, 255 to 1,062 flops long) and ``make check-four-state`` passes (no unknown output
bit in 868 cycles after reset). ``make check-clocks`` on the ECO database fails: with
placement parasitics the dclk flops arrive from 374 to 493 ps and the clock pins of four
SRAMs (stage memories 0, 6 and 7 and the checkpoint memory) from 497 to 507 ps, outside
that range.

Not run
-------

The function checks on this netlist other than gatesim (bench, coverage, mutants), the
goals, the latency check and a full ``make signoff``.

Pictures: ``runs/route.png`` (the fill database with its wires) and
``runs/route_units.png`` (the cells of the ECO database by unit).
