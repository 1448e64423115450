R22: base revision's clock slew, release 1.1
============================================

R22 is ``make -k signoff-base`` on a clone of commit b67a6c1, started at 17:19 UTC on 2026-12-24, whose build folder was a copy of R20's base build folder. Every stage up to the fourth ECO round printed "inputs unchanged". The last ECO round (the pin round) ran again with the new clock-slew step, then the finish stage, the views, ``signoff run --record`` and the project's checks of the base revision. The final revision is not part of R22: its databases, views and verdict are R20's.

The miss
--------

In R20 sign-off's clock check failed the base revision at one clock pin of 6,068: ``u_crc_rnti_match.result_pbch`` saw 156.75 ps of clock slew at the typical corner, against 150 ps. Its net, ``clknet_4_15_0_clk_viterbi_regs``, is an upper-level net of the tree that runs 656 um east from its sg13g2_buf_16 at x 879 um. Read at the typical corner on R20's final database (a session that loads the typical views and the nominal extraction, as flow/clock_slew.tcl now does), its loads are:

::

    load                                          master            x (um)  slew (ns)  arrival (ns)
    clkload5/A                                    sg13g2_inv_16      889.0   0.0592     2.118
    u_viterbi_engine.metric_last/CLK              sg13g2_sdfrbpq_1  1090.1   0.1055     2.147
    clkbuf_leaf_76_clk_viterbi_regs/A             sg13g2_buf_16     1149.6   0.1194     2.156
    u_viterbi_engine.vd_cb_release/CLK            sg13g2_sdfrbpq_1  1239.4   0.1403     2.170
    clkbuf_leaf_74_clk_viterbi_regs/A             sg13g2_buf_16     1330.6   0.1494     2.176
    clkbuf_leaf_73_clk_viterbi_regs/A             sg13g2_buf_16     1469.3   0.1569     2.180
    u_crc_rnti_match.result_pbch/CLK              sg13g2_sdfrbpq_1  1535.0   0.1567     2.180

The session reproduced sign-off's figure for the flop to the picosecond. The repair steps and ECO rounds load the slow and fast corners only, and no step timed clock slew at the typical corner. The final revision's worst clock pin in R20 was 104.8 ps.

The fix
-------

The last ECO round now starts with flow/clock_slew.tcl on its input database: a session of its own at the typical corner that lists every clock pin over 130 ps. flow/eco_pins.tcl gives each listed pin an sg13g2_buf_2 beside it, driving that pin alone, before its hold repair; the same session reports the worst pin again on the round's output. Both flops on this net are sinks of an upper tree level beside leaf buffers, so the extra buffer moves their clock towards the leaves' arrival.

In R22 the step listed two pins, ``u_crc_rnti_match.result_pbch`` (0.1567 ns) and ``u_viterbi_engine.vd_cb_release`` (0.1403 ns), and the round changed two cells (two slew buffers, no hold buffer; R20's pin round had one hold buffer) and routed three nets again in 11.8 minutes with no marker. After the round the worst clock pin read 0.1187 ns at the typical corner (``u_candidate_dematcher.u_cb_writer.value0[3]``), and the ECO session's extracted slacks with the repair margins were setup +0.210 and hold +0.062 ns.

Sign-off
--------

``signoff run --record`` (``signoff`` 1.6d, 3 jobs) on the base revision:

::

    PASS  clocks       22 of 22 items passed, 1024 s
    SIGNOFF FAIL vistula_base (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The rebuilt check failed because abstract/ still held R20's base views, whose Liberty differed in a few values (clock tree paths 0.04 to 0.08 ps) and in the order of some timing groups. ``make views-commit REV=base`` then copied R22's base views to abstract/, and ``signoff run --release -j 4`` on the base revision, started at 18:22 UTC with signoff/pending empty, gave:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  clocks       22 of 22 items passed, 504 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vistula_base: 31 passed; not applicable: frozen, levels, faults

It ended at 18:45 UTC (22 minutes at 4 jobs).

.. list-table:: Sign-off figures of the base revision (runs/signoff.csv as R22 recorded it; R20 for comparison)
   :header-rows: 1

   * - Figure
     - R22
     - R20
   * - setup slack, all modes and corners
     - +0.210 ns
     - +0.209 ns
   * - hold slack
     - +0.062 ns
     - +0.062 ns
   * - worst clock-pin slew, typical corner
     - 118.7 ps
     - 156.75 ps
   * - workload power
     - 14.51 mW
     - 14.50 mW
   * - worst static IR drop (VDD)
     - 0.809 mV, 0.067%
     - 0.809 mV, 0.067%
   * - cell area, spares and decap included
     - 827,131 um2
     - 827,129 um2
   * - mutants, all and control; coverage, lines and branches
     - 30 of 30, 18 of 20; 99.5%, 98.2%
     - the same

Project's checks
----------------

All passed in R22 on the base revision: check-xprop, check-gating (98.6%), check-floorplan (spares within 146.2 um when placed), check-clocks (slow corner: clk_reg -0.002 ns from clk_core, SRAM clocks 0.717 to 0.842 ns ahead; fast: +0.042 ns), check-scan (6,068 flops on 8 chains), report-decap (36,710 decap cells, 19,080 plain fill, 1,612.8 pF), list-spares (78 groups, 1,014 spares, 312 ties; farthest standard cell 157.0 um, clkbuf_3_1_0_clk_dematch_regs), check-idle-power (1.601 against 11.558 mW, 13.9%), check-port-budgets (564 checks) and check-views-read (worst input hold with no driver +0.532 ns slow and +0.171 ns fast at ``sf_sfn[2]``; clk_reg may be 0.576 ns later or 1.247 ns earlier than clk_core at the slow corner, 0.218 or 0.402 ns at the fast one).

Times: views 166 s, sign-off record run 3,062 s, checks 754 s, of which check-idle-power 571 s and check-scan 112 s (build/signoff/times.txt).
