place-5: stage memories on their long side
==========================================

Run route-1 found most of its global-route overflow in the north and south rows, and a
count of its congestion report by position puts nearly all of it in four columns a row,
at the stage memories. A macro blocks M2 to M4 over its outline, so a horizontal net across
an upright 33.6 um memory has only M6 left. This run places the frozen RTL (synthesis of
commit 22b3fa5, equal to 146986e in the RTL) twice from the same netlist, with the
memories upright as before and lying on their long side (R90 in the north row, R270 in the
south), and routes each placement globally without its clocks (``make congestion``), since
the clock nets have no tree yet. Everything else in the flow is the same.

.. code-block:: text

   upright, pins west
   [INFO GPL-0042] Number of overflowed tiles: 4199 (2.85%)
   Design area 25834 um^2 56% utilization.
   tns max -17836.47
   wns max -202.63
   M2             1140851        777273           68.13%             6 /  1 / 3246
   M4             1338044        869842           65.01%             8 /  0 / 12801
   M6              888898        526617           59.24%             6 /  0 / 2577
   Total          7351060       4009706           54.55%            23 / 17 / 19220

   lying down, pins facing the centre line
   [INFO GPL-0042] Number of overflowed tiles: 762 (0.52%)
   Design area 25896 um^2 56% utilization.
   tns max -14863.78
   wns max -242.19
   M2             1139017        807680           70.91%             3 /  0 / 596
   M4             1334341        879142           65.89%             3 /  0 / 828
   M6              888898        527070           59.29%             3 /  0 / 435
   Total          7345593       3958131           53.88%            12 /  7 / 1895

The upright placement repeats run place-3 to the picosecond. Lying down, the memories leave
an overflow a tenth as large, and the placer's own estimate of overflowed tiles falls from
2.85% to 0.52%. The rest lies in a column at x = 100 to 140 um in the upper half of the
core and at the mouths of the southern memories. The worst path is 40 ps worse (one
``beta_word`` bit of the partial-sum array, with the next at -139 ps) and the total is
3 ns better. The turned pins were put on the M5 tracks (x = 0.012 um + k 0.048 um) and the
memories' M4 supply straps joined from the M6 straps, and the power grid check found both
nets connected.

The turned floorplan then went through the clock tree (WNS -91 ps, hold +1 ps, 5,761 hold
buffers) and global routing with its clocks (3,695 overflow: M4 1,607, M2 1,135, M6 869),
but detailed routing stopped in its pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_stage_memory\[4\].u_memory/u_sram/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_stage_memory\[0\].u_memory/u_sram/rdata_out[0] (fakeregfile_128x64).

A block with one ``fakeregfile_128x64`` and a net on each of its signal pins repeats it in
R90, R270, MXR90 and MYR90, with the macro's corner on or off the M4 and M5 tracks, and with
``-via_access_layer``, ``-via_in_pin_bottom_layer`` and ``-min_access_points 1``. In R0 every
pin is reached. With the abstract's first VSS strap taken out of a scratch copy, the router
reaches ``rdata_out[0]`` and stops at ``rdata_out[5]``, the next pin in a strap's band. The
cause is in the technology and the abstract together. A third of the pins (26) lie 0.024 um
from the end of a 0.096 um supply strap, and M4 wider than 0.025 um needs 0.072 um of
spacing. M4 is also right-way only. Turned, such a pin can be reached only by a V4 via,
whose M4 enclosure (0.046 um along the edge) breaks that spacing. Upright, M4 reaches it
from the pin edge in its own direction. The memories therefore stand upright (R0, MY, MX
or R180 only), and the overflow must be met another way.

Clock tree on the upright placement
-----------------------------------

Before the floorplan was changed, ``flow/cts.tcl`` ran on the upright placement with two
changes from run route-1: each SRAM clock buffer hangs a level higher in the tree, and hold
is repaired to 5 ps instead of 15.

.. code-block:: text

   before repair   wns max -238.85   tns max -55022.85   worst slack min -80.82
   [INFO RSZ-0046] Found 3354 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5590 hold buffers.
   Design area 26732 um^2 58% utilization.
   after repair    wns max -72.41    tns max -72.41      worst slack min -7.81
   PASS  clock_report: dclk flops 379/426/531 ps, SRAM clock pins 441/460/480 ps; cfg_clk flops 120/126/132 ps

The SRAM clock pins now arrive within the flops' spread, 15 to 54 ps after the mean flop
(run route-1: 60 to 110 ps, two memories after the latest flop), and the hold buffers
halve (10,829 in run route-1). One setup endpoint and some hold endpoints at FF are left
for the repair after routing. This database was not routed, since the floorplan changed.
