Runs
====

Each run that decided something has a record in this folder. Figures are from the run's own reports in build/. Setup and hold are at the slow corner (1.08 V, 125 C) in the functional mode with 5% derates and the limits' uncertainty, unless a record says otherwise. Before the clock tree they rest on placement-estimated parasitics and ideal clocks, so they are estimates of the stage, not closure figures. Area is the standard-cell area after scan replacement, fill excluded. Overflow is the global router's total. DRC is the detailed router's marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - 7efec2c (N_ACS 64)
     - base
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 607,186 before scan
   * - R02
     - 7efec2c
     - base, final
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 550,166 and 621,410 before scan
   * - R03
     - 1b74c99
     - base
     - global route
     - +0.140
     - 0
     - -0.616
     - 6,892
     - not run
     - 654,630
   * - R04
     - 6cd09a4
     - base
     - global route
     - -1.195
     - -15.973
     - -0.579
     - 18
     - not run
     - 654,630
   * - R04
     - 6cd09a4
     - final
     - placement
     - -0.332
     - -0.332
     - -0.609
     - not run
     - not run
     - 734,877
   * - R05
     - 1cd517e
     - base
     - placement
     - +0.270
     - 0
     - -0.503
     - not run
     - not run
     - 655,254

   * - R06
     - 51cb9f8
     - final
     - placement
     - -3.330
     - -197.697
     - -0.565
     - not run
     - not run
     - 735,736
   * - R07
     - c6bc744
     - base
     - detailed route, extracted
     - -0.489
     - -3.252
     - -0.087
     - 0
     - 0
     - 808,598 routed
   * - sign-off
     - c6bc744
     - base
     - signoff run on R07
     - -0.970
     - 15.26 over 29 endpoints
     - -0.074
     - 0
     - 0 (deck and router)
     - 808,600
   * - R08
     - d37e6dd
     - base
     - detailed route, extracted (nominal)
     - -1.069
     - -3.146
     - +0.040
     - 0
     - 0
     - 823,681 routed
   * - R09
     - d37e6dd
     - final
     - detailed route, extracted (nominal)
     - -0.497
     - -3.687
     - -0.011
     - 0
     - 0
     - 927,750 routed
   * - R10
     - cbea800
     - base
     - ECO, five rounds, extracted (maximum RC)
     - +0.263
     - 0
     - +0.051
     - 0
     - 0
     - 831,483
   * - R10
     - cbea800
     - final
     - ECO, five rounds, extracted (maximum RC)
     - +0.314
     - 0
     - +0.051
     - 0
     - 0
     - 935,806
   * - sign-off
     - this record's commit
     - base
     - signoff run on R10: SIGNOFF PASS
     - +0.389
     - 0
     - +0.081
     - 0
     - 0 (deck and router)
     - 831,483
   * - sign-off
     - this record's commit
     - final
     - signoff run on R10: SIGNOFF FAIL (one capacitance pin)
     - +0.400
     - 0
     - +0.086
     - 0
     - 0 (deck and router)
     - 935,806
   * - R11
     - f735f56
     - base
     - ECO, five rounds, extracted (RC x 1.12)
     - +0.303
     - 0
     - +0.041
     - 0
     - 0
     - 831,601
   * - R11
     - f735f56
     - final
     - ECO, five rounds, extracted (RC x 1.12)
     - +0.286
     - 0
     - +0.007
     - 0
     - 0
     - 935,895
   * - sign-off
     - c4aef84 (make signoff), this record's commit
     - base
     - signoff run on R11: SIGNOFF PASS
     - +0.421
     - 0
     - +0.081
     - 0
     - 0 (deck and router)
     - 831,601
   * - sign-off
     - c4aef84 (make signoff), this record's commit
     - final
     - signoff run on R11: SIGNOFF PASS
     - +0.398
     - 0
     - +0.086
     - 0
     - 0 (deck and router)
     - 935,895
   * - R12
     - d6017dc
     - final
     - clock tree probes on the placed design
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 734,964 placed
   * - R13
     - 619940d
     - base, final
     - parasitic estimates on the R11 databases
     - +0.505 (final, global-route estimate)
     - not taken
     - +0.033 (same)
     - not run
     - not run
     - 935,895
   * - R14
     - 07fb5df
     - base, final
     - ECO stage report on the R11 databases
     - +0.525 (final), +0.531 (base), equal to sign-off
     - 0
     - +0.086 (final), +0.081 (base) at the fast corner
     - not run
     - not run
     - 935,895 and 831,601
   * - R15
     - c5975f7
     - base
     - rebuild from synthesis to sign-off (eighth root gate, free-running branches, fitted estimates); SIGNOFF PASS
     - +0.211
     - 0
     - +0.056
     - 0
     - 0 (deck and router)
     - 818,140
   * - R15
     - c5975f7
     - final
     - rebuild from synthesis to sign-off, as base; SIGNOFF PASS
     - +0.398
     - 0
     - +0.049
     - 0
     - 0 (deck and router)
     - 916,090
   * - R16
     - cce6fae
     - base
     - make signoff from an empty build folder; stopped in the fifth ECO round (EST-0104)
     - +0.426 (ECO session)
     - 0
     - +0.045 (ECO session)
     - 0
     - 0 (router)
     - 
   * - R16
     - cce6fae
     - final
     - make signoff from an empty build folder; sign-off failed only the rebuilt check (R15's views committed)
     - +0.339
     - 0
     - +0.059
     - 0
     - 0 (deck and router)
     - 916,223
   * - R17
     - 4deefc6
     - base
     - release 1.0: make signoff from an empty build folder, then signoff run --release; SIGNOFF PASS; idle power 13.1% (make check-idle-power on its databases after landing)
     - +0.426
     - 0
     - +0.053
     - 0
     - 0 (deck and router)
     - 817,139
   * - R17
     - 4deefc6
     - final
     - release 1.0, as base; SIGNOFF PASS; idle power 13.7%
     - +0.339
     - 0
     - +0.059
     - 0
     - 0 (deck and router)
     - 916,223
   * - R18
     - 4a8ca72, lanes restarted on c74353b
     - base
     - second ECO round, stopped; R20 takes its route database
     - -0.936 after the first ECO round
     - -3.718
     - +0.063
     - 0
     - 0
     - 644,616 + 17,832 spares
   * - R18
     - 4a8ca72
     - final
     - global route, failed with 12,568 overflow
     - not timed
     - not timed
     - not timed
     - 12,568
     - not run
     - 725,016 + 17,375 spares
   * - R19
     - 2cf4995, ECO count of c74353b
     - final
     - finish, views and checks; R20 takes its route database
     - +0.241 after the second ECO round
     - 0
     - +0.041
     - 0
     - 0
     - 725,016 + 17,375 spares
   * - R20
     - 846a037 (R18 and R19 databases to route kept)
     - base
     - release 1.1: ECO rounds, finish, views, signoff run --record
     - +0.209 after the ECO rounds
     - 0
     - +0.062
     - 0
     - 0
     - 644,616 + 17,832 spares
   * - R20
     - 846a037, SIGNOFF PASS (--release)
     - final
     - release 1.1: ECO rounds, finish, views, signoff run --record
     - +0.338 after the ECO rounds
     - 0
     - +0.052
     - 0
     - 0
     - 725,016 + 17,375 spares
   * - R22
     - b67a6c1 (R20's base databases to the fourth ECO round kept), SIGNOFF PASS (--release)
     - base
     - release 1.1: last ECO round with clock-slew buffers, finish, views, signoff run --record, checks
     - +0.210 after the ECO rounds
     - 0
     - +0.062
     - 0
     - 0
     - 644,616 + 17,832 spares
   * - R21
     - b67a6c1, empty build folder; SIGNOFF PASS (--release) on the views of 493ba2f
     - base
     - release 1.1: make signoff from an empty build folder in 3 h 44 min (databases equal R22's); record run failed rebuilt only (abstract/ of b67a6c1)
     - +0.210
     - 0
     - +0.062
     - 0
     - 0
     - 644,616 + 17,832 spares
   * - R21
     - b67a6c1, empty build folder; SIGNOFF PASS (--release)
     - final
     - release 1.1: as base (databases equal R20's); record run SIGNOFF PASS
     - +0.338
     - 0
     - +0.052
     - 0
     - 0
     - 725,016 + 17,375 spares

   * - R23
     - bb96b28, empty build folder
     - base
     - first layout of the repaired RTL: routed, then stopped (RTL changed); test database of the reset-path step
     - +0.493 routed, extracted
     - 0
     - -0.001
     - 0
     - 0
     - not measured
   * - R23
     - bb96b28, empty build folder
     - final
     - stopped at the route stage's gate: setup -0.416 ns at global route on the PCFICH winner path (runs/r23_pcfich_route.rst)
     - -0.416 at global route
     - -0.772
     - +0.078
     - 0
     - not run
     - not measured

   * - R24
     - 7806c57, empty build folder
     - base
     - routed, 0 markers; stopped in the ECO rounds, which R25 went on with from its build folder
     - +0.013 routed, extracted
     - 0
     - +0.006
     - 0
     - 0
     - not measured
   * - R24
     - 7806c57, empty build folder
     - final
     - routed, 0 markers; stopped in the ECO rounds, which R25 went on with from its build folder
     - -0.243 routed, extracted
     - -0.831
     - +0.035
     - 0
     - 0
     - not measured
   * - R25
     - 77036d4, R24's build folder
     - base
     - last ECO round; stopped after it (reset path -0.784 ns)
     - +0.466 extracted
     - 0
     - +0.046
     - 0
     - 0
     - 656,586
   * - R25
     - 77036d4, R24's build folder
     - final
     - fourth ECO round; stopped
     - +0.654 extracted (round 4, shift mode)
     - 0
     - +0.043
     - 0
     - 0
     - 738,671
   * - R26
     - e185fde, R25's build folder
     - base
     - last ECO round, views; stopped (reset path -0.055 ns)
     - +0.465 extracted
     - 0
     - +0.051
     - 0
     - 0
     - 656,586
   * - R26
     - e185fde, R25's build folder
     - final
     - last ECO round, views; stopped (reset path -0.107 ns)
     - +0.476 extracted
     - 0
     - +0.052
     - 0
     - 0
     - 738,671
   * - R27
     - 0b84825, R26's build folder
     - base
     - make signoff, sign-off runs; reset path -0.387 ns
     - +0.437 sign-off (record run)
     - 0
     - +0.049
     - 0
     - 0
     - 656,586
   * - R27
     - 0b84825, R26's build folder
     - final
     - make signoff, sign-off runs; reset paths pass
     - +0.476 sign-off (record run)
     - 0
     - +0.052
     - 0
     - 0
     - 738,671
   * - R28
     - 41e4498, R27's build folder
     - base
     - make signoff, sign-off runs; reset paths pass (+0.713)
     - +0.340 sign-off (record run)
     - 0
     - +0.052
     - 0
     - 0
     - 656,586
   * - R28
     - 41e4498, R27's build folder
     - final
     - make signoff, sign-off runs; reset paths pass (+0.622)
     - +0.476 sign-off (record run)
     - 0
     - +0.052
     - 0
     - 0
     - 738,671
   * - R29
     - 5baf302, a power-grid trial's build folder
     - base
     - make signoff from placement, sign-off runs; reset paths pass (+0.672); wide spacing 0 markers
     - +0.332 sign-off (record run)
     - 0
     - +0.053
     - 0
     - 0
     - 656,586
   * - R29
     - 5baf302, a power-grid trial's build folder
     - final
     - make signoff from the power grid, sign-off runs; reset paths pass (+0.795); wide spacing 0 markers
     - +0.154 sign-off (record run)
     - 0
     - +0.051
     - 0
     - 0
     - 738,671

Records: r01_acs_sizing.rst (R01, R02), r03_plan_outline.rst, r04_resized_outline.rst, r05_pcfich_register.rst, r06_final_placed.rst, r07_routed_base.rst, signoff_base.rst, r08_base_routed.rst, r09_final_routed.rst, r10_eco.rst, signoff_r10.rst, r11_eco_rc.rst, signoff_r11.rst, r12_idle_clock.rst, r13_rc_estimate.rst, r14_timing_correlation.rst, r15_idle_rebuild.rst, r17_release.rst (R16, R17), r18_release.rst (R18, R19), r20_release.rst (R20, release 1.1), r22_base_clock_slew.rst (R22, release 1.1 of the base revision), r21_release.rst (R21, release 1.1 from an empty build folder), r23_pcfich_route.rst (R23, the widened correlator at global route), r27_release.rst (R25, R26, R27: the reset paths to the ports and the layouts of the repaired RTL), r28_release.rst (R28: both revisions closed on the repaired RTL), r29_release.rst (R29: Metal5 straps clear of the rails' via pads, rule M5.e, and both revisions signed off again).
