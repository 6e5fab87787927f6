place-16: the pipeline RTL after its area cut
=============================================

Branch ``rtl-pipeline`` at commit abd73a9 gives back cell area in units whose function
allows a cheaper structure: clock gates in place of hold multiplexers on the path units'
register groups and elsewhere, a CRC check that reads the chosen path's payload from the
information-bit store instead of keeping eight payload registers, shared sign lanes in
the path units, and decoded instead of registered selects in the partial-sum array and the
information-bit store. The flow of commit ab17d19 ran it from synthesis to placement on
4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL db8a78e
     - place-15 (d41be39)
     - place-16 (abd73a9)
   * - synthesised cells
     - 163,980
     - 219,275
     - 191,489
   * - cell area with scan flops (um2)
     - 22,058.6
     - 28,760.2
     - 25,420.3
   * - starting utilisation
     - 54%
     - 68.6%
     - 61.3%
   * - area after placement repair (um2)
     - 25,833 (56%)
     - 32,744 (71%)
     - 29,676 (65%)
   * - setup at placement, after repair (ps)
     - 0
     - -384.3 (no zones, no margin)
     - -267.4 (zones, 50 ps margin)

The flow's zones fit again, at the same fills. Every failing path still crosses units in
one cycle, from the metric sorter's origin selects and the stage memories' read data
through the read crossbar and the f/g units into the path units' stream registers, and
from the tree sequencer into the information-set lookup. The change stays off the main
line until those stages are cut and the schedule model carries the added latency.
