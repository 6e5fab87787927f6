model-resume-1: where the resumed decode spends its cycles
==========================================================

The schedule of the specification gives a worst resumed decode of 741 cycles (E = 432,
A1 = 129, A2 = 131), and 3,009 of the 24,768 pairs of sizes at N = 512 resume in more
than 660. ``model/resume_study.py`` at commit ae1bdd7 places every operation with the rules
of ``model/schedule.py``, records for each cycle whether it issues a read, runs a fork or
waits, and names the operation and the rule that ends each wait. Schedule variants are
options of that walk, so ``model/schedule.py`` and the latency table are unchanged. Without
an option the walk gives the cycles of ``model/schedule.py`` for the first and the resumed
decode of all 30,790 pairs and for every single-size decode. With the write forward option
the same comparison reports 62,083 decodes that differ:

.. code-block:: text

   $ python -m model.resume_study --check
   current schedule: 0 decodes differ from model.schedule
   $ python -m model.resume_study --jobs 2 --profile "current schedule" --profile "two-level pass and lookahead"

Where the cycles go
-------------------

Half of a resumed decode over the bound is spent reading and a quarter in forks. The rest
is waiting at node boundaries, four or five cycles at a time:

.. list-table::
   :header-rows: 1

   * - cycles
     - worst pair (741)
     - mean of the 3,009 over 660
   * - start
     - 1
     - 1.0
   * - read (19 of them during a fork)
     - 378
     - 372.8
   * - fork, outside the reads
     - 185
     - 154.9
   * - waiting, of which
     - 177
     - 160.4
   * - last read to first compare of a streamed node
     - 68
     - 52.4
   * - first compare waits for rate-0 metrics
     - 20
     - 26.2
   * - folded right child to its first compare
     - 28
     - 23.8
   * - register step waits for a child of 8 from a stage memory
     - 20
     - 22.2
   * - read waits for a word still being written
     - 17
     - 16.6
   * - register step to first compare
     - 17
     - 12.2
   * - end of the decode
     - 6
     - 5.7
   * - clone and restore
     - 1
     - 1.2

Much of the reading is in chains of F steps, each of which reads the child that the step
before it has just written. In the worst pair the root's G step (64 reads) is followed by
F steps of 256, 128 and 64 (56 reads), and the G steps of 256 and 128 by F steps of 128, 64
and 32. Of its 378 read cycles, 94 belong to F steps whose parent's step could have formed
their child in its own pass. The waits
at node boundaries follow from the read, crossbar, f/g and select stages and from the three
stages of the least-reliable selection, which the timing of 983.04 MHz set. A resumed decode
over the bound reaches the first node that the two sizes treat differently 2.9 cycles after
its start on average and 20 at most, so a checkpoint on that node itself, or on a smaller
ancestor, would save no more than that. The restore of the information bits delays a fork
in few pairs (0.4 cycles on average).

Variants
--------

Two-level pass
   A memory step whose child is split, and whose child's F step forms only one child, also
   forms that child's left child, so the child's F step issues no read. The step reads its
   words in pairs that give the two halves of one child word (word j, then word j + n/16).
   The child word is written whole at the second select of its pair. In the next cycle
   four more f units per path take the pair from the write register, and their four
   outputs are written as a half word in the following cycle, which no child word uses. A
   left child of 8 is loaded into the node registers instead, and a special left child takes
   the outputs as a stream. A read of the left child waits until three cycles after the
   second select of its later pair, and the next step starts a cycle later.
Repetition lookahead
   When a folded parent has a repetition node on the left and a rate-1 or SPC node on the
   right, the selection ranks the right child's sign-0 lanes and, a cycle later, its
   sign-1 lanes from the pass. The repetition fork carries the right child's first fork for
   either decision as its next fork, so the right child's first compare follows the
   repetition fork's select by one cycle, as within one node.
Write forward
   A read may be issued in the cycle after the select stage of a word it reads (X + 1),
   with the half word taken from a second write register.
Clone forward
   A register step after a fork reads, and a folded right child enters its unit, in the
   clone cycle, from the outputs of the clone's multiplexers.
Resume during the CRC check
   The resumed walk starts 50 cycles before ``crc_done``, after the partial-sum words are
   back (at most 35 cycles). Its clones wait for ``crc_done`` and the restore, because the
   check reads the first decode's bits, unless a second information-bit bank holds the
   resumed decode's bits. The count starts in the cycle after ``crc_done`` as in
   ``model/schedule.py``, so the lead shortens it without shortening the decode.

.. list-table::
   :header-rows: 1

   * - variant
     - worst resumed decode
     - pairs over 660 at N = 512
     - worst full decode, K = 164
     - worst first-result latency, N = 512
   * - current schedule
     - 741
     - 3,009
     - 946
     - 1,114
   * - repetition lookahead
     - 713
     - 1,781
     - 926
     - 1,094
   * - write forward
     - 733
     - 2,284
     - 937
     - 1,105
   * - clone forward
     - 728
     - 2,209
     - 935
     - 1,103
   * - two-level pass
     - 659
     - 0
     - 830
     - 1,000
   * - two-level pass, second level a cycle later
     - 679
     - 168
     - 851
     - 1,019
   * - resume during the CRC check
     - 727
     - 2,197
     - 946
     - 1,114
   * - resume during the CRC check, second bit bank
     - 691
     - 516
     - 946
     - 1,114
   * - two-level pass and lookahead
     - 631
     - 0
     - 810
     - 980
   * - two-level pass and lookahead, second level a cycle later
     - 651
     - 0
     - 831
     - 999
   * - two-level pass, lookahead, write and clone forward
     - 624
     - 0
     - 802
     - 971

The bounds are 660, 1,100 and 1,300 cycles. With the two-level pass and the lookahead the
worst pair reads 284 cycles instead of 378 and waits 161 cycles instead of 177.

Cost in RTL
-----------

The two-level pass with the repetition lookahead is the most promising pair. The two-level
pass alone meets the bound by one cycle and misses it in 168 pairs if its second level
needs one more register, so it is not enough on its own. Neither changes a decision, an LLR
or a path metric, only the cycle in which they are formed.

.. list-table::
   :header-rows: 1

   * - unit
     - two-level pass
     - repetition lookahead
   * - sequencer
     - type of the child's left child at the parent step, pair order of the parent's read
       addresses, earliest reads of the left child's words, one idle issue cycle after the
       pass
     - repetition node and right sibling issued as one metric operation
   * - path unit
     - a 32-bit register for the first half of a pair, a 64-bit write register, four f
       units and a 32-bit output register for the second level, a new source for the
       streaming units and the registers of 8
     - a second least-reliable list (8 entries), first-fork penalties for both signs, the
       list read through the origin picked by the repetition bit
   * - stage memory port
     - whole-word writes through the wrapper's mask, and a 2:1 multiplexer on write data,
       mask and address
     - none
   * - flops, all paths
     - about 1,000
     - about 1,100

The crossbar register, the f/g stage, the select stage and the metric loop keep their
depth. The second level runs from the write register to its own register through one f,
which is shorter than the g path of the f/g stage. The new logic in front of the memory
pins is one 2:1 multiplexer. The lookahead adds a multiplexer in front of the lookahead
register, whose path placement has already made the RTL change once (commit 16299f1), so it
needs a placed timing check.

Not checked
-----------

No RTL was written and nothing was placed, so the timing statements above are estimates.
The model assumes that the stage memories accept whole-word writes through their mask and
that the channel buffer can be read in pair order. Near the checkpoint node the two-level
pass is left out in the model rather than worked out. The write forward lets a memory read
and write one address at the same edge, which the SRAM models were not checked for. The
resume during the CRC check also needs the first decode's path metrics kept for the path
choice, which was not modelled. The study covers the resumed, first and full decodes. The
vectors, the bench and the latency table still follow ``model/schedule.py``.
