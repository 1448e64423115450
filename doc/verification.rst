Verification
============

The block is checked at its ports by one self-checking testbench (tb/vistula_tb.sv) against the expected outputs of the reference model (model/). A second top (tb/vistula_gate_tb.sv) runs the same bench and cases with checks on the root clock gates added (see Root clock gates). The model is written from doc/interface.rst and is bit-exact for every port. It writes one folder of test inputs and expected outputs for each bench run into tests/cases/, and the bench reads them at run time. You regenerate them with ``python3 model/make_cases.py``, and you check the decoder part of the model against its own transmitter with ``python3 model/check_model.py``.

Case files
----------

Each case folder holds text files for ``$readmemh``, one record a line, ending with a record whose first byte is FF. Times are earliest times in clk_core cycles, counted from the first clk_core edge after every reset has been released at the start of the run. A stream is driven in order, and a record waits until its time has come and the previous record of its stream has transferred.

.. list-table::
   :header-rows: 1

   * - File
     - Record (hex digits)
     - Fields
   * - csr.hex
     - 32
     - [127:120] op (01 write, 02 read and compare, 03 write and read, FF end), [119:96] time, [91:80] address, [79:48] data, [47:16] old value, [4] strobe given, [3:0] strobe, other bits 0. A read compares all 32 bits.
   * - strobe.hex
     - 16
     - [63:56] op (01, FF end), [55:32] exact time, [13:4] SFN, [3:0] subframe
   * - demap.hex
     - 28
     - [111:104] op (01, FF end), [103:80] time, [79] exact, [78] last, [77:76] kind, [74:64] index, [63:0] data; other bits 0
   * - tdec.hex
     - 16
     - [63:56] op (01, FF end), [55:35] time, [34] first, [33] last, [32] 0, [31:0] data
   * - control.hex
     - 16
     - [63:56] op, [55:32] time, [31:0] argument: 01 set ``dci_ready`` to bit 0, 02 set ``mtch_tready`` to bit 0, 03 pulse the resets in bits [2:0] (core, reg, tdec) for bits [15:8] cycles (at least 8), with bit 16 set released exactly between the edges of cycles time + length and the next (length at least 9), 04 random stalls on both outputs with a percentage in bits [7:0], 05 end of run at that time, FF end
   * - dci.hex
     - 34
     - one message: [135:128] flags (bit 0: may be missing), [127:64] header, [63:0] payload
   * - mtch.hex
     - 20
     - one beat: [79:72] flags (bit 0: may be missing), [71:64] tuser, [63:59] 0, [58:54] tdest, [53] tlast, [52:49] tkeep, [48:32] number of the tdec.hex record that holds the beat's last byte (1FFFF for an abort beat), [31:0] tdata

A REG record flagged exact transfers in the cycle of its time, which is the cycle of a strobe record with the same time. While it waits for its time, the bench keeps ``demap_valid`` high with discard beats (kind 3, index 0, data 0), so the ingress stays awake and ``demap_ready`` has no reason to fall. The bench fails the run if the record comes late or is not taken on that edge. The generator uses this to end a control region in the cycle of the next strobe.

Op 01 writes data and op 02 reads and compares it. Op 03 issues a write of data and a read of the same address in one clk_reg cycle, with ``csr_awvalid``, ``csr_wvalid`` and ``csr_arvalid`` all high. Both must be taken on the same edge, and the read must return the old value. The model allows op 03 only on plain read-write registers.

A write (op 01 or 03) drives ``csr_wstrb`` from bits [3:0] when bit 4 is set, and 4'hF when it is clear. The model works out the value that a later read returns from the register map: a lane whose strobe bit is 0 keeps its old byte, and a write to IRQ_STATUS clears only bits in the lanes that it writes. The generator refuses a write with a partial strobe that may meet a register reset.

Expected outputs are compared in order. An expected entry flagged "may be missing" is skipped when the received one doesn't match it, so a reset may cut the messages and SDUs in flight but nothing else. Every entry that is not flagged must arrive, and nothing unexpected may arrive.

Timing in the model
-------------------

The model does not know how long the block takes for a search, a PBCH job or an MCH beat, so it runs every case with two timings, one with the least time for the work and one with long bounds (the 12,000 cycles of a PBCH job, for example). The least time is none, except that a search gives each trellis step of its blind decodes a cycle, the most that 64 add-compare-select units can do. The skip run needs this bound, because it releases ``dci_ready`` for 2,000 cycles to free one bank while the search of the other still holds its own. An output whose content or order differs between the two, or a register read whose value differs, stops the generator with a stimulus error. You then move the stimulus rather than widen an expectation.

The generator also refuses stimulus that the interface leaves undefined or that the bench cannot time exactly:

- a reset pulse shorter than 8 clk_core cycles (9 with an exact release), a REG link beat within the 8 cycles in which a core reset takes effect, or an MCH link beat within 12, because ``tdec_ready`` may fall three clk_tdec edges after the core reset takes effect,
- a strobe that a clk_core edge samples before the third edge after the release of a core reset, counted from the latest edge on which a release without bit 16 may come,
- a REG link beat that matters (any kind but discard, or one with ``demap_last``) less than 12 cycles before a strobe, because the wake latency and the ready gap after a strobe may move it to the other side,
- an exact REG record that the records before it would delay, that follows the previous record by fewer than 16 cycles, that has a strobe in the 12 cycles before it, or that a core reset separates from the previous record,
- a subframe-0 strobe less than 12,000 cycles after the last PBCH beat, unless it comes within 100 cycles of the start of the job that it cuts, which then certainly ends with found = 0,
- a wrong beat count on the MCH link shown by a beat that carries SDU bytes, since the interface does not say whether those bytes leave,
- op 03 on a register other than a plain read-write one,
- a read of a counter or STATUS in the 32 cycles after a register reset ends, because the model does not time when these show the core's value again.

The bench checks the outputs of the clk_core and clk_reg domains from 8 clk_core cycles after their reset port falls until 2 edges of their own clock after it rises, and ``tdec_ready`` over the same span of a core reset from its fourth clk_tdec edge on, because the core reset reaches the FIFO's write side through a synchronizer. Until the reset has taken effect, the bench still takes the beats that transfer.

The interface gives no depth for the MCH FIFO, so the bench judges "while its FIFO has room" only where the FIFO is certainly empty. A beat has left the FIFO once its last byte has left on the MTCH stream, and so has every beat before it. When every beat that the link has accepted has left in this way, an offered beat must be accepted, so the bench fails a clk_tdec edge with ``tdec_valid`` high and ``tdec_ready`` low. The check rests from a reset of either side until 16 clk_tdec cycles after both sides have left reset, because the write side learns of the release through synchronizers.

Runs
----

Every run below is a case folder of the same name. In the final revision the levels and irq runs read the folders levels_final and irq_final.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
   * - workload
     - seven subframes of full searches with MCH bursts, measuring the search and blind decode times
   * - idle
     - the configuration alone, then 40,000 idle cycles
   * - levels
     - every CFI, aggregation level and DCI size, PCFICH beats missing or sent twice, RNTI spaces and soft combining
   * - pbch
     - PBCH frames at every position of the period, jobs cut by a strobe, and frames of another cell
   * - mch
     - MAC PDU parsing, MCCH occasions, drops and wrong beat counts
   * - backpressure
     - long and random stalls of ``dci_ready`` and ``mtch_tready``
   * - skip
     - strobes with both banks held, once for two and once for ten strobes, then a skip, a subframe that takes a bank and a second skip
   * - empty
     - subframes with no control region, PDCCH disabled, near-tied PCFICH correlations, then PCFICH beats sent twice and long runs of PCFICH beats
   * - reset_core
     - the core reset alone in mid-traffic, accesses in the first cycle after it, then five core resets released between edges, each followed by a strobe
   * - reset_reg, reset_tdec
     - each reset alone in mid-traffic, and accesses in the first cycle after it
   * - irq
     - interrupt bits, partial writes and a read-back of every register

The last part of three runs checks a rule that the rest of the bench leaves open:

.. list-table::
   :header-rows: 1

   * - Run
     - Last part
     - Checks
   * - skip
     - a skip with both banks held, a subframe that takes the first bank freed, then a second skip
     - every skip record is posted right after the summary of its own anchor, so two skipped summaries with a count of 1 follow the second and the fourth subframe
   * - empty
     - every PCFICH beat sent twice for each code word at full scale, then 25, 300 and 30,007 sets of mixed magnitudes, with the search disabled (the generator checks that every register width from 12 to 26 bits gives a wrong CFI in at least one subframe)
     - the PCFICH correlation is exact for every beat count, so each summary carries the CFI of the code word sent
   * - reset_core
     - the core reset alone, released exactly between two edges, with a strobe sampled by the third to the seventh clk_core edge after the release
     - the first strobe that the interface allows after a core reset takes bank 0 with the configuration programmed before the reset

In the main bench each of these parts fails in both revisions at commit ed7c2ed, and the rest of its run passes there:

.. list-table::
   :header-rows: 1

   * - Run
     - Fails with
   * - skip
     - "DCI message 85 is 44b8c00000000000 0000000000000002, expected 44b8c00000000000 0000000000000001" at cycle 299,361 (the second skip joined the first record)
   * - empty
     - "DCI message 34 is 3e20306000000000 0000000000000000, expected 3e20102000000000 0000000000000000" at cycle 186,380 (CFI 3 for CFI 1, the 12-bit totals having wrapped)
   * - reset_core
     - "DCI message 20 is 14c460105020ffff 6eb4300000000000, expected 14b450105020ffff f855500000000000" at cycle 202,966 (the strobes on the third to the sixth edge took no bank)

The gate bench fails skip and empty there in the same way, and reset_core earlier (see Root clock gates).


Root clock gates
----------------

Clock gating changes no port, so the sign-off bench, which must not look inside the design, can't see a gate that stays open. The gate bench binds the checks below into the design instead, and runs every case of the main bench with them. One of them also covers the MCH FIFO, where a reset must reach each side through a synchronizer in that side's own clock, which no port shows either. Sign-off runs it as an extra bench, which counts for coverage and mutants but not at a release. You run both benches with ``tb/run_local.sh base`` or ``final``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound into
     - Fails when
   * - enable against terms
     - ``clock_reset``, one line per gate with its terms from the plan's clock gating table
     - ``enable_<gate>`` is high a cycle after all its terms were low, or low a cycle after one was high, from the second cycle after the core reset leaves and with ``scan_en`` low
   * - closed when idle
     - every ``sg13g2_slgcp_1`` cell
     - its GATE pin is high with ``SCE`` low, every stimulus sent, every expected output received, and no port traffic or reset for 64 clk_core cycles
   * - FIFO clock edges
     - ``mch_fifo``
     - ``fifo_reset`` or ``rd_valid`` changes at a time with no clk_core rising edge while ``rst_core_n`` or ``rst_reg_n`` is high, or ``tdec_ready`` at a time with no clk_tdec rising edge while ``rst_tdec_n`` is high

The mutant check simulates a flattened netlist that keeps only the instances of macros and gate cells, so there only the idle check applies, and the binds into ``clock_reset`` and ``mch_fifo`` find no module and are left out. The idle check judges only the end of each run, after the last expected output. A gate that opens too late or closes too early is therefore caught only where the hierarchy stands (bench runs on the RTL), or where it changes a port.

The gate bench fails on the bad inputs below, each made in a copy under build/ or taken at the commit named. ``make check-bench-bad`` repeats the first one in build/checks, together with the main bench's case under Known gaps.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Gate bench run
     - Fails with
   * - ``vd_cmd_valid`` term of the Viterbi gate's enable stuck at 1
     - idle, at cycle 4
     - "root gate viterbi: enable_viterbi is 1 a cycle after every enable term was low"
   * - ``vd_cmd_valid`` term of the Viterbi gate's enable stuck at 0
     - workload, at cycle 4,139
     - "root gate viterbi: enable_viterbi is 0 a cycle after an enable term was high"
   * - bind into ``clock_reset`` left out
     - every run, at its end
     - the idle check of ``u_gate_viterbi``
   * - ``status_busy`` term (held interrupt events) of the status gate's enable stuck at 0, base revision at commit e9184cf
     - irq at cycle 2,006, mch at cycle 5,533
     - "root gate status: enable_status is 0 a cycle after an enable term was high"
   * - ``rst_tdec_n`` clearing the FIFO's read side at once, both revisions at commit ed7c2ed
     - reset_tdec, at cycle 35,329
     - "MCH FIFO: fifo_reset became 1 at 294704.408 ns, off the clk_core edges (rst_core_n 1, rst_reg_n 1, rst_tdec_n 0)"
   * - the core reset request clearing the FIFO's write side at once, both revisions at commit ed7c2ed
     - reset_core, at cycle 44,084
     - "MCH FIFO: tdec_ready became 0 at 367666.911 ns, off the clk_tdec edges (rst_core_n 0, rst_reg_n 1, rst_tdec_n 1)"

With that status term stuck at 0, the main bench fails only in the irq run, at cycle 96,606, where IRQ_STATUS reads 0 instead of the MCCH occasion bit.

Known gaps
----------

Writes with a partial ``csr_wstrb`` are driven in the irq run of both revisions, each one followed by a read of the register. The run starts from the values of its read-back of every register.

.. list-table::
   :header-rows: 1

   * - Register
     - ``csr_wstrb[3:0]``
     - Revision
   * - DCI_SIZE
     - 0001, 0010, 0100, 1000, 0000, and 0110 on an op 03
     - both
   * - REG_COUNT_A
     - 0101, 1010
     - both
   * - REG_COUNT_B
     - 1101
     - both
   * - CELL
     - 0010, 0001
     - both
   * - SEARCH
     - 0101
     - both
   * - C_RNTI
     - 1100, 0010
     - both
   * - RNTI1
     - 1100
     - both
   * - RNTI2
     - 0100, 0011
     - both
   * - MCCH
     - 0100, 1011
     - both
   * - CTRL
     - 1110, 0000
     - both
   * - IRQ_ENABLE
     - 1110, 0001
     - both
   * - IRQ_STATUS
     - 1110, 0000, 0001, with bit 3 set by a dropped block
     - both
   * - SCMCCH
     - 1110, 0001, 0010, 0100, 1000, 0101, 0000
     - final
   * - SC_RNTI
     - 0100, 0011
     - final
   * - GRNTI6
     - 0110, 1001
     - final

Every read matches the model in both revisions, and no miss is open. The first SCMCCH write leaves byte 0 out while period bit 2 is set, which is the write that the byte-mask mutant of that bit gets wrong. The mutant runs below were made with these writes in place.

The irq run then writes the whole configuration again, writes one lane of each register below and reads it back, and a strobe 1,000 cycles later (SFN 41, subframe 3) takes the merged values. The lanes left out of each write carry other bits, so the old value, the written word alone and the merged value each give a different search. The control region is built with the merged values, and its DCIs are found only if the core uses exactly those.

.. list-table::
   :header-rows: 1

   * - Register
     - Old value
     - Data, ``csr_wstrb[3:0]``
     - Merged value
     - Revision
   * - CELL
     - 0x089
     - 0xFFFF01FF, 0010
     - 0x189 (N_ID 393)
     - both
   * - REG_COUNT_A
     - 0x00E1004B
     - 0xFFF5FFFF, 0100
     - 0x00F5004B (245 REGs at CFI 2)
     - both
   * - DCI_SIZE
     - 0x281C0F1C
     - 0x7F207F7F, 0100
     - 0x28200F1C (ue0 of 32 bits)
     - both
   * - C_RNTI
     - 0x0ABC
     - 0xFFFF34FF, 0010
     - 0x34BC
     - both
   * - RNTI2
     - 0x20050
     - 0xFF01FFFF, 0100
     - 0x10050 (common space)
     - both
   * - SC_RNTI
     - 0x10FFB
     - 0xFFFF0AFF, 0010
     - 0x10AFB
     - final
   * - GRNTI3
     - 0x10F03
     - 0xFFFFFF13, 0001
     - 0x10F13
     - final

The subframe's DCIs are messages 39 to 43 of the base irq run. In a copy of the base bench that forces the core's view from cycle 185,000, just before that strobe, the run fails on them and on nothing earlier:

.. list-table::
   :header-rows: 1

   * - Forced
     - Fails with
   * - ``cfg_c_rnti`` to 0x0ABC (old) or 0xFFFF (written word)
     - DCI message 41 is a summary, expected the DCI of C-RNTI 0x34BC
   * - ``cfg_cell_id`` to 0x089 (old) or 0x1FF (written word)
     - DCI message 39 is a summary, expected the DCI of RNTI 0x0050

``make check-bench-bad`` repeats the first of these. Partial writes to read-only registers and to addresses with no register are not driven.

After a register reset, a counter or STATUS reads 0 until the 9th clk_reg edge after the release and the core's value from then on (Clocks and resets in the interface). The model does not time that edge, so the generator keeps reads of these registers 32 cycles away from the end of a register reset.

Mutants
-------

Two mutants that the clock gating of the register views and the MCH FIFO pointers brought in are caught by these tests:

- ``count_mch[13]`` stuck at 0 in the view's load condition (mutant 1 in both revisions). The view loads only when the core's count differs from it, so the mutant misses a change in bit 13 alone. A count moves by one at a time, so that change comes only from a view that restarts from 0 under a register reset while the core keeps its count. The reset_reg run passes 8,190 empty blocks after its two earlier ones, so that CNT_MCH is exactly 0x00002000, resets the register domain, and reads CNT_MCH 100 cycles after the release. The mutant returns 0.
- ``read_pop`` inverted in the load of the FIFO's Gray read pointer (mutant 105 in the base revision, 104 in the final one). The write side then sees the pointer only after the read side stops popping, and ``tdec_ready`` falls with the FIFO empty, even in steady streaming with ``mtch_tready`` high. The empty-FIFO check above catches it in the mch run, and in a copy of the base design with this change it fails the workload, mch, backpressure and every reset run within 3,900 cycles.

The mutant check leaves two survivors in each revision, the same two as before the clock gating (``signoff run --only design,bench,coverage,mutants`` on each revision at commit 4b94ef9). Neither changes a port:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Base, final
     - Reason it survives
   * - The PBCH combiner's LOAD case match inverted
     - 94, 94
     - The state match is equivalent from reset.
   * - ``~config_block`` stuck at 0 in ``reg_request_n``
     - 103, 102
     - The register reset then asserts without waiting for the core's acknowledge, which moves its effect inside the stated 8-cycle window.

.. list-table::
   :header-rows: 1

   * - Figure, base and final alike
     - Value
   * - Mutants caught over all modules
     - 30 of 30 (96.7% by the main bench alone)
   * - Mutants caught in control logic
     - 18 of 20, one more proved equivalent (90.0% by the main bench alone)
   * - Line coverage
     - 1,588 of 1,596 (99.5%)
   * - Branch coverage
     - 884 of 900 (98.2%)

The Viterbi gate's ``vd_cmd_valid`` term stuck at 1 (mutant 17 in the base revision, 16 in the final one) is caught only by the gate bench's idle check in the mch run. The main bench's figures are the ones that count at a release, because the gate bench is an extra bench.
