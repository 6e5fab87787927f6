place-10: setup repair at placement, and the outline of the grown RTL
=====================================================================

The placement stage had no setup repair, so the placed paths of run place-9 were mostly x1
cells on long wires and fanout chains. ``repair_timing -setup`` on run place-9's placed
database, in a scratch session on 4 threads, took 34 seconds:

.. code-block:: text

   [INFO RSZ-0094] Found 117 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 53 instances: 15 up, 0 up match, 0 down, 38 VT
   repair seconds 34
   before   wns max -126.16   tns max -4226.42
   after    wns max -3.81     tns max -8.37

``flow/place.tcl`` now repairs setup after legalisation and legalises again. The clean-clone
CI run of commit abbb90b (run mutants-3) placed that RTL without it at WNS -149.9 ps and TNS
-3.05 ns, in 27,799 um2, and then failed the floorplan check:

.. code-block:: text

   FAIL  outline/utilisation: 60.5% of the core is used, outside 50 to 60%

The timing changes of run place-9 added 9% of cell area (24,077.2 um2 against the frozen
RTL's 22,058.6 um2), so the outline of the frozen RTL started at 58.4%. The outline was
fixed again at 54% of the new cell and macro area and 1.62:1, with the height on the 2.16 um
grid: a core of 284.09 x 174.96 um in a die of 288.41 x 179.28 um.

.. list-table::
   :header-rows: 1

   * - build
     - outline
     - WNS (ps)
     - TNS (ns)
     - area (um2)
     - floorplan check
   * - CI of abbb90b, no setup repair
     - 272.86 x 168.48 um, 58.4% at start
     - -149.9
     - -3.05
     - 27,799
     - 60 of 61, utilisation 60.5%
   * - setup repair, old outline
     - 272.86 x 168.48 um, 58.4% at start
     - 0.0
     - 0.0
     - 27,801
     - 60 of 61, utilisation 60.5%
   * - setup repair, new outline
     - 284.09 x 174.96 um, 54.0% at start
     - 0.0
     - 0.0
     - 27,827 (56%)
     - 61 of 61

.. code-block:: text

   [INFO RSZ-0094] Found 117 endpoints with setup violations.   (-201.8 ps before repair)
   [INFO RSZ-0051] Resized 59 instances: 15 up, 0 up match, 0 down, 44 VT
   Design area 27827 um^2 56% utilization.
   tns max 0.00
   wns max 0.00
   61 passed, 0 failed

In the larger outline the wires are longer, and legalised timing before the repair reads
-201.8 ps, against -149.9 ps in the old one. The repair closes setup at SS with ideal clocks
and placement parasitics in both, by resizing 41 to 59 cells (most of them to a faster Vt)
and adding 12 buffers or fewer. The placement was made from the synthesised netlist of the
CI run, with ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl`` on 14 threads,
and the floorplan check's failing case still fails on it (a turned stage memory, a cut
chain). ``make early`` on it passes lock, placement, exceptions, constrained and
sdc (21 of 21). The Vt mix after the repair has not been measured; the clock-tree stage and
routing have not run on this outline.

The sign-off command's size check on the same synthesised netlist (``signoff run
signoff/pdec.toml --only size``) fails:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 95 s
           fail cells: 1.5824e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=1.8068e+05

The frozen RTL had 145,714 (run place-3), so the changes of run place-9 cost about 12,500
cells. Since setup repair at placement took place-9's -126 ps to -4 ps in 34 seconds, part
of those changes may be given back for cells. That has not been tried, and the miss stands
in the pending list.
