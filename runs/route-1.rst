route-1: clock trees and global routing of the place-2 database
================================================================

The placed database of run place-2 (RTL of commit 7e440cd) went through the new stages
``flow/cts.tcl`` and ``flow/global_route.tcl`` on 8 to 12 threads. Its scan-enable buffers
were first renamed to the names that ``flow/scan_chains.tcl`` now gives them, since the old
names equalled their nets' names and no netlist reader accepted the written Verilog. Both
stages load the slow and fast corners (SS and FF) with the flow constraints of
``flow/timing.tcl``.

Clock trees
-----------

The tree builder gave ``dclk`` 2,448 buffers and inverters below its 27 clock gates, and
``cfg_clk`` 25. The SRAM clock pins were taken off the net for the tree and then driven by
one ``BUFx4`` a macro, each on the parent net of the leaf buffer nearest to the macro. The
own clock report (``make check-clocks``) gives these insertion delays at SS with placement
parasitics:

.. code-block:: text

   dclk     tree: 2448 buffers and inverters, 27 clock gates, widest net 28 pins
   dclk     flops:  16058 pins    361.9    411.9    494.0
   dclk     SRAMs:     20 pins    472.6    487.6    518.8
   cfg_clk  flops:    256 pins    123.3    129.0    133.9
   FAIL  clock_report: 4 problems at the SRAM clock pins; dclk flops 362/412/494 ps, SRAM clock pins 473/488/519 ps

The SRAM clocks arrive 60 to 110 ps after the mean flop, and two stage memories after the
latest flop. A buffer on a leaf's parent net is a level too late once its wire to the
macro is counted. The next tree should choose the net by its arrival, or drive the macros
from a stronger buffer.

The ungated registers sit seven buffer levels deep (about 450 ps) and the clock gates three
levels deep, so a gate's clock pin leads the registers that compute its enable by about
270 ps. The one setup miss left after the tree is such an enable.

Repair after the tree
---------------------

.. code-block:: text

   before repair   wns max -304.43   tns max -173994.50   worst slack min -98.66
   setup repair    Inserted 126 buffers. Resized 1307 instances: 454 up, 0 up match, 0 down, 853 VT
   hold repair     Inserted 10829 hold buffers.
   after repair    wns max -38.43    tns max -38.43       worst slack min 10.08
   Design area 26893 um^2 59% utilization.

The first attempt repaired hold on 10,753 endpoints, most of them the scan enables, which the
flow timed against an ideal input at the root of a 450 ps tree. The flow now drops the hold
check of ``scan_en`` and the repeat found 6,300, mostly shift paths and SRAM inputs at FF.
The own Vt report on this database (``make check-vt``) gives SLVT 30.6%, RVT 52.8% and LVT
16.6% of 181,199 cells, and 600.6 uW of standard-cell leakage at TT.

Global routing
--------------

A first attempt with up to 50 passes against overflow was stopped after five passes of
three to four minutes each. A second, with 20, dropped the clock nets' spacing rule net by
net and started its passes again three times in 45 minutes. The stage now removes that
rule first and allows five passes, and it ends with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1133521        786389           69.38%             5 /  1 / 2030
   M3             1688032       1038061           61.50%             1 /  4 / 99
   M4             1325863        878796           66.28%             8 /  1 / 8833
   M5             1311545        662929           50.55%             1 /  3 / 118
   M6              881862        544116           61.70%             6 /  1 / 2464
   M7              947642        239273           25.25%             1 /  5 / 97
   Total          7288465       4149564           56.93%            22 / 15 / 13641
   [INFO GRT-0303] Global routing runtime = 00:19:47
   tns max -356592.62
   wns max -350.10
   worst slack min -107.93

The overflow lies in the north and south rows between the stage memories, in 30 um bins
at x = 60 to 150 um and 180 to 240 um, with the partial-sum array, the path units and the
read crossbar the most frequent nets there. The placer fills the channels between the
macros with logic that routes out of them on M4. Setup with global-route parasitics is
350 ps short and hold 108 ps short, so the placement estimates were far too short for the
nets that cross the core.

Not done in this run: repair on global-route parasitics, detailed routing, the GDS and a
full sign-off run on a routed database. The netlist checks that need no routing were run
on this database (:doc:`signoff-1`).
