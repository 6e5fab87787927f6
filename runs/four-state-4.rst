four-state-4: the overlapped schedule's netlist after reset
===========================================================

``make check-four-state NETLIST=build/flow/results/asap7/pdec/base/1_2_yosys.v`` on the
synthesised netlist of run place-17 (RTL of commit 1349405), in Icarus, with the review
set's beats:

.. code-block:: text

   PASS  four_state/outputs: 0 unknown output bits in 868 dclk cycles after reset,
         2 results, 2 register reads (res_data unknown while res_valid low in 500 cycles)

The earlier netlist of this schedule showed 89 unknown result bits after reset, because
the sequencer's plan registers had no reset and a save_planned left high could start a
checkpoint move in the idle state. Commit 6295faa resets them, and no output bit is
unknown now. The run covers the synthesised netlist only. The check on the final netlist,
where scan_out is driven by the chains, needs a routed database, which this RTL does not
have yet.
