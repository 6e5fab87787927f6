four-state-1: unknown result bits on the frozen RTL's netlist
==============================================================

``make check-four-state`` on the synthesised netlist of the frozen RTL (synthesis of
commit 22b3fa5) repeats the miss of run place-4:

.. code-block:: text

   FAIL  four_state/outputs: 89 unknown output bits in 1094 dclk cycles after reset (llr_ready 0, res_valid 0, reg_ack 0, scan_out 0 in chains none, res_data while valid 89, reg_rdata while acknowledged 0), 2 of 2 results, 2 of 2 register reads

Cause
-----

The first register to become unknown where the RTL is known is ``decided[1:2]`` of path
unit 1, at the first clone of the candidate (a repetition leaf of size 16, about 40 cycles
into the decode). Its source is ``order`` of path unit 0 (``rtl/path_unit.sv``, the
register written at ``sort_compare``), which has no reset and is written only for rate-1
and SPC leaves, so it is still unknown at that clone. For a repetition leaf the RTL does
not use it (``cloned_decided`` is the clone bit in all eight positions). The synthesised
next state of ``decided[1]`` forms a term s from ``order`` and its complement and combines
them as s or not s, which the cell models give as unknown. The unknown then passes through
the g-step beta, the stage write data, the penalties, the sorter's clone selects, the
information bits and the CRC syndromes to ``crc_ok``, ``rnti_ok`` and the payload.

The RTL itself, simulated four-state in Icarus with the same bench, gives no unknown result
bit. One-off runs of the check on the same netlist, with the D pins of chosen registers of
all eight path units forced during reset (a synchronous clear in effect), gave:

.. list-table::
   :header-rows: 1

   * - registers forced during reset
     - value
     - check
   * - none
     - -
     - FAIL, 89 bits
   * - ``order``
     - 0
     - PASS, results equal to the model's
   * - ``order[0]`` only
     - 0
     - PASS
   * - ``order`` and ``decided``
     - 0, 1, random
     - PASS, the same results each time
   * - ``decided`` only
     - 0
     - FAIL, 89 bits

The results do not depend on the value of ``order``, so the unknowns are the pessimism of
the cell models on this synthesis and not a value that could differ on silicon. The
smallest fix is a synchronous clear of all eight ``order`` entries in reset, which the
Verilator bench passed (eight runs) in a copy of the RTL. The RTL is frozen and the flow of
this session runs on it, so the fix waits for the next RTL change, with this check as its
reason. The force runs were one-off scripts and are not part of the repository.

In the same four-state RTL simulation, the assertion ``later_by_leaf`` in
``rtl/path_unit.sv`` fails 14 times on unknown operands from ``order``, and 8 times with the
clear in place. Those 8 have not been looked into.
