route-10: memory outputs buffered at their pins, setup margins, the draft grid
=============================================================================

The flow of run route-7 with three changes, judged at global routing before repair and
then stopped. Each of the 640 memory outputs gets a BUFx4f beside its pin before
electrical repair, since route-7 lost 150 ps again in every reroute on the east memories'
read buses, which crossed the core on the memory's own drive. Setup repair keeps a margin
of 50 ps at placement and 30 ps after the clock trees, since route-7 had repaired to 0 ps
and lost 150 to 400 ps at global routing. The power grid is the draft of run route-9 (core
M5 straps at 2.7 um pitch, M6 straps 0.16 um wide, M7 at 10.8 um, M5 to M7 grids over each
SRAM), without route-9's wire limit. The database is route-9's global placement (RTL of
commit db8a78e with the derate matcher change of commit 4c466f9), 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-10
   * - placement, area after repair (um2)
     - 25,833 (56%)
     - 26,128 (57%)
   * - clock trees, area after repair (um2)
     - 26,731 (58%), 5,427 hold buffers
     - 27,019 (59%), 5,335 hold buffers
   * - global-route overflow, with clocks
     - 1,059 (M2 255, M4 584, M6 197)
     - 2,061 (M2 452, M4 1,169, M6 326)
   * - setup on global-route parasitics, before repair (ps)
     - -407.3
     - -415.0

The overflow doubles on M4, as in route-9. Each core M5 strap reaches the M2 rails through
a stack of vias in every row, and at 2.7 um pitch these stacks take twice the M4 tracks
over the logic. Route-11 keeps the rest of this run with the core M5 straps back at
5.4 um.

Of the 5,335 hold buffers after the clock trees, 3,806 drive scan inputs. Tracing each
scan link on the clock-tree database, 2,456 of the 2,560 links that needed any buffer
join flops behind different clock gates, 104 flops behind one gate on different leaf
buffers, and none two flops of one leaf buffer. Run route-12 orders each chain by clock
gate.

Not measured: setup and overflow after repair, which was stopped.
