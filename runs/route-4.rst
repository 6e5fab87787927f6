route-4: the first routed database, GDS and full sign-off run
=============================================================

The RTL of commit 628c6a9 went through the whole flow of commit 279cb59 (cell padding in
placement, the platform's routing reserve, one detailed-routing pass) with the filler fix
of commit 7b03b78, on the outline of run place-10: synthesis and placement on 8 threads,
the clock trees and global routing on 10, detailed routing on 11, then fill, the GDS, the
sign-off command in every mode and corner, and the project's own checks. It is the first
run with a routed database. Stage times were 12 minutes for synthesis, 18 for placement,
24 for the clock trees, 38 for global routing and 114 for detailed routing.

Placement
---------

Each cell is padded by a site on both sides in global placement and by one on the right in
legalisation. The placer raised its target density from 0.72 to 0.75 and ended at 107
routing overflow in its own estimate.

.. code-block:: text

   [INFO RSZ-0038] Inserted 3125 buffers in 1586 nets.
   setup repair    wns -174.352 ps, 167 endpoints, 3 buffers, 83 resized
   Design area 27849 um^2 56% utilization.
   tns max 0.00
   wns max 0.00

The floorplan check passes 61 of 61, and ``make early`` passes lock, placement,
exceptions, constrained and sdc.

Clock trees
-----------

.. code-block:: text

   before repair   wns max -133.67   tns max -8153.79   worst slack min -62.79
   [INFO RSZ-0051] Resized 260 instances: 96 up, 0 up match, 0 down, 164 VT
   [INFO RSZ-0046] Found 5807 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9267 hold buffers.
   Design area 29037 um^2 58% utilization.
   after repair    wns max -1.67     tns max -1.72      worst slack min -3.12

Hold needed 9,267 buffers, against 5,375 in run route-3. The worst hold endpoints before
and after the repair are scan inputs; how the buffers split between scan and functional
paths was not counted.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1035777        810708           78.27%             6 /  0 / 5843
   M3             1689645       1180515           69.87%             2 /  5 / 270
   M4             1297482       1002149           77.24%             8 /  1 / 15615
   M5             1281002        759727           59.31%             1 /  4 / 210
   M6              838242        585989           69.91%             6 /  0 / 4112
   M7              895585        287997           32.16%             1 /  3 / 111
   Total          7037733       4627085           65.75%            24 / 13 / 26161
   [INFO GRT-0303] Global routing runtime = 00:34:02
   tns max -298224.78
   wns max -671.09
   worst slack min -293.14

With the platform's reserve the router sees about a fifth less capacity than in run
route-3, so the overflow is not comparable with route-3's 2,474. It lies at the two memory
pairs and the logic beside them, as run place-11 describes, and is almost all horizontal.
Timing on global-route parasitics is far off (clock latency up to 905 ps on the detoured
clock nets), and the stage does not repair it.

Detailed routing
----------------

One pass, on 11 threads. Memory peaked at 46.3 GB, and the swap file carried up to 20 GB
more, which left the cores a third idle at times.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 231932.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      1      0      3      0     22      0      0      0      0
   Cut Spacing          0      0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   3611      0   5441      0   3519      0    181      0
   EOL                  0  12034      0   4451      0   3087      0    817      0    457      0     30
   Metal Spacing      615   5255      0   9536      0   4611      0   1541      0   1325      0     37
   Recheck             22   9777      0   8153      0   4013      0   1785      0    487      0     55
   Short                0  17469    989   7707    213   8601    572   4953    960   4770     60     94
   eolKeepOut           0  56358      0  14322      0  16112      0  12500      0   5274      0    111
   [INFO DRT-0267] cpu time = 15:30:48, elapsed time = 01:51:05, memory = 40979.75 (MB), peak = 46337.06 (MB)
   Total wire length = 2724361 um.
   Total number of vias = 3378610.

The padding took the M2 shorts from 22,849 to 17,469 and the M2 end-of-line keep-outs from
61,443 to 56,358, but the total rose from 213,920 (run route-3) to 231,932. Binned over
20 um squares, the 62,821 entries of the marker report lie everywhere at 100 to 700 a
square, with about 2,000 a square at the south-west memory pair and the north-east pair.
Later passes would clear much of the spread, not the two hot places. Fill placed 750,180
filler cells (after commit 7b03b78, as the first try stopped with DPL-0050 on the SLVT
implant), and the GDS was streamed from the final database.

Sign-off run
------------

``signoff run signoff/pdec.toml -j 12 --record`` was started on the final database, the GDS
and the synthesised netlist, in both modes (func, shift) and at the slow, typical and fast
corners. The lines below are those it had printed after 110 minutes, when this record was
written. Its timing had been extracted and analysed in func at all three corners and in
shift at SS and TT, and the slack, slew and capacitance figures below are read from those
reports, ahead of the check's own verdict. The project's own checks ran with
``make -k own-checks`` on the same database. By class:

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - setup, hold
     - open, read from the command's timing reports (its verdict for slack, corners and parasitics had not printed when this was recorded): func setup at SS WNS -941.9 ps, TNS -931.7 ns on 6,668 endpoints (3,650 of them in the partial-sum array, the worst a path unit's lookahead fed by another unit's clone state); hold WNS -385.0 ps at SS (988 endpoints) and -375.3 ps at FF (4,112), the worst on scan inputs; shift setup met
   * - slew, capacitance, fanout
     - open, read from the reports: 12,952 pins over the 320 ps slew limit at SS (worst 1.39 ns, path-unit gates), 76 over their capacitance limit, no fanout miss; no repair ran after the clock-tree stage
   * - clocks
     - the command's verdict had not printed when this was recorded; the own clock report passes (below)
   * - routing
     - the command's verdict had not printed when this was recorded; the router left 231,932 markers
   * - antennas
     - pass in substance (the kit has no antenna rules); the pending row that expected a
       failure is removed
   * - grid
     - pass in substance, 7 of 8, the eighth being the pending row to remove
   * - IR drop, power
     - the power and IR-drop checks had not ended when this was recorded
   * - DRC
     - open, 3 of 24 items, on 105 of 522 windows: spacing, width, end-of-line and no-bend
       rules on M2 to M7, besides 97,537 markers in 18 rules that stock blocks break too
   * - LVS
     - open, 6 of 7: 5,408 shorts, VDD to VSS among them
   * - equivalence (synthesised against final netlist)
     - pass, 6 of 6
   * - gate simulation
     - pass, 20 of 20
   * - RTL against final netlist
     - open, 5 of 6: 576 of 18,050 registers, fixed in the RTL of run synth-3
   * - crossings, structure
     - pass, 6 of 6 and 7 of 7
   * - size
     - open, 158,240 cells against at most 150,000 (RTL 628c6a9; 145,320 in run synth-3)
   * - testbench, coverage, mutants
     - pass: 14 of 14, 9 of 9, 2 of 2 (the same four survivors as run mutants-3)
   * - placement, macros
     - pass in substance; only the pending rows that expected failures fail
   * - goals
     - the three cycle goals are missed as in run bench-1

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 101 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  bench        14 of 14 items passed, 149 s
   FAIL  antenna      0 of 1 items passed, 163 s
   PASS  structure    7 of 7 items passed, 209 s
   PASS  coverage     9 of 9 items passed, 363 s
   FAIL  grid         7 of 8 items passed, 500 s
   PASS  equiv        6 of 6 items passed, 507 s
   FAIL  placement    4 of 5 items passed, 631 s
   FAIL  macros       11 of 12 items passed, 633 s
   PASS  crossings    6 of 6 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 821 s
   PASS  gatesim      20 of 20 items passed, 1306 s
   OPEN  lvs          6 of 7 items passed, 2201 s
   OPEN  drc          3 of 24 items passed, 2311 s
   OPEN  rtl          5 of 6 items passed, 2860 s

Complete sign-off run
---------------------

The run above was stopped when this record was first written. ``signoff run
signoff/pdec.toml --record -j 8`` was then run again on the same final database, GDS and
netlists, with the pending list of commit d4c7b7a, and ended after 4 hours 43 minutes (the
timing corners run one after another). Its verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 127 s
   FAIL  size         1 of 2 items passed, 128 s
   PASS  bench        14 of 14 items passed, 161 s
   PASS  structure    7 of 7 items passed, 200 s
   PASS  coverage     9 of 9 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 557 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      20 of 20 items passed, 2311 s
   PASS  mutants      2 of 2 items passed, 3117 s
   PASS  grid         7 of 7 items passed, 3174 s
   OPEN  drc          3 of 24 items passed, 3228 s
   OPEN  rtl          5 of 6 items passed, 3438 s
   FAIL  power        4 of 5 items passed, 3745 s
   PASS  placement    4 of 4 items passed, 3970 s
   OPEN  lvs          6 of 7 items passed, 5182 s
   PASS  crossings    6 of 6 items passed, 8557 s
   OPEN  electrical   1 of 13 items passed, 9600 s
   FAIL  parasitics   3 of 4 items passed, 9612 s
   PASS  macros       11 of 11 items passed, 9615 s
   OPEN  slack        32 of 42 items passed, 9622 s
   FAIL  corners      11 of 12 items passed, 9626 s
   OPEN  ir           0 of 2 items passed, 11764 s
   FAIL  exceptions   3 of 4 items passed, 13326 s
   OPEN  clocks       11 of 16 items passed, 13328 s
   FAIL  constrained  19 of 20 items passed, 13328 s
   FAIL  sdc          21 of 22 items passed, 13329 s
   OPEN  routing      4 of 46 items passed, 16974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pdec (not signed off): 12 passed; failed: size, power, corners, parasitics, sdc, constrained, exceptions, record; open: rtl, routing, ir,

Beyond the classes above, it gives: IR drop 3.40% on VDD and 3.09% on VSS (limit 2%),
worst at the checkpoint memory; clocks 11 of 16, with the skew at the dclk port registers
74.5 ps at SS against 50.9 ps (167 of 342 registers) and clock slew at TT up to 280 ps on
18 path-unit clock pins; routing 4 of 46 items; setup at TT -378.2 ps and at FF -176.1 ps,
output setup -39.9 ps at SS; slew over its limit on 4,997 pins at TT and 2,935 at FF.
Power, corners, parasitics, sdc, constrained, exceptions and record fail only on pending
rows that expected a failure, and pass otherwise; size fails on this netlist's 158,240
cells (the frozen RTL has 145,320 and passes, run route-5). The figures it wrote are in
``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   PASS  scan/shift: 16 chains shift, lengths 1168 1169 1169 1168 1169 1169 1168 1169 1169 1168 1169 1169 1168 1169 1169 254
   PASS  four_state/outputs: 0 unknown output bits in 1094 dclk cycles after reset, 2 results, 2 register reads (res_data unknown while res_valid low in 612 cycles)
   PASS  vt_leakage: SLVT 32.0% (at most 32%), RVT 51.1% (at least 35%), LVT 16.9% of 196753 cells; leakage 653.4 uW in cells, 1289.0 uW in macros
   PASS  clock_report: dclk flops 421/474/560 ps, SRAM clock pins 472/490/504 ps; cfg_clk flops 109/112/120 ps
   PASS  latency_table: 4 listed figures equal the bench, 45 decoded candidates inside their rows, 17 invalid candidates at 43 and 44 cycles, 9 listed figures unchecked

The four-state check runs on the synthesised netlist. Run on the final netlist as well
(``make check-four-state NETLIST=build/flow/final.v``), it finds every functional output
known after reset but ``scan_out`` unknown in 7 of the 16 chains (2,708 output bits in
1,094 cycles), whose last flops have no reset. SLVT is at its limit of 32.0% before any Vt
recovery, so the Vt recovery stage has no margin to give up.

Next
----

The layout is far from clean, and the misses follow from the routing: one pass leaves
shorts that LVS sees, the detours of the hot places slow the clock and data nets, and no
repair runs after the clock-tree stage. The next run starts from the merged RTL of run
synth-3, 8% fewer cells on the freeze outline, and must first cut the global-route
overflow at the two hot places (run place-11), then run the router to convergence and
repair timing on the routed database. The detailed router needs about 46 GB on 11
threads here, so it runs alone.
