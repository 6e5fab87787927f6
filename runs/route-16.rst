route-16: four detailed-routing passes and the first sign-off timing of the memory columns
=========================================================================================

The RTL of commit b861330 from synthesis through detailed routing, with the flow of commit
af364ed (global routing with its third try: electrical, setup and hold repair again after
the hold buffers' legalisation and reroute), on a 15-core machine with 47 GB of memory and
80 GB of swap space. Synthesis (6 minutes), floorplan, placement (3 and 3 minutes) and the
clock trees (5 minutes) repeat run route-15 exactly: 24,498 um2 of synthesised cells, 2,578
hold buffers after the trees, dclk skew 46.8 ps. Global routing on 8 threads took 75
minutes.

Global routing
--------------

Overflow is 533 again (M2 97, M4 295, M6 111), and setup before repair -217.6 ps. The
third try ends with 14 endpoints over, against 4 in the second try of route-15, and with
the slew misses down from 1,501 pins to about 155:

.. code-block:: text

   Design area 28122 um^2 61% utilization.
   tns max -181.71
   wns max -21.16
   worst slack min -5.05

The worst paths run from the sorter's clone selects (``origin_select``) through the
information-bit store's select buffers into path 2's own bits, 78 ps of clock skew against
them. The hold miss of 5 ps comes from the last legalisation, after hold repair. The worst
slew (682 ps) is on one net in each path unit, ``node_state_all``, which an ``INVx1`` in
one path unit drives to all eight, about 45 um. Setup is within 5% of the period, so
detailed routing started on this database.

Detailed routing
----------------

``ROUTE_PASSES=3`` on 14 threads: four passes in two hours, then the database was written.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 134,104
     - 18
   * - 1
     - 50,844
     - 36
   * - 2
     - 51,015
     - 35
   * - 3
     - 4,751
     - 30

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4751.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    150      0     72      0      6      0
   EOL                  0    283      0    118      0     74      0     15      0      4
   Metal Spacing       19    148      0    497      0     66      0     11      0      4
   Short                0    473     29    315      6    125      5     46      0      8
   eolKeepOut           0   1251      0    393      0    413      0    102      0     21
   [INFO DRT-0267] cpu time = 04:07:33, elapsed time = 00:30:20, memory = 43549.41 (MB), peak = 47704.03 (MB)

Peak resident memory was 47.7 GB, with up to 19 GB in swap. The memory rises by about
14 GB for each tenth of the first pass until the first group of workers ends, so it is held
by the router's workers, not by the database. On this machine a pass takes a third to a
half of the time that it took in runs route-14 and route-15.

After pass 1 the markers lay mostly in two places: the path units and read crossbar south
of the middle (x 80 to 140 um, y 40 to 80 um, up to 1,576 markers in a 20 um square) and
the north half of the information-bit store's zone (x 200 to 240 um, y 40 to 80 um, up to
1,180), against 100 to 400 in the partial-sum array. About one marker in nine was a signal
spaced too close to a supply via stack on M3 or M4 at the 5.4 um pitch of the M5 straps.

Continuing the route
--------------------

A route continued from this database (``ROUTE_FROM``) stopped twice with DRT-1231, a scan
flop's SE pin without an access point, 3 and 8 minutes into its first pass, each time on a
scan-enable net that the earlier run had routed. With the wires of all 582 scan-enable
nets removed first, as ``flow/detail_route.tcl`` now does on a continued route, the first
pass ran through and ended at 20,031 markers in 25 minutes: the resumed pass visits the
whole die, and the removed nets and their neighbours are routed again. Its second pass
ended at 6,099 markers in 30 minutes, still above the 4,751 that it started from, and it was
stopped in its third pass before the end of the session, so no database of it exists. The ECO stage,
which also routes again on a routed database, now removes the scan-enable wires too.

Sign-off on the routed database
-------------------------------

``signoff run --only timing,placement,antenna,macros,grid`` on the database of pass 3
(4,751 markers, with the wires' shorts and spacing misses in its parasitics), 64 minutes on two cores beside the route:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - -159.1 (923 endpoints, TNS -30.1 ns)
     - +71.0
     - +124.4
   * - hold, func (ps)
     - -8.2 (1, a scan input)
     - -2.8 (1)
     - -8.0 (105, TNS -0.22 ns, scan inputs)
   * - pins over the slew limit
     - 6,277
     - 464
     - 325
   * - pins over the capacitance limit
     - 2
     - 2
     - 2

Of the 923 setup misses at SS, 504 end in the information-bit store (worst -159.1 ps, from
the sorter's clone selects into the path bits), 242 in the path units (-91.9), 87 in the
sorter (-59.9), 56 in the read crossbar (-105.4) and 26 in the CRC check (-83.6). The
shift mode's setup is met, and its hold misses are those of func. The worst slew, 881 ps,
is on the same ``node_state_all`` nets as at global routing. Placement, macros, corners
and parasitics pass, and the antenna check has no rules in this kit. The grid check fails
on 10,294 supply pins of cells that the repairs after the clock trees added, because only
the fill stage ran ``global_connect`` after them. The ECO stage now connects them as well.

The clock check passes 11 of 16 items. Skew at the dclk port registers is 77.6 ps at SS,
71.2 ps at TT and 66.5 ps at FF against 50.9 ps (5, 5 and 3 of 341 registers over, worst
the last flop of scan chain 12), and clock slew at TT reaches 108.5 ps on 28 of 16,178
clock pins in path unit 6, against 60 ps. Run route-4 had 167 registers over and 280 ps.
The SDC, constraint and exception checks pass.

The timing of the flow's own ECO session, read with the sign-off's SPEF, gave the same
-159.10 ps and -30.14 ns TNS. Its repair, run as a measurement in a copy of
``flow/eco.tcl`` that stops before the changed nets are routed again, buffered 818 nets
for slew (776 buffers, 247 cells resized), repaired setup on 690 endpoints and added 109
hold buffers:

.. code-block:: text

   tns max -24.81
   wns max -24.81
   worst slack min 0.10
   Design area 28199 um^2 61% utilization.

One endpoint is left, into path unit 1's LLR registers from the partial-sum array's merge
select, and the new nets' figures are estimates until they are routed. About 450 pins stay
over the slew limit (worst 445 ps, on the ``node_state_all`` nets, where the buffering
failed with RSZ-0075, and on the crossbar's new rebuffers), so the stage now repairs slew
again after its setup repair. So the ECO stage can
take setup to within about 25 ps of closure, if its route leaves the rest in place.

Vt mix and leakage
------------------

``make check-vt`` on the same database, before any Vt recovery or ECO: SLVT 29.9%, RVT
53.2% and LVT 16.9% of 188,130 cells, so the mix is met. Standard-cell leakage at TT is
611.7 uW (SLVT 534.9, LVT 67.0, RVT 10.0), with 1,289 uW in the SRAMs' typical-only views,
an estimate. The partial-sum array (110.1 uW), information-bit store (64.9), sorter (53.8)
and read crossbar (31.8) lead, and each path unit gives 29 to 32 uW.

Not run
-------

No route of this RTL has ended without markers, so DRC, LVS, IR drop, power, the ECO
stage with its route, fill, GDS and views were not run on it. The picture
``runs/route_units.png`` shows the cells of the routed database by unit, without wires.
