R25 to R27: the core reset's paths to the ports, and the layouts of the repaired RTL
=====================================================================================

Three runs finished the layouts that run R24 had routed (runs/index.rst). Each was ``make -k signoff`` on a clean clone, with the build folder copied from the run before at the same build/REV path, so that every stage whose input files were unchanged kept its database (the stage stamps hash the inputs' contents). All ran on this machine (15 cores, 47 GB) at the Makefile's pinned counts: 5 threads a flow stage, 4 a check, 3 jobs a sign-off run.

R25: the sizing passes alone
----------------------------

R25 is commit 77036d4, started at 11:28 UTC on 2026-12-25 with R24's build folder. Its stages up to the first ECO round of the base revision were R24's. It ran the other ECO rounds of both revisions:

.. list-table:: ECO rounds 1 to 4 (extracted, both corners; R25, kept by R26 and R27)
   :header-rows: 1

   * - Round
     - Base: changed cells, setup, hold (ns)
     - Final: changed cells, setup, hold (ns)
   * - 1
     - 18, +0.103, +0.051
     - 37, +0.060, +0.043
   * - 2
     - 0, +0.103, +0.051
     - 4, +0.118, +0.043
   * - 3
     - 1, +0.465, +0.051
     - 1, +0.435, +0.043
   * - 4 (scan shift)
     - 2, +0.533, +0.051
     - 0, +0.654, +0.043

The last ECO round of the base revision found the worst path from ``view_hold`` through a clear pin to ``dci_valid`` 2.824 ns short (slow corner, clear arcs on, from the round's input). The four sizing passes of flow/eco_reset_paths.tcl took it to -1.573, -1.101, -0.980 and -0.816 ns, with the tree buffers on the path at sg13g2_buf_16 and no gain left in them. ``checks/reset_paths.tcl`` on the routed result read -0.784 ns (functional mode, slow corner); demap_ready (+0.325 ns), mtch_tvalid (+0.387 ns) and the register port passed. The base lane was stopped there, and the final revision once its fourth round had ended.

The path (base revision, round 4's extraction, slow corner): ``view_hold`` (clk_reg) to its inverter (0.61 ns into seven loads), the o21ai gate that clears the core reset synchronizer (0.45 ns), the synchronizer's clear-to-output arc (0.36 ns), a delay cell that hold repair had put at its output (``hold12408``, 0.66 ns), the two gates of the test-mode selection, then eight buffers of the reset tree (2.0 ns) to ``u_dci_output.count[0]``, whose clear-to-output arc drives eight loads (0.63 ns), and three gates to the port. The output budget leaves some 3.5 ns after the launch register.

R26: a branch from the top of the tree
--------------------------------------

R26 is commit e185fde, with R25's build folder: the base lane started at 13:21 and the final lane, once R25's fourth round of it had ended, at 13:31 (``make -k -j20 signoff-base`` and ``signoff-final``). The step now hangs the last clear pin of each failing path on one new sg13g2_buf_8 driven from the output of the first buffer of the tree (four pins in each revision: ``u_dci_output.count[0]``, ``count[1]``, ``u_reg_ingress.ready`` and ``u_mch_parser.mtch_tvalid``), before the sizing passes.

.. list-table:: R26, worst reset path to a core port (ns, slow corner)
   :header-rows: 1

   * - Point
     - Base
     - Final
   * - round's input
     - -2.824
     - -2.900
   * - after the branch
     - -1.001
     - -1.502
   * - after pass 1, pass 4
     - -0.248, +0.041
     - -0.307, +0.033
   * - routed, ``checks/reset_paths.tcl`` (dci_valid)
     - -0.055
     - -0.107

The round ended at setup +0.465 / +0.476 ns and hold +0.051 / +0.052 ns extracted, each with one antenna net repaired in a second detailed route. The routed paths still ran through the delay cell at the synchronizer's output (0.66 and 0.67 ns), and sizing had taken the inverter after ``view_hold`` to sg13g2_inv_16, whose input load slowed ``view_hold``'s own arc from 0.40 to 0.56 ns. Hold through that delay cell, timed as sign-off times it, was 0.44 ns at the fast corner (removal at ``u_candidate_dematcher.u_gold_sequence.x2[18]``), of which the cell gave 0.25 ns. The base revision's sign-off run on R26 (``--record``) passed every check that it reached while R27 ran, and failed ``rebuilt``, because abstract/ held release 1.1's views; the lanes' checks were stopped.

R27: delay cells and loads off the path
---------------------------------------

R27 is commit 0b84825, ``make -k signoff`` started at 14:25 UTC with R26's build folder; only the last ECO round and what follows it ran again. In each pass the step now also swaps a delay cell on a failing path for an sg13g2_buf_2 where hold through it stays at 0.1 ns or more (timed with the clear arcs off and the test inputs free), and gives a register on the path that drives more than two loads a buffer at the loads off the path.

.. list-table:: R27, the last ECO round's reset-path step
   :header-rows: 1

   * - Point
     - Base
     - Final
   * - after the branch
     - -1.001
     - -1.502
   * - pass 1: delay cell swapped (hold through it as a buffer)
     - ``hold12408``, +0.231 ns
     - ``hold13960``, +0.220 ns
   * - pass 1: loads off the path buffered
     - none
     - ``mtch_tvalid``, ``ready`` (four loads each)
   * - after pass 1 (estimate)
     - +0.286
     - +0.243
   * - hold repair after the step
     - 1 buffer
     - 2 buffers

The round ended at setup +0.465 ns (base) and +0.476 ns (final), hold +0.051 and +0.052 ns extracted, with 0 slew, capacitance and fanout violators, and one antenna net repaired in a second detailed route in each revision (detailed routes of 19.0 and 16.6 minutes before it). After the round the worst clock pin read 0.1079 ns (base, ``_37516_``) and 0.1199 ns (final) at the typical corner.

``make check-reset-paths`` on the result (functional mode; the check stops at the first mode and corner that fails, so the base revision's fast corner was run by hand with ``checks/reset_paths.tcl``, and its shift mode was not run; the final revision passed both modes at both corners):

.. list-table:: R27, reset paths through clear pins to the ports, setup slack (ns, slow corner)
   :header-rows: 1

   * - Port
     - Base
     - Final
   * - dci_valid
     - -0.387
     - +0.100
   * - demap_ready
     - +1.023
     - +1.185
   * - mtch_tvalid
     - +0.453
     - +1.169
   * - worst of the register port (csr_irq)
     - +3.4 and more
     - +2.7 and more

At the fast corner every port passed in both revisions (dci_valid +2.218 and +2.369 ns). The base revision's path, routed (slow corner): ``view_hold`` clock to output 0.39 ns, a new delay cell ``hold12701`` 0.68 ns, the inverter (sg13g2_inv_2) 0.32 ns, the o21ai gate and its drive buffer 0.37 ns, the synchronizer's clear to output 0.22 ns, the swapped ``hold12408`` 0.14 ns, the test-mode gates 0.19 ns, the tree's first buffer and the branch 0.47 ns, ``u_dci_output.count[0]`` clear to output 0.63 ns into eight loads, and three gates to the port 0.90 ns: 7.751 ns of arrival against 7.364 ns required. The round's hold repair had put ``hold12701`` at ``view_hold``'s output after the step: the repair times the removal at the synchronizer's clear pins (``u_core_reset.stage1`` and ``stage2``) from clk_reg into clk_core with the repair margins' 0.2 ns of uncertainty between the two clocks and a 0.05 ns hold margin, and the step, which had made that segment faster, does not time the reset paths again after hold repair. With sign-off's 0.05 ns of uncertainty the removal there reads +0.479 ns with the cell, of which the cell gives 0.25 ns at the fast corner. The final revision's two hold buffers did not land on its path. The step's figures carry the repair sessions' 0.2 ns of skew between clk_reg and clk_core on top of sign-off's uncertainty. With that taken out, they were 0.2 ns (base, counting ``hold12701``) and 0.34 ns (final) better than the routed figures, because the step timed its new nets without their wire (runs/r28_release.rst).

Project checks
--------------

.. list-table:: R27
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
     - 35,705, 19,354, 1,562.8 pF
     - 27,294, 20,096, 1,168.3 pF
   * - make check-idle-power
     - 1.554 against 11.297 mW, 13.8%
     - 1.637 against 11.530 mW, 14.2%
   * - make check-scan
     - 6,144 scan flops on 8 chains, 77 spare flops apart, pass
     - 7,027 on 8 chains, 75 apart, pass
   * - make check-clocks (slow corner: SRAM lead, clk_reg offset)
     - 0.624 to 0.820 ns, -0.044 ns
     - 0.536 to 0.768 ns, +0.041 ns
   * - make check-reset-paths
     - FAIL, dci_valid -0.387 ns
     - pass
   * - make check-port-budgets
     - pass, 564 checks
     - pass, 564 checks
   * - make check-views-read (chip-top session hold, slow and fast; clk_reg later / earlier at the pins, slow)
     - pass; +0.362, +0.073 ns; 0.778 / 1.004 ns
     - pass; +0.444, +0.121 ns; 0.778 / 1.069 ns

``make pin-diff`` (pins identical) and ``make check-lef-pins`` (outline and 383 PIN sections identical) passed on R27's databases and views, run by hand in the clone while the sign-off runs went on.

Sign-off
--------

``make signoff`` ran from 14:25:09 to 16:38:14 UTC (2 h 13 min): the last ECO round and the finish stage took 47.0 min (base) and 45.0 min (final), the views 4.6 and 4.5 min, and ``signoff run --record`` 79.4 and 83.5 min beside the project checks. Both record runs passed every check but ``rebuilt``, as abstract/ still held release 1.1's views; ``make pin-diff`` and ``make check-lef-pins`` passed at its end, and it ended with exit status 2 on the two record runs and the base revision's ``make check-reset-paths``. ``make views-commit`` then copied R27's views to abstract/, signoff/pending got one row for the base revision's reset path, and ``signoff run --release -j 6`` ran on each revision, from 16:38 (base) and 16:44 UTC (final):

::

    base:  PASS  rebuilt      5 of 5 items passed, 2 s
           PASS  clocks       22 of 22 items passed, 539 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_base: 31 passed; not applicable: frozen, levels, faults
    final: PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_final: 31 passed; not applicable: frozen, levels, faults

They ended by 17:12 (base) and 17:18 UTC (final). Sign-off does not time the clear arcs, so the base revision's SIGNOFF PASS leaves its ``make check-reset-paths`` miss open; signoff/pending names it under the project's own key.

.. list-table:: Sign-off figures (runs/signoff.csv as R27 recorded it)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, all modes and corners
     - +0.437 ns (scan shift, slow)
     - +0.476 ns
   * - hold slack
     - +0.049 ns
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
