place-6: the macro rows held at 40% density
===========================================

With the stage memories upright, the flow of run place-5 was repeated with one change in
``flow/place.tcl``: before the routability-driven global placement, a partial blockage of
40% covers each macro row (33.6 um deep, from the west band's edge at 15% of the core width
to the east band's at 88%). Like the half-density strips at the SRAM pins, it is removed
before legalisation. The placement was routed globally without its clocks
(``make congestion``).

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 2502 (1.70%)
   Design area 25803 um^2 56% utilization.
   tns max -25382.90
   wns max -400.50
   M2             1140697        779926           68.37%             3 /  1 / 924
   M4             1338044        877333           65.57%             7 /  1 / 4645
   M6              888898        558078           62.78%             4 /  0 / 1646
   Total          7350906       4101211           55.79%            19 / 12 / 7350

The overflow falls from 19,220 to 7,350, against 1,895 with the memories lying down. Timing
loses 200 ps, because path unit 4 is pulled away from its memory (``next_keep`` at
-400 ps, ``lookahead`` at -377 ps, then -189 ps). The setting was not taken into the flow.
A lower density in the rows works against the plan's placement of each path unit at its
memory's pins, and it would need bounds that keep the path units there.
