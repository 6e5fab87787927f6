place-7: stage memories in back-to-back pairs
=============================================

The stage memories stay upright, where the router reaches every pin, but stand in pairs,
back to back, so that each row has two macro columns instead of four. In each half of the
centre band, memory p (even) stands in R0 with its pins to the west and memory p+1 in MY
with its pins to the east, 2.16 um apart across the pair's centre line, so each path unit
still lies on its memory's pin side. Everything else is the flow of run place-5, with the
placement routed globally without its clocks (``make congestion``).

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 1274 (0.87%)
   Design area 25697 um^2 56% utilization.
   tns max -17622.54
   wns max -223.78
   M2             1140075        748624           65.66%             3 /  0 / 131
   M4             1336844        817801           61.17%             4 /  0 / 567
   M6              888898        490953           55.23%             4 /  0 / 618
   Total          7348784       3740179           50.90%            14 /  8 / 1348

The overflow falls from 19,220 (four upright columns a row) to 1,348, below the 1,895 of
the turned memories, and timing stays where it was (run place-3: -203 ps, -17.8 ns). This
floorplan was made on a branch of the flow scripts and has not gone through the clock tree
or routing. The floorplan check still asks for every stage memory in R0 with its pins to
the west, so it has to follow before the flow takes the pairs.
