place-12: where the routing demand of the frozen RTL lies, and six placement trials
===================================================================================

The frozen RTL (commit 7be1b34, run synth-3) was placed on the outline of the freeze by the
CI run of commit a29243f, with the flow of run route-4 (one site of padding each side in
global placement, routability-driven, target density 0.72). That placement was routed
globally without clocks in a single congestion pass (the stage's layers and reserve: M2
0.35, M3 to M7 0.25), and measured by unit. Six trials were then placed from the same
synthesised netlist in scratch builds, on 3 threads each, and routed the same way. Single
pass figures compare placements with each other only: with eight passes, the placement of
run route-4 went from 86,824 to 21,111 (run place-11).

Baseline
--------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              954325        717565           75.19%             8 /  0 / 17472
   M3             1560053        927580           59.46%             4 /  4 / 745
   M4             1198943        848621           70.78%            10 /  1 / 22623
   M5             1183488        492722           41.63%             1 /  3 / 295
   M6              777831        509989           65.57%             6 /  0 / 6099
   M7              832055        183719           22.08%             2 /  5 / 330
   Total          6506695       3680196           56.56%            31 / 13 / 47564
   [INFO GRT-0018] Total wirelength: 2524570 um

96% of the overflow is horizontal. The horizontal layers are three quarters full on
average (M2 75%, M4 71%, M6 66%), the vertical ones far less (M3 59%, M5 42%, M7 22%).
Overflow of the congestion report binned over 20 um squares (x to the right, y upwards,
lower left corner of each square in um):

.. code-block:: text

    160     0     0     3     0     0     0     0     0     2   341    46     1     0
    140     0     0     0     0     0     2     3    56   217  2797   423    10     0
    120     0     0     0     0     0     7    42   227   410  2057   670    42     8
    100     0     0     0     0     0    29    82   140   197   489   887   163    92
     80     0     0     7    11   105    90    23   224   603   858   625    47   865
     60     0     0    65   159  1534  1310    13    13    13    10    66    60   402
     40     0     0   813   551  1522  1621    63     8     0     0     2   106   124
     20     0     0   183    70  2387   835   276     1     0     0     1   138    55
      0     0     0     5     0  2995   833   411     2     0     0    26    97    42
              0    20    40    60    80   100   120   140   160   180   200   220   240

The two hot places are those of runs route-3 and route-4: the south-west memory pair
(stage memories 4 and 5, x 83 to 102 um) with the path units around it, and the north-east
pair (2 and 3, x 183 to 202 um) with the partial-sum array south of it. Over a memory only
M6 runs horizontally, since the macros block M1 to M4.

Half-perimeter wire length of the placed nets, by the units that a net joins (a unit's name
alone: the net stays inside it):

.. code-block:: text

   TOTAL HPWL 1720387 um
   u_partial_sum_array            45004 nets     538192 um  31.3%
   unit                           55879 nets     363087 um  21.1%
   u_info_bit_store               13516 nets     121215 um   7.0%
   other+unit                      1975 nets      96679 um   5.6%
   u_metric_sorter                10765 nets      78102 um   4.5%
   mem+xbar                         512 nets      72769 um   4.2%

Within the partial-sum array, by the driving cell and the net's fanout:

.. code-block:: text

   PSUM internal HPWL 540227
   fo<=16 BUF                        5536 nets    244888 um  44.2 um/net
   fo<=16 SDFH                       3168 nets    137028 um  43.3 um/net
   fo<=8 BUFx16f                      181 nets     17242 um  95.3 um/net

Nearly half of the array's wire is the buffer trees of its per-row controls (each row's
eight copy selects, its keep terms and its codeword pattern reach all 511 bits of the row),
and a quarter is the rows' own bits, each read by the copy logic of all eight rows. A
placement that keeps the eight copies of a bit together shortens the second and lengthens
the first, and the placer settles between the two with about 43 um a net for both. The
congestion report's nets in the south-west hot place are mostly path units' own nets,
top-level repair buffers and the clone state that every path unit sends to all eight
(``clone_state_all``).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - M2
     - M4
     - M6
     - wire length (um)
     - placed WNS (ps)
   * - baseline (CI placement of commit a29243f)
     - 47,564
     - 17,472
     - 22,623
     - 6,099
     - 2,524,570
     - 0
   * - memories in two columns on the west and east core edges, pins to the centre
     - 50,617
     - 25,887
     - 17,510
     - 6,556
     - 2,575,155
     - -7.2
   * - memory pairs at the ends of the centre band
     - 95,921
     - 39,026
     - 41,475
     - 11,616
     - 2,668,612
     - 0
   * - no padding in global placement
     - 66,075
     - 25,137
     - 28,579
     - 8,980
     - 2,463,575
     - 0
   * - no padding, routability judged by the global router (``-routability_use_grt``)
     - 58,855
     - 22,578
     - 25,315
     - 8,010
     - 2,499,328
     - 0
   * - two sites of padding on each side
     - 54,684
     - 19,729
     - 24,765
     - 7,298
     - 2,528,774
     - 0
   * - one site of padding, routability judged by the global router with the route stage's reserve
     - 43,065
     - 13,928
     - 24,685
     - 4,226
     - 2,625,152
     - 0

The columns take every macro out of the logic. The hot places at the pairs go, but the
path units then spread over 100 um or more each (unit 0 from x 30 to 154 um) and the
overflow moves into them, into the partial-sum array and to the pin edge of the east
column, so that the total stays where it was. The pairs at the ends of the band stand
between the centre and the west and east bands, and the overflow doubles, at the pairs
and through the centre. Padding in global placement
helps at one site and not at two. With its own reserve set for the placer, the global
router steers the routability-driven placement to 9% less overflow, but the placer raises
its target density to 0.98 to make up for the cells it inflates, which packs the quiet
parts of the die; the trial was not taken into the flow.

No trial moves the overflow by more than a fifth, against the four- to tenfold drop that
clean detailed routing needs. At 54% starting utilisation the horizontal layers are nearly
full on average, and the two hot places carry wire that the placement cannot spread: the
buffer trees and copy reads of the partial-sum array, and the path units' all-to-all clone
state. Shorter wires there need a change in how those units are built; the floorplan and
the placer's settings stay those of run route-4.
