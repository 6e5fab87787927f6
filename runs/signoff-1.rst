signoff-1: sign-off checks on the clock-tree database
=====================================================

There is no routed database yet (run route-1 ends at global routing), so this is not a
full sign-off run. The checks that read only the netlist ran with ``signoff run
signoff/pdec.toml -D flow=build/cts_view`` on the clock-tree database of run route-1
(``5_cts.odb``, from which the command writes the final netlist itself) and the synthesised
netlist of run place-2, both of the RTL of commit 7e440cd. The GDS that the configuration
names was streamed from the same database and has no wires, and no check here read it.

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - setup, hold
     - not run, no routed database; the flow's own figures are in route-1
   * - slew, capacitance, fanout
     - not run
   * - clocks
     - not run; the own clock report is in route-1
   * - routing, antennas, grid, IR drop
     - not run
   * - DRC, LVS
     - not run, no GDS of a routed database
   * - size
     - pass, 2 of 2
   * - structure
     - pass, 7 of 7, once the reserved descriptor and result bits were listed
   * - crossings
     - pass, 6 of 6, once the register-port synchronisers, the snapshot handshake and
       the resets were listed
   * - equivalence (synthesised against final netlist)
     - pass, 6 of 6
   * - gate simulation
     - pass, 20 of 20, after the SRAM models' fix below
   * - RTL against final netlist
     - 5 of 6, open (below)
   * - goals
     - the three cycle goals are missed as in bench-1

.. code-block:: text

   PASS  size         2 of 2 items passed, 106 s
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    6 of 6 items passed
           note: mode shift only shifts scan chains, and was not searched
   PASS  bench        14 of 14 items passed, 102 s
   PASS  gatesim      20 of 20 items passed, 558 s
   OPEN  rtl          5 of 6 items passed, 1761 s
           fail registers: 818 of 16523 registers' next states differ from the RTL: u_crc_check.payload_entries[1][146], ...
           note: 17 registers of the RTL have no partner: u_crc_check.syndrome[7][23], ...
           note: 306 registers of the final netlist have no partner: u_crc_check.pair_entry[0], ...

The first gate simulation failed every run that starts from all ones: the project's SRAM
models stopped on a read and a write of address 127 in one cycle, before reset had acted.
All 30 runs from random starts passed. The models now check collisions only after a cycle
in which both ports are idle, which reset gives, and the repeat passed 20 of 20 items.

In the RTL comparison, the 818 registers are 757 without a partner (432 in the path units,
200 in ``crc_check``, 123 in the metric sorter and 2 in the information-set generator) and
61 whose next state differs (27 in the metric sorter, 26 in ``crc_check``, 8 in the
information-set generator), by the check's points.txt. In ``crc_check``, Yosys had moved
the registers behind the payload-pair table (``lane_valid``, ``lane_weight``) ahead of the
table as registers of its entry (``pair_entry``). A repeat that listed ``lane_valid``,
``lane_weight`` and ``syndrome`` as retimed did worse (774 registers differ, and 1,140 RTL
registers are left without a partner), so that entry was taken out again. The unpartnered
registers of the path units and the sorter have not been traced yet, and the item stays
open. The equivalence of the synthesised and final netlists passed.
