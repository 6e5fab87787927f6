route-14: the RTL after its area give-back at global routing
============================================================

The placement of run place-18 (RTL of commit 50e59b7) through the clock trees and global
routing with repair, on 8 threads, with the flow of commit 9a57e5d.

.. code-block:: text

   [INFO RSZ-0046] Found 1153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2590 hold buffers.
   Design area 27510 um^2 60% utilization.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              959873        701770           73.11%             2 /  0 / 93
   M3             1558819        988588           63.42%             0 /  1 /  1
   M4             1197346        825840           68.97%             2 /  1 / 222
   M5             1171882        599372           51.15%             1 /  1 / 14
   M6              813516        475578           58.46%             2 /  1 / 83
   M7              777779        191593           24.63%             1 /  2 / 10
   Total          6479215       3782741           58.38%             8 /  6 / 423

.. list-table::
   :header-rows: 1

   * - figure
     - route-11 (4c466f9)
     - route-13 (1349405)
     - route-14 (50e59b7)
   * - area after the trees (um2)
     - 26,931 (59%)
     - 31,540 (69%)
     - 27,510 (60%)
   * - hold buffers after the trees
     - 5,116
     - 3,549
     - 2,590
   * - clock skew, dclk, after the trees (ps)
     - -
     - 63.8
     - 47.1
   * - global-route overflow, with clocks
     - 871
     - 117,151
     - 423 (M2 93, M4 222, M6 83)
   * - setup on global-route parasitics, before repair (ps)
     - -226.9
     - -333.4
     - -242.9
   * - after setup repair (ps)
     - -1.7
     - -
     - -41.0
   * - after hold repair and the incremental reroute (ps)
     - -55.0, hold -11.9
     - -
     - -92.5 (TNS -6.2 ns), hold -7.3
   * - area at the end (um2)
     - 27,350 (59%)
     - -
     - 27,886 (61%)

Global routing ends at the lowest overflow of any run, with the horizontal layers at 73%
(M2) and 69% (M4) against 91% and 90% in route-13. The worst setup path left runs from the
information-bit store's pending merge byte (``pending_octet``, registered by commit 11847b9)
through the forwarding into the CRC check's read window and the syndrome update in one
cycle, with two long wires (169 and 124 ps) between the south-east zone's two units and the
CRC check's clock 45 ps ahead of the store's:

.. code-block:: text

                      433.8  433.8   clock network delay (propagated)
     2    2.4   35.1   56.9  490.7 v u_info_bit_store/pending_octet[6]$_DFF_P_/QN
     1    0.7   22.9  169.4  738.5 v u_info_bit_store/_16252_/Y (OA22x2_ASAP7_75t_R)
     4   34.3  167.4   85.5  980.1 v u_crc_check/_07012_/Y (OR5x2_ASAP7_75t_SL)
     1    0.8   25.8  123.8 1103.9 v u_crc_check/_07246_/Y (AO22x1_ASAP7_75t_SL)
                      388.2 1405.4   clock network delay (propagated)
                             -91.8   slack (VIOLATED)

Setup repair stopped at -41 ps on these endpoints (RSZ-2021, no buffering solution on the
store's select nets), and the reroute after hold repair cost 51 ps more. Hold repair could
not mend the last 7 ps without breaking setup. The path is the next RTL or placement
change: the CRC check can take its window a cycle later, since ``K_CRC`` covers the read, or
the two units can share one zone region so that the window stays short. Setup at the end is 9% of the period, outside the 5% at which detailed routing should
start. Detailed routing was started from this database only to measure the router on it.
On 8 threads the kernel killed it for lack of memory at 70% of its first pass, with 62,001
markers counted so far and 46.8 GB in use on a machine of 47 GB:

.. code-block:: text

   Completing 50% with 31064 violations.
   elapsed time = 00:13:55, memory = 42799.59 (MB).
   Completing 70% with 62001 violations.
   elapsed time = 00:22:23, memory = 46766.73 (MB).
   Out of memory: Killed process 11257 (openroad.bin) anon-rss:49013852kB

On 4 threads the memory grew with the pass's progress as on 8 (31.4 GB at 20%, 37.3 GB at
30%, where 8 threads had 32.3 and 38.1), so fewer threads do not bring the pass under the
machine's memory, and that run was stopped at 30% after 17 minutes. Route-11 had finished
its first pass of the previous RTL at a peak of 47.0 GB. The router needs a machine with
more memory, or swap space, before this design can be routed in detail; no database or
marker map was written.

A second detailed route of the same database ran on 8 threads with 56 GB, later 80 GB, of
swap space on the machine's disk. The first pass ended at 133,112 markers in 57 minutes,
and the second at 47,357 in 72 minutes. By then the router held 47 GB of memory and about
40 GB of swap, with little paging in. The third pass went at about 70 minutes, so the route
could not end within the working session, and the router writes its database only at its
end. It was stopped in the third pass (46,461 markers at 30%) for the route of run
route-15, and no database was written.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 133112.
   [INFO DRT-0267] cpu time = 06:36:48, elapsed time = 00:57:22, memory = 44355.52 (MB), peak = 47123.70 (MB)
   [INFO DRT-0199]   Number of violations = 47357.
   [INFO DRT-0267] cpu time = 07:47:10, elapsed time = 01:11:44, memory = 36155.00 (MB), peak = 47123.70 (MB)
