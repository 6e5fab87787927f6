eco-5: a buffer halfway on long single-load nets, tried as a third pass on eco-4's route
=====================================================================================

A scratch run, outside make: the ECO stage of run eco-4 with one step added before its
setup repair, run on eco-4's route and extraction (before Vt recovery), then detailed
routing and extraction. The step finds the nets on paths within the stage's 10 ps setup
margin that have one load over 50 um from their driver and are not driven by a buffer, and
puts a BUFx4f halfway along each with ``insert_buffer``. It is the cause of four of eco-4's
eight misses (see that run's record). The flow's ECO stage now carries the step.

The step and the repair
-----------------------

.. code-block:: text

   eco: buffer on u_read_crossbar/_1962_ (91.5 um) at 111.3 67.4
   eco: buffer on u_read_crossbar/_3271_ (86.0 um) at 116.4 61.1
   eco: buffer on u_read_crossbar/_3331_ (78.8 um) at 116.0 61.2
   eco: buffer on u_read_crossbar/_1664_ (77.7 um) at 120.4 48.2
   [INFO RSZ-0094] Found 27 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0043] Swapped pins on 7 instances.
   [INFO RSZ-0033] No hold violations found.
   eco: 15 cells changed (10 of them in Vt alone), 21 nets with new terminals, 595 wires removed, 0 of them clock nets

The first try stopped with a segmentation fault in ``odb::dbBlock::makeNewInstName`` inside
``insert_buffer``; naming the new buffer and net (``-buffer_name``, ``-net_name``) avoids it.

Detailed routing and timing
---------------------------

``flow/detail_route.tcl`` on 14 threads: no marker after 6 passes in 1 h 11 min (16,846,
1,603, 479, 2, 2, 0), at a peak of 47.3 GB, with the second pass slowed by swap. Total wire
length 2,320,595 um. On the route's own extraction at SS (mode func):

.. code-block:: text

   wns max -12.45
   tns max -77.52

.. list-table::
   :header-rows: 1

   * - endpoint
     - eco-4 route (ps)
     - this route (ps)
   * - read crossbar ``path_word[179]``, ``[247]``, ``[238]``, ``[437]``
     - -38.3, -34.3, -10.2, -7.7
     - met
   * - path unit 2 ``llr4[2][4]``
     - -11.0
     - met
   * - path unit 7 ``flip_mask`` (nine bits)
     - -0.5 and less (three bits)
     - -12.4 to -3.1
   * - path unit 7 ``llr4[3][4]``
     - met
     - -0.2

The four crossbar words now meet setup. The worst path is now inside path unit 7, from
``fork_index[0]`` to ``flip_mask[20]``: an OR4x2 drives two loads through 30.7 fF and the
NAND2x2 behind it reads 123.7 ps. The step leaves that net alone because it has two loads.
The path read -0.5 ps on eco-4's route, and why it lost 12 ps on this one was not analysed.
Hold, Vt recovery and the sign-off were not run on this database, so it does not replace
run eco-4.
