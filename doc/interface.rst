Vistula-PDCCH interface
=======================

Vistula-PDCCH decodes the LTE control region of every subframe and extracts the payloads of the MCH. It takes soft resource-element groups (REGs) from the demapper, resolves the CFI from PCFICH, searches the common and UE-specific search spaces with one tail-biting Viterbi decoder, and posts every DCI whose CRC matches a programmed RNTI on the DCI link. It also combines and decodes PBCH, and it parses MCH transport blocks from the turbo decoder into MTCH and MCCH SDUs on an AXI4-Stream output. This document gives everything that you can see at the ports and registers. The block comes in two revisions with identical pins. The final revision adds SC-PTM reception, and its additions are marked "final" below.

Conventions
-----------

A soft bit (LLR) is a signed 8-bit two's-complement value. A positive LLR means that the bit is more likely 0. A bus transfers on a rising edge of its clock on which both valid and ready are high. Bit fields are written [msb:lsb], and a field that the text calls reserved reads as 0 and must be written as 0. References to the LTE standards are to 3GPP TS 36.211, 36.212, 36.213, 36.321 and 36.331, Release 13.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk_core``
     - 8.333 ns
     - REG link, strobe, DCI link, MTCH stream and all decoding
   * - ``clk_reg``
     - 16.666 ns
     - register port. Divided from the source of clk_core outside the block, rising edges aligned with those of clk_core
   * - ``clk_tdec``
     - 10.0 ns
     - MCH link from the turbo decoder, asynchronous to both other clocks

Each clock has its own active-low reset (``rst_core_n``, ``rst_reg_n``, ``rst_tdec_n``). You may assert a reset at any time, asynchronously, for at least 8 clk_core cycles. Every clock must run while any reset is asserted, and for 8 cycles of the slowest clock after its release. Power-on reset asserts all three together and counts as a reset of each domain.

A reset of clk_core or clk_reg takes effect at most 8 clk_core cycles after its port falls, because it is first taken into the other of the two domains (see below). ``rst_tdec_n`` takes effect at once. A domain leaves reset 2 edges of its own clock after its reset port rises. From the moment its reset takes effect until then, every valid and ready output of its ports is low. The first transfer may happen on the third edge after the release (see Wake latency for the REG link).

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Both REG banks become empty and their contexts are lost. The DCI queue is emptied and ``dci_valid`` falls, even in the middle of a message. The stored PBCH frames are marked invalid. The MCH FIFO is emptied on both sides, and ``tdec_ready`` falls on the second or third clk_tdec edge after the core reset takes effect and stays low until both clk_core and clk_tdec sides are out of reset. The MCH parser drops the transport block in progress. After the release, REG link beats are accepted and dropped until the first strobe, and the first beat on the MTCH stream is an abort beat (see MTCH stream). The counters and STATUS are cleared. Registers keep their values, and interrupt status bits that were set stay set.
   * - ``rst_reg_n``
     - The configuration registers and IRQ_ENABLE return to their reset values, the interrupt status is cleared and ``csr_irq`` falls. A transfer in progress on the register port is lost. The core keeps working. A strobe whose clk_core edge that samples ``sf_strobe`` comes no later than the first edge after ``rst_reg_n`` falls takes the programmed configuration, and one on the fourth edge or later takes the reset values of the configuration. A strobe on the second edge takes a bank, with the programmed or the reset values in its copy, and one on the third edge takes the reset values but may still take a bank. Every later strobe takes the reset values too, until software writes the registers again. The counters and STATUS are the core's and are not reset, and the counters keep counting. A read of them that the port takes before the 9th clk_reg edge after the release returns 0, and one taken on that edge or later returns the core's values. Events that the core raises in that time are kept and reported after the release.
   * - ``rst_tdec_n``
     - The MCH FIFO is emptied on both sides and ``tdec_ready`` stays low until both sides are out of reset. The parser drops the transport block in progress. After ``rst_tdec_n`` falls, up to 4 more beats leave on the MTCH stream. They can complete the SDU that was open and start the next one, and an SDU that is still open after them ends with an abort beat. PDCCH and PBCH work is not affected.

Note that a reset request is first taken into the neighbouring domains, which stop reading the resetting domain before its registers are cleared. The clk_core and clk_reg domains are neighbours. The clk_tdec domain reaches the rest of the block only through the MCH FIFO, whose Gray pointers are synchronized. Each side of the FIFO is reset only by its own domain and empties itself when its synchronizer shows the other side in reset, on the second or third edge of its own clock. After a reset of either side, ``tdec_ready`` rises at most 7 clk_tdec cycles after the later of the two releases.

REG link (demapper to block, clk_core)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``demap_valid``
     - in
     - beat valid
   * - ``demap_ready``
     - out
     - beat accepted
   * - ``demap_data[63:0]``
     - in
     - eight LLRs, LLR m in [8m+7:8m]
   * - ``demap_index[10:0]``
     - in
     - position of the beat, by kind (below)
   * - ``demap_kind[1:0]``
     - in
     - 0 PDCCH, 1 PCFICH, 2 PBCH, 3 discard
   * - ``demap_last``
     - in
     - last beat of the control region (kinds 0, 1, 3), or of a frame's PBCH (kind 2)

One beat is one REG, four QPSK resource elements, so eight LLRs. LLR m of a beat is bit 8q+m of the REG's quadruplet q (36.211 section 6.8.5), in the order in which the demapper takes the bits from the resource elements.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``demap_index``
     - Use
   * - PDCCH (0)
     - REG number i, 0 to 1023, in the order in which 36.211 section 6.8.5 maps the cyclically shifted quadruplets w̄(i) to REGs (time first, PCFICH and PHICH REGs left out); bit 10 must be 0
     - written into the bank of the current subframe at address i
   * - PCFICH (1)
     - quadruplet number 0 to 3 in bits [1:0]; bits [10:2] must be 0
     - PCFICH correlation of the current subframe
   * - PBCH (2)
     - beat number b, 0 to 59, in bits [5:0]: bits 8b to 8b+7 of the frame's 480 PBCH bits (normal cyclic prefix); bits [10:6] must be 0
     - PBCH store, in subframe 0 only
   * - discard (3)
     - any
     - accepted and dropped (PHICH REGs, for example)

A beat whose index lies outside its range is accepted and dropped, and its ``demap_last`` counts only for kinds 0, 1 and 3. A beat in the same cycle as ``sf_strobe`` belongs to the subframe that is ending. Each PCFICH beat adds to the correlation, so one sent twice counts twice. The demapper sends the REGs of the control region of a subframe after the strobe of that subframe, in any order, and ends them with ``demap_last`` on a beat of kind 0, 1 or 3. It sends the four PCFICH beats before the beat with ``demap_last``. A PDCCH beat sent twice overwrites the first, and a REG of the control region that is not sent in its subframe holds undefined values. In subframe 0 it then sends the 60 PBCH beats of the frame, in any order, with ``demap_last`` on the last one.

The block accepts one beat per cycle. ``demap_ready`` is low in reset, during the wake latency, and for at most 4 cycles after each strobe. The wake latency follows every rise of ``demap_valid``, also one within or just after the 4 cycles after a strobe. Beats that arrive while no bank is filling (a skipped subframe, a disabled search, before the first strobe after a core reset, or after ``demap_last``) are accepted and dropped.

Subframe strobe (clk_core)
--------------------------

``sf_strobe`` is high for one clk_core cycle at the start of every subframe, with ``sf_subframe[3:0]`` (0 to 9) and ``sf_sfn[9:0]`` valid in that cycle. The SFN is the receiver's own frame count, which may differ from the cell's until the MIB has been decoded. Strobes must be at least 2,000 cycles apart.

At a strobe:

1. If a bank is still filling (its subframe had no ``demap_last``), it is closed with no control region and queued for its summary behind any bank already waiting.
2. If CTRL.pdcch_enable is 0, no bank is taken and the subframe gets no summary. CTRL.pdcch_enable is read on the clk_core edge after the one that samples ``sf_strobe``.
3. Otherwise the subframe takes an empty bank: the one other than the bank taken by the last strobe that took one, else that bank. Bank 0 is taken first after a core reset. The bank's context takes the SFN, the subframe number and a copy of the search configuration (CELL, REG_COUNT, DCI_SIZE, SEARCH, C_RNTI, RNTI0 to RNTI3, and in the final revision SC_RNTI, SCMCCH and the G-RNTI table). The copy takes the configuration as it stands two clk_core cycles after the strobe, so a register write takes effect from the next strobe.
4. If no bank is empty, the subframe is skipped. Its beats are accepted and dropped, and it is added to the skip record (below).
5. In subframe 0, with CTRL.pbch_enable set, the PBCH store slot SFN mod 4 is marked invalid and takes this frame's PBCH beats until the frame's last beat or the next strobe. The cell ID for PBCH is the one that this strobe copies.

A bank is one of empty, filling, full or searching. ``demap_last`` on a beat of kind 0, 1 or 3 makes the filling bank full. Full banks are searched one at a time in the order in which they became full. A bank becomes empty when its summary has been queued on the DCI link.

A skip opens a skip record unless one is open already. The record holds the SFN and subframe number of its first skipped subframe and a count that saturates at 65,535, and every later skip adds to it until a subframe takes a bank, which closes it. A record is posted as one skipped summary right after the summary of the newest subframe that held a bank when the record opened. At most one record waits for each bank, so every skipped summary names a run of skipped subframes that no taken bank interrupts, and the summaries come in the order of the strobes.

PDCCH decoding
--------------

This section defines the result bit for bit. Steps inside the block that this section doesn't mention have no effect at the ports.

**CFI.** The 32 PCFICH LLRs of a subframe (beat q holds bits 8q to 8q+7; a beat that never arrived counts as zeros) are descrambled with the sequence c(n) of 36.211 section 7.2 with c_init = (subframe + 1)(2 N_ID + 1) 2^9 + N_ID. Descrambling negates an LLR where c(n) = 1, and -128 becomes +127. For each CFI of 1 to 3, the correlation is the sum over n of the descrambled LLR, negated where bit n of that CFI's codeword (36.212 section 5.3.4) is 1. The CFI with the largest correlation wins, the lowest CFI on a tie. The correlation is held exactly for up to 174,762 PCFICH beats in one subframe, more than the REG link can carry in the 120,000 cycles of a 1 ms subframe.

**REG count.** N_REG is the REG_COUNT field of the winning CFI, from the bank's context, and N_CCE = floor(N_REG / 9). N_REG must be at most 1024.

**Quadruplets.** Quadruplet j (0 to N_REG - 1) belongs to CCE floor(j / 9). With R = ceil(N_REG / 32) rows and N_D = 32 R - N_REG dummies, j goes into row r = floor((j + N_D) / 32) and column c = (j + N_D) mod 32 of the sub-block interleaver of 36.212 section 5.1.4.2.1, whose output w(p) reads the columns in the order P = 1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31, 0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30 and leaves out the dummies. Quadruplet j is then at REG number i = (p - N_ID) mod N_REG (36.211 section 6.8.5).

**Scrambling.** Bit n = 8 j + m of the PDCCH block (LLR m of quadruplet j) is descrambled with c(n) of 36.211 section 7.2 and c_init = subframe 2^9 + N_ID, as for PCFICH.

**Candidates.** The search tries these blind decodes, in this order, and leaves out every one that its enable bits, a DCI size outside 8 to 64 bits, or floor(N_CCE / L) = 0 rule out:

1. Common space (SEARCH.common_enable): for size index 0 and then 1 (DCI_SIZE.common0, common1), for L = 4 (SEARCH.common_al4) with m = 0 to 3, then L = 8 (SEARCH.common_al8) with m = 0, 1.
2. UE-specific space (SEARCH.ue_enable and a C-RNTI other than 0): for size index 0 and then 1 (DCI_SIZE.ue0, ue1), for L = 1, 2, 4, 8 (SEARCH.ue_al) with 6, 6, 2, 2 candidates.

Candidate m at level L starts at CCE L ((Y + m) mod floor(N_CCE / L)) (36.213 section 9.1.1), with Y = 0 in the common space and Y = Y_k in the UE-specific space, where Y\_-1 = C_RNTI, Y_k = 39827 Y\_(k-1) mod 65537 and k is the subframe number. That is at most 44 blind decodes. A candidate that both spaces contain is decoded in each.

**Rate matching.** A blind decode with payload size A has K = A + 16 coded bits and E = 72 L soft bits e(k), k = 0 to E - 1, where e(k) is the descrambled LLR m = k mod 8 of quadruplet j = 9 n_CCE + floor(k / 8) and n_CCE is the candidate's first CCE. The circular buffer of 36.212 section 5.1.4.2 (three streams, each through the sub-block interleaver with K_Π = 32 ceil(K / 32), dummies left out) has N = 3 K real positions, and e(k) falls on real position k mod N. For each real position, the soft value S is the sum of every e(k) that falls on it, or 0 when none does. Stream s of trellis step t is the real position whose interleaver input is d^(s)_t.

**Decoder input.** Each soft value is limited to 7 bits: for K <= 64, y = floor(sat10(S) / 8), and for K > 64, y = sat7(floor(S / 8)), where satN clamps to the N-bit two's-complement range. So y lies in -64 to 63.

**Viterbi decoder.** The code is the tail-biting convolutional code of 36.212 section 5.1.3.1 with generators 133, 171, 165 (octal), constraint length 7. The state after input bit c_t is s_t = 32 c_t + 16 c_(t-1) + ... + c_(t-5). From state p, input b leads to state 32 b + floor(p / 2), and the output bits are those of 36.212 for the register contents (b, bits 5 to 0 of p). The branch metric of a transition with output bits (d0, d1, d2) on step inputs (y0, y1, y2) is the sum over i of (y_i + 64) when d_i = 0 and (63 - y_i) when d_i = 1. The decoder runs T = max(2 K, K + 64) steps t = 0 to T - 1 on the inputs of trellis step t mod K, from path metrics that all start at 0. Each step keeps, for every state, the larger of its two candidate metrics, and the predecessor with the even number (bit 0 of p equal to 0) on a tie. At the end, the state with the largest metric (the lowest number on a tie) starts the traceback. The bit decoded at step t is bit 5 of the traced state at step t. Output bit c_q, q = 0 to K - 1, is the bit of the one step t from T - 32 - K to T - 33 with t mod K = q.

Path metrics are kept modulo 2^13 in the hardware. Their spread never exceeds 6 x 381, so the choices are the same as with unbounded integers.

**CRC and RNTI.** The payload is c_0 to c_(A-1) and the received parity is c_A to c_(A+15). The remainder is the CRC-16 of 36.212 section 5.1.1 (generator D^16 + D^12 + D^5 + 1, zero start, c_0 first) of the payload, XOR the received parity, read with c_A as the most significant bit. The candidate is accepted when the remainder equals one of these, and the first that matches gives the RNTI index:

.. list-table::
   :header-rows: 1

   * - RNTI index
     - RNTI
     - Space
   * - 0
     - C_RNTI (when not 0)
     - both
   * - 1 to 4
     - RNTI0 to RNTI3
     - as each entry's space bits enable
   * - 5 (final)
     - SC_RNTI, when enabled
     - both
   * - 16 to 31 (final)
     - G-RNTI entries 0 to 15, when enabled
     - both

Every accepted candidate posts one DCI message.

PBCH decoding
-------------

PBCH uses the same rate matching and decoder with A = 24 and K = 40. A frame's 480 PBCH bits are bits 480 f to 480 f + 479 of the 1,920 bits of 36.212 section 5.3.1, where f is the frame's position in the 40 ms PBCH period, and they are scrambled with c(n) of 36.211 section 7.2 at n = 480 f + (bit of the frame), with c_init = N_ID, the cell ID that the strobe of the newest frame copied (a job descrambles all its frames with it). Descrambling is as for PCFICH.

``demap_last`` on the last PBCH beat of a frame stores the frame with its SFN and starts the PBCH job, which runs when no bank is full or being searched. A job takes at most 12,000 cycles, so the strobe of the next subframe 0 must come at least 12,000 cycles after the last PBCH beat (in operation it comes 10 ms later). A strobe that marks a slot invalid while the job reads it ends the job with a MIB message whose found bit is 0. For the newest frame with SFN s, the job tries the positions f = 0, 1, 2, 3 in turn. Position f needs the frames s - f to s, all stored and valid, and stops the job when one is missing. It combines them as frames at positions 0 to f, so E = 480 (f + 1) soft bits e(k), and decodes K = 40. The remainder is compared with 0x0000, 0xFFFF and 0x5555 (one, two and four antenna ports, 36.212 section 5.3.1.1). The first position whose remainder matches ends the job with a MIB message that reports it. If none matches, the job ends with a MIB message whose found bit is 0.

DCI link (block to modem controller, clk_core)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``dci_valid``
     - out
     - beat valid
   * - ``dci_ready``
     - in
     - beat accepted
   * - ``dci_data[63:0]``
     - out
     - header or payload
   * - ``dci_last``
     - out
     - high on the payload beat

Every message is a header beat followed by a payload beat with ``dci_last``. Once ``dci_valid`` is high it stays high, with the same data, until the beat transfers. The link is never gated while ``dci_valid`` is high, so every beat transfers exactly once. A message type sits in header[63:60].

.. list-table:: DCI message (type 1)
   :header-rows: 1

   * - Bits
     - Header
   * - [59:50]
     - SFN of the subframe
   * - [49:46]
     - subframe number
   * - [45:44]
     - CFI
   * - [43:37]
     - first CCE of the candidate
   * - [36:35]
     - aggregation level: 0, 1, 2, 3 for L = 1, 2, 4, 8
   * - [34]
     - search space: 0 common, 1 UE-specific
   * - [33]
     - size index
   * - [32:26]
     - payload size A
   * - [25:21]
     - RNTI index
   * - [20]
     - final: the subframe is an SC-MCCH occasion (0 in the base revision)
   * - [15:0]
     - the matched RNTI

The payload beat holds the payload bits c_0 to c_(A-1) from bit 63 downwards, and zeros below them.

.. list-table:: MIB message (type 2)
   :header-rows: 1

   * - Bits
     - Header
   * - [59:50]
     - SFN of the newest frame, as given at its strobe
   * - [49:48]
     - position f of the newest frame (the cell's SFN mod 4)
   * - [47]
     - found
   * - [46:45]
     - antenna ports: 0, 1, 2 for one, two, four (0 when not found, and [49:48] is then 0 too)

The payload beat holds the 24 MIB bits from bit 63 downwards (0 when not found).

.. list-table:: Subframe summary (type 3)
   :header-rows: 1

   * - Bits
     - Header
   * - [59:50]
     - SFN of the subframe
   * - [49:46]
     - subframe number
   * - [45:44]
     - CFI (0 with no control region)
   * - [43]
     - no control region
   * - [42:36]
     - N_CCE (0 with no control region)
   * - [35:30]
     - blind decodes made
   * - [29:24]
     - DCI messages posted for the subframe

The payload beat is 0.

.. list-table:: Skipped summary (type 4)
   :header-rows: 1

   * - Bits
     - Header
   * - [59:50]
     - SFN of the first skipped subframe
   * - [49:46]
     - its subframe number

The payload beat holds the number of skipped subframes in [15:0].

All other header bits are 0. A subframe's DCI messages come in the order of its blind decodes, followed by its summary. Subframes come in the order of their strobes. A MIB message comes between two subframes, never inside one.

MCH link (turbo decoder to block, clk_tdec)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``tdec_valid``
     - in
     - beat valid
   * - ``tdec_ready``
     - out
     - beat accepted
   * - ``tdec_data[31:0]``
     - in
     - descriptor or payload
   * - ``tdec_first``
     - in
     - descriptor beat
   * - ``tdec_last``
     - in
     - last beat of the transport block

A transport block is a descriptor beat with ``tdec_first`` followed by ceil(L / 4) payload beats, where L is its length in bytes. Payload byte 4 w + b is in bits [8b+7:8b] of payload beat w, and the bytes of the last beat beyond L are ignored. ``tdec_last`` marks the last beat (the descriptor when L = 0).

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - PMCH index
   * - [27]
     - the turbo decoder's CRC passed
   * - [26:17]
     - SFN
   * - [16:13]
     - subframe
   * - [12:0]
     - length L in bytes

The block accepts one beat per clk_tdec cycle while its FIFO has room. A block is dropped, and counted in CNT_MCH, when its CRC failed, when it has more than 16 MAC subheaders (padding subheaders included), or when its subheaders and lengths don't fit in L bytes. These are decided before any of its SDU bytes leave. A block with L = 0 holds no subheader, and with a passed CRC it counts as passed. A block whose beat count doesn't match L (a ``tdec_first`` or ``tdec_last`` in the wrong place) is counted as a format drop when the mismatch is seen. A ``tdec_first`` inside a block ends that block and starts the next one. Any other beat that shows a wrong beat count is dropped with the rest of the block. SDUs whose bytes all came before the mismatch are delivered, an open SDU ends with an abort beat, and the block's other SDUs leave no beats. A dropped block is counted once, for CRC if its CRC failed and for format otherwise. Beats outside a block are dropped without counting, and so is a block cut by a reset. CTRL.mch_enable and the MCCH register are read when a block's descriptor is parsed, and with mch_enable at 0 the block is accepted and dropped without counting.

MTCH stream (block to sink, clk_core)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``mtch_tvalid``, ``mtch_tready``
     - out, in
     - AXI4-Stream handshake
   * - ``mtch_tdata[31:0]``
     - out
     - SDU bytes, byte b of the beat in [8b+7:8b], 0 outside ``mtch_tkeep``
   * - ``mtch_tkeep[3:0]``
     - out
     - valid bytes, always the lowest ones
   * - ``mtch_tlast``
     - out
     - last beat of the SDU
   * - ``mtch_tdest[4:0]``
     - out
     - LCID
   * - ``mtch_tuser[7:0]``
     - out
     - [7:4] PMCH index, [3] abort, [2] MCCH occasion, [1:0] 0

The parser reads the MAC PDU of 36.321 section 6.1.2: subheaders of one byte (R, R, E, LCID) or, for all but the last subheader and padding, with an F bit and a 7-bit or 15-bit L field (LCID 29 included). The R bits are ignored. The last subheader's length is what remains of the L bytes. Each MAC SDU with LCID 0 (MCCH) or 1 to 28 (MTCH), and each MCH scheduling information element (LCID 30), leaves as one packet with its LCID in ``mtch_tdest``, its bytes in order from byte 0 of the first beat, and ``mtch_tlast`` on its last beat. Padding (LCID 31), LCID 29 and SDUs of length 0 produce no beats. ``mtch_tuser[2]`` is set on the beats of an MCCH SDU whose descriptor's SFN and subframe are an MCCH occasion (MCCH register). The stream holds ``mtch_tvalid`` and its data until the beat transfers, and is never gated while ``mtch_tvalid`` is high.

An abort beat has ``mtch_tlast`` = 1, ``mtch_tuser[3]`` = 1, ``mtch_tkeep`` = 0 and all other outputs 0. The sink must discard it together with any SDU that it leaves unfinished. The block sends one after every core reset, power-on included, one to end an SDU that a clk_tdec reset cut off (an SDU is open once one of its beats has left), and one to end an SDU cut off by a block's wrong beat count.

Register port (AXI4-Lite, clk_reg)
----------------------------------

The register port is an AXI4-Lite slave with 12-bit byte addresses and 32-bit data: ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*`` and ``csr_r*`` as in the AXI4 specification, without the PROT signals, and ``csr_irq``, the OR of the enabled interrupt status bits. Accesses are word-wide; ``csr_wstrb`` selects the bytes that a write changes. The slave takes a write on the second clk_reg edge at which ``csr_awvalid`` and ``csr_wvalid`` are both high with no write response waiting, and a read on the second edge at which ``csr_arvalid`` is high with no read response waiting. Both responses are OKAY. An address with no register reads 0 and ignores writes. A read and a write in the same cycle are both taken. If they name the same register, the read returns the value from before the write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
   * - 0x000
     - ID (read only)
     - [31:16] 0x5650, [15:8] revision (1 base, 2 final), [7:0] number of add-compare-select units
     - as stated
   * - 0x004
     - CTRL
     - [0] pdcch_enable, [1] pbch_enable, [2] mch_enable
     - 0
   * - 0x008
     - CELL
     - [8:0] N_ID, cell identity 0 to 503
     - 0
   * - 0x00C
     - REG_COUNT_A
     - [9:0] N_REG for CFI 1, [25:16] N_REG for CFI 2
     - 0
   * - 0x010
     - REG_COUNT_B
     - [9:0] N_REG for CFI 3
     - 0
   * - 0x014
     - DCI_SIZE
     - [6:0] common0, [14:8] common1, [22:16] ue0, [30:24] ue1: payload sizes A in bits
     - 0
   * - 0x018
     - SEARCH
     - [0] common_enable, [1] ue_enable, [2] common_al4, [3] common_al8, [7:4] ue_al (bit 4 L = 1 up to bit 7 L = 8)
     - 0
   * - 0x01C
     - C_RNTI
     - [15:0] C-RNTI, 0 for none
     - 0
   * - 0x020 to 0x02C
     - RNTI0 to RNTI3
     - [15:0] RNTI, [16] match in the common space, [17] match in the UE-specific space
     - 0
   * - 0x030
     - MCCH
     - [1:0] repetition period (32, 64, 128, 256 frames), [5:2] offset 0 to 10, [13:8] sf-AllocInfo (bit 13 subframe 1, then 2, 3, 6, 7, bit 8 subframe 8), [16] enable
     - 0
   * - 0x040
     - IRQ_STATUS (write 1 to clear)
     - [0] subframe summary posted, [1] MIB message posted, [2] MCCH occasion strobe, [3] MCH block dropped, [4] subframe skipped
     - 0
   * - 0x044
     - IRQ_ENABLE
     - as IRQ_STATUS
     - 0
   * - 0x048
     - STATUS (read only)
     - [1:0] CFI of the last summary, [3:2] bank 0 state, [5:4] bank 1 state (0 empty, 1 filling, 2 full, 3 searching), [6] PBCH job running
     - 0
   * - 0x050
     - CNT_SUBFRAME (read only)
     - [15:0] summaries posted, [31:16] subframes skipped
     - 0
   * - 0x054
     - CNT_DCI (read only)
     - [31:0] DCI messages posted
     - 0
   * - 0x058
     - CNT_MCH (read only)
     - [15:0] blocks passed, [23:16] dropped for CRC, [31:24] dropped for format
     - 0
   * - 0x080
     - SC_RNTI (final)
     - [15:0] SC-RNTI, [16] enable
     - 0
   * - 0x084
     - SCMCCH (final)
     - [2:0] repetition period (2, 4, 8, 16, 32, 64, 128, 256 frames), [11:8] offset 0 to 10, [19:16] first subframe, [24] enable
     - 0
   * - 0x0C0 to 0x0FC
     - GRNTI0 to GRNTI15 (final)
     - [15:0] G-RNTI, [16] enable
     - 0

In the base revision the final-revision offsets have no register. Counters saturate, and the core clears them at its reset. A message is posted when it enters the two-message output queue of the DCI link, and that is when its counter and interrupt bit count. CNT_SUBFRAME[15:0] counts subframe summaries, and [31:16] counts each skipped subframe at its strobe, which also raises interrupt bit 4. Interrupt bit 2 is raised at every strobe of an MCCH occasion, whatever CTRL.pdcch_enable holds. CNT_SUBFRAME[31:16] counts the skip at most 4 clk_core cycles after the edge that samples ``sf_strobe``, and bits 4 and 2 are set at most 6 and 7 cycles after it. STATUS[1:0] holds the CFI of the last summary (0 after one with no control region). An interrupt status bit is set by its event and cleared by writing 1. An event and a clearing write in the same cycle leave the bit set. Each event reaches the register domain exactly once, whatever the phase of clk_reg at which the core raised it.

An MCCH occasion is a subframe whose SFN mod period equals the offset and whose subframe is set in sf-AllocInfo (36.331, MBSFN-AreaInfo). An SC-MCCH occasion (final) is a subframe whose SFN mod period equals the offset and whose subframe number equals the first subframe.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI4-Lite read and write in the same cycle
     - Both are taken. On the same register the read returns the old value.
   * - Register write during a search
     - The search uses its bank's context. The write takes effect at the next strobe.
   * - Interrupt event and clearing write in the same cycle
     - The bit stays set.
   * - Strobe while a bank is still filling
     - That bank is closed with no control region and summarised in order.
   * - Strobe with no empty bank
     - The subframe is skipped and counted in the skip record.
   * - PBCH frame complete while a search runs
     - The PBCH job waits until no bank is full or searching. A PBCH frame that completes while a job waits replaces the job's newest frame.
   * - Two PMCH blocks with the same LCID
     - Their SDUs leave in arrival order, told apart by ``mtch_tuser[7:4]``.
   * - Core reset during an open SDU
     - The SDU is cut off, and an abort beat follows the release.

Wake latency
------------

The REG ingress, the MCH parser and the decoding units are clock-gated when idle, and so are the subframe contexts, the counters and the interrupt events. ``sf_strobe`` and ``demap_valid`` wake the ingress, and a beat in the MCH FIFO wakes the parser. The counters and STATUS change on the same clk_core edge as they would without the gates. An interrupt event can be offered to the register domain one clk_core cycle later, so IRQ_STATUS and ``csr_irq`` may follow it by one more clk_reg cycle. From an idle block, ``demap_ready`` rises at most 4 clk_core cycles after ``demap_valid`` rises, and a strobe is never lost. The output units keep their clock while their valid is high.

Throughput
----------

With 64 add-compare-select units a blind decode occupies the decoder for at most 450 clk_core cycles, and with 32 units at most 650. A full search of 44 blind decodes ends within 30,000 cycles of the beat with ``demap_last``, measured to the last beat of the subframe's summary with ``dci_ready`` held high.
