Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it by reading and recomputing, and ran nothing. A second review of the plan and the requirements followed in the same way. Each fault that was shown is listed with its failing case, its severity, the fix now in the specification, and the test or run that covers it. The state of each covering test is in the README and in tb/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank {rb2, rb3} faced a closed channel, so about 200 nets had to climb a 44 um corridor of about 110 usable tracks. Global route would overflow there.
     - high
     - All four REG SRAMs face one full-width channel C1, the second macro row leaves a 111 um gap, and the plan keeps a table of the nets that cross each gap, held to half of its usable tracks.
     - global-route congestion at the row-2 gap (runs/), crossing table in plan.rst
   * - R2
     - In REG order, an AL8 blind decode at K = 80 needs about 1,150 read-modify-write cycles of the circular buffer, against 450.
     - high
     - One circular-buffer word per sub-block-interleaver column with every row of all three streams. The dematcher sums repetitions of runs of eight positions in registers and writes each field once under the bit mask.
     - bench run workload (subframe of AL8 blind decodes only, ``FIGURE candidate_cycles``)
   * - R3
     - PBCH lies in symbols 7 to 10, so decoding it before the summary pushes the search of subframe 0 to about 69,000 cycles or decodes stale frames.
     - high
     - PBCH is a separate job started by ``demap_last`` on the frame's last PBCH beat, with its own MIB message.
     - bench runs pbch and workload (MIB frame and search cycles of subframe 0)
   * - R4
     - At K = 24 two laps store 48 survivors but the traceback needs K + 32 = 56, so it reads another decode's words.
     - high
     - The forward pass runs max(2K, K + 64) steps.
     - bench run levels (K = 24 and 31)
   * - R5
     - A clk_tdec reset alone clears the write pointer while the read pointer stays, so the core reads stale words. A core reset alone re-reads delivered words.
     - high
     - Each FIFO side is reset by its own domain and empties its pointer on its own clock while its synchronizer shows the other side in reset. ``tdec_ready`` stays low until both sides are released, and the block in progress is dropped.
     - bench runs reset_core and reset_tdec
   * - R6
     - A 19-byte block ends mid-beat and its last SDU has no L field, so without a byte count the parser emits junk. Two PMCHs may both carry LCID 1.
     - high
     - The first beat of a block is a descriptor with PMCH index, SFN, subframe, length and CRC result. The PMCH index goes to ``mtch_tuser``.
     - bench run mch
   * - R7
     - A root-gate enable flop at the die centre fed from a west port is clocked about 2 ns before the gated port registers. A closed gate with ready high loses the first beat.
     - high
     - Wake inputs are captured by free-running port registers on balanced leaves, which alone feed the enable flops. A unit's ready is low whenever it may be gated.
     - signoff timing (port skew) after the clock tree, bench run idle followed by traffic in levels
   * - R8
     - A one-cycle core event launched on an edge that clk_reg skips is lost.
     - medium
     - Core events are held until the register domain acknowledges them. Register-domain strobes are edge-detected in the core.
     - bench run irq
   * - R9
     - With ``dci_ready`` low across two strobes, a later strobe overwrote the context of the bank still being searched.
     - medium
     - Each bank keeps the context taken at its strobe until its summary is queued. A strobe that finds no empty bank skips its subframe.
     - bench run skip
   * - R10
     - The ACS strip of 320 x 784 um held 64-unit logic at 70% before the tree.
     - medium
     - Region densities are kept at 65% or less before the tree. The array may extend into the gap column.
     - placement density and global-route overflow (runs/)
   * - R11
     - Sizing the outline from 1.08 times the base puts the final revision at 55 to 56%.
     - medium
     - The outline is sized from a synthesis of the final configuration.
     - utilization check on both revisions (make check-floorplan)
   * - R12
     - A block may carry hundreds of subheaders before its first SDU, with no storage sized for them.
     - medium
     - The parser keeps 16 subheaders, and a block with more is dropped and counted.
     - bench run mch (17 subheaders)
   * - R13
     - After a core reset mid-subframe, beats arrive with no strobe seen, and the PBCH store keeps old frames.
     - medium
     - Beats are accepted and dropped until the first strobe, and stored PBCH frames are marked invalid.
     - bench run reset_core
   * - R14
     - With the SRAM clock pins balanced to their flops, the SRAMs' 1.05 ns data-in hold at the slow corner needs about 500 hold buffers.
     - medium
     - The SRAM clock pins are driven about 0.7 ns ahead of the flops around them.
     - hold at the slow and fast corners after the clock tree
   * - S1
     - On a broadcast carrier most subframes have no control region. A bank was released only by its summary, so two such subframes held both banks and every later subframe was skipped.
     - high
     - A strobe closes a bank that is still filling with no control region. It is summarised in order and released.
     - bench run empty
   * - S2
     - An output unit gated with valid high sends one beat up to three times when ready rises, because the enable reaches its gate two edges later.
     - high
     - The DCI and MTCH outputs keep their clock while their valid is high, and ``dci_ready`` and ``mtch_tready`` are not wake inputs.
     - bench run backpressure, with the port checks of valid and data held until the transfer
   * - S3
     - clk_reg and clk_core are timed as synchronous, so an asynchronous clear of one domain can land inside the other's setup window when it copies the configuration or reads the counters.
     - high
     - A reset request of either domain is first taken into the other, which stops reading it (the core switches to the configuration's reset values). The requesting domain is cleared after that.
     - bench runs reset_reg and reset_core (a strobe during the register reset takes the reset values, and outputs fall within the stated 8 cycles); zero-delay simulation cannot show the race itself
   * - S4
     - After a core reset the parser has no record of the SDU that was open on the MTCH stream, and the sink joins it to the next SDU.
     - high
     - After every core reset the first MTCH beat is an abort beat, which the sink discards with any open SDU.
     - bench run reset_core
   * - S5
     - Skipped subframes during a long DCI stall had no storage for their summaries.
     - medium
     - One skip record holds the first skipped SFN and subframe and a saturating count, posted right after the summary of the newest stored subframe.
     - bench run skip (a stall of ten strobes)

Considered and not standing: the 1,024-REG bank holds the largest control region (about 800 REGs), the survivor SRAM holds the 160 words of the longest forward pass, the PBCH store needs 240 of its 256 words, the SRAM read path keeps about 0.8 ns of slack at the slow corner, and the add-compare-select recursion uses about 5.6 of the 8.33 ns.

Eighth root gate
----------------

The clock-gating change after the freeze (the ``status`` gate, and more units behind root gates) was reviewed in the same way. Each finding was then simulated on the RTL before anything was changed. In the table, c is the clk_core edge on which the strobe register takes ``sf_strobe``. Three findings do not stand in the RTL, and the others were faults of the text only, so no RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A strobe of subframe 0 reaches an idle block. The ``pcfich`` and ``pbch`` gates were thought to miss edge c+2, so the combiner would lose ``pbch_frame_start`` or take the cell ID later than the bank's copy, after a CELL write.
     - high
     - None needed. reg_ingress counts the strobe register in its busy, so the ``pcfich``, ``pbch`` and ``status`` enable flops are all set at edge c+1, and the combiner, the correlator's c_init and the context all take the configuration view at edge c+2. With a CELL write that reached the view at edge c+2, all three took the new cell ID. When it reached the view at c+3, all three kept the old one. The plan now names the strobe term.
     - bench runs pbch (18 frames started from an idle block, MIB messages checked), workload and reset_core. No committed test puts a CELL write at the copy edge.
   * - G2
     - ``pb_job_taken`` arrives while the ``pbch`` gate is closed, so ``pb_frame_ready`` stays set and the job copies no frame.
     - medium
     - None needed. The pulse is the scheduler's job state, entered only while ``pb_frame_ready`` is high. ``pb_frame_ready`` is part of the combiner's busy, so the enable flop is set in the cycle before the pulse and stays set until the pulse clears it.
     - bench runs pbch (18 jobs), workload and reset_core
   * - G3
     - The window in which a strobe takes the configuration's reset values after a register reset was still given for a copy one cycle after the strobe.
     - low
     - The interface gives the window for the copy two cycles after the strobe: from one clk_core edge before the register reset takes effect to the first clk_core edge after the register domain leaves reset.
     - bench run reset_reg (a strobe inside the reset). No committed test puts a strobe on either end of the window.
   * - G4
     - The interface said that the gates add no latency to the counters, STATUS and the interrupt status.
     - low
     - Counters and STATUS change on the same edge as before the change in all twelve bench runs of both revisions. CNT_MCH can change one edge sooner. In the irq run, 25 of 40 interrupt batches were offered one clk_core cycle later, because the held events open the ``status`` gate only for the next edge. The interface and the plan now say so.
     - bench runs irq and levels (interrupt status and counters read back)
   * - G5
     - A held ``rst_tdec_n`` keeps the ``mch`` gate open through the FIFO reset term, and the ``status`` gate with it. A held register reset keeps ``status`` open through ``config_block``. The idle figure does not hold then.
     - low
     - The plan states that the idle figure is taken with all resets released, and what each held reset keeps open.
     - idle-power check (make check-idle-power), with the resets released
   * - G6
     - With the read side of mch_fifo on the ``mch`` gate, the parser's first beat was thought to come one cycle later than the plan says.
     - low
     - None needed in the RTL. From an idle parser the first beat is popped on the fourth edge after the synchronized write pointer moves, as before the change, and one edge sooner when the gate is still open. The plan now gives these figures.
     - bench run mch (31 wakes from an idle parser)
   * - G7
     - The units table gave gold_sequence no gate, and the free-running list put the mch_fifo write pointer, which runs on clk_tdec, on clk_core.
     - low
     - gold_sequence runs on the gate of the unit that holds it. The list names the read-side synchronizers of the write pointer.
     - text only

Release 1.1
-----------

The plan of release 1.1 (spare cells, decap, integration margins at the pins, a lighter ECO stage and constant folding at unit ports) was reviewed in the same way, by reading against the requirements and the records of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare scan flops and a spare clock gate with a tied clock and scan enable stop the place stage, whose check_setup reports an unclocked register pin. They fail ``make check-scan``, which counts every scan flop against the chains, and ``make check-floorplan``, which traces every scan flop's SCE to ``scan_en``. Made before stitching, they would be stitched with a tied clock, and the shift simulation would fail.
     - high
     - The spares are made after stitching. The place stage's check_setup, ``make check-scan`` and ``make check-floorplan`` list the ``spare_*`` instances apart, with their count, and fail on anything else.
     - place stage log (check_setup lists the spare flops' clock pins apart), ``make check-scan`` and ``make check-floorplan`` in runs R18, R20 and R21
   * - S2
     - One tie cell per group gives a tie net of about 29 loads. The ECO stage would split it, about four new cells a group, above its limit of about 100 changes in the first round, and its fanout count would find one net per group over 8. The plan's 1 to 2% also cannot meet its own distance rule: the 1.36 mm2 of core outside the SRAMs needs a pitch of at most 141 um, 68 groups or more.
     - high
     - One tie cell for every eight spare inputs or fewer. The distance rule, measured Manhattan from cell centre to group centre, is 150 um and sets the group count, about 2% of the logic cells.
     - the floorplan check's spare report and ``make check-floorplan-spares-bad``; the first ECO round's changes by kind and its fanout count, runs R18, R20 and R21
   * - S3
     - The kit's decap cells are CLASS CORE SPACER, so remove_fillers deletes them in route's antenna rounds and in every ECO round, and a refill with plain fill only would leave the signed-off layout without decap.
     - high
     - Every fill and refill, in the route stage and in each ECO round, puts the decap masters ahead of plain fill and checks that no site is left empty. The decap is reported from the final database.
     - ``make report-decap`` on the final databases and ``make check-idle-power``, runs R20 and R21
   * - S4
     - One chip-top SDC per mode, with budgets moved by insertion delays, holds one value per clock, but clk_core's insertion is 2.815 ns at the slow corner and 1.244 ns at the fast one (base), so a fast-corner hold check at the chip would be off by 1.57 ns.
     - medium
     - One chip-top SDC per mode and corner, each read by ``make check-views-read`` with the timing model of its own corner.
     - ``make check-views-read`` at both corners in runs R20 and R21 and ``make check-views-read-bad-corner``
   * - S5
     - The abstract LEF had no antenna statements, so the chip's router would join 383 pins with no gate or diffusion area behind them, and violations there would pass check_antennas.
     - medium
     - Every signal pin of both LEFs carries ANTENNAGATEAREA (inputs) or ANTENNADIFFAREA (outputs) from the cells at its port. ``make check-views-read`` checks them, and the integration notes say how the chip checks antennas at the pins.
     - ``make check-views-read`` in runs R20 and R21 and ``make check-views-read-bad-antenna``
