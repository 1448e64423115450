Vistula-PDCCH implementation plan
=================================

Vistula-PDCCH is one flat hard block in IHP SG13G2 with top module ``vistula_pdcch`` and seven SRAMs. It runs at 120 MHz and decodes the LTE control region and the MCH as doc/interface.rst describes. Both revisions are built from one RTL tree. The base revision is the default, and the final revision adds SC-PTM reception under the Verilog define ``VISTULA_SC_PTM``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Design file
     - Sign-off configuration
     - Logic cells, specification's estimate
     - Logic cells, planned (run R15)
   * - base
     - designs/vistula_base.json
     - signoff/vistula_base.toml
     - 29,000
     - 35,069
   * - final
     - designs/vistula_final.json
     - signoff/vistula_final.toml
     - 31,500
     - 38,524

Planned size
------------

The specification's estimate of 29,000 and 31,500 cells was made before the units were written and is low. The planned size is the synthesized count of run R15. Logic cells are mapped cells other than buffers and ties, with flops and clock gates among them, counted per module before flattening (build/REV/reports/synth_cells.rpt). Sign-off's ``synth_cells`` counts every cell of the flattened netlist, buffers and ties included (36,671 and 40,400 in R15), and the locked ``cells`` ceiling of 58,000 and 63,000 is set against that count at twice the estimate, because synthesis settings alone move it by half.

Synthesis flattens two gold-sequence generators into their parents before mapping, those of the PBCH combiner and the PCFICH correlator, because their parents tie the skip input low (and the PCFICH correlator ties the advance input low too). Mapped on their own, they kept the logic behind those inputs. Their outputs are kept as nets, so the generators' logic is still mapped apart from the parents'. The RTL is unchanged. Against the netlists of release 1.0, this removes 1,099 logic cells and 11,507 um2 in the base revision and 1,084 cells and 12,260 um2 in the final one (run R18), among them the 31 flops of the PCFICH generator's x1 register, which holds a constant. The table below keeps the counts of run R15.

.. list-table:: Logic cells by unit, run R15
   :header-rows: 1

   * - Unit
     - Base
     - Final
   * - viterbi_engine with its 32 acs_unit (300 cells each)
     - 11,232
     - 11,280
   * - candidate_dematcher with quad_position and one cb_writer
     - 5,135
     - 5,122
   * - gold_sequence, three (dematcher, PBCH, PCFICH)
     - 2,322
     - 2,322
   * - mch_parser
     - 2,315
     - 2,353
   * - pbch_combiner with one cb_writer
     - 2,878
     - 2,816
   * - search_scheduler
     - 2,153
     - 2,106
   * - reg_buffer
     - 1,913
     - 2,805
   * - mch_fifo
     - 1,685
     - 1,682
   * - csr_regs and csr_axil
     - 1,505
     - 2,907
   * - pcfich_correlator
     - 1,342
     - 1,342
   * - crc_rnti_match, and grnti_match in the final revision
     - 867
     - 1,418
   * - dci_output
     - 611
     - 611
   * - clock_reset, synchronizers and clock gates
     - 521
     - 1,123
   * - status_counters, mcch_tracker, scmcch_timer
     - 466
     - 513
   * - reg_ingress
     - 124
     - 124
   * - total
     - 35,069
     - 38,524

The ACS array alone is 9,600 cells, a third of the estimate, and most of the base revision's excess of 6,069 cells over it. The rest is spread over the units, none of which holds more than the array. The final revision adds 3,455 cells (9.9%, against the specification's 8%): the G-RNTI table, its read multiplexer and views in csr_regs (+1,402), the per-subframe contexts of reg_buffer, which carry the table and the SC-RNTI (+892), the wider configuration view in clock_reset (+602) and grnti_match (641).

There are no hardened partitions. Each revision is timed flat and carries the whole IR-drop budget of 3% per rail.

The base revision's RTL is frozen at commit 427ddd6, after the bench, coverage and the mutant bars passed and the outline was fixed from the final revision's synthesis. A later change of the RTL needs a reason from a report, a review or a failing test, and its commit and run record name that reason.

Changes after the freeze:

- d37e6dd: the PCFICH c_init is registered and the Gold sequence loaded a cycle later, with all 32 scrambling bits read at once from the generator's state. Reason: run R06, whose worst placed path (-3.33 ns in the final revision) ran through the c_init multiply and the 1600-step jump. Both revisions share the unit; the bench, coverage and mutants were run again on both, and both were laid out anew from this RTL (runs R08 and R09).
- e9fc334, 5fe5cb6: an eighth root gate (``status``) carries the contexts and skip record of reg_buffer, mcch_tracker and status_counters, the REG SRAM capture flops move to the ``dematch`` gate and the read side of mch_fifo to the ``mch`` gate, and the register views of csr_regs and the MCH FIFO pointers load only when their value changes. Reason: run R12, whose idle run spent 35.8% of the workload's standard-cell power (5.886 mW against 16.443 mW, final revision) against the limit of 15%. Most of it is the clk_core tree that runs on every edge, built to balance the registers and fine gates on the free-running branch against the gated ones, and 0.833 mW of registers clocked on every edge, 103 of them the register views. In the synthesized netlist of either revision the free-running clk_core sinks fall from 77 flops and 17 fine gates to 54 flops and one fine gate. The bench, coverage and mutants were run again on both revisions, and both were laid out anew from this RTL (run R15), where the idle power is 13.1% (base) and 13.8% (final) of the workload's. Its review (Design review, G1 to G7) changed only the text of this plan and of the interface.

Units
-----

Each unit is one module under rtl/. SRAMs, clock gates and synchronizers are reached only through the wrappers in rtl/lib/ (``sram_1p``, ``clock_gate``, ``sync_2ff``, ``reset_sync``). The seven SRAM wrappers are instantiated in the top module under the names below, and every other unit reaches its SRAM through top-level wires.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - reg_ingress
     - core, gate ``ingress``
     - Accepts demapper beats, sends PDCCH beats to the bank being filled, PCFICH beats to the correlator and PBCH beats to the PBCH store
   * - reg_buffer
     - core: bank states free-running, contexts and skip record on gate ``status``, SRAM capture flops on gate ``dematch``
     - Bank states, subframe contexts and the skip record, and the ports of the four REG SRAMs with their capture flops
   * - pcfich_correlator
     - core, gate ``pcfich``
     - Descrambles the PCFICH LLRs and resolves the CFI of the filling bank
   * - gold_sequence
     - core, the gate of the unit that instantiates it (``pcfich``, ``pbch`` or ``dematch``)
     - Length-31 Gold sequence of 36.211 section 7.2, eight bits a step, loaded from c_init in one cycle. The correlator, the PBCH combiner and the dematcher each hold one
   * - candidate_dematcher
     - core, gate ``dematch``
     - Descrambling pass over a full bank, then for each blind decode the circular buffer in one half of u_cb_ram, and the u_cb_ram port
   * - pbch_combiner
     - core, gate ``pbch``
     - PBCH store in u_pbch_ram, and the combined circular buffer of each frame-position hypothesis
   * - viterbi_engine
     - core, gate ``viterbi``
     - Branch metrics, N_ACS add-compare-select units, survivors in u_surv_ram and traceback
   * - crc_rnti_match
     - core, gate ``viterbi``
     - CRC-16 of the decoded bits, the registered remainder and its comparison with the RNTIs or PBCH masks
   * - grnti_match (final)
     - core, gate ``viterbi``
     - SC-RNTI and the 16 G-RNTIs, compared with the registered remainder
   * - search_scheduler
     - core, gate ``control``
     - Blind decode order and CCE hashing, the dematch-decode-accept pipeline, the PBCH job and the messages
   * - dci_output
     - core, gate ``control``
     - Message queue and the DCI link
   * - mch_fifo
     - tdec to core: read side on gate ``mch``, its synchronizers free-running
     - Asynchronous FIFO with Gray pointers for the turbo-decoder link
   * - mch_parser
     - core, gate ``mch``
     - Descriptor, MAC subheaders, SDUs and abort beats onto the MTCH stream
   * - mcch_tracker
     - core, gate ``status``
     - MCCH occasion of a strobe and of a transport block's descriptor
   * - scmcch_timer (final)
     - none, combinational
     - SC-MCCH occasion of a strobe
   * - status_counters
     - core, gate ``status``
     - Counters and held interrupt events for the register domain
   * - csr_axil, csr_regs
     - reg
     - AXI4-Lite slave and the register bank
   * - clock_reset
     - all
     - Reset synchronizers and reset sequencing, root clock gates and their enable flops, wake registers and the configuration view

Candidate pipeline
------------------

A search runs in three stages that overlap. The dematcher fills one half of the circular buffer (u_cb_ram), the Viterbi engine decodes from the other half, and the accept stage checks the CRC of the previous result. Before the first blind decode of a bank, the dematcher makes one pass over the bank in quadruplet order. It computes the REG number i of each quadruplet j, reads the REG, descrambles its eight LLRs with c(8j) to c(8j+7) and writes it back in place. The scrambling sequence is then sequential, and no blind decode needs it again. The pass takes two cycles a REG, so it covers only the CCEs that the subframe's blind decodes use: the scheduler hands the dematcher a map of them, and the Gold sequence jumps 72 bits in one cycle over each CCE left out. A subframe whose only blind decodes are eight AL8 ones at K = 80 then spends about 500 cycles on the pass instead of 1,500, which keeps its cycles per blind decode under 650.

A blind decode is dematched in runs of eight real circular-buffer positions. For a run starting at position n, the repetitions are at e(n + m N), m = 0, 1, ..., and each lies in at most two REGs of the candidate. The dematcher sums the repetitions of the eight positions in registers, converts each sum as doc/interface.rst gives, and writes each affected column word of one stream once under the bit mask. A run of eight positions covers at most four columns.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words
     - Use
   * - u_rb0, u_rb1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 each
     - bank 0, REG numbers 0 to 511 in u_rb0 and 512 to 1023 in u_rb1
   * - u_rb2, u_rb3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 each
     - bank 1, as bank 0
   * - u_pbch_ram
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 240 used
     - PBCH store: slot s (SFN mod 4) at words 60 s to 60 s + 59, one beat per word
   * - u_surv_ram
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 160 used
     - survivors: word t holds the decision bit of every state for trellis step t
   * - u_cb_ram
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64
     - circular buffer: half h at words 32 h to 32 h + 31

A REG word holds the beat's eight LLRs as they arrived, and after the descrambling pass the descrambled ones. Each bank's context is kept in flops of reg_buffer: SFN, subframe, the no-control-region flag, CFI, and the copy of the search configuration.

A circular-buffer word c of a half holds, for each of the three streams s and each row r of the sub-block interleaver, the soft value of trellis step t = 32 r + c - N_D (left as 0 where t is a dummy or was never written):

.. list-table::
   :header-rows: 1

   * - K
     - Rows
     - Field of stream s, row r
   * - up to 64
     - 2
     - bits [10 (2 s + r) + 9 : 10 (2 s + r)], sat10(S)
   * - 65 to 80
     - 3
     - bits [7 (3 s + r) + 6 : 7 (3 s + r)], sat7(floor(S / 8))

The Viterbi engine reads word (t + N_D) mod 32 of its half at trellis step t, takes row floor((t + N_D) / 32), and forms y as doc/interface.rst gives (an arithmetic shift right by 3 for 10-bit fields).

Unit interfaces
---------------

All signals are in the clk_core domain unless stated. A command is a valid/ready handshake. The target's root-gate enable includes the command's valid, and its ready is low whenever its busy output is low. Done and result pulses go only to the search scheduler, whose busy output is high while any of its commands is outstanding, so its clock runs when they arrive. The bank states of reg_buffer are on the free-running clock and take pulses from any unit. The rest of reg_buffer's bookkeeping and status_counters sit behind the gate ``status``, whose enable follows the enable flop and busy output of every unit that sends them pulses.

.. list-table:: reg_buffer to the search scheduler and the decoder
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``head_valid``
     - a bank is full or searching; the head bank is the searching one, else the oldest full one
   * - ``head_bank``, ``head_searching``
     - which bank, and whether its search has started
   * - ``ctx_sfn[9:0]``, ``ctx_subframe[3:0]``, ``ctx_no_control``, ``ctx_cfi[1:0]``, ``ctx_n_reg[9:0]``
     - head bank context; ``ctx_n_reg`` is already the REG count of its CFI
   * - ``ctx_cell_id[8:0]``, ``ctx_dci_size[27:0]``, ``ctx_search[7:0]``, ``ctx_c_rnti[15:0]``, ``ctx_rnti[71:0]``
     - copied configuration: sizes {ue1, ue0, common1, common0}, RNTI entry e in [18e+17:18e] as {ue, common, value}
   * - ``ctx_sc_rnti[16:0]``, ``ctx_grnti[271:0]``, ``ctx_scmcch``
     - final: {enable, value} of SC-RNTI and of each G-RNTI entry e in [17e+16:17e], and the SC-MCCH occasion flag
   * - ``search_start`` (in, pulse)
     - the head bank becomes searching
   * - ``search_release`` (in, pulse)
     - the head bank's summary is queued, the bank becomes empty
   * - ``skip_due``, ``skip_sfn[9:0]``, ``skip_subframe[3:0]``, ``skip_count[15:0]``
     - a skip record must be posted right after the head bank's summary
   * - ``skip_taken`` (in, pulse)
     - the skipped summary is queued, the record is cleared
   * - ``rb_enable``, ``rb_write``, ``rb_addr[9:0]``, ``rb_wdata[63:0]`` (in), ``rb_rdata[63:0]``
     - head bank port for the dematcher; read data is valid two cycles after the request

.. list-table:: search scheduler and candidate dematcher
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``dm_cmd_valid``, ``dm_cmd_ready``
     - command handshake
   * - ``dm_cmd_descramble``
     - 1: descrambling pass of the head bank; 0: dematch one blind decode
   * - ``dm_cmd_n_reg[9:0]``, ``dm_cmd_cell_id[8:0]``, ``dm_cmd_subframe[3:0]``
     - from the head context
   * - ``dm_cmd_first_cce[6:0]``, ``dm_cmd_level[1:0]``, ``dm_cmd_k[6:0]``, ``dm_cmd_half``
     - blind decode: first CCE, L = 2^level, K = A + 16, target half
   * - ``dm_cmd_cce_used[127:0]``
     - descrambling pass: bit c is set when a blind decode of the subframe covers CCE c
   * - ``dm_done`` (pulse)
     - the pass or the half is complete

.. list-table:: search scheduler and PBCH combiner
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pb_frame_ready``, ``pb_newest_sfn[9:0]``
     - a stored frame waits for its job, and its SFN
   * - ``pb_job_taken`` (in, pulse)
     - the job starts and clears ``pb_frame_ready``
   * - ``pb_cmd_valid``, ``pb_cmd_ready``, ``pb_cmd_position[1:0]``, ``pb_cmd_half``
     - combine the frames for position f into a half
   * - ``pb_done`` (pulse), ``pb_done_ok``
     - complete, and whether all frames that position needs were valid (0 ends the job)

.. list-table:: reg_ingress to the PBCH combiner
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pbch_frame_start`` (pulse), ``pbch_frame_sfn[9:0]``, ``pbch_frame_cell_id[8:0]``
     - strobe of subframe 0 with pbch_enable: slot SFN mod 4 becomes invalid and takes this frame
   * - ``pbch_beat_valid`` (pulse), ``pbch_beat_index[5:0]``, ``pbch_beat_data[63:0]``, ``pbch_beat_last``
     - one PBCH beat; the last one completes the frame

.. list-table:: search scheduler and Viterbi engine
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``vd_cmd_valid``, ``vd_cmd_ready``, ``vd_cmd_half``, ``vd_cmd_k[6:0]``, ``vd_cmd_pbch``, ``vd_cmd_space``
     - decode a half: K, PBCH masks instead of RNTIs, search space for the RNTI enables
   * - ``vd_cb_release`` (pulse)
     - the forward pass has read its last word, the half may be rewritten
   * - ``vd_res_valid`` (pulse), ``vd_res_match``, ``vd_res_rnti_index[4:0]``, ``vd_res_rnti[15:0]``, ``vd_res_payload[63:0]``
     - result of the oldest command: accepted, index (PBCH: 0, 1, 2 for one, two, four ports), the remainder, and c_0 to c_(A-1) from bit 63 down with zeros below
   * - ``cb_rd_enable``, ``cb_rd_addr[5:0]`` (Viterbi to dematcher), ``cb_rd_data[63:0]``
     - circular-buffer read; the request wins the u_cb_ram port, and DOUT of the macro is returned unregistered for capture at the pins

.. list-table:: MCH units
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``mcch_query_sfn[9:0]``, ``mcch_query_subframe[3:0]``, ``mcch_query_occasion``
     - the parser asks the tracker whether a descriptor's subframe is an MCCH occasion (combinational, so the tracker's clock is not needed)
   * - ``mch_passed``, ``mch_drop_crc``, ``mch_drop_format`` (pulses)
     - to status_counters
   * - ``fifo_not_empty``
     - wake for the parser gate: a beat is offered, or the synchronized write pointer differs from the read pointer

Sizing parameter and cycle budget
---------------------------------

``N_ACS`` is a parameter of the top module, 64 or 32, passed to viterbi_engine and reported in the ID register. At 32 units the trellis is folded by two and a step takes two cycles. Trial synthesis set it to 32, the value whose cell count lay nearest the estimate of 29,000 for the base revision (runs R01 and R02).

.. list-table::
   :header-rows: 1

   * - Step, per blind decode at K = 80
     - 64 units
     - 32 units
   * - Forward pass, 160 steps
     - 160
     - 320
   * - Traceback, K + 32
     - 112
     - 112
   * - CRC and control
     - 40
     - 40
   * - Decoder occupancy (limit 450 or 650)
     - 312
     - 472
   * - u_cb_ram cycles free for the next dematch
     - 152
     - 312
   * - Dematch of an AL8 blind decode: REG reads, masked writes
     - 180, at most 126
     - 180, at most 126

The descrambling pass takes about two cycles per REG of the CCEs in use and one per CCE left out, once per subframe. A full search of 44 blind decodes then ends within about 16,000 cycles of the last control REG at 64 units and 23,000 at 32, inside the limit of 30,000. The bench measures both figures at the ports. ``FIGURE search_cycles`` is the largest count of clk_core cycles from the beat with ``demap_last`` to the last beat of that subframe's summary. ``FIGURE candidate_cycles`` is the largest, over the workload's subframes, of that count divided by the number of blind decodes, rounded up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relationship
   * - clk_core
     - 8.333 ns
     - main clock
   * - clk_reg
     - 16.666 ns
     - divided from the same source outside the block, rising edges aligned with clk_core, timed together with it
   * - clk_tdec
     - 10.0 ns
     - asynchronous to both

The SDC creates clk_reg on its port with its edges aligned to clk_core. A core event that the register domain must see is held until the register domain acknowledges it, and a register-domain strobe is edge-detected in the core, because clk_reg samples only every other core edge.

Each domain has an active-low reset port, asserted asynchronously and released through a two-stage synchronizer in its domain. A request of rst_core_n or rst_reg_n is first synchronized into the other of the two domains, which then stops reading the requesting domain: the core takes the reset values of the configuration, and the register domain holds its view of counters and status. Only after that acknowledgement does the requesting domain's reset assert, from a clk_reg register (``view_hold`` for the core, ``reg_block`` for the register domain), so it switches on a clock edge of the domain that it clears. The other domain reopens its crossing two cycles after it sees the release. The flops with which the core follows the register domain (``reg_seen``, ``reg_settled``, ``config_block``) are reset only when both ports are low, so a core reset alone leaves the configuration view open. Each side of the MCH FIFO is reset by its own domain only. A side whose synchronizer shows the other side in reset stops, empties its pointer on its own clock and waits, so ``tdec_ready`` stays low until both sides are released and every change crosses through a synchronizer.

The modes are ``func`` and ``shift``. In shift all three clocks run at 40 ns from their ports, ``scan_en`` and ``test_mode`` are 1, every clock gate is open through its test pin, the reset synchronizers are bypassed and each reset is its port.

The repair steps of the flow (clock tree, global route and every ECO round) time the functional mode with two margins that sign-off does not apply. Each input's minimum delay is lowered by 0.2 ns, because chip integration reads the block without the constraints' input driver, and an input then arrives up to 0.14 ns earlier. The clock uncertainty between clk_core and clk_reg is raised by 0.2 ns for setup and hold in both directions, so that the chip's clock tree may leave the two pins up to 0.15 ns apart either way. constraints/func.sdc applies both only when the session sets ``repair_margins``.

Every ECO round first looks at the paths that miss setup on the extraction, and puts an sg13g2_buf_4 beside each logic gate on them whose output slew exceeds 0.6 ns at the slow corner, before the resizer's setup repair runs. Such a gate drives a long wire, often as the strongest cell of its function (NOR4, NAND4). In run R18 two of them cost the base revision's path from the PCFICH correlator to ``u_reg_buffer.cfi*`` about 2 ns, and setup repair answered with a chain of 27 unit buffers that extraction read 0.4 ns worse than the routed database. Registers, buffers and delay cells are left to the resizer.

Sign-off holds the slew at every clock pin to 150 ps at the typical corner, which none of the repair steps times, as they load the slow and the fast corner. The last ECO round therefore starts with a session of its own at the typical corner (flow/clock_slew.tcl) that lists every clock pin over 130 ps on the round's input, and gives each listed pin an sg13g2_buf_2 beside it; the same session reports the worst pin again on the round's result. In run R20 the base revision's tree left ``u_crc_rnti_match.result_pbch`` at 156.75 ps, at the far end of a 656 um net of the tree's fourth level that also feeds two leaf buffers, and ``u_viterbi_engine.vd_cb_release`` on the same net at 140.3 ps. Both hang on that upper level beside leaf buffers, so the extra buffer moves their clock towards the leaves' arrival rather than away from it, and the round's hold repair runs after the change.

Clock gating
------------

Each root gate sits beside the clk_core root. Its enable is a flop on the free-running branch, set from the OR of the terms below and reset to 1, so every gate is open while the core is in reset. The enable flop falls one clk_core cycle after the last of its terms falls, and the gate closes on the next edge. A term that rises likewise opens the gate for the second edge after it, so a gated unit sees an event one edge later than a free-running flop would, and every term must come a cycle ahead of the event that the gated flops take.

.. list-table::
   :header-rows: 1

   * - Gate
     - Units
     - Enable term
   * - ingress
     - reg_ingress
     - ingress busy, the wake registers of ``demap_valid`` and ``sf_strobe``
   * - pcfich
     - pcfich_correlator
     - its busy, ingress busy (which includes the strobe register)
   * - pbch
     - pbch_combiner
     - its busy (which includes ``pb_frame_ready``), ingress busy (which includes the strobe register), ``pb_cmd_valid``
   * - dematch
     - candidate_dematcher, the REG SRAM capture flops of reg_buffer
     - its busy, ``dm_cmd_valid``
   * - viterbi
     - viterbi_engine, crc_rnti_match, grnti_match
     - its busy, the accept path's busy (``accept_busy``), ``vd_cmd_valid``
   * - control
     - search_scheduler, dci_output
     - scheduler busy, ``head_valid``, ``pb_frame_ready``, ``dci_valid``
   * - mch
     - mch_parser, the read side of mch_fifo
     - its busy, ``fifo_not_empty``, ``mtch_tvalid``, FIFO reset
   * - status
     - reg_buffer contexts and skip record, mcch_tracker, status_counters
     - the strobe wake register, ``event_strobe``, scheduler busy, the control enable flop, parser busy, the mch enable flop, held interrupt events, ``config_block``

The capture flops are read only by the dematcher, which issues each REG read while it is busy and takes the data two cycles later, so its gate covers them. The read pointer, empty flag and read data path of mch_fifo are read only by the parser. The FIFO wakes the parser from the synchronized write pointer, which stays free-running, compared with the read pointer. From an idle parser the first beat is popped on the fourth clk_core edge after the synchronized pointer moves, as it was with the read side free-running, and it can come one edge sooner when the pointer moves while the gate is still open.

The status terms cover every event that its units take:

- the strobe, through the wake register. Because the gate opens one cycle after the strobe register, reg_buffer registers its strobe decisions (the take of a bank, a skip, the strobe itself) on the free-running branch, and the contexts, the skip record and mcch_tracker take them on the next gated edge, which ``event_strobe`` keeps open for the MCCH occasion pulse. The configuration is therefore copied two cycles after ``sf_strobe``, one cycle after the bank states change. In the cycle between, the correlator reads the new bank's subframe and cell ID from the strobe register and the configuration view, which the copy then takes, and the PBCH combiner takes the frame start and the same cell ID. The correlator and the combiner get that edge even from an idle block, because reg_ingress counts the strobe register in its busy, which sets the ``pcfich`` and ``pbch`` enable flops together with the ``status`` one. A CELL write that reaches the view on either side of the copy is therefore seen by all three or by none.
- pulses from the search scheduler (summary, DCI, MIB, ``skip_taken``) and from the parser (passed and dropped blocks). These units' pulses come from flops that their own gate clocked or from a state that their busy output holds, so their enable flop and busy cover the cycle before each pulse.
- interrupt events held in status_counters until the register domain takes them, and ``config_block``, while the register domain resets. The held events are their own term, so a batch raised as the gate would close is offered to the register domain one cycle later than on a free-running clock. The counters and STATUS are not delayed.

``search_start``, ``search_release``, ``cfi_valid`` and the ingress outputs reach only the free-running bank states, and the dematcher's reads reach only the capture flops on its own gate, so they need no status term. The register domain reaches the core through the configuration view, which a context copies at a strobe, and through the interrupt acknowledge, which status_counters reads only while events are held.

Only this stays on the free-running clk_core branch:

- the wake port registers (``strobe``, ``demap_wake``) and the strobe's subframe and SFN capture, behind one fine gate,
- the eight root enable flops,
- the synchronizers: every reset_sync and sync_2ff on clk_core, the crossing flops of clock_reset (``reg_seen``, ``reg_settled``, ``config_block``) and the read-side synchronizers of mch_fifo, which bring the write pointer and the write side's state into clk_core,
- the bank states of reg_buffer: bank state, closing, no-control and CFI flags, the newest and head bank, the fill generation, the PBCH frame start and open flags, and the registered strobe decisions (``context_load``, ``event_skipped``, ``event_strobe``),
- the SRAM clock branches.

In the synthesized netlist of either revision (commit 5fe5cb6) these are 54 flops and one fine gate, against 77 flops and 17 fine gates before.

Inputs that wake a unit (``sf_strobe``, ``demap_valid``) are captured first in free-running port registers on balanced leaves, and only these feed the enable flops. Enable registers elsewhere get fine clock gates in synthesis. The register views of csr_regs load only when the core's value differs from them and the view is not held, and IRQ_STATUS only on an offered batch or a clearing write, so their clk_reg flops get fine gates without a change in what software reads. The MCH FIFO pointers load only on a push or a pop. At least 85% of flops must sit behind a gate, and the idle standard-cell power must be at most 15% of the workload's.

The idle figure is taken with all three resets released. A held reset keeps gates open: while ``rst_tdec_n`` is low, the FIFO reset term keeps the ``mch`` gate open, and the ``status`` gate with it through the mch enable flop. While the register domain is in reset, ``config_block`` keeps the ``status`` gate open. You should therefore release the resets rather than hold them for standby.

The SRAM clock pins are driven about 0.7 ns ahead of the flops around them at the slow corner, because their data-in hold is 1.05 ns there. The SRAM enables are low when their units are idle. The project's clock check (``make check-clocks``) holds each SRAM clock pin to 0.7 ns ahead of those flops within 0.25 ns at the slow corner, and the clk_reg mean latency to within 0.1 ns of the clk_core mean at both corners. It reports the insertion delay and spread of every clock without a limit, because setup, hold and the port registers' skew are judged by sign-off.

Floorplan
---------

The outline is a landscape rectangle of about 3:2, sized from a synthesis of the final revision after scan replacement, so that the final revision starts at 54% utilization and the base near 50%. Utilization here is the standard-cell area after scan replacement, fill excluded, over the core area less the SRAM footprints. It is the project's own figure, because signoff's utilisation_pct counts the SRAMs. Since the spare groups were added, they count as cells too, because the outline carries them like the logic. ``make check-floorplan`` measures it on the placed database. Folding the gold-sequence constants took the base revision from 48.3% to 47.4% without the spares, and the spares bring it to 48.7% (run R18).

.. list-table:: Derivation of the core
   :header-rows: 1

   * - Quantity
     - Value
   * - SRAM footprints, 4 x 150,102 + 2 x 93,180 + 50,489 um2
     - 837,259 um2
   * - final revision, standard cells after scan replacement
     - 734,877 um2
   * - free core for 54%, 734,877 / 0.54
     - 1,360,883 um2
   * - core area, free core plus SRAMs
     - 2,198,142 um2
   * - core at 3:2, rounded to whole sites (0.48 um) and rows (3.78 um)
     - 1,816.32 x 1,209.60 um (ratio 1.50)
   * - base revision, standard cells after scan replacement
     - 655,254 um2, 48.2%

The figures come from the placement runs recorded in runs/. The trial outline of the first plan, 1,680 x 1,072 um, gave 67.7% for the base revision and 76.1% for the final one (run R03), because the logic came out larger than the plan's estimate (R02). The die adds 10.08 um of margin on the east and west and 11.34 um on the north and south for the pins.

An SRAM's LEF blocks Metal1 to Metal4 over the whole macro, and only Metal5 (horizontal) crosses it. A row of two SRAMs is therefore a wall for vertical routing, crossed only at the gap between them. Each macro's pin edge faces the logic that its data feeds, and its other edges get 10 um keep-outs.

.. list-table:: SRAM placement
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left (core um)
     - Pin edge faces
   * - u_rb0
     - R0
     - (0, 1,018.26)
     - channel C1 below
   * - u_rb1
     - R0
     - (1,031.84, 1,018.26)
     - channel C1 below
   * - u_rb2
     - MX
     - (0, 614.36)
     - channel C1 above
   * - u_rb3
     - MX
     - (1,031.84, 614.36)
     - channel C1 above
   * - u_cb_ram
     - R0
     - (0, 540.00)
     - the ACS strip below
   * - u_surv_ram
     - MX
     - (0, 0)
     - the ACS strip above
   * - u_pbch_ram
     - R0
     - (1,031.84, 485.58)
     - the south-east region below

.. list-table:: Regions and their density after placement (run R05 for the base, R04 for the final revision)
   :header-rows: 1

   * - Region
     - Extent (core um)
     - Contents
     - Base
     - Final
   * - C1
     - full width, y 805.70 to 1,018.26
     - reg_ingress, reg_buffer with the capture flops of all four REG SRAMs, pcfich_correlator, mch_parser with the MTCH pins on the east edge
     - 45.2%
     - 54.7%
   * - north gap
     - x 784.48 to 1,031.84 above C1
     - tdec pins and the write side of mch_fifo
     - 53.6%
     - 60.5%
   * - row-2 gap
     - x 784.48 to 1,031.84, y 614.36 to 805.70
     - the only vertical passage between C1 and the lower half, kept for crossing nets by a soft blockage
     - 0.1%
     - 1.0%
   * - ACS strip
     - x 0 to 784.48, y 118.78 to 540.00
     - branch metrics at the u_cb_ram pins, the ACS array, traceback at the u_surv_ram pins
     - 57.8%
     - 60.4%
   * - south-east
     - x 784.48 to 1,816.32, y 0 to 475.58
     - dematcher, PBCH combiner at the u_pbch_ram pins, scheduler, CRC, DCI output with the DCI pins on the east edge, trackers, csr_axil and csr_regs beside the south pins
     - 56.6%
     - 64.0%

Every region stays at or under 65% before the clock tree.

.. list-table:: Nets that cross the row-2 gap (base, run R05)
   :header-rows: 1

   * - Quantity
     - Value
   * - signal nets with pins both above y 805.70 and below y 614.36
     - 251
   * - vertical tracks in the 247.36 um gap, Metal2 and Metal4 at 0.48 um pitch
     - 1,030
   * - half of them, the budget
     - 515
   * - global-route use of the gap, vertical (run R04)
     - mean 70.8%, peak 83.3%, no bin over 100%

The demapper pins sit on the west edge at C1, and the strobe, clk_core and rst_core_n on the west edge beside the ACS strip. The DCI pins are on the east edge of the south-east region and the MTCH pins at C1. The turbo-decoder pins are on the north edge over the north gap, and the register port, clk_reg, rst_reg_n and the scan ports on the south edge from x 784.48. flow/pins.tcl holds the one pin list that both revisions use.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps at a 45.36 um pitch (12 rows) and vertical TopMetal1 straps in VDD and VSS pairs at an 80 um pitch. The rails join the grid only under TopMetal1, because Metal5 runs parallel to them. Each rail's via stack there has a Metal5 pad 0.62 um high, and the kit's rule M5.e asks 0.24 um between it and a strap, which is wider than 0.39 um; every strap is centred between two rails, 0.78 um from the pads on either side. The SRAM supply pins (VDD!, VDDARRAY! and VSS!, upright on Metal4) are crossed by Metal5 stripes of a macro grid at a 28 um pitch, joined to TopMetal1 above. The TopMetal1 straps are the block's supply pins, and the chip joins them from TopMetal2, which the block leaves empty. The IR-drop limit is 3% per rail at the workload's power, all of it the block's, since there is no hardened partition below it.

Scan
----

Eight chains, each in one clock domain: six in clk_core, one in clk_reg and one in clk_tdec. Flops are swapped to sg13g2_sdfrbpq_1 after synthesis and stitched by placement. No chain ends on the first stage of a synchronizer.

Spare cells and decap
---------------------

Spare gates sit in groups in the base layers, so that a late change can be made in metal only. Each group holds the cells that the mapped netlist uses most, with one flop and one clock gate of the kinds that the design uses.

.. list-table:: Spare group
   :header-rows: 1

   * - Kind
     - Master
     - Per group
     - Cells of the master in the base revision's synthesized netlist of release 1.0
   * - inverter
     - sg13g2_inv_1
     - 2
     - 3,662
   * - NAND2
     - sg13g2_nand2_1
     - 2
     - 6,790
   * - NOR2
     - sg13g2_nor2_1
     - 2
     - 2,995
   * - AOI21
     - sg13g2_a21oi_1
     - 1
     - 2,097
   * - OAI21
     - sg13g2_o21ai_1
     - 1
     - 2,594
   * - multiplexer
     - sg13g2_mux2_1
     - 1
     - 576
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - 1,136
   * - buffer
     - sg13g2_buf_4
     - 1
     - 168
   * - flop with reset
     - sg13g2_sdfrbpq_1
     - 1
     - 6,099 after scan replacement
   * - clock gate
     - sg13g2_slgcp_1
     - 1
     - 207
   * - tie cell
     - sg13g2_tielo
     - 4
     - one for every eight spare inputs or fewer

The buffer drives a net that a change makes long. An XNOR2, which the netlist uses more often than the XOR2, is an XOR2 and a spare inverter.

The placement stage adds the groups after the scan chains are stitched, after its own repair and after a first legalization, which moves repair's wire buffers off the SRAMs (flow/spares.tcl). Every standard cell must lie within 150 um of a group, measured Manhattan from the cell's centre to the group's centre, which is the mean of its cells' centres. The groups are first laid on a diamond lattice with a 140 um step, which reaches every point within one step. The ACS strip and the south-east region, which hold the ACS array, the candidate path and the register block, get the square lattice of the same step, twice as dense. A lattice point on an SRAM, a halo, the row-2 gap or another group moves to the nearest free place within 47 um, or is dropped, and a group is then added wherever a cell is still out of reach. The spares are placed firm, so that legalization moves the other cells around them, and the 10 um left of the limit covers those moves and a group's centre lying a few microns off its point.

Every spare input is tied low, with at most eight inputs on a tie cell, and every output is left open. The flop's clock, data, scan data, scan enable and reset are tied, so it sits in reset on no chain, and the clock tree does not take it as a sink. The clock gate's clock, enable and scan enable are tied too. The spares, their tie cells and tie nets are don't-touch, so that no repair step changes them. They are named ``spare_<group>_<kind>_<n>`` and ``spare_<group>_tie_<n>``, so that ``spare_*`` finds them, and ``make list-spares`` writes each spare's master, place, orientation, group and region to build/REV/reports/spares.txt. For a change, you take the cell of the kind needed from the nearest group, move its inputs from the tie net to the new logic and connect its output.

.. list-table:: Spares at placement
   :header-rows: 1

   * - Quantity
     - Base
     - Final
   * - groups (on the lattice, added for reach)
     - 76 (57, 19)
     - 79 (57, 22)
   * - spare cells, tie cells
     - 988, 304
     - 1,027, 316
   * - spare cells against the other standard cells (40,108 and 44,121)
     - 2.5%
     - 2.3%
   * - groups in the ACS strip, south-east, C1, lower gap, north gap, row-2 gap
     - 21, 27, 24, 2, 2, 0
     - 21, 27, 26, 3, 2, 0
   * - farthest standard cell from a group centre
     - 145.2 um
     - 143.6 um

The place stage's check_setup lists the spare flops' clock pins apart, as unclocked register pins, and stops on anything else. ``make check-floorplan`` reports the spares by kind and region, their ties and open outputs, and the farthest standard cell from a group that holds each kind, against 150 um. ``make check-floorplan-spares-bad`` removes the groups of the ACS strip from a copy of the placed database, and the check then fails on every kind at 746.4 um (base) and 749.1 um (final). The scan chain trace of ``make check-scan`` counts the spare flops apart.

The rows are filled with the kit's decap cells, sg13g2_decap_8 and sg13g2_decap_4, wherever four sites or more are free, and with sg13g2_fill_2 and sg13g2_fill_1 elsewhere. The fill goes in before detailed routing, so that the router keeps clear of the decap cells' Metal1. The decap cells are CLASS CORE SPACER, so remove_fillers takes them out with the plain fill, and the antenna rounds of the route stage and every ECO round refill the rows with the same list. Each fill is checked for sites left empty. The decap cells stay in the netlists that the finish stage and the views write, because they hold devices that the chip's LVS must find and leakage that power analysis must count. Only plain fill is left out.

Neither the Liberty nor the LEF gives a decap cell's capacitance. ``make report-decap`` takes it as the oxide capacitance of the gate area in the kit's CDL (both devices are in inversion), at the oxide thickness of the kit's typical low-voltage MOS models, and reports the count and capacitance of each region. The leakage is the Liberty's, 0.791 nW for sg13g2_decap_8 and 0.396 nW for sg13g2_decap_4 at the typical corner. Power analysis counts it in report_power's Clock row, because the cells have no pins.

.. list-table:: Decap
   :header-rows: 1

   * - Quantity
     - Value
   * - sg13g2_decap_8: gate area, capacitance
     - 2.84 um2, 48.0 fF
   * - sg13g2_decap_4: gate area, capacitance
     - 1.42 um2, 24.0 fF
   * - base revision filled at placement: decap cells, plain fill cells
     - 46,246, 20,168
   * - capacitance, leakage at the typical corner
     - 2,036 pF, 0.034 mW

The kit's DRC deck, run on 24 rows of every logic cell beside sg13g2_decap_4 and sg13g2_decap_8 in both orientations, finds no Metal1 spacing error (M1.b) and nothing else, and the decap cells' Metal1 in their GDS is the LEF's. Decap added after routing could still break spacing to the wires, which is why every fill comes before the detailed router runs.
