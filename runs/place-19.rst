place-19: timing-driven global placement, finished
==================================================

``global_placement -timing_driven -routability_driven`` in place of the routability-driven
global placement of ``flow/global_place.tcl``, with the same scan swap, zones, pins, port
buffers and chain stitching, on the power-grid database of run route-17 (RTL of commit
7a4d6db), on 4 threads with a limit of 140 minutes, beside other runs. It ran from a scratch
copy of the stage and wrote its database after 1 hour 43 minutes; earlier tries on 3
threads stopped at their 45- to 90-minute limits.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 302, overflow: 0.635, keep resizer changes at: 1, HPWL: 1385920940
   [INFO RSZ-0038] Inserted 2181 buffers in 971 nets.
       rebuffering: 158,120 pins, 20,251 buffers removed, 7,936 inserted
   [INFO GPL-0107] Timing-driven: repair_design delta area: -947.244 um^2 (-4.27%)
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 411, overflow: 0.195, keep resizer changes at: 1, HPWL: 1260635105
   [INFO GPL-0107] Timing-driven: repair_design delta area: 650.226 um^2 (+3.01%)
   [INFO GPL-1001] Global placement finished at iteration 455
   [INFO GPL-1014] Final placement area: 30361.98 (-3.01%)

Both timing-driven iterations report a worst slack of -5 ns on the placer's own estimate;
that figure was not traced. Against the routability-driven global placement of run
route-17, from the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - routability-driven (route-17)
     - timing-driven (place-19)
   * - last Nesterov iteration
     - 1,488
     - 455
   * - HPWL at the end (um)
     - 1,536,888
     - 1,390,747
   * - overflow at the end
     - 0.0998
     - 0.0988
   * - final placement area (um2)
     - 31,956.50 (+2.08%)
     - 30,361.98 (-3.01%)

The timing-driven placement was not taken through legalisation, the clock tree or global
routing, so its effect on slack and congestion is not known; the flow still places
routability-driven.
