four-state-3: scan outputs and an unknown repetition sum
========================================================

The four-state check (``make check-four-state``, Icarus with the kit's cell models) failed
in two ways on the netlists of commit db8a78e.

On the placed database, ``scan_out`` was unknown after reset in chains 0 to 14 (11,432
output bits), because a chain ended on a flop that has no reset or that loads unknown data
after it. Ending the chains on flops whose D input the synchronised reset forces (2,310
flops, found by case analysis) still left 9 chains unknown. Each chain now ends on a scan
flop of its own with D tied high (``flow/scan_chains.tcl``), whose QN, and so
``scan_out``, is 0 from the first clock edge in mode ``func``. The chains grow by one
flop each (1,131 or 1,132 on ``dclk``, 255 on ``cfg_clk``); the shift check passes on all
16 and the floorplan check 61 of 61.

On the synthesised netlist, 89 result bits were unknown while ``res_valid`` was high:

.. code-block:: text

   FAIL  four_state/outputs: 89 unknown output bits in 1094 dclk cycles after reset (llr_ready 0, res_valid 0, reg_ack 0, scan_out 0 in chains none, res_data while valid 89, reg_rdata while acknowledged 0), 2 of 2 results, 2 of 2 register reads

The first unknown register is ``channel_write_data[62]`` of the derate matcher, in dclk
cycle 66. Its repetition sum loaded the channel buffer's read data in every cycle, and the
read register is unknown until its first read. The RTL passes the new LLRs through when no
repetition is added, but the netlist forms that bit through a gate that ANDs the stored bit
with its complement, which the cell models give as unknown. The unknown is written into the
channel buffer and reaches every path and the CRC. A SAT proof on the derate matcher's
netlist with free registers shows that the bit cannot be unknown in hardware, and the
netlist passes from nine random starts. The RTL now loads the read data only for a
repetition write and clears the sum otherwise (``rtl/derate_matcher.sv``), which removes
the source. Synthesised again:

.. code-block:: text

   PASS  four_state/outputs: 0 unknown output bits in 1094 dclk cycles after reset, 2 results, 2 register reads (res_data unknown while res_valid low in 612 cycles)

The bench passes 14 of 14 with the change. Not run: the four-state check on a placed or
routed netlist of the changed RTL.
