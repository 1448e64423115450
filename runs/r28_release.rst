R28: the last ECO round with the new nets estimated, and both revisions closed on the repaired RTL
=================================================================================================

In run R27 the base revision missed ``make check-reset-paths`` by 0.387 ns on ``dci_valid`` (runs/r27_release.rst). Probes of the last ECO round without its routing, on R27's fourth-round databases of both revisions, found three causes, and commit 41e4498 mends all three.

Causes
------

The round timed new nets without their wire. ``read_spef`` drops every estimate of a net that its file does not name, so after each edit the round's new nets were timed with their pin capacitance alone, and a changed net with its old routed wire. On the final revision the reset tree's new branch, which spans 420 by 582 um, was timed with its pins' 0.019 pF and none of its 0.209 pF of wire. On the base revision the tree net that feeds the branch kept its routed 0.115 pF and lacked the 0.16 pF of its new stretch to the branch's buffer. flow/eco_annotate.tcl now writes, for each corner, one file with the extraction of every net whose pins are unchanged and the placement estimate of every new or changed net, and the round reads it after each edit. The step's figure after the branch went from -1.001 to -1.463 ns (base) and from -1.502 to -1.875 ns (final).

Hold repair undid the step. The step ran before the round's hold repair and sped up the gates between ``view_hold`` and the core reset synchronizer, which also carry the release to the synchronizer's clear pins. Hold repair then restored their removal with a 0.68 ns delay cell at ``view_hold``'s output, on the path to the port. Hold is now repaired before the step and again after it, with the nets of the worst reset path to each port kept as they are. The synchronizer's last stage (``u_core_reset.stage2``), whose clear pin those nets drive, then gets a cell of its own in front of that pin, the weakest of sg13g2_buf_1 and the three delay cells that holds the 0.05 ns margin. The loads off the path of the gates ahead of that pin (``u_core_reset.stage1`` among them) get a buffer of their own, so that hold repair can delay them without delaying the path.

Names with brackets were never found. The step looked up instances in the database by the timer's names, which lack the database's escapes before brackets, so every register named with an index was passed over. ``u_dci_output.count[0]`` kept its eight loads (0.63 ns from its clear to its output in R27). The step now asks the database by object, and a register on the path with a slow output edge (0.645 ns at ``count[0]``) drives the path's next pin through a buffer beside it.

The step also edits the gates ahead of the first clear pin only from its third pass on, undoes a pass that leaves the path slower (passes 3 and 4 lost 0.14 ns in a probe by loading the gates before them), and keeps a margin of 0.25 ns over the repair sessions' 0.2 ns of skew between clk_reg and clk_core. With that skew taken out, the step's figures in R27 had been 0.2 ns (base, counting the delay cell that came after the step) and 0.34 ns (final) better than the routed ones.

Run
---

R28 is commit 41e4498, ``make -k signoff`` on a clean clone started at 19:23 UTC with R27's build folder at build/REV, so that synthesis to the fourth ECO round kept R24's and R25's databases; the last ECO round and all that follows ran again. The machine and the pinned counts are R27's.

.. list-table:: R28, the last ECO round's reset-path step (worst path to a core port, dci_valid, ns, slow corner; estimates with the repair sessions' skew)
   :header-rows: 1

   * - Point
     - Base
     - Final
   * - round's input
     - -2.824
     - -2.900
   * - after the branch (four clear pins on one sg13g2_buf_8)
     - -1.463
     - -1.875
   * - after pass 1 (loads off the path of the registers at the ports, drive buffers)
     - -0.183
     - -0.727
   * - after pass 2
     - -0.057
     - -0.394
   * - after pass 3 (the gates ahead of the synchronizer)
     - +0.763
     - +0.575
   * - delay in front of ``u_core_reset.stage2``'s clear pin (removal with the repair margins, before and after)
     - sg13g2_dlygate4sd2_1, -0.049 to +0.070
     - sg13g2_buf_1, +0.016 to +0.056
   * - after the second hold repair
     - +0.419
     - +0.469
   * - routed, ``make check-reset-paths`` (sign-off's uncertainty)
     - +0.713
     - +0.622

The routed figures, timed with sign-off's 0.25 ns of setup uncertainty alone, are now 0.29 ns (base) and 0.15 ns (final) better than the step's figures, which carry 0.2 ns more. The round ended at setup +0.465 ns (base) and +0.476 ns (final), hold +0.053 and +0.052 ns extracted, with 0 slew, capacitance and fanout violators, 0 DRC markers (detailed routes of 17.7 and 18.6 minutes), and a second detailed route after antenna repair in the final revision (15.3 minutes, no antenna net left). It changed 20 cells (base) and 21 (final).

The base revision's routed path (slow corner): ``view_hold`` clock to output 0.41 ns, the inverter and the o21ai gate 0.19 ns, the drive buffer 0.16 ns, the new delay cell 0.35 ns, the synchronizer's clear to output 0.26 ns, the buffer that was ``hold12408`` 0.16 ns, the test-mode gates 0.19 ns, the tree's first buffer and the branch 0.47 ns, ``u_dci_output.count[0]`` clear to output 0.30 ns into two loads, its drive buffer 0.15 ns and three gates to the port 0.58 ns: 6.652 ns of arrival against 7.364 ns required.

Project checks
--------------

.. list-table:: R28
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - make check-xprop, check-gating
     - pass, 98.6% of 6,144 flops behind a gate
     - pass, 98.8% of 7,027
   * - make check-floorplan (spares' reach, utilization with spares)
     - pass, 143.1 um, 49.6%
     - pass, 143.1 um, 55.6%
   * - make list-spares on the final database (groups, spares, ties; farthest standard cell from a group centre)
     - 77, 1,001, 308; 175.5 um (clkload157)
     - 75, 975, 300; 167.5 um (delaybuf_47_clk_core)
   * - make report-decap (decap, plain fill, capacitance)
     - 35,694, 19,348, 1,562.2 pF
     - 27,283, 20,097, 1,167.8 pF
   * - make check-idle-power
     - 1.554 against 11.297 mW, 13.8%
     - 1.637 against 11.530 mW, 14.2%
   * - make check-scan
     - 6,144 scan flops on 8 chains, 77 spare flops apart, pass
     - 7,027 on 8 chains, 75 apart, pass
   * - make check-clocks (slow corner: SRAM lead, clk_reg offset)
     - 0.625 to 0.820 ns, -0.044 ns
     - 0.536 to 0.768 ns, +0.038 ns
   * - make check-reset-paths (functional mode, slow corner: dci_valid, demap_ready, mtch_tvalid)
     - pass; +0.713, +1.877, +1.521 ns
     - pass; +0.622, +1.406, +1.280 ns
   * - make check-port-budgets
     - pass, 564 checks
     - pass, 564 checks
   * - make check-views-read (chip-top session hold, slow and fast; clk_reg later / earlier at the pins, slow and fast)
     - pass; +0.362, +0.075 ns; 0.779 / 1.000 ns, 0.283 / 0.337 ns
     - pass; +0.443, +0.121 ns; 0.779 / 0.868 ns, 0.308 / 0.322 ns

``make check-reset-paths`` passed both modes at both corners of both revisions (fast corner, functional mode: dci_valid +2.564 ns base, +2.512 ns final; in the shift mode, every path from a reset port +25.3 ns or more). At the base revision's fast corner the worst path from clk_reg into clk_core is now the removal at ``u_core_reset.stage2``'s clear pin, +0.337 ns behind its new delay cell, equal to R27's worst (a data path, ``u_reg_buffer.pbch_open``). ``make pin-diff`` (pins identical) and ``make check-lef-pins`` (outline and 383 PIN sections identical, antenna areas aside) passed at the end of ``make signoff``.

Sign-off
--------

``make signoff`` ran from 19:23:06 to 21:32:18 UTC (2 h 09 min): the last ECO round and the finish stage took 35 min (base) and 52 min (final), the views 3.4 and 4.3 min, and ``signoff run --record`` 66.5 and 73.1 min beside the project checks. Both record runs passed every check but ``rebuilt``, as abstract/ still held R27's views, and ``make signoff`` ended with exit status 2 on them alone. ``make views-commit`` then copied R28's views to abstract/ on each revision, and ``signoff run --release -j 6`` ran on the base revision from 21:18 and on the final revision from 21:42 UTC:

::

    base:  PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  clocks       22 of 22 items passed, 569 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_base: 31 passed; not applicable: frozen, levels, faults
    final: PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  clocks       22 of 22 items passed, 700 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_final: 31 passed; not applicable: frozen, levels, faults

They ended at 21:42 (base) and 22:07 UTC (final).

Both ran with R27's reset-path row of the base revision still in signoff/pending, which the commit with R28's views removes. A row under the project's own key does not hold back a release run.

.. list-table:: Sign-off figures (runs/signoff.csv as R28 recorded it)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, all modes and corners
     - +0.340 ns (scan shift, slow, recovery from rst_core_n at ``u_viterbi_engine.branch_metric[68]``)
     - +0.476 ns
   * - hold slack
     - +0.052 ns
     - +0.052 ns
   * - worst clock pin slew, typical corner
     - 98.1 ps
     - 119.9 ps
   * - static IR drop (VDD)
     - 0.075%, 0.898 mV
     - 0.087%, 1.048 mV
   * - workload power
     - 14.25 mW
     - 14.48 mW
   * - cells of the flattened netlist (synth_cells)
     - 36,428
     - 40,272
   * - bench: search of 44 blind decodes, cycles per blind decode
     - 16,054, 554
     - 16,054, 554
   * - coverage, lines and branches; mutants, all and control
     - 99.4%, 98.3%; 30 of 30, 19 of 20
     - 99.4%, 98.4%; 30 of 30, 19 of 20

The base revision's setup slack went from +0.437 ns (R27) to +0.340 ns on the same path: in scan shift, ``rst_core_n`` reaches the test-mode selection through the buffer that the step put at the loads off the path of the o21ai gate (``reset_path_drive_buffer_812709``, 0.13 ns), ahead of the reset tree's 8 ns maximum delay. The functional mode's worst setup path is unchanged (+0.465 ns, ``u_candidate_dematcher.aligned[21]``).

Not run: ``make signoff`` from an empty build folder on 41e4498, and a second run to show that the step's figures before routing stay pessimistic.
