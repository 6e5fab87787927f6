route-17: the RTL of bench-5 with a root buffer at the dclk pin and SRAM clock buffers hung by arrival
=======================================================================================================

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

``make route`` with ``ROUTE_PASSES=4`` on 14 threads:

.. code-block:: text

   pass 0   137,542 markers   32 min 42 s   peak 47.8 GB, 15 GB of swap
   pass 1    50,864 markers   59 min 23 s

Both passes were slower than run eco-1's (18 minutes, then 23 to 33 minutes for each
of passes 1 to 3), with the machine swapping. At that rate the four passes would have
taken about three hours, and the router writes its database only at its end. The route
was stopped at the start of pass 2, so it left no database. No routed database, SPEF,
ECO, Vt recovery or sign-off of this RTL exists yet. The placed picture by unit,
``runs/place_units.png``, is of this run's global-routing database.
