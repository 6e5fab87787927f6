Saurimo-PDEC interface
======================

Saurimo-PDEC takes candidates on a valid/ready LLR input at the west edge and returns
results on a valid/ready output at the east edge, both on ``dclk``. A four-phase register
port on ``cfg_clk`` sits at the east part of the north edge, and the clock, reset and scan
pins are on the south edge. Every input bit goes straight into a flop and every output is
a flop output, with one exception (``res_ready``, see below). The decoding rules and the
schedule are given in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``dclk``
     - in
     - 1
     -
     - decoder clock, 983.04 MHz
   * - ``dclk_rst_n``
     - in
     - 1
     -
     - reset of the ``dclk`` domain, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``dclk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the ``cfg_clk`` domain, active low, asynchronous
   * - ``llr_valid``
     - in
     - 1
     - ``dclk``
     - a beat is offered
   * - ``llr_ready``
     - out
     - 1
     - ``dclk``
     - the block takes a beat at this edge if ``llr_valid`` is high
   * - ``llr_sop``
     - in
     - 1
     - ``dclk``
     - first beat of a candidate
   * - ``llr_desc``
     - in
     - 64
     - ``dclk``
     - descriptor, read on the ``llr_sop`` beat only
   * - ``llr_data``
     - in
     - 96
     - ``dclk``
     - 16 channel LLRs
   * - ``res_valid``
     - out
     - 1
     - ``dclk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``dclk``
     - the receiver takes the result at this edge if ``res_valid`` is high
   * - ``res_data``
     - out
     - 160
     - ``dclk``
     - result
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test, the reset pins then drive the resets directly, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - chain inputs, chains 0 to 14 on ``dclk`` and 15 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 16
     -
     - chain outputs, 0 until the chains are stitched

LLR input
---------

A beat is transferred at a ``dclk`` edge where ``llr_valid`` and ``llr_ready`` are both
high. ``llr_sop``, ``llr_desc`` and ``llr_data`` are read only at a transfer. The sender may
raise ``llr_valid`` at any time without waiting for ``llr_ready``, and may leave gaps
between beats, inside a candidate too.

A candidate is ``ceil(E/16)`` beats, the first with ``llr_sop`` high. That beat carries the
descriptor on ``llr_desc`` and ``e_0`` to ``e_15`` on ``llr_data``. Beat b carries
``e_(16b+j)`` as LLR j in bits ``[6j+5:6j]`` of ``llr_data``, in 6-bit two's complement,
positive when bit 0 is more likely. The valid lengths give 7, 14, 27, 54 and 108 beats. In
the last beat only the LLRs below E are used (0 to 11 for E = 108, 0 to 7 for E = 216), and
the others are ignored.

.. list-table:: Descriptor (``llr_desc`` on the ``llr_sop`` beat)
   :header-rows: 1

   * - bits
     - field
     - content
   * - [7:0]
     - tag
     - returned with both results
   * - [23:8]
     - RNTI
     - bit 23 is the most significant bit, the first RNTI bit of TS 38.212 section 7.3.2
   * - [34:24]
     - E
     - rate-matched length, 108, 216, 432, 864 or 1728
   * - [38:35]
     - log2 N
     - 7, 8 or 9
   * - [46:39]
     - A1
     - first payload size, 12 to 140 (size index 0)
   * - [54:47]
     - A2
     - second payload size, 12 to 140 (size index 1)
   * - [56:55]
     - mode
     - 0 puncturing, 1 shortening, 2 repetition, 3 reserved (invalid)
   * - [63:57]
     - reserved
     - ignored

The validity rules of a descriptor are given in :doc:`spec`. A candidate with an invalid
descriptor still takes ``ceil(E/16)`` beats of its own E, whatever the value, and one beat
when E is 0. It gives two error results and no decode.

A beat without ``llr_sop`` that arrives outside a candidate is dropped and counted in
DROPPED. A beat with ``llr_sop`` inside a candidate closes that candidate, which then gives
two error results, and starts the next candidate.

``llr_ready`` is low while:

* the input buffer is full. Each beat is four writes into the channel buffer, so over a
  candidate the port takes on average at most one beat in four cycles.
* both halves of the channel buffer are in use (one candidate being decoded and the next
  one received).
* CTRL.enable is 0 in the ``dclk`` domain. No beat is taken then, whether or not a
  candidate is open, and candidates already taken are decoded and their results sent.
* the ``dclk`` domain is in reset.

Results
-------

.. list-table:: Result (``res_data``)
   :header-rows: 1

   * - bits
     - field
     - content
   * - [139:0]
     - payload
     - the payload as an A-bit number with ``a_0`` most significant (``a_j`` in bit A-1-j), zero above
   * - [147:140]
     - tag
     - the descriptor's tag
   * - [148]
     - size index
     - 0 for A1, 1 for A2
   * - [149]
     - crc_ok
     - all 24 parity bits match, the 16 RNTI-scrambled ones after descrambling
   * - [150]
     - rnti_ok
     - the 16 RNTI-scrambled parity bits match after descrambling
   * - [151]
     - error
     - invalid descriptor or interrupted candidate, payload and flags zero
   * - [159:152]
     - zero
     -

A result is transferred at a ``dclk`` edge where ``res_valid`` and ``res_ready`` are both
high. Every result is sent exactly once. ``res_valid`` stays high until its result is
transferred and ``res_data`` changes only at a transfer or while ``res_valid`` is low. The
receiver may keep ``res_ready`` low for any time, and may raise it in reaction to
``res_valid``. With ``res_ready`` high, the two results of equal sizes or of an error
candidate leave on consecutive edges. Otherwise the second leaves after its own decode.

``res_ready`` is the one input that is not registered first. It reaches the load enable of
the output register through one gate level, so that ``res_valid`` can fall at the edge
after the transfer. The output register loads when ``res_valid`` is low or ``res_ready``
is high, and ``res_valid`` falls when ``res_ready`` is high and no further result is
waiting.

Each candidate gives two results with the same tag. The larger size comes first, and for
equal sizes size index 0 comes first. The error results of a candidate also come with
size index 0 first. Candidates give their results in the order in which they arrived. The
result queue holds two results. When ``res_ready`` stays low, the CRC check, the decoder and
finally the LLR input wait, and no result is lost. The fixed latencies of :doc:`spec` apply
with ``res_ready`` high.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``:

.. list-table::
   :header-rows: 1

   * - phase
     - host
     - block
   * - 1
     - sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding
       all of them until phase 3
     -
   * - 2
     -
     - does the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read
   * - 3
     - drops ``reg_req``
     -
   * - 4
     -
     - drops ``reg_ack``

The next access starts after ``reg_ack`` has fallen, so accesses never overlap.
``reg_ack`` rises within ``REG_ACK_MAX`` ``cfg_clk`` cycles of ``reg_req`` rising and falls
within ``REG_ACK_MAX`` cycles of ``reg_req`` falling, for every access. The one exception is
the rise for a write of 1 to bit 0 of CLEAR, which waits for the ``dclk`` domain and comes
within ``CLEAR_ACK_MAX`` cycles while that domain runs. A read of CLEAR and a write of 0 to
its bit 0 are ordinary accesses. ``reg_rdata`` is valid only while ``reg_ack`` is high after
a read.

Addresses are byte addresses of 32-bit registers. An address that is not listed, including
one with bits [1:0] not zero, reads 0, and a write to it is ignored. Writes to read-only
registers are ignored. Every access is acknowledged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x50444543
     - constant ("PDEC" in ASCII)
   * - 0x0004
     - CTRL
     - RW
     - 0x00000001
     - bit 0 enable, LLR beats are taken only while it is 1. Bits [31:1] read 0.
   * - 0x0008
     - STATUS
     - RO
     - 0
     - bit 0 busy (the decoder is working on a candidate, an invalid or interrupted one
       included), bit 1 queued (a candidate has been received and its decode has not
       started). Bits [31:2] read 0. A candidate counts as received from two ``dclk``
       cycles after its ``llr_sop`` beat is accepted, at the earliest. busy rises, and
       queued falls if no other candidate waits, at the start of its decode, or ``K_IN`` (41)
       cycles after the last beat of an invalid candidate or after the ``llr_sop`` beat
       that interrupts one. busy falls two ``dclk`` cycles after the candidate's last
       result appears on ``res_data``, which is its first result for equal sizes and for
       an invalid or interrupted candidate. Both bits reach the register through a
       two-flop synchroniser, up to three ``cfg_clk`` cycles later.
   * - 0x000C
     - CANDIDATES
     - RO
     - 0
     - candidates, error candidates included. A candidate is counted two ``dclk`` cycles
       after its second result appears on ``res_data``, or its first for equal sizes and
       for an error candidate.
   * - 0x0010
     - DROPPED
     - RO
     - 0
     - beats dropped outside a candidate, each counted two ``dclk`` cycles after its
       transfer
   * - 0x0014
     - ERRORS
     - RO
     - 0
     - candidates that gave error results (invalid or interrupted), each counted together
       with CANDIDATES
   * - 0x0018
     - DECODE_CYCLES
     - RO
     - 0
     - [15:0] cycles of the last first-size decode (D1), [31:16] cycles of the last
       second-size decode (D2)
   * - 0x001C
     - CLEAR
     - WO
     - -
     - writing 1 to bit 0 sets CANDIDATES, DROPPED and ERRORS to 0. Writing 0 has no
       effect, and a read gives 0.
   * - 0x0020
     - SCRATCH
     - RW
     - 0
     - 32 bits without function

CANDIDATES, DROPPED and ERRORS are 32-bit counters that wrap to 0. An interrupted or invalid
candidate counts once in CANDIDATES and once in ERRORS. Each field of DECODE_CYCLES is
written at the end of a decode of its size, and counts the same cycles as the reference
model's decode cycles (D1 and D2 in :doc:`spec`). After equal sizes [31:16] is 0. An error
candidate leaves both fields unchanged, and CLEAR does not change them.

A write of 1 to CLEAR is acknowledged once the clear has been done. It is carried to the
``dclk`` domain by a four-phase handshake, and ``reg_ack`` rises when that handshake
returns. While the ``dclk`` domain is in reset the acknowledge waits, so a CLEAR is never
accepted by logic in reset. A counted event in the cycle of the clear is counted after it.

The counters and DECODE_CYCLES live in the ``dclk`` domain. A snapshot of all four is taken
together and carried to the ``cfg_clk`` domain by a handshake that repeats continuously.
A read returns the latest snapshot, which was taken at most ``SNAPSHOT_AGE`` ``cfg_clk``
cycles before ``reg_ack`` rises. A count therefore reaches every read whose ``reg_ack``
rises more than ``SNAPSHOT_AGE`` ``cfg_clk`` cycles after the cycle in which the register
table counts it. STATUS is carried by two-flop synchronisers and lags the ``dclk`` domain
by at most three ``cfg_clk`` cycles. A write of CTRL.enable takes effect on
``llr_ready`` within ``ENABLE_DELAY`` ``dclk`` cycles of the ``cfg_clk`` edge at which its
``reg_ack`` rises.

Resets
------

When a domain enters and leaves reset, and the minimum length of a reset, are given in
:doc:`spec`.

.. list-table:: Ports during a reset of one domain alone
   :header-rows: 1

   * - port or state
     - ``dclk`` domain in reset
     - ``cfg_clk`` domain in reset
   * - ``llr_ready``
     - held at 0. It rises within ``RESET_READY`` ``dclk`` cycles after ``dclk_rst_n``
       rises if CTRL.enable is 1, and stays at 0 if it is 0.
     - not affected by the reset. CTRL.enable returns to 1, so a disabled input is enabled
       again within ``ENABLE_DELAY`` ``dclk`` cycles.
   * - ``res_valid``
     - held at 0, and results queued or in progress are lost. The edge at which the reset
       takes effect transfers a result if ``res_valid`` and ``res_ready`` are high there.
     - not affected, results keep leaving
   * - ``reg_ack``
     - not affected
     - held at 0. A request that is high when the domain leaves reset is carried out
       then.
   * - candidates
     - dropped, the input waits for an ``llr_sop`` beat
     - decoding goes on
   * - CTRL, SCRATCH
     - kept
     - reset values
   * - counters, DECODE_CYCLES
     - set to 0. Until ``SNAPSHOT_AGE`` ``cfg_clk`` cycles after the release, a read
       returns either the last snapshot before the reset or 0 (the order is free), and
       after that the counts since the release.
     - kept. A read returns 0 until the first snapshot after the release, within
       ``SNAPSHOT_AGE`` ``cfg_clk`` cycles.
   * - STATUS
     - reads 0 after the synchroniser delay
     - not affected, reads show the ``dclk`` state

A beat offered in the first cycle after ``dclk_rst_n`` rises is held by the sender until
``llr_ready`` rises, and is then taken. A register access in the first cycle after
``cfg_rst_n`` rises is carried out when the domain has left reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two register accesses
     - they never overlap, since the second starts after ``reg_ack`` of the first has
       fallen. A read of CTRL or SCRATCH after a write returns the written bits.
   * - CLEAR, then a counter read
     - the order is free for a read whose ``reg_req`` rises less than ``SNAPSHOT_AGE``
       ``cfg_clk`` cycles after the CLEAR's ``reg_ack``. It may return the counts before
       or after the clear. A later read returns the counts since the clear.
   * - CLEAR and a counted event close together
     - the order is free. The event is counted before the clear, and cleared with the
       rest, or after it.
   * - two CLEAR writes in a row
     - each gives exactly one clear. The second is acknowledged after its own clear.
   * - CLEAR during a ``dclk`` reset
     - not acknowledged until the ``dclk`` domain has left reset and done the clear, on
       counters that are already 0.
   * - CLEAR during a ``cfg_clk`` reset
     - a CLEAR whose handshake has not reached the ``dclk`` domain when the reset starts
       may be carried out or not (the order is free). The reset itself never clears a
       counter. A CLEAR request held through the reset is carried out after it.
   * - write held through a ``cfg_clk`` reset
     - carried out after the release, a second time if it was acknowledged before the
       reset, so a write to CTRL or SCRATCH is not lost
   * - CTRL write and a beat
     - beats taken within ``ENABLE_DELAY`` ``dclk`` cycles of the write's ``reg_ack`` may
       see either value of enable (the order is free)
   * - ``llr_sop`` beat inside a candidate
     - the open candidate gives two error results and the beat starts a new candidate
   * - beat without ``llr_sop`` outside a candidate
     - dropped, DROPPED counts one
   * - ``res_ready`` low while a result is offered
     - the result is held with ``res_valid`` high and ``res_data`` unchanged, and the
       results behind it wait
   * - ``llr_ready`` low while a beat is offered
     - the sender holds the beat until it is taken

Interface constants
-------------------

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - unit
   * - ``REG_ACK_MAX``
     - 4
     - ``cfg_clk`` cycles
   * - ``CLEAR_ACK_MAX``
     - 10
     - ``cfg_clk`` cycles
   * - ``SNAPSHOT_AGE``
     - 16
     - ``cfg_clk`` cycles
   * - ``ENABLE_DELAY``
     - 4
     - ``dclk`` cycles
   * - ``RESET_READY``
     - 8
     - ``dclk`` cycles
