place-9: late selects in the path units and the sorter
======================================================

The placement of run route-3 (commit 28c6c0b) ends at WNS -158.6 ps and TNS -18.0 ns at SS
with ideal clocks. Its worst families were the path units' ``ahead`` compare (-158.6 ps) and
``decided`` (-134.2 ps), the sorter's ``held_candidate`` (-92.4 ps), ``crc_check``'s
``syndrome`` (-32.2 ps), and the information-bit store's ``write_select``. In each, a
control that arrives late from the sequencer or the sorter (``node_stage``,
``metric_select``, the clone select) sat at the start of a long compare or decode. Three
commits moved those controls to the end of the cone, or into registers. Each was
synthesised and placed with ``flow/place.tcl`` on 4 threads in a build of its own, on the
paired floorplan.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - WNS (ps)
     - TNS (ns)
     - area (um2)
   * - 28c6c0b
     - route-3's placement
     - -158.6
     - -18.05
     - 25,736
   * - d8ac6f5
     - path units compare the magnitudes of every leaf size and select by ``node_stage``
       last, both lookaheads are formed and ``metric_select`` picks one, the clone copies
       carry both children's codewords (185 clone bits for 160); the sorter orders by the
       penalty difference against the metric difference
     - -129.3
     - -0.68
     - 27,167
   * - 744e919
     - sorter cycle A on written-out prefix-tree adders, candidate metrics in cycle B;
       sequencer registers the last word of a checkpoint path
     - -217.9
     - -13.03
     - 27,361
   * - abbb90b
     - cycle A back to the form of d8ac6f5, the cycle-B candidates kept; the partial-sum
       pattern registered at the clone; a one-hot register for the CRC information index;
       the g-step word select decoded into 126 registers (placed without the last)
     - -126.2
     - -4.23
     - 27,351

.. code-block:: text

   d8ac6f5  u_metric_sorter/held_candidate[1][83]/D   -129.3 ps
   744e919  u_metric_sorter/beaten[1][69]/D           -217.9 ps  (a penalty bit over about 40 loads behind four buffers)
   abbb90b  u_metric_sorter/beaten[0][11]/D           -126.2 ps  (a penalty bit behind a chain of five weak cells)
            u_metric_sorter/metric/D                   -14.3 ps
            u_partial_sum_array/beta_word/D            -59.4 ps in one run, +67.9 ps in another of the same RTL

The path-unit families of 28c6c0b are all at +9.8 ps or better from d8ac6f5 on. The prefix
trees of 744e919 spread each penalty bit over about 40 loads and made cycle A worse, so
abbb90b reverts that part. The worst family left is the sorter's cycle A, from the path
units' penalty registers to ``beaten``, through about 14 levels with ripple adders. With
the same RTL it read -56.2 ps in one placement and -126.2 ps in another, so placement
varies by 70 ps on it. Area grows by 6%, from the wider clone state and the compares of
every leaf size, and the starting utilisation of the fixed outline rises from 54.0% to
57.4%.

The bench passes at every commit with its assertions, and the FIGURE lines are unchanged
(full decode 1,375, resumed decode 1,085, latency 1,501, pair 2,307 cycles). Gate
simulation, coverage, mutants and the four-state check were not run on these commits in
this record. Three new registers (the partial-sum pattern, the information index and the
word select) have no reset and are written before they are read, like the logic they
replace.

The placement stage runs no setup repair, so x1 cells drive long wires and fanout chains.
What is left for about -50 ps: setup repair at placement, a fanout cut for the late
penalty bits (duplicated penalty registers in the path units, kept from merging), or a sum
for each candidate ahead of the pairwise compares.
