route-9: a denser power grid and a 150 um wire limit at global routing
======================================================================

A trial of the flow of run route-7 with two changes at once, judged at global routing
before repair and then stopped: a draft of a denser power grid (M5 straps at 2.7 um
pitch, narrower M6 straps, M7 at 10.8 um pitch, and M5 to M7 straps of their own over
each SRAM, joined to the core grid on M8), made for the IR drop of run route-4, and
electrical repair of wires over 150 um (``repair_design -max_wire_length 150``) for the
read buses of run route-7. RTL of commit db8a78e with the derate matcher change of
commit 4c466f9, 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-9
   * - area after the clock trees (um2)
     - 26,731 (58%)
     - 26,915 (59%)
   * - setup after the clock trees, before repair (ps)
     - -110.8
     - -181.6
   * - global-route overflow, with clocks
     - 1,059 (M2 255, M4 584, M6 197)
     - 2,231 (M2 482, M4 1,270, M6 371)
   * - wire (um)
     - 2,755,145
     - 2,792,020
   * - setup on global-route parasitics, before repair (ps)
     - -407.3
     - -470.8
   * - hold, before repair (ps)
     - -43.6
     - -30.8

Both figures are worse. Against route-7, the grid leaves 5% less routing resource on M3,
7% less on M5 (1,098,444 against 1,181,871) and 7% less on M7, and 5% more on M6; the
overflow grows over the partial-sum array and the
information-bit store (up to 197 in a 20 um square against 74). The two changes were not
tried apart, so neither is shown to cause it alone; neither is in the flow. The grid's IR
drop was not measured here.
