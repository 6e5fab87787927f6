synth-1: first synthesis at full size
=====================================

The RTL of commit 4b8ca53, every unit at full size with ``FG_UNITS`` = 4, was synthesised
by ORFS at the slow corner (WC), hierarchically, with LVT, RVT and SLVT cells and without
the stock adder map. It took 17 minutes on one thread.

.. code-block:: text

   166646 2.28E+04 pdec
   Chip area for top module '\pdec': 22843.581480
     of which used for sequential elements: 4158.565920 (18.20%)

The sign-off command's size check on that netlist:

.. code-block:: text

   PASS  size  1.4716e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The count is about three times the plan's estimate of 50,000. The largest units by area
were the partial-sum array (6,070 um2), the eight path units (807 um2 each), the
information-bit store (1,890 um2), the CRC check (1,470 um2), the metric sorter
(1,440 um2) and the information-set generator (1,061 um2). The copy selects of the
partial-sum array, the path units' cloned leaf state and the information bits make most
of it, as the plan expected, but each costs more cells a bit than estimated.

``FG_UNITS`` stays at 4. With 2 f/g units the full decode would take about 1,700 cycles,
and even at 4 the cycle goals are not met (see bench-1), so the size is not bought back
with cycles. The margin to the size limit was 2%, and the checkpoint and resume then added
about 5,400 cells, so the area was cut first (synth-2).
