Saurimo-PDEC specification
==========================

Saurimo-PDEC decodes the polar-coded PDCCH candidates of a 5G NR handset modem. A
candidate enters on the west edge as a descriptor followed by its channel LLRs. The block
undoes rate matching, decodes the candidate with a list of eight paths at the larger of
its two payload sizes, checks the CRC with the RNTI, and then decodes it again at the
smaller size. One result for each size leaves on the east edge. A register port on the
north edge gives control, status and counters. The block is a flat ASAP7 macro with ten
SRAMs. It runs on ``dclk`` at 983.04 MHz, eight times the 122.88 MHz sample clock, and
only the register port runs on ``cfg_clk`` (100 MHz).

The code is that of 3GPP TS 38.212, *NR; Multiplexing and channel coding*. The block uses
its CRC polynomial (section 5.1), payload interleaver (section 5.3.1.1), reliability
sequence (section 5.3.1.2), sub-block interleaver and rate matching (section 5.4.1) and
the RNTI scrambling of the DCI CRC (section 7.3.2). Ports, the descriptor and result
formats and the registers are specified in :doc:`interface`.

Operation
---------

A candidate passes through the units in this order:

1. ``llr_ingress`` registers the beats, frames the candidate on ``llr_sop``, checks its
   descriptor and queues it. It holds up to two candidates.
2. ``derate_matcher`` turns the E channel LLRs into the N decoder LLRs and writes them into
   one half of the channel buffer.
3. ``infoset_gen`` computes the information sets of both sizes.
4. ``tree_sequencer`` walks the pruned code tree at the larger size. The eight path units
   work in lockstep on one node at a time, and the metric sorter prunes the list at every
   information bit.
5. ``crc_check`` deinterleaves the information bits of all eight paths, checks their CRC
   with the RNTI, selects one path and queues its result.
6. The tree is walked again at the smaller size, and its result follows the first.

While one candidate is decoded, the next one fills the other half of the channel buffer.
Results leave in the order in which the candidates arrived.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``llr_ingress``
     - port registers, input buffer, framing, descriptor checks, descriptor queue of two
       candidates, dropped and interrupted candidates
   * - ``derate_matcher``
     - sub-block deinterleaving, puncturing, shortening and repetition into the channel
       buffer
   * - ``infoset_gen``
     - reliability-sequence ROM, pre-frozen set, information masks of both sizes,
       node-type lookup, masks-differ lookup for the checkpoint
   * - ``tree_sequencer``
     - depth-first walk of the pruned tree, stage addresses and regions, checkpoint save
       and resume, decode cycle count
   * - ``path_unit`` (8)
     - four f/g units (``FG_UNITS`` = 4) with both signs of g, LLR registers for nodes of 8
       and less with one spare lane, rate-0 and repetition accumulators,
       least-reliable selection for rate-1 and SPC nodes, special-node logic
   * - ``read_crossbar``
     - eight 64-bit 8:1 read multiplexers from the stage memories, channel-buffer broadcast
   * - ``pointer_table``
     - for each path and node size 16 to 256, the stage memory that holds the path's LLRs,
       kept at the checkpoint
   * - ``metric_sorter``
     - 16 candidate metrics, all-to-all compare, best eight, normalisation, clone selects,
       rate-0 metric update, metrics and alive vector kept at the checkpoint
   * - ``partial_sum_array``
     - 8 x 263 partial-sum flops (slots 1 to 3, and one array of 256 for slots 4 to 9),
       copied on clone
   * - ``info_bit_store``
     - 164 decoded information bits per path, copied on clone
   * - ``crc_check``
     - payload deinterleaving, CRC24C with RNTI descrambling on all paths, path selection,
       result queue of two, result port
   * - ``cfg_regs``
     - register port, control, status and counters, clock-domain crossings

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
   * - ``u_channel_buffer``
     - ``fakeregfile_128x64``
     - decoder LLRs of two candidates, 64 words each
   * - ``u_stage_memory[0..7]``
     - ``fakeregfile_128x64``
     - one per path, LLRs of nodes of size 16 to 256
   * - ``u_psum_checkpoint``
     - ``fakeregfile_64x64``
     - partial sums and information bits saved at the checkpoint, eight words per path

Each SRAM sits behind a wrapper (``sram_1r1w_128x64``, ``sram_1r1w_64x64``). A read
returns its word one cycle after the read edge. The write mask is used for half-word
writes. A read and a write of one address in the same cycle are never issued, and the
wrapper's simulation model flags them with an assertion.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - channel LLR ``e_k``
     - 6-bit two's complement, -32 to 31, positive when bit 0 is more likely
   * - decoder LLR (de-rate-matched LLRs, f and g outputs)
     - 8-bit two's complement, saturated to -127 to 127
   * - penalty
     - exact non-negative integer, not saturated
   * - candidate metric
     - ``min(4095, PM + penalty)``
   * - path metric ``PM``
     - 12-bit unsigned, 0 to 4,095, normalised after every fork so that the best path has 0

Saturation is symmetric, so -128 never occurs and f never overflows.

Descriptor validity
-------------------

With ``K1 = A1 + 24`` and ``K2 = A2 + 24``, a descriptor is valid when all of these hold:

1. E is 108, 216, 432, 864 or 1728 (108 times aggregation level 1, 2, 4, 8 or 16).
2. A1 and A2 each lie in 12 to 140.
3. log2 N is 7 for E = 108, 8 for E = 216 and 9 for E of 432 and more. This is the rule of
   TS 38.212 section 5.3.1 with nmax = 9 and Rmin = 1/8 for these E and for K from 36
   to 164.
4. The mode field equals the rate-matching mode of TS 38.212 section 5.4.1.1 for both
   sizes. The mode is repetition if E >= N, otherwise puncturing if ``16 K <= 7 E``,
   otherwise shortening. Both sizes must give the same mode.
5. Each K is at most the number of positions that are not pre-frozen. Among descriptors
   that meet rules 1 to 4 this excludes only shortening at E = 108 with A1 or A2 above 84,
   where 108 positions are not pre-frozen.

At N = 512 only puncturing (E = 432) and repetition (E = 864 and 1728) occur. At E = 108
sizes up to K = 47 are punctured and larger ones shortened, and at E = 216 the limit is
K = 94. An invalid descriptor starts no decode. Its beats are still consumed and it gives
two error results at a fixed latency. Equal sizes (A1 = A2) are decoded once, and the
second result repeats the first with its own size index.

De-rate-matching
----------------

The de-rate-matcher undoes the rate matching of TS 38.212 sections 5.4.1.1 and 5.4.1.2.
The sub-block interleaver pattern is ``P = [0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18,
11, 19, 12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31]`` and
``J(n) = P[floor(32 n / N)] * (N / 32) + n mod (N / 32)``. The channel LLRs are
sign-extended to 8 bits and placed in the rate-matched order ``y`` as follows:

* repetition (E >= N): ``y_n`` is the sum of every ``e_k`` with ``k mod N = n``, added in
  order of k and saturated to -127 to 127 after every addition.
* puncturing: ``y_n = 0`` for ``n < N - E`` and ``y_(k+N-E) = e_k``.
* shortening: ``y_n = e_n`` for ``n < E`` and ``y_n = +127`` for ``n >= E``.

Then ``d_J(n) = y_n``, and the decoder's input LLRs are ``alpha_i = d_i`` for i = 0 to N-1.

Node LLRs are stored eight to a 64-bit word. Word j of a node of size m holds
``alpha_(4j+q)`` in bits ``[8q+7:8q]`` and ``alpha_(m/2+4j+q)`` in bits
``[8q+39:8q+32]``, for q = 0 to 3. One read therefore gives the four LLR pairs that four
f/g units need, and every write is a half-word. The channel buffer holds the root node of
the current candidate in words 0 to N/8-1 of its slot. Slot 0 is words 0 to 63 and slot 1
words 64 to 127, and candidates alternate between them.

Every group of four channel LLRs that starts at a multiple of four maps to four
consecutive d indices aligned to four, which is one half-word. A beat is therefore four
half-word writes. The fill of a punctured or shortened candidate (0 or +127) covers
(N-E)/4 half-words. Repetition reads, adds and writes back the half-word for every k of
N and more. These reads use the channel buffer's single read port, and they wait while
the decoder reads it. The decoder reads the channel buffer only in the root's F and G
steps. The whole right half of the tree follows the root's G step, so a waiting
candidate is always written before the decoder becomes free.

Information sets and node types
-------------------------------

The pre-frozen set follows TS 38.212 section 5.4.1.1. For puncturing, the positions
``J(n)`` with ``n < N - E`` are frozen, and so are ``u_0`` to ``u_(T-1)``, with
``T = ceil(3N/4 - E/2)`` if ``E >= 3N/4`` and ``T = ceil(9N/16 - E/4)`` otherwise. For
shortening, the positions ``J(n)`` with ``n >= E`` are frozen. Repetition freezes nothing
in advance.

``Q_N`` is the reliability sequence of TS 38.212 table 5.3.1.2-1 (1,024 entries, least
reliable first), reduced to the entries below N in the same order. The information set
``I_K`` is the K last entries of ``Q_N`` that are not pre-frozen. PDCCH has no parity-check
bits (n_PC = 0). ``I_K2`` is a subset of ``I_K1`` when K2 < K1. The frozen mask F of a
decode has a 1 at every position outside its information set.

Node (s, i) has size ``m = 2^s`` and covers positions i to i+m-1. The root is (n, 0), with
n = log2 N.
Its type follows from F over those positions and is the first of these that applies:

* rate-0: all positions frozen.
* rate-1: no position frozen.
* repetition: all frozen but the last.
* SPC: only the first frozen, with m >= 4.
* plain: any other mask.

A node is special, that is evaluated as a whole, when m = 1, when it is rate-0 or
repetition with m <= 128, or when it is rate-1 or SPC with m <= 32. Every other node is
split. Its F step gives the left child, the left child is walked, its G step gives the
right child, and the right child is walked. The walk is depth first, left child first.
``infoset_gen`` answers the sequencer's node-type lookups, and the sequencer applies the
size limits. The sequencer looks up the type of the operation after the next one, so no
operation waits for a lookup.

List decoding
-------------

The decoder keeps up to L = 8 paths, numbered 0 to 7. At the start only path 0 is alive,
with PM = 0. The rules below are bit-exact with the reference model (``model/decoder.py``).

Node functions
~~~~~~~~~~~~~~

* ``f(a, b) = sign(a) * sign(b) * min(|a|, |b|)``, where ``sign(x)`` is -1 for x < 0 and +1
  otherwise.
* ``g(a, b, beta) = sat(b + a)`` for beta = 0 and ``sat(b - a)`` for beta = 1, where sat
  clamps to -127 to 127.
* The hard decision ``h(x)`` is 1 for x < 0 and 0 otherwise.

The F step of a node of size m with LLRs ``alpha`` gives the left child
``f(alpha_k, alpha_(k+m/2))`` for k = 0 to m/2-1. The G step gives the right child
``g(alpha_k, alpha_(k+m/2), beta_k)``, where ``beta`` is the codeword (partial sums) of the
left child. Every path applies the steps to its own LLRs.

Forks and metric updates
~~~~~~~~~~~~~~~~~~~~~~~~

A fork decides one information bit. Every alive path p has two candidates, one for each
bit value u, with index ``x = 2p + u``, penalty ``pen(p, u)`` and candidate metric
``c(x) = min(4095, PM_p + pen(p, u))``. The rank of x is the number of alive candidates y
with ``c(y) < c(x)``, or with ``c(y) = c(x)`` and ``y < x``. Ties therefore go to the lower
path index, then to bit 0. The candidates of rank below 8 survive, and the alive count
becomes ``min(8, 2 * alive)``. New path k is the candidate of rank k. It copies all state
of its parent p, applies the decision u, and gets ``PM_k = c(rank k) - c(rank 0)``.

A rate-0 node updates the metrics without a fork. Every alive path p takes
``c_p = min(4095, PM_p + pen(p))`` and then ``PM_p = c_p - min(c)``, the minimum taken over
the alive paths. The paths keep their numbers and the alive count does not change.

Special nodes
~~~~~~~~~~~~~

Here ``alpha_0`` to ``alpha_(m-1)`` are the node LLRs of each path.

* rate-0: a metric update with ``pen = sum of |alpha_j| over alpha_j < 0``. The codeword
  is all zeros, and the node has no information bits.
* repetition: a fork with ``pen(p, 0) = sum of |alpha_j| over alpha_j < 0`` and
  ``pen(p, 1) = sum of alpha_j over alpha_j > 0``. The codeword is m copies of u, and u is
  the one information bit (position i+m-1).
* rate-1: ``h_j = h(alpha_j)``, and ``r_0`` to ``r_(m-1)`` are the positions sorted by
  ``|alpha|`` in ascending order, ties to the lower position. The path's word b starts
  as h. For t = 0 to ``min(7, m) - 1`` there is a fork on bit ``r_t``. Its candidates are
  ``u = b[r_t]`` with penalty 0 and ``u = 1 - b[r_t]`` with penalty ``|alpha_(r_t)|``, and
  the decision is written into ``b[r_t]``. The codeword is b, and all m bits of
  ``b * G_m`` are information bits.
* SPC (m >= 4): h and r as for rate-1, and ``gamma`` is the XOR of all ``h_j``. The word b
  starts as h, with ``b[r_0]`` inverted if gamma = 1, and ``init = gamma * |alpha_(r_0)|``.
  For t = 1 to ``min(8, m) - 1`` there is a fork on bit ``r_t``. Keeping (``u = b[r_t]``)
  costs ``init`` at t = 1 and 0 after. Flipping (``u = 1 - b[r_t]``) costs the same plus
  ``|alpha_(r_t)|``, plus ``|alpha_(r_0)|`` if ``b[r_0] = h[r_0]`` and minus it otherwise.
  A flip inverts both ``b[r_t]`` and ``b[r_0]``. The flip penalty is never negative. The
  codeword is b, and bits 1 to m-1 of ``b * G_m`` are information bits (bit 0 is 0 by
  parity).

``G_m`` is the Kronecker power of ``[[1, 0], [1, 1]]`` of order log2 m, over GF(2). A
special node of size 1 is a rate-0 or rate-1 node by these rules. A rate-1 node of size 1
has the penalties of a repetition node of size 1.

The rate-1 and SPC rules fork on the ``min(L - 1, m)`` and ``min(L, m) - 1`` least reliable
bits, as fast list decoders of polar codes do, and they apply unchanged to nodes of 16 and
32. A node decoded this way does not give exactly the list that splitting it into smaller
nodes gives, so the limit of 32 is part of the function.

Partial sums and information bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partial sums of a node are its codeword. A split node's codeword is
``[beta_left xor beta_right, beta_right]``. For each path, slot s (s = 1 to 9, ``2^(s-1)``
bits) holds the codeword of the left child of the stage-s node on the current walk, as far
as it is decided. When a node ends, its codeword is merged into every slot above it whose
range contains the node, by the polar transform rule. Block b of the node (its offset
divided by m) is XORed into every block q of the slot with q a subset of b. A slot is
cleared first when the node sits at offset 0 of the slot's range.

``partial_sum_array`` keeps slots 1 to 3 in 7 bits of their own. The requirements describe
the array as 8 x 511 flops, one bit for every slot position. This design holds the same
partial sums in 8 x 263 flops, with the same contents at every read, to give back area on
the outline fixed at the freeze (the floorplan started at 63.4% with the 511-bit slots and
at 55.8% with the shared array). The change of figure is for the requirements' authors to
accept. Slots 4 to 9 share one
array of 256 bits, in which bit x of a slot lies at its tree position modulo 256. Every
slot that is still being filled lies within the highest such slot of the tree (the one of
the root's left child at the start), and the bits of that slot in its range are exactly
the lower slot's bits, so one array holds them all. A slot that is complete is read by its
node's G step before the next node ends. A node's codeword is merged into the array within
the range of the highest slot of the tree (stage ``log2 N`` at most) that contains the
node, and the whole array is cleared first when the node sits at offset 0 of that range.
The bits outside that range belong to no slot that is still read, and every slot that
starts later is cleared before its first merge. A G step reads its beta from the word at
its node's position modulo 256 plus its word index, which the sequencer forms in the data
stage.

A clone copies the rows in cycle S + 1, and the codeword of the node is merged in S + 2
from the path units' codeword registers, which take the new paths' patterns in the clone.
A beta read in S + 2 takes that pending merge in: a G step's read for its select stage in
``partial_sum_array``, and a register step's small betas in the path unit, from its own
codeword register. The information bits of a node are appended to the path's bits in
position order, so information bit k is the bit of the k-th information position. They are
written a byte a cycle, each in the cycle after the path units give it, and a clone, a
checkpoint transfer or the CRC check that reads the rows in that cycle takes the pending
byte in.

CRC check and path selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload is deinterleaved as in TS 38.212 section 5.3.1.1 with K_max = 164 and the
pattern ``PI_max`` of table 5.3.1.1-1. Taking the entries ``PI_max[m]`` of 164 - K and
more in table order gives ``PI(k) = PI_max[m] - (164 - K)``, and decoded information bit k
is ``c_PI(k)``, where ``c = [a_0 .. a_(A-1), p_0 .. p_23]``. The CRC24C of TS 38.212
section 5.1 (generator ``D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 + D^12 + D^8 + D^4
+ D^2 + D + 1``) is computed over 24 ones followed by a, as section 7.3.2 prescribes, and
gives ``q_0`` to ``q_23`` (``q_0`` is the coefficient of ``D^23``). The expected parity is
``p_j = q_j`` for j < 8 and ``p_j = q_j xor rnti_(j-8)`` for j >= 8, where ``rnti_0`` is the
RNTI's most significant bit.

A path's ``crc_ok`` is set when all of ``p_0`` to ``p_23`` match, and its ``rnti_ok`` when
``p_8`` to ``p_23`` match. The selected path is the one with the lowest PM among the alive
paths with ``crc_ok``, ties to the lower index. If no path has it, it is the alive path
with the lowest PM, again ties to the lower index. The result carries that path's payload
and flags. The payload is given as an A-bit number with ``a_0`` as its most significant bit,
so ``a_j`` is in bit A-1-j of the result and the bits above A-1 are zero. The deinterleaved
bit of entry ``PI_max[m]`` then goes to result bit ``139 - PI_max[m]`` for every A.

The paths need not be in metric order at the end of a decode, because a rate-0 update
after the last fork keeps the path numbers. The choice therefore compares the metrics and
does not take a path's number for its rank.

``crc_check`` reads the table of ``PI_max`` twice, four entries a cycle. The first pass
accumulates the syndrome of every path, and the path is chosen two cycles after it. Near
the end of the first pass the check copies the eight metrics and, in eight cycles, compares
every path with one other path a cycle. It then holds for every pair of paths which of
them precedes the other, by the lower metric and then by the lower path number. Only an
alive path precedes another. The choice takes the passing path that no passing path
precedes, or else the alive path that no alive path precedes. The metrics and the alive
vector hold from the end of the decode until ``crc_done``, and the check asserts in
simulation that they hold while it reads the table. The second pass collects the chosen
path's payload entries from ``info_bit_store``, which holds the decode's bits until
``crc_done``, so no path's payload is kept in the check itself. Both passes and the
choice fit in ``K_CRC``. Each path's bits are read through a 19-bit window at the start of the current group of 16, and the window is registered a
cycle before its read, from the next group. The rows therefore must not change while the
check reads them. The restore of the second decode starts after ``crc_done``, and the
check asserts in simulation that the rows hold in every reading cycle, which every bench
run meets (run bench-4).

Metric loop
-----------

A fork takes two cycles, and forks can follow each other every two cycles. In the first
cycle the sorter forms the 16 candidate metrics from the registered path metrics and
penalties, compares them all to all, and registers the order of every pair. In the second
cycle it counts the rank of each candidate, selects for each new path k the candidate of
rank k, and registers its metric after normalisation, its parent index and its bit value.
Each path unit holds the penalties of its next fork for both outcomes of the current one,
and a new path takes its parent's pair selected by its bit. The next fork can therefore
start in the following cycle, and consecutive information-bit decisions within one node
are two cycles apart (the limit is three, checked by an assertion in the RTL).

The parent index and bit drive the clone that follows each select. During a node's forks
only the fork state follows the clones: the path's codeword, its SPC parity flag, the costs
of its next forks and the index of its origin, the path from which it descends at the
node's first fork. The node's least-reliable lists stay where they were formed and are read
through the origin index. In the clone of the node's last fork every other part of the
path state is copied once from the origin: the node registers, the pointer table, the
information bits and the partial sums, each through an 8:1 multiplexer per bit. The
partial sums take the node's codeword in the same cycle.

A rate-0 node does not enter the loop. The sorter's metric update uses the fork pipeline
with the odd candidates switched off. The first cycle forms the saturated sums ``c_p``, and
the second finds their minimum as the candidate of rank 0, writes ``c_p`` into the metric
registers and the minimum into the normalisation base, so that the metrics read
``c_p - min(c)``. The paths keep their numbers and no path is copied, so the walk goes on
while the update runs. The next fork and the next update wait ``K_ZERO`` cycles for the
new metrics.

The stage memories follow the paths without copying. All paths work on one node at a time,
so they read the same stage address in a cycle. A path reads through the crossbar from the
memory that its pointer names, and two children of one parent read the same word in the
same cycle, which the crossbar broadcasts. Every path writes only its own memory, and the
pointer of the written stage names the path itself from the step's first half-word write
on, which always follows the clone before the step. A step may read a word that the
step before it is still writing. The sequencer then issues the read either in the cycle in
which the word is in the write register, which the path unit forwards, or two cycles later
at the earliest, so a memory never sees a read and a write of one address together (see
Decoder pipeline).

Stage memory layout
~~~~~~~~~~~~~~~~~~~

Each stage memory holds one path's LLRs for node sizes 256, 128, 64, 32 and 16, at base
words 0, 32, 48, 56 and 60. This is 62 words, 32 + 16 + 8 + 4 + 2 at eight LLRs a word,
and it fits a region of 64 words, region A (words 0 to 61) or region B (words 64 to 125).
A decode writes region A until its checkpoint and region B after it (see below). Nodes of
8 and less are held in path-unit registers, which are copied on clone like the rest of the
path state. A merged pass forms the right child's LLRs in both signs. The sign-0 values go
to the child's registers and the sign-1 values to registers that no node needs until the
left child's last clone: those of the parent that a register step reads, and for a parent
of 16 the registers of 4, 2 and 1 and one spare lane. Only one such child can be pending,
since the pass writes them just before its special left child, which loads no register.
The clone therefore copies 128 bits of node registers from the origin, and a plain
register step, whose parent its G step reads again, writes no sign-1 value.

Second decode
-------------

The first decode, at the larger size, keeps its list state at a checkpoint node, and the
second decode resumes there with the smaller size's information set. The two sets are
nested, so both walks meet the same node types and make the same decisions up to the
first node whose treatment differs. The list state on entry to that node is the same for
both sizes, and the resumed decode gives exactly the result of a decode from the root.
Equal sizes have one decode and no checkpoint.

Checkpoint node
~~~~~~~~~~~~~~~

Let q be the lowest position that is in ``I_K1`` and not in ``I_K2`` (K1 > K2). The nodes
that contain q form a path from the root down to q. The first node whose treatment
differs, in the order of the walk, is the highest node v on this path that either set
treats as special. Every node the walk enters before v lies before q or is an ancestor of
v that both sets split. The checkpoint node c is v if v has 16 positions or more, and
otherwise the ancestor of v with 16 positions, so that the LLRs of c are in a stage
memory. The root is never special at these sizes, so c is at most a child of the root.
Its first position is d. If c is the root's left child, d = 0 and no partial sums or
information bits are kept. If it is the root's right child, d = N/2. With the NR
reliability sequence neither occurs: c has 16 or 32 positions at N = 128 and N = 256, and
16 to 128 at N = 512. The smaller set treats c as an SPC node of 16 or 32 in 24 of the
pairs of sizes.

The sequencer finds c during the first decode, before it issues the step into c. For
every child of 16 or more that a step enters it takes the child's type in both sets and
asks ``infoset_gen`` whether the child's two masks differ. The first such child whose masks
differ and which has 16 positions or is special in either set is c. The left child is
checked before its parent's F step. When the left child is special and its masks do not
differ, the right child is checked then too, because a pass that forms both children at
once is not used when either of them is c. Any other right child is checked before its
parent's G step.

Checkpoint
~~~~~~~~~~

The checkpoint is taken when the step of c's parent has written c's LLRs, before c's own
operation. The accumulators form the rate-0 and repetition totals of c in that step
whatever c's type in the first set, and the step waits until they are free. A pass that
forms both children of c's parent at once is not used when c is one of them, so that c's
LLRs reach the stage memory and its totals are formed. The path metrics (normalised), the alive vector, the pointers and each path's
rate-0 and repetition penalty totals of c are kept in flops. Stage writes go to region B
from then on, and a stage is read from region B once it has been written there since the
checkpoint. Region A is not written again before the resume, so the LLRs of c and of its
ancestors stay in place without a copy. The decode then stalls while it writes, for each
alive path, these words to ``u_psum_checkpoint``:

.. list-table::
   :header-rows: 1

   * - words (path p)
     - count
     - content
   * - 8p to 8p+3
     - ``ceil(b / 64)``
     - bits 0 to b-1 of the partial-sum slot of the highest ancestor of c whose left child
       contains c and starts before d, where b is d minus that left child's first position
   * - 8p+4 to 8p+6
     - ``ceil(I / 64)``
     - the I information bits decided before d

The stall is ``(ceil(b / 64) + ceil(I / 64)) * L_c`` cycles, where ``L_c`` is the number
of alive paths at c (1, 2, 4 or 8), and depends on the descriptor alone. The save starts
when the select stage has passed the last word of c's parent step and the metrics are
final, since the rotation moves the rows that a G step takes its beta from. No save and no
drain occur when both counts are zero. Every other
ancestor slot that has decoded bits before d is a part of the kept slot in the array, so
the kept slot's words restore it too. The codewords of the left siblings on the way to
c are not kept, since no G step after the resume reads them. The information bits are
kept rather than rebuilt from partial sums by the inverse polar transform, which would
need a transform and a compaction network over up to 496 positions a path. Words leave
through row 0 of ``partial_sum_array`` and ``info_bit_store``, and the alive rows rotate
by one after each path's last word, so that they end in their own order.

Resume
~~~~~~

While the first result's CRC is checked, the partial-sum words return to row 0 in the same
rotation, at most 35 cycles, within ``K_CRC``. The kept slot's words are written to their place
in the array, and the rest of each row is cleared. The resumed
decode starts in the cycle after ``crc_done``. In its first cycle the metrics, alive vector,
pointers and penalty totals return from their flops, and stage reads go to region A again
while writes stay in region B. The information bits are read back from the next cycle on,
in ``ceil(I / 64) * L_c + K_RESTORE`` cycles, because the CRC check reads the first
decode's bits until it ends. The decode enters c with the smaller set as if c's parent
step had just ended, and walks on to the end of the tree. Steps and rate-0 updates run
during the read-back, and the first clone waits for its end.

If c is a rate-1 or SPC node of the smaller set, its least-reliable list was never formed,
since the first decode split c or treated it otherwise. The resumed decode then reads c's
words from region A twice, ``m/4`` reads in all, and passes the low halves and then the high
halves through the f units with the other operand at +127 (``f(127, x) = x``), so that the
selection takes c's LLRs in position order. A rate-0 or repetition c takes the kept
totals instead.

Decoder pipeline
----------------

The sequencer issues the operations of the walk in order, one read a cycle, with the
type of every node known an operation ahead. A step's first read follows the previous
step's last read in the next cycle unless one of the rules below holds it back, so
consecutive F and G steps overlap in the pipeline. A special node takes its LLRs as they
leave the select stage of the step that forms them, and its first fork follows that
step's last word by a fixed number of cycles. Every latency is set by the kind and size
of the operations alone.

Step pipeline
~~~~~~~~~~~~~

Each word of a step passes these stages, counted from its read cycle t. A parent of 16
and more is read from a stage memory (the root from the channel buffer), eight LLRs a
word, four f/g units a path.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - action
   * - t
     - read
     - the same address to every stage memory, or to the channel buffer for the root
   * - t + ``K_READ``
     - data
     - crossbar select by the path's pointer, registered in ``read_crossbar``
   * - t + ``K_READ`` + ``K_CROSS``
     - f/g
     - four f outputs or four g outputs in both signs (``sat(b + a)`` and
       ``sat(b - a)``), registered
   * - t + ``K_READ`` + ``K_CROSS`` + ``K_FG``
     - select (X)
     - beta from ``partial_sum_array``, read in the cycle before (``K_BETA``), picks the
       sign of each g lane. The selected four LLRs go to the write register, to the
       accumulators and to the least-reliable selection. A parent of 16 loads the child's
       registers at the end of this cycle.
   * - X + ``K_WRITE``
     - write
     - half-word write of the stage memory at the end of the cycle

A step of a parent of 8 and less (register step) reads the path's registers, computes in
its f/g units and loads the child's registers ``K_REG`` cycles after its read.

A parent whose left child is special is read once for both children when its left child
is rate-0, or when the parent has 16 positions or less (``FOLD_LIMIT``). Each word then
gives the left child's f outputs to its streaming unit and the right child's g outputs. For
a rate-0 left child beta is zero and the g outputs are final. For any other left child of
a parent of 16 or less, both signs of g are kept in node registers (see Stage memory
layout). They follow the clones of the left child's forks, and the clone of its last fork
loads each lane of the right child from the sign that the new path's codeword bit picks.
The G step itself then takes no cycle. A parent of 32 and more whose right child also
uses the accumulators is not read this way, nor a parent whose child is the checkpoint
node.

Special-node units
~~~~~~~~~~~~~~~~~~

Every path unit has two streaming units. They take four LLRs a cycle from the select
stage, or all the LLRs of a node of 8 or less at once from the registers that a register
step or a folded G step loads. V is the cycle in which the node's last LLRs are there.

.. list-table::
   :header-rows: 1

   * - unit
     - nodes
     - stages
     - first compare
   * - accumulators
     - rate-0, repetition, rate-1 of one bit
     - lane sums of the negative and the positive LLRs, running totals
     - ``V + K_ACC``
   * - least-reliable selection
     - rate-1 of 2 to 32, SPC of 4 to 32
     - magnitudes, hard decisions and parity; rank merge of the four new entries into the
       list of the eight least reliable; penalties of the first fork
     - ``V + K_SELECT``

The rank merge keeps the list sorted by magnitude. An entry already in the list goes ahead
of a new entry of equal magnitude, and new entries keep their lane order, so ties go to the
lower position because positions arrive in ascending order. Each list slot has a valid
bit, and an empty slot ranks after every valid entry, so a node whose LLRs are all +-127
still fills its list. Only the lanes of the node take part, two for a node of 2. A new
entry's rank counts the list entries of smaller or equal magnitude, the earlier new entries
of smaller or equal magnitude and the later ones of smaller magnitude. A list entry's rank
is its slot plus the new entries of smaller magnitude. Each cycle compares four new
magnitudes with the eight in the list and with each other, counts each entry's rank and
multiplexes the eight lowest into the list. The eight LLRs of a register node meet an empty
list and are ranked among themselves. The SPC parity is the running XOR of the hard
decisions, and its least reliable bit is the list's first entry. The hard decisions of a
node of up to 32 form the path's codeword register, repeated over its 32 bits for a
smaller node, which the forks then change and the clones copy.

A first compare also waits for the cycle after the previous select and for the metrics of
a pending rate-0 update. A rate-0 node's update starts at ``V + K_ACC``, at least two
cycles after the last select, and writes the metrics ``K_ZERO`` cycles later (see Metric
loop). A forking node's forks
are ``K_FORK`` cycles apart, each a compare and a select cycle, and the clone copies follow
in the ``K_CLONE`` cycle after each select. The information bits of a node are written
``INFO_WIDTH`` bits a cycle from its last clone on, so a node of 32 takes four cycles.

Hazards at node boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

S is the cycle of a node's last select, X the select stage of a word, t a read cycle.

.. list-table::
   :header-rows: 1

   * - hazard
     - rule
   * - a step after a fork reads through pointers that the clone copies at S + 1
     - its first read may be in cycle S. The crossbar takes each new path's pointer from
       its parent's entry by the parent index, which is registered at the end of S.
   * - a G step's beta depends on the last fork
     - the select stage of its first word is at S + 3 at the earliest, so that beta is
       read in S + 2, the cycle of the merge, with the pending merge applied. The g outputs
       wait in both signs.
   * - a register step after a fork reads registers that the clone loads
     - it reads in S + 2 at the earliest. A folded G step loads its child at the clone.
   * - a read of a word that the previous step writes (a child of 16 or 32 read right
       after its parent's step)
     - the read is issued in cycle X of the word, and the crossbar register takes the half
       word from the path's write register, or in X + 2 or later. It is never issued in
       X + 1, when the memory would read and write the address at the same edge.
   * - a stream into a unit that still holds the previous node's totals or list
     - the new totals are written after the previous node's first compare, or after its
       rate-0 update has taken them. The new list is written no earlier than the compare
       of the previous node's last fork, whose penalties were formed a cycle before.
   * - a rate-0 update and the clone before it
     - the update starts at S + 2 at the earliest. The next fork and the next update wait
       for its metrics.
   * - a G step whose left child is rate-0 and a clear of the shared array
     - the G step takes beta = 0 and does not read ``partial_sum_array``, since it may pass
       its select stage before the update cycle in which the rate-0 node merges its
       codeword, and with it the clear of the whole array when the node sits at offset 0
       of the highest slot's range. Every later merge follows, because the next fork waits
       for the update.
   * - the information bits of a node of 16 or 32 and the next clone
     - the next clone follows the last information-bit write. With the NR sequence this
       only lengthens the end of a decode whose last node has 32 positions.
   * - the checkpoint save and the steps around it
     - see Checkpoint and Resume.

Schedule and latency
--------------------

A decode starts in cycle 0, and its first read is in cycle ``K_DSTART``. It ends
``K_DEND`` cycles after the latest of the last node's clone, its last information-bit
write and the last metric update. Its cycle count D depends on the information set alone,
and on the checkpoint for a decode with two sizes, not on the LLRs or on which paths
survive. The reference model (``model/schedule.py``) places every read, update and fork
with these rules, and the RTL follows it cycle for cycle.

* D1, the first decode: the walk of the larger set, with the checkpoint save of
  ``(ceil(b / 64) + ceil(I / 64)) * L_c`` cycles on entry to c.
* D2, the resumed decode: the walk of the smaller set from c on. Its clones wait for the
  information-bit restore of ``ceil(I / 64) * L_c + K_RESTORE`` cycles (none when I = 0).

With equal sizes D1 has no save and there is no D2.

A decode starts at the latest of three times: ``K_IN`` cycles after the edge that accepts
the candidate's last beat, the cycle in which the decoder becomes free, and the cycle in
which the candidate's information sets are ready. ``K_IN`` is long enough for the fullest
input buffer, the de-rate-matcher and the information sets. With the decoder idle, the
start therefore does not depend on gaps in the input, nor on an invalid or interrupted
candidate ahead, whose information sets are never formed. The information sets of a
candidate that waits behind a valid one are formed once that candidate has left the
decoder, so its decode starts ``K_IN + 1`` cycles after the edge at which the last result
of the candidate ahead appears on ``res_data``. Candidates of the worst kind sent back to
back therefore give their results every 1,914 cycles (run bench-5). The latency of a result counts the
cycles from the edge that accepts the candidate's last beat to the edge at which
``res_valid`` rises, with the decoder idle and ``res_ready`` high.

* first result: ``K_IN + D1 + K_CRC + K_OUT``
* second result, different sizes: the first result's latency ``+ K_RESTART + D2 + K_CRC``,
  since the second decode starts in the cycle after the first CRC check ends
* second result, equal sizes: one cycle after the first
* error results: ``K_IN + K_ERROR + K_OUT`` and one cycle more, counted from the last beat
  of an invalid candidate or from the ``llr_sop`` beat that interrupts a candidate, when no
  other result is due. Otherwise the error results follow those that are due, in order.

A candidate with two different sizes occupies the decoder for ``D1 + D2 + 2 * K_CRC``
cycles. The values of the constants, set from the RTL's pipeline, and the decode cycles and
latencies of every valid descriptor are listed in :doc:`latency_table`, which the model
generates.

The decoder is to meet these bounds: a full decode at N = 512 and K = 164 in at most 1,100
cycles, a resumed decode in at most 660, a first-result latency at N = 512 of at most
1,300, and 144 candidates at two sizes in a 0.5 ms slot. The slot is 491,520 ``dclk`` cycles
(0.5 ms at 983.04 MHz), so a candidate may occupy the decoder for at most 3,413 cycles.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (setup, hold)
   * - ``dclk``
     - 983.04 MHz (1,017.2 ps)
     - 100 MHz
     - 30 ps, 8 ps
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``dclk``
     - 100 MHz
     - 30 ps, 8 ps

Clock gates (``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper) switch each group of
``dclk`` registers that loads together, so that these flops need no hold multiplexer. Every
gate is forced open while its domain is in reset. This makes sure that every gated flop
sees the reset, whatever state the enable logic was in when the reset arrived. The gates
are also open while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - unit
     - gated register groups
   * - ``path_unit`` (8)
     - select register, write register, each node register group, spare lane,
       accumulator rows, totals, kept totals, staged stream, selection list, codeword,
       fork state, flip mask (16 a path)
   * - ``partial_sum_array``, ``info_bit_store``
     - each path's row
   * - ``metric_sorter``
     - origin, checkpoint metrics
   * - ``pointer_table``
     - each stage's pointers, checkpoint copy
   * - ``tree_sequencer``
     - each entry of the timed queues, fetched operation, active metric operation
   * - ``llr_ingress``
     - each entry of the skid buffer
   * - ``derate_matcher``
     - beat buffer, first read stage
   * - ``infoset_gen``
     - each scan step of the information masks
   * - ``crc_check``
     - request, prefix, scan, syndromes, payload, output

The ``dclk`` pin drives one buffer beside it, which drives the roots of the register tree
and of the tree to the clock gates. Each SRAM's two clock pins (25 fF each) are driven by a
clock buffer of their own next to the macro, which hangs from the ungated net of either
tree that brings the SRAM's clock nearest the flops' mean arrival. No leaf net of
the flops carries the 50 fF of a macro, which would raise clock slew at TT above the
60 ps limit and delay the SRAM clocks at FF.

Resets
------

``dclk_rst_n`` and ``cfg_rst_n`` are active low. Each goes through a two-flop
synchroniser (``reset_sync``) of its own clock, which asserts asynchronously and releases
synchronously. Flops with a reset value take it synchronously from the synchronised
reset. A domain is in reset from the first or second edge of its clock after its pin falls
until the second or third edge after the pin rises. The pin must stay low for at least 16
cycles of its clock, with the clock running. The reset then reaches every flop at several
edges, including the flops behind clock gates, and no flop with a reset value can keep a
value from before the reset.

A reset of ``dclk`` alone drops the candidates that are queued, being received or being
decoded, and the results not yet sent. It clears the counters and the decode cycle
register. The registers of the ``cfg_clk`` domain keep their values. After the release the
input waits for a beat with ``llr_sop``, and beats without it are dropped and counted. The
contents of the SRAMs are not cleared, since a candidate writes its channel-buffer slot in
full, and a decode writes its stage LLRs, before they are read.

A reset of ``cfg_clk`` alone returns the registers of the register port to their reset
values. Decoding goes on, the counters keep their values, and results continue to leave.
Since CTRL returns to its reset value, an input that was disabled is enabled again.

Neither reset gives a command or an event that nobody gave. The crossings below return to
their idle state in reset, and that state is the same on both sides. The port outcomes of
each reset are tabulated in :doc:`interface`.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - CTRL enable
     - ``cfg_clk`` to ``dclk``
     - level, two-flop synchroniser
   * - STATUS busy and queued
     - ``dclk`` to ``cfg_clk``
     - levels, two-flop synchronisers
   * - counters and decode cycles
     - ``dclk`` to ``cfg_clk``
     - snapshot, four-phase handshake repeated continuously, data held stable
   * - CLEAR
     - ``cfg_clk`` to ``dclk``
     - command, four-phase handshake

A toggle code is not used, because a reset of one side alone would turn a stored toggle
into a command. In the snapshot handshake the ``dclk`` side holds the captured data from
its acknowledge until the ``cfg_clk`` side has dropped its request. The hold register is
not reset, so a ``dclk`` reset cannot change data that the other side is sampling. The
delays of the crossings are bounded in the constraints to one ``dclk`` period.

Scan
----

Every flop except those of the reset synchronisers is a scan flop (``SDFHx1``, which has
only a QN output, so the chains invert at every stage). The reset synchronisers use flops
with asynchronous reset, which have no scan equivalent in ASAP7, and stay out of the
chains. There are 16 chains. Chains 0 to 14 hold ``dclk`` flops and chain 15 holds the
``cfg_clk`` flops, from ``scan_in[c]`` to ``scan_out[c]``. They are stitched by location
after global placement, and ``scan_out`` is tied to 0 in the RTL until then. Each chain
ends on a scan flop of its own whose D input is tied high, so that ``scan_out`` is 0 from
the first clock edge in mode ``func``, whatever the chain's other flops hold after reset. In mode
``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1. While
``test_mode`` is 1, each synchronised reset follows its pin directly, so that the tester
controls the resets. Both pins are 0 in mode ``func``.

Floorplan
---------

The outline is a rectangle of 1.62:1, long from west to east, with 54% starting
utilisation. The core area is the standard-cell area after synthesis, with each flop
counted at the size of its scan twin, plus the macro area, divided by 0.54. The macros take
2,762 um² (nine 8.36 x 33.6 um macros and one of 8.36 x 28.0 um). The RTL was frozen at
commit 146986e, whose synthesis gives 22,059 um² of cells, so the core is 45,971 um²,
272.86 x 168.48 um, in a die of 277.18 x 172.80 um (47,897 um²). The outline is fixed at
these figures in ``flow/floorplan.tcl``. The plan's estimate of 80,000 cells in about
10,700 um² would have given 200 x 125 um.

.. list-table::
   :header-rows: 1

   * - zone
     - content
   * - west band
     - LLR pins, ``llr_ingress``, ``derate_matcher``, ``infoset_gen``; a column of macros
       flush with the west core edge, mirrored so that their pins face east: from north to
       south ``u_stage_memory[0]`` and ``[1]``, ``u_channel_buffer`` at mid-height,
       ``u_stage_memory[4]`` and ``[5]``
   * - centre
     - ``path_unit[0..7]``, ``read_crossbar``, ``metric_sorter``, ``pointer_table`` in the
       west half, where the placer settles them; ``partial_sum_array`` in the north-east and ``info_bit_store`` with ``crc_check``
       in the south-east, each spread to a lower fill
   * - east band
     - ``crc_check``, result pins, ``cfg_regs`` in the north-east corner under the
       register pins; a column of macros flush with the east core edge, pins facing west:
       ``u_stage_memory[2]`` and ``[3]``, ``u_psum_checkpoint`` at mid-height,
       ``u_stage_memory[6]`` and ``[7]``

The plan put the stage memories in rows along the north and south core edges, in the
centre band. A macro blocks M1 to M4, so over a row of memories only M6 runs horizontally,
and global routing of the frozen RTL left 9,423 of its 14,501 overflow in the squares over
the two memory pairs after eight passes (run route-5). In two columns on the west and east
edges no macro stands between two parts of the logic; without clocks, the overflow after
eight passes fell from 10,623 to 5,553 (run place-13). The path units have no fixed place:
each exchanges more wire with the sorter, the crossbar and the other units than with its
memory (run place-11). Each path unit sends 189 bits of clone state and lookahead to the
other seven, so path units beside their own memories, as the plan had them, put 1,512 nets
across the die, and global routing overflowed everywhere (run place-14).

Three units are held in placement zones, exclusive regions of global placement that are
removed before legalisation (``flow/zones.tcl``). Left to itself, global placement puts the
partial-sum array in the north-east and the information-bit store, with the CRC check that
reads all of its 8 x 164 bits, in the south-east, at the density of the rest, and their
own wiring then overflows there. Their zones keep them in place at 63% and 58% of their
cells' area with placement padding, against about 70% elsewhere; without clocks the
overflow after eight passes fell from 3,226 to 171 (run place-14), and with clocks from
8,931 to 1,059 (runs route-6 and route-7). The read crossbar stays by the west column, so
the east memories' read buses cross the die; a zone midway between the columns, with
repair of every wire over 80 um, made global routing overflow at that zone and in the
array (run route-8). Instead, every memory output drives a BUFx4f placed beside its pin, so
that the read buses cross the die on a cell's drive and not on the macro's. This took the
loss of the reroute after repair from 150 to 53 ps (runs route-7 and route-11).

The five macros of a column (4 x 33.6 um and one 33.6 or 28.0 um) fill the 168.48 um core
height with gaps of 0.1 to 1.5 um, on the 0.048 um M4 track pitch from the core's south
edge. Each macro has a halo of 1 um without rows, and all its pins are on one edge (on
M4). The floorplan marks the 4 um strip on that side at half density, but the flow removes
these strips before the first global placement, because global placement counts them as
fixed area inside every placement zone. No placement sees them. The floorplan check
requires instead that each strip be at most 60% full, on the global placement and on the
final database, so that the buffers that repair puts on the SRAM inputs fit beside the
pins. The west edge carries 163
pins, the east edge 162, the east part of the north edge the 85 pins of the register port,
and the middle fifth of the south edge the 36 clock, reset and scan pins. The LLR and
result pins lie on M4 behind the macro columns, and their wires cross the columns above
M4.

The port budgets inside the block are the ``dclk`` period less the delay outside and the
30 ps setup uncertainty. This leaves 577 ps on the west edge (410 ps outside) and 527 ps on
the east edge (460 ps outside). ``res_ready``, the one input that is not registered at its
pin, reaches the output register's load enable through one gate level within the 527 ps.
The register port has 4.0 ns outside and 5.97 ns inside its 10 ns
period.

The power grid has M1 and M2 rails under every row, straps on M5 to M9 over the core, and
a grid of its own over each SRAM, whose supplies are M4 straps across the macro. The
supply pins are the M9 straps. Static IR drop is limited to 2% per rail (14 mV at 0.7 V),
with 5 mW assumed in each SRAM on top of its typical view, 10.4 mW or 14.9 mA a macro.

.. list-table::
   :header-rows: 1

   * - layer
     - core straps (width, pitch, um)
     - over each SRAM (width, pitch, um)
   * - M5
     - 0.12, 5.4
     - five pairs of 0.216 at 1.44, clear of the pin edge
   * - M6
     - 0.16, 5.4
     - 0.288, 2.7
   * - M7
     - 0.544, 10.8
     - 0.544, 4.18, joined to M8
   * - M8, M9
     - 1.6, 10.8
     - core straps

The memories set the grid. With only the core M5 straps crossing a macro (two of each net)
and no M7 strap over the east column, the drop reached 3.40% at the checkpoint memory (run
route-4). The memory grids carry each macro's current from its M4 straps to M8 over its
own area, and the M7 pitch of 10.8 um puts straps over both columns. The core M5 pitch
stays at 5.4 um, because each M5 strap reaches the rails through a via stack in every row,
and at 2.7 um these stacks doubled the global-route overflow on M4 (run route-10). The M6
straps are narrow because horizontal routing is short of M6 tracks. OpenROAD's analysis of
the placed database with clock trees reads 0.96% on VDD and 1.13% on VSS, worst at the
checkpoint memory, and at most 0.72% at any logic cell (run ir-2), and the sign-off's IR
check reads the same 0.96% and 1.13% on the routed databases of runs eco-1, route-17, eco-3 and eco-4. Signals route on M2 to
M7, clocks on M4 to M7. The SRAM views are typical only, so timing and power figures that
rest on them are estimates.

RTL freeze
----------

The RTL was frozen at commit 146986e, after the changes that the placed timing of run
place-2 called for in the metric loop and the path units (run place-3). A later RTL change
needs a reason from a report, a review or a failing test, and its commit names it. Commit
28c6c0b resets the leaf order of the path units, for unknown result bits in the four-state
check of run four-state-1. Commits d8ac6f5 to abbb90b move late controls to the end of
their cones in the path units, the sorter, ``crc_check`` and the partial-sum array, for
the placed paths of run route-3 (run place-9). They added 9% of cell area and failed the
size check, and the outline was widened for them for a time. Commits c2b1825 to 2f24e75
give most of that area back, for the size check of run place-10, and commits 16fc127 to
1e7810d pack register arrays and name registers so that the RTL comparison pairs every
register, for run signoff-1 (run synth-3). The RTL of commit 7be1b34 synthesises to
22,055 um² of cells, 54.0% of the outline fixed at the freeze, which is fixed again.
Commit db8a78e forms K = A + 24 after the descriptor queue and the candidate register,
which now hold A alone, because the RTL comparison of run route-5 found four low bits of
the candidate's K registers different in cycle 0. Synthesis had kept one flop for each
pair of equal low bits of A and K, where the RTL has two. The derate matcher loads the
channel buffer's read data into its repetition sum only for a repetition write, for the
four-state check of this RTL's netlist, in which the read register, unknown until the
first read, reached the results through a gate that ANDs a signal with its complement.

Not built yet
-------------

* The resumed-decode bound. The schedule of this specification gives a full decode of 946
  cycles at N = 512 and K = 164 (988 with the checkpoint save), a first-result latency of at
  most 1,114 and a worst resumed decode of 741 cycles (E = 432, A1 = 129, A2 = 131). Of the
  24,768 pairs of sizes at N = 512, 3,009 resume in more than 660 cycles. Most have their
  checkpoint at position 128 (1,520 pairs), 0 (720) or 176 (448), so the resumed decode
  walks most of a dense tree. For the worst pairs (K2 = 153 or 154, checkpoint at 176)
  that is 378 read cycles and 102 forks, a floor of 582 cycles, plus about four cycles of
  pipeline latency at each of its 42 nodes.
* Timing closure on the routed database. The flow runs to a GDS that passes the DRC, LVS,
  grid and placement checks (runs route-17, eco-3 and eco-4). Global routing with clocks ends at
  797 overflow and -77.2 ps on its parasitics after its repairs, and detailed routing ends
  with no marker at -158.4 ps at SS on the extraction (run route-17). The ECO stage repairs
  setup on the extraction by sizing alone and hold with buffers, and routes the repaired
  nets again. After its first pass the route reads -47.4 ps at SS on 15 endpoints (run
  eco-3), and after its second -38.0 ps on 8, met at TT and FF, with hold met at every
  corner (run eco-4). Four of the eight are read-crossbar words whose last OR5x2 drives a
  gate 78 to 92 um away, which sizing cannot repair. 6,418 pins are over the slew limit at
  SS, since the stage repairs no slew. The
  routed clock arrives at the flops from 365 to 496 ps at SS, close to the clock-tree
  stage's estimate. The flow's estimates take the kit's wire capacitance, 16% below what
  the extraction of run route-17 gives; a scratch copy of the flow with it raised by 16%
  reaches -60.8 ps at global routing on that estimate, against -158.5 ps for route-17's
  global route on the same estimate, and has not been detail-routed (run route-18). A route needs about 80 GB of memory and swap space together.
* Vt recovery (``make vt``) and the hand-off views (``make views``) have run on the routed
  database of run eco-4, which misses setup by 38.0 ps before and after the recovery, and
  the views' Liberty models read up to 90.0 ps optimistic at the ports at SS.
