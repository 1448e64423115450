R21: release 1.1 from an empty build folder
===========================================

R21 is ``make -k signoff`` on a clean clone of commit b67a6c1 with an empty build folder, started at 17:04:51 UTC on 2026-12-24 on this machine (15 cores, 47 GB), at the Makefile's pinned counts: 4 threads a flow stage or check, 3 jobs a sign-off run, both revisions side by side. It built both revisions from synthesis, ran every ECO round with the clock-slew step of the last one (runs/r22_base_clock_slew.rst), the finish stage, the views, ``signoff run --record`` on each revision, every project check, ``make pin-diff`` and ``make check-lef-pins``. ``make views-commit`` and ``signoff run --release`` on each revision followed.

Every database came out byte for byte equal to the earlier runs' (md5 of the .odb files): placement and route of both revisions equal R20's (and so R18's and R19's), the fourth ECO round's database of both equals R20's, the base revision's final database equals R22's and the final revision's equals R20's. The views equal those in abstract/ at commit 493ba2f, which holds R22's base and R20's final views:

.. list-table:: Views of R21 (first 16 hex digits of sha256)
   :header-rows: 1

   * - View
     - Base
     - Final
   * - vistula_pdcch.lef
     - 4fdfbd8c98a78cf9
     - fb3494b1fa699eb5
   * - vistula_pdcch_slow.lib
     - cf41c06ad3ea5159
     - 229d55a364b18069
   * - vistula_pdcch_fast.lib
     - 880175015c62be8c
     - d7c624932e434e28
   * - vistula_pdcch_shift_slow.lib
     - 475c2d8cc17093ee
     - cc37930639661a3a
   * - vistula_pdcch_shift_fast.lib
     - 21ead5b93ce38b20
     - a8548d81423f9441
   * - vistula_pdcch.gds (not committed)
     - e0cea34e9d6663f2
     - ca2d2f5222f02840

Times
-----

.. list-table:: Parts of make signoff (build/signoff/times.txt and the stage stamps, UTC on 2026-12-24)
   :header-rows: 1

   * - Part
     - Base
     - Final
   * - synthesis
     - 17:04:51 to 17:05:13
     - 17:04:51 to 17:05:17
   * - floorplan, scan, power grid, placement
     - to 17:09:48 (4.6 min)
     - to 17:10:32 (5.3 min)
   * - clock tree and its report
     - to 17:36:14 (26.4 min)
     - to 17:39:34 (29.0 min)
   * - route and its report
     - to 18:27:26 (51.2 min)
     - to 18:46:29 (66.9 min)
   * - ECO rounds 1 to 4
     - to 19:37:26 (70.0 min)
     - to 19:41:11 (54.7 min)
   * - last ECO round, its report, finish
     - to 19:55:08 (17.7 min)
     - to 19:59:17 (18.1 min)
   * - views
     - 156 s
     - 183 s
   * - signoff run --record
     - 19:57:44 to 20:43:13 (45.5 min)
     - 20:02:20 to 20:49:16 (46.9 min)
   * - project checks (beside the sign-off run)
     - 768 s, of which check-idle-power 575 s and check-scan 121 s
     - 877 s, of which check-idle-power 643 s and check-scan 148 s

``make pin-diff`` and ``make check-lef-pins`` (383 PIN sections identical) passed at 20:49:16, and ``make signoff`` ended there, 3 h 44 min after it started (224 min of wall time, 1,362 min of user time), with exit status 2 because the base revision's sign-off run failed one check (below).

ECO rounds
----------

.. list-table:: Setup and hold WNS (ns) after each round, extracted, slow and fast corners together; rounds 1 to 3 and the pin round time the functional mode with the repair margins, round 4 the shift mode
   :header-rows: 1

   * - Database
     - Base
     - Final
   * - routed
     - -0.535 / +0.063
     - +0.237 / -0.059
   * - after round 1
     - +0.183 / +0.063
     - +0.241 / +0.041
   * - after round 2
     - +0.184 / +0.062
     - +0.241 / +0.041
   * - after round 3
     - +0.210 / +0.062
     - +0.338 / +0.041
   * - after round 4 (shift mode)
     - +0.409 / +0.062
     - +0.694 / +0.041
   * - after the pin round (functional mode)
     - +0.210 / +0.062
     - +0.338 / +0.052

.. list-table:: Changes by kind in each round (base / final), from build/REV/reports/6_eco*_summary.rpt
   :header-rows: 1

   * - Kind
     - Round 1
     - Round 2
     - Round 3
     - Round 4
     - Pin round
   * - tie cells
     - 2 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - hold buffers
     - 1 / 8
     - 1 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 15
   * - setup buffers
     - 15 / 5
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - slew buffers (clock pins at the typical corner)
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 2 / 0
   * - resized cells
     - 1 / 1
     - 0 / 0
     - 0 / 1
     - 0 / 0
     - 0 / 0
   * - clock balance
     - 0 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - removed
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - changed or new cells
     - 19 / 18
     - 1 / 0
     - 0 / 1
     - 0 / 0
     - 2 / 15

The routed base revision's hold WNS reads +0.063 ns in the route stage's own extracted timing and -0.004 ns in the first round's timing with the repair margins (runs/r20_release.rst gives the latter). The first round changed 19 and 18 cells (1,145 and 1,148 in release 1.0). No net is over a fanout of eight in any round. The clock-slew step listed two clock pins of the base revision (0.1567 and 0.1403 ns at the typical corner) and none of the final revision (worst 0.1048 ns); after the round the worst clock pins read 0.1187 ns (base) and 0.1048 ns (final). flow/clock_slew.tcl counts the clock pins of clock gates too; the final revision's 0.1048 ns is at an sg13g2_slgcp_1 (``_39692_``, the register block's write gate), and sign-off's clock check, which reads 94.9 ps there, does not count that pin.

Project's checks
----------------

Every project check of ``make signoff`` passed on both revisions:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - make check-xprop, check-gating
     - pass, 98.6% of 6,068 flops behind a gate
     - pass, 98.7% of 6,951
   * - make check-floorplan (spares' reach, utilization with spares)
     - pass, 146.2 um, 48.7%
     - pass, 142.4 um, 54.6%
   * - make list-spares on the final database (groups, spares, ties; farthest standard cell)
     - 78, 1,014, 312; 157.0 um (clkbuf_3_1_0_clk_dematch_regs)
     - 76, 988, 304; 177.9 um (clkbuf_4_2__f__02898_)
   * - make report-decap on the final database (decap, plain fill, capacitance)
     - 36,710, 19,080, 1,612.8 pF
     - 28,477, 20,740, 1,214.6 pF
   * - make check-idle-power (idle against workload, standard cells and decap)
     - 1.601 against 11.558 mW, 13.9%
     - 1.680 against 11.803 mW, 14.2%
   * - make check-scan
     - 6,068 scan flops on 8 chains, 78 spare flops apart, pass
     - 6,951 scan flops on 8 chains, 76 spare flops apart, pass
   * - make check-clocks (clk_reg offset slow and fast)
     - -0.002 and +0.042 ns
     - +0.028 and +0.033 ns
   * - make check-port-budgets
     - pass, 564 checks
     - pass, 564 checks
   * - make check-views-read: worst input hold with no driver, slow and fast
     - +0.532 and +0.171 ns (sf_sfn[2])
     - +0.503 (demap_valid) and +0.254 ns (sf_sfn[2])
   * - make check-views-read: clk_reg later / earlier than clk_core at the pins, slow and fast
     - 0.576 / 1.247 and 0.218 / 0.402 ns
     - 0.684 / 1.059 and 0.279 / 0.341 ns

On the final databases a few clock-tree buffers in and beside the row-2 gap lie farther from a spare group than the 150 um that ``make check-floorplan`` holds every placed cell to (157.0 and 177.9 um); the check judges the placed database only, and this stays open.

Sign-off
--------

``signoff run --record`` (``signoff`` 1.6d, 3 jobs) on each revision:

::

    SIGNOFF PASS vistula_final: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL vistula_base (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The base revision failed only the rebuilt check: commit b67a6c1, which R21 cloned, still held R20's base views in abstract/, and R21 built R22's. Commit 493ba2f put R22's base views into abstract/ after R21 had started; they are byte for byte the views that R21 built (table above), so ``make signoff`` on a clone of 493ba2f or later would compare equal views. That has not been run from an empty build folder, and the item stays open. Every other check passed on both revisions, the clock check included (worst clock pin 118.7 ps in the base revision). The record run wrote runs/signoff.csv equal to the committed one.

``make views-commit`` then copied R21's views into the clone's abstract/, equal to those of 493ba2f, and ``signoff run --release -j 6`` ran on each revision, side by side, from 20:55 UTC with signoff/pending empty:

::

    base:  PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  clocks       22 of 22 items passed, 292 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_base: 31 passed; not applicable: frozen, levels, faults
    final: PASS  rebuilt      5 of 5 items passed, 1 s
           PASS  clocks       22 of 22 items passed, 302 s
           PASS  record       17 of 17 items passed, 0 s
           SIGNOFF PASS vistula_final: 31 passed; not applicable: frozen, levels, faults

They ended at 21:11 and 21:12 UTC (16 minutes each at 6 jobs).

.. list-table:: Sign-off figures (runs/signoff.csv as R21 recorded it)
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, all modes and corners
     - +0.210 ns
     - +0.338 ns
   * - hold slack
     - +0.062 ns
     - +0.052 ns
   * - worst clock-pin slew, typical corner (sign-off's clock_slew_ps)
     - 118.7 ps
     - 94.9 ps
   * - workload power
     - 14.51 mW
     - 14.75 mW
   * - worst static IR drop (VDD)
     - 0.809 mV, 0.067%
     - 0.815 mV, 0.068%
   * - cells of the flat netlist (synth_cells)
     - 35,509
     - 39,252
   * - cell area, spares and decap included
     - 827,131 um2
     - 927,804 um2
   * - mutants, all and control; coverage, lines and branches
     - 30 of 30, 18 of 20; 99.5%, 98.2%
     - 30 of 30, 18 of 20; 99.5%, 98.2%

Worst endpoints at sign-off
---------------------------

From the final databases, on the sign-off extraction of each corner with the sign-off constraints (no repair margins), by ``python3 flow/worst_endpoints.py build/REV/reports`` over the ECO stage's endpoint reports (two decimals, as OpenSTA's endpoint table prints them). Sign-off's own worst slacks agree: setup +0.210 and +0.338 ns, hold +0.062 and +0.052 ns.

::

    base: setup, func mode, both corners, ten worst endpoints (ns)
        slack corner group        endpoint
         0.21 slow   clk_core     u_reg_buffer.cfi1[1]$_SDFFCE_PP0P_/D
         0.24 slow   clk_core     u_reg_buffer.cfi0[1]$_SDFFCE_PP0P_/D
         0.25 slow   clk_core     u_reg_buffer.cfi0[0]$_SDFFCE_PP0P_/D
         0.26 slow   clk_core     u_reg_buffer.cfi1[0]$_SDFFCE_PP0P_/D
         0.48 slow   clk_core     u_candidate_dematcher.u_cb_writer.value0[6]$_SDFF_PN0_/D
         0.50 slow   clk_core     u_pcfich_correlator.held_sum0[9]$_DFF_P_/D
         0.51 slow   clk_core     u_pcfich_correlator.held_sum0[8]$_DFF_P_/D
         0.52 slow   clk_core     u_pcfich_correlator.held_sum2[8]$_DFF_P_/D
         0.56 slow   clk_core     u_pcfich_correlator.held_sum1[9]$_DFF_P_/D
         0.57 slow   clk_core     u_pcfich_correlator.held_sum1[8]$_DFF_P_/D
    base: hold, func mode, both corners, ten worst endpoints (ns)
         0.06 fast   clk_core     u_candidate_dematcher.cce_used[57]$_DFF_PN0_/SCD
         0.06 fast   clk_core     u_candidate_dematcher.u_cb_writer.field_stream[0]$_DFF_PN0_/SCD
         0.06 slow   clk_core     u_search_scheduler.div_divisor[6]$_DFF_PN0_/SCD
         0.06 fast   clk_core     u_viterbi_engine.g_acs[29].u_acs.g_folded.lower_hold[8]$_DFF_P_/SCD
         0.07 fast   clk_core     u_candidate_dematcher.n_reg[7]$_DFF_PN0_/D
         0.07 fast   clk_core     u_dci_output.header_0[11]$_DFF_P_/D
         0.07 fast   clk_core     u_search_scheduler.div_dividend[9]$_DFF_PN0_/SCD
         0.07 slow   clk_core     u_search_scheduler.gen_state[1]$_DFF_PN0_/SCD
         0.07 fast   clk_core     u_surv_ram.genblk1.g_256.u_macro/A_DIN[0]
         0.07 fast   clk_core     u_viterbi_engine.g_acs[29].u_acs.g_folded.lower_hold[11]$_DFF_P_/SCD
    final: setup, func mode, both corners, ten worst endpoints (ns)
         0.34 slow   clk_core     u_candidate_dematcher.u_cb_writer.row_high[0]$_DFF_PN0_/D
         0.55 slow   clk_core     u_cb_ram.genblk1.g_64.u_macro/A_DIN[45]
         0.57 slow   clk_core     u_rb2.g_512.u_macro/A_WEN
         0.60 slow   clk_core     dci_data[57] (output)
         0.62 slow   clk_core     dci_data[55] (output)
         0.62 slow   clk_core     u_crc_rnti_match.vd_res_rnti_index[0]$_DFF_PN0_/D
         0.65 slow   clk_core     u_candidate_dematcher.u_cb_writer.row_high[1]$_DFF_PN0_/D
         0.66 slow   clk_core     dci_data[54] (output)
         0.67 slow   clk_core     dci_data[56] (output)
         0.69 slow   clk_core     _49334_/GATE
    final: hold, func mode, both corners, ten worst endpoints (ns)
         0.05 fast   clk_core     u_dci_output.payload_0[43]$_DFF_P_/D
         0.05 fast   clk_core     u_dci_output.payload_0[52]$_DFF_P_/D
         0.05 fast   clk_core     u_dci_output.payload_0[60]$_DFF_P_/D
         0.05 fast   clk_core     u_dci_output.payload_1[37]$_DFF_P_/D
         0.05 fast   clk_core     u_dci_output.payload_1[52]$_DFF_P_/D
         0.06 fast   clk_core     u_dci_output.payload_0[30]$_DFF_P_/D
         0.06 fast   clk_core     u_dci_output.payload_0[37]$_DFF_P_/D
         0.06 fast   clk_core     u_dci_output.payload_1[30]$_DFF_P_/D
         0.06 fast   clk_core     u_dci_output.payload_1[43]$_DFF_P_/D
         0.06 fast   clk_core     u_dci_output.payload_1[60]$_DFF_P_/D

What limits the worst paths, read from the full path of each in build/REV/reports/eco_func_slow_timing.rpt:

- Base, setup: ``u_pcfich_correlator.beat_held`` to ``u_reg_buffer.cfi1[1]``, the CFI decision. Its launch clock comes behind the PCFICH gate and that gate's padding delays (the flop's clock pin at 3.74 ns against a mean clk_core insertion of 3.53 ns), and the data then passes 44 cell stages, the CFI correlation's compare and select, in about 6.7 ns, with no stage over 0.67 ns since the ECO stage buffered its two slow gates (runs/r20_release.rst). Logic depth limits it; a shorter path needs a pipeline stage in the RTL, which this release does not change.
- Final, setup: ``u_candidate_dematcher.k[1]`` to ``u_candidate_dematcher.u_cb_writer.row_high[0]``. Its last three stages are unit-drive cells on long wires: an sg13g2_buf_1 into 0.212 pF (1.06 ns), an sg13g2_inv_1 into 0.164 pF (1.43 ns) and an sg13g2_o21ai_1 into 0.130 pF (1.96 ns, 1.97 ns of slew at the flop). The path meets its target with 0.338 ns, so no ECO round touches it; the drive-buffer step acts on failing paths only.
- Hold at both revisions: the scan-data inputs (SCD) and short register-to-register paths at the fast corner, held by the repair steps at their 0.05 ns margin; sign-off reads +0.062 and +0.052 ns with its 50 ps of uncertainty.
