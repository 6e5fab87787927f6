place-4: the frozen RTL in the fixed outline
============================================

The synthesised netlist of run place-3 (the frozen RTL) went through the floorplan with the
fixed outline, the power grid and a placement whose second, routability-driven global
placement had a target density of 0.60 instead of 0.65. The lower density was meant to
spread the path units from the macro rows into the centre band, where run route-1 had
little overflow. The placement used the scan-chain rule of commit 09a736c, which ended each
chain on a flop with a synchronous clear in its name.

.. code-block:: text

   floorplan: cell area 22058.6 um2, macro area 2762.1 um2
   floorplan: starting utilisation 54.0%
   floorplan: core 272.86 x 168.48 um
   place: 17122 flops swapped for scan flops
   [INFO GPL-0042] Number of overflowed tiles: 3652 (2.48%)
   Design area 25876 um^2 56% utilization.
   tns max -21240.30
   wns max -214.56

The placer's own estimate of overflowed tiles (2.48%) is no better than run place-2's
(2.29%), and timing is close to run place-3's (-203 ps, -17.8 ns), so the density setting
stays at 0.65. A global route of this database without a clock tree stopped with
``GRT-0229`` (vertical edge usage 65,535 against 3,400), since the unbuffered clock net has
over 6,000 pins, so its overflow was not measured.

The own checks on its netlist (written with ``write_verilog``) gave:

.. code-block:: text

   PASS  scan/shift: 16 chains shift, lengths 1124 1125 1124 1125 1124 1125 1124 1125 1124 1125 1124 1125 1124 1125 1125 254
   FAIL  four_state/outputs: 2935 unknown output bits in 1094 dclk cycles after reset (llr_ready 0, res_valid 0, reg_ack 0, scan_out 2846 in chains 0 1 4 5 6 7 10 11 12 13, res_data while valid 89, reg_rdata while acknowledged 0), 2 of 2 results, 2 of 2 register reads

Ten chains still end on a flop that is unknown after reset, for example
``u_path_unit[4].u_unit/penalty_zero[3]$_SDFFE_PP0P_``, whose synchronous clear is not the
reset. The chain rule was therefore put back as it was. On the synthesised netlist of the
frozen RTL alone, the four-state run gives 89 unknown bits of ``res_data`` while
``res_valid`` is high: ``crc_ok``, ``rnti_ok`` and the payload bits of both results of the
candidate. The synthesised netlist of commit 7e440cd gave none. The sign-off command's gate
simulation on the same synthesised netlist and on this placement (``--only gatesim``, from
three random starts and from all ones, two-state) passed 20 of 20 items, so no wrong result
was seen. Whether the unknowns come from a register that is read before it is written or
from the pessimism of the cell models has not been found yet.
