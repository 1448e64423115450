R14: the ECO stage's timing against sign-off
=============================================

The ECO stage times and repairs the routed design on its own extraction, so its figures must be sign-off's for its margins to mean anything. After run R11 they were not. The final revision read +0.007 ns of hold at the fast corner where sign-off found +0.086 ns, and +0.286 ns of functional setup at the slow corner where sign-off found +0.525 ns. This run compares the two on the same databases, finds each cause by changing one setting at a time, and fixes the flow.

The databases are those of run R11 (build/base/6_eco.odb and build/final/6_eco.odb, unchanged). The ECO stage's figures are from flow/report_stage.tcl with STAGE=eco, one session a mode and corner, before the fixes (R11's own reports, flow of commit f735f56) and after them (commit 07fb5df, with the corner SPEFs written again by flow/extract.tcl from the same databases). Sign-off is ``signoff run`` 1.6d on the same databases, which gave SIGNOFF PASS for both revisions.

Results
-------

.. list-table:: Worst slack (ns), ECO stage before and after the fixes, and sign-off
   :header-rows: 1

   * - Revision
     - Mode, corner
     - Setup before / after / sign-off
     - Hold before / after / sign-off
   * - base
     - func, slow
     - +0.303 / +0.531 / +0.531
     - +0.066 / +0.136 / +0.136
   * - base
     - func, fast
     - +2.670 / +2.674 / +2.674
     - +0.041 / +0.081 / +0.081
   * - base
     - shift, slow
     - +0.313 / +0.421 / +0.421
     - +0.066 / +0.136 / +0.136
   * - base
     - shift, fast
     - +5.098 / +5.014 / +5.014
     - +0.041 / +0.081 / +0.081
   * - final
     - func, slow
     - +0.286 / +0.525 / +0.525
     - +0.060 / +0.126 / +0.126
   * - final
     - func, fast
     - +2.644 / +2.631 / +2.631
     - +0.007 / +0.086 / +0.086
   * - final
     - shift, slow
     - +0.325 / +0.398 / +0.398
     - +0.060 / +0.126 / +0.126
   * - final
     - shift, fast
     - +5.015 / +4.976 / +4.976
     - +0.007 / +0.086 / +0.086

After the fixes every endpoint of the final revision's functional mode (36,168 at each corner) has the same slack as in sign-off within 0.1 ps. Note that the known gap of +0.286 against +0.398 ns compared two modes: +0.398 ns is sign-off's worst over all modes, which is the shift mode's. In the functional mode the gap was 0.239 ns.

Causes
------

Each row below changes one more setting in a session that otherwise reads as report_stage.tcl does (final revision, functional mode), as Physical Design Interview Questions: Read Reports and Defend Your Next Fix asks in its section "Defend the next experiment and its rollback".

.. list-table:: Final revision, functional mode (ns)
   :header-rows: 1

   * - Setting
     - Slow setup / hold
     - Fast setup / hold
   * - R11's flow (kit Liberty 0.1.4, resistance and capacitance scaled)
     - +0.286 / +0.060
     - +2.644 / +0.007
   * - standard cells from the platform's Liberty (0.1.3)
     - +0.523 / +0.124
     - +2.678 / +0.039
   * - and extracted resistance left nominal
     - +0.525 / +0.126
     - +2.676 / +0.059
   * - and fast-corner capacitance 0.88 of nominal instead of 0.786
     - +0.525 / +0.126
     - +2.631 / +0.086
   * - sign-off
     - +0.525 / +0.126
     - +2.631 / +0.086

The flow read the standard cells from the kit's own release (0.1.4), because that release's SRAM views have a real max_capacitance on A_DOUT. Sign-off reads the standard cells from the platform's copy (0.1.3). The two releases differ in the input capacitance ranges of most cells and in about 1,800 rows of delay tables. This alone was 0.237 ns of setup and 0.064 ns of hold at the slow corner. The SRAM views that sign-off reads are the kit's, as in the flow.

Sign-off scales the capacitance of its nominal extraction (1.12 and 0.88) and leaves resistance nominal. The flow scaled both. It also divided each corner's factor by the previous one, on the assumption that adjust_rc scales what the last call left. It scales the extracted values afresh instead, so the fast corner got 0.88/1.12 = 0.786 of nominal resistance and capacitance, and the records of runs R10 and R11 state a factor that was not applied. Together this was 0.047 ns of hold and 0.045 ns of setup at the fast corner. The nominal extraction itself was never in question: 6_eco_typ.spef equals sign-off's typical SPEF byte for byte, with the same rules file and cut resistances.

These were checked and found equal: derates and propagated clocks (both come from the same SDC), reading the SPEF again after the SDC as sign-off does (no change in any figure), and the extraction rules.

Fixes
-----

1. flow/setup.tcl reads the standard-cell Liberty from the platform (commit cd430a5). SRAM views stay the kit's.
2. flow/extract.tcl scales only coupling and ground capacitance, by each corner's own factor (commits 35be551 and 962d676). The factors moved to flow/setup.tcl, where flow/rc.tcl reads them too.
3. flow/report_stage.tcl lists the ten worst endpoints of each path group, sorted by slack (commit 07fb5df).

flow/eco.tcl needed no change for this, since it takes its Liberty from flow/setup.tcl and its SPEFs from flow/extract.tcl. Its only change on this branch is line 11, ``source $flow_dir/rc.tcl`` in place of the platform's setRC.tcl (run R13).

Ten worst endpoints
-------------------

Setup at the slow corner and hold at the fast corner, functional mode, in sign-off's order. After the fixes the ECO stage lists exactly these endpoints in this order with the same slack, so only its figures before are given.

.. list-table:: Final revision (ns)
   :header-rows: 1

   * - Check
     - Endpoint
     - Sign-off and ECO after
     - ECO before
   * - setup
     - dci_data[59]
     - +0.525
     - +0.458
   * - setup
     - u_reg_buffer.cfi1[1]$_SDFFCE_PP0P_/D
     - +0.595
     - +0.286
   * - setup
     - dci_data[58]
     - +0.606
     - +0.539
   * - setup
     - dci_data[60]
     - +0.613
     - +0.546
   * - setup
     - u_reg_buffer.cfi0[1]$_SDFFCE_PP0P_/D
     - +0.615
     - +0.306
   * - setup
     - dci_data[57]
     - +0.633
     - +0.566
   * - setup
     - u_reg_buffer.cfi0[0]$_SDFFCE_PP0P_/D
     - +0.705
     - +0.397
   * - setup
     - u_reg_buffer.cfi1[0]$_SDFFCE_PP0P_/D
     - +0.709
     - +0.401
   * - setup
     - _50932_/GATE
     - +0.716
     - +0.630
   * - setup
     - _45681_/GATE
     - +0.738
     - +0.569
   * - hold
     - u_viterbi_engine.g_acs[21].u_acs.g_folded.lower_metric[3]$_DFF_PN0_/SCD
     - +0.086
     - +0.062
   * - hold
     - u_viterbi_engine.g_acs[12].u_acs.g_folded.lower_metric[4]$_DFF_PN0_/SCD
     - +0.091
     - +0.063
   * - hold
     - u_viterbi_engine.g_acs[13].u_acs.g_folded.upper_metric[3]$_DFF_PN0_/SCD
     - +0.092
     - +0.062
   * - hold
     - u_mch_fifo.storage[15][33]$_DFF_P_/SCD
     - +0.093
     - +0.082
   * - hold
     - u_mch_fifo.storage[6][31]$_DFF_P_/D
     - +0.093
     - +0.064
   * - hold
     - u_viterbi_engine.g_acs[12].u_acs.g_folded.lower_metric[10]$_DFF_PN0_/D
     - +0.094
     - +0.064
   * - hold
     - u_viterbi_engine.g_acs[12].u_acs.g_folded.lower_metric[1]$_DFF_PN0_/D
     - +0.094
     - +0.066
   * - hold
     - u_viterbi_engine.g_acs[12].u_acs.g_folded.lower_metric[2]$_DFF_PN0_/D
     - +0.094
     - +0.066
   * - hold
     - u_surv_ram.genblk1.g_256.u_macro/A_DIN[34]
     - +0.094
     - +0.007
   * - hold
     - u_pbch_combiner.state[2]$_DFFE_PN0P_/SCD
     - +0.097
     - +0.085

.. list-table:: Base revision (ns)
   :header-rows: 1

   * - Check
     - Endpoint
     - Sign-off and ECO after
     - ECO before
   * - setup
     - u_rb1.g_512.u_macro/A_DIN[13]
     - +0.531
     - +0.417
   * - setup
     - u_pcfich_correlator.held_sum0[7]$_DFF_P_/D
     - +0.534
     - +0.303
   * - setup
     - u_rb1.g_512.u_macro/A_DIN[8]
     - +0.567
     - +0.444
   * - setup
     - u_candidate_dematcher.aligned[28]$_DFF_P_/D
     - +0.597
     - +0.325
   * - setup
     - u_candidate_dematcher.aligned[56]$_DFF_P_/D
     - +0.632
     - +0.355
   * - setup
     - u_pcfich_correlator.held_sum1[4]$_DFF_P_/D
     - +0.635
     - +0.416
   * - setup
     - u_pcfich_correlator.held_sum0[9]$_DFF_P_/D
     - +0.643
     - +0.417
   * - setup
     - u_rb1.g_512.u_macro/A_DIN[9]
     - +0.652
     - +0.528
   * - setup
     - dci_data[26]
     - +0.653
     - +0.586
   * - setup
     - u_candidate_dematcher.u_cb_writer.value1[5]$_SDFF_PN0_/D
     - +0.655
     - +0.495
   * - hold
     - u_viterbi_engine.g_acs[19].u_acs.g_folded.lower_hold[10]$_DFF_P_/SCD
     - +0.081
     - +0.050
   * - hold
     - u_viterbi_engine.g_acs[19].u_acs.g_folded.lower_hold[0]$_DFF_P_/SCD
     - +0.084
     - +0.060
   * - hold
     - u_viterbi_engine.g_acs[17].u_acs.decision$_DFF_P_/SCD
     - +0.084
     - +0.053
   * - hold
     - u_viterbi_engine.g_acs[16].u_acs.g_folded.lower_hold[0]$_DFF_P_/SCD
     - +0.084
     - +0.054
   * - hold
     - u_viterbi_engine.g_acs[31].u_acs.g_folded.lower_hold[12]$_DFF_P_/SCD
     - +0.090
     - +0.055
   * - hold
     - u_viterbi_engine.g_acs[31].u_acs.decision$_DFF_P_/SCD
     - +0.090
     - +0.055
   * - hold
     - u_viterbi_engine.g_acs[24].u_acs.decision$_DFF_P_/SCD
     - +0.090
     - +0.058
   * - hold
     - u_viterbi_engine.g_acs[22].u_acs.g_folded.lower_hold[12]$_DFF_P_/SCD
     - +0.091
     - +0.057
   * - hold
     - u_viterbi_engine.g_acs[4].u_acs.g_folded.lower_hold[3]$_DFF_P_/SCD
     - +0.091
     - +0.067
   * - hold
     - u_viterbi_engine.g_acs[23].u_acs.decision$_DFF_P_/SCD
     - +0.091
     - +0.058

Before the fixes the worst hold endpoint of the final revision was the survivor SRAM's A_DIN[34], at +0.007 ns, where sign-off reads +0.094 ns. It is a macro pin behind the SRAM's own clock delay cells, whose delay and the wire RC at the fast corner both came out low. Round 5 of run R11 repaired hold against that view.

What is still open
------------------

The ECO rounds (flow/eco.tcl) time both corners in one session, as their repair needs. There the port paths shift by up to 15 ps against a session of one corner: dci_data[59] reads +0.539 ns at the slow corner (sign-off +0.525) and +2.615 ns at the fast one (sign-off +2.631). Register-to-register paths and hold are equal. The port budgets are set from the mean clock arrival, which in a session with two corners is not taken at the corner that is timed. This is under 20 ps, and removing it needs one session a corner in the ECO rounds, so it is left as it is. The stage report, which is one session a corner, agrees exactly.

The flow does not time the typical corner, which sign-off also reports (final revision +1.857 ns setup, +0.104 ns hold). The project's power and idle-power checks still read the kit's Liberty release, and were not compared with sign-off here.

No stage was run again with the fixes. R11's ECO rounds repaired setup and hold against a view that was up to 0.24 ns pessimistic in setup and 0.08 ns in hold, so their cells and margins are larger than sign-off needs. The next ECO run will repair against sign-off's figures. The route stage's 0.3 ns setup margin and the ECO's 0.05 ns hold target were set against the old view and were not changed.

Following Assess ASIC Timing, section "Gate evidence before interpreting slack", the comparison was made first on the inputs (Liberty, SPEF values, SDC) and only then on the slack, and every figure here comes from the same databases that sign-off judged.
