place-15: the decoder pipeline RTL on the fixed outline
=======================================================

The pipeline change of branch ``rtl-pipeline`` (commit 3c24617 with the flow of this
line merged in, commit d41be39) was synthesised by the flow (``make synth``) and placed on
the fixed outline, to read its starting utilisation and its timing at placement, which
the per-unit estimates of the change could not show. 6 and 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (RTL db8a78e)
     - place-15
   * - synthesised cells
     - 163,980
     - 219,275
   * - cell area with scan flops, macros (um2)
     - 22,058.6, 2,762.1
     - 28,760.2, 2,762.1
   * - starting utilisation
     - 54%
     - 68.6%
   * - area after placement repair (um2)
     - 25,833 (56%)
     - 32,744 (71%)
   * - setup at placement, after repair (ps)
     - 0
     - -384.3

The flow's global placement stops with GPL-0301 (112.8% utilisation outside the two
zones), so the timing figure comes from a scratch global placement without zones or
padding at a density of 0.85, followed by the flow's placement stage without its setup
margin. The cell count is 97% of the size check's allowance (1.5 times 150,000).

Of the 2,000 worst endpoints, every one that fails lies in a path that crosses units in
one cycle, which the per-unit estimates had left out:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
   * - metric sorter origin selects, through the pointer table and the read crossbar's
       selects and the f/g units
     - path-unit stream registers (llr1, llr2, llr4, sign, held values)
     - -384
   * - tree sequencer
     - information-set lookup type
     - -371
   * - partial-sum array (beta bits into g)
     - path-unit staged magnitudes and held values
     - -363
   * - stage memory read data, through the read crossbar and the f/g units
     - path-unit stream registers
     - -356
   * - path units
     - partial-sum array
     - -197

Both misses, the area and the timing, keep the change off the main line. The read data,
crossbar and f/g stages need a register cut between them, and the added latency has to
enter the schedule model first.
