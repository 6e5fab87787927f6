four-state-2: no unknown output after reset
===========================================

Commit 28c6c0b clears the leaf order of each path unit in reset, the fix that run
four-state-1 found. ``make check-four-state`` on the synthesised netlist of that commit
(145,725 logic cells, 11 more than the frozen RTL's) gives:

.. code-block:: text

   PASS  four_state/outputs: 0 unknown output bits in 1094 dclk cycles after reset, 2 results, 2 register reads (res_data unknown while res_valid low in 612 cycles)

The Verilator bench passes on the same commit. The assertion ``later_by_leaf``, which
failed 8 times in the four-state RTL simulation of run four-state-1 with the clear in
place, has not been looked into again.
