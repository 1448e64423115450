R15: both revisions rebuilt for idle power, from synthesis
==========================================================

Run R12 found the idle power in the free-running part of clk_core: sinks hung on the root all over the die, and the tree builder's chains of sg13g2_buf_16 that pad them to the 3.5 ns latency of the gated trees. This run puts every change that the analysis justified into one rebuild of both revisions, judges it at the clock tree probe, and only then routes, repairs and signs off.

Changes
-------

- RTL (e9fc334, 5fe5cb6, reason in doc/plan.rst): an eighth root gate, ``status``, carries reg_buffer's contexts and skip record, mcch_tracker and status_counters; the REG SRAM capture flops move to the ``dematch`` gate and the MCH FIFO's read side to the ``mch`` gate; the register views of csr_regs and the FIFO pointers load only when their value changes. The free-running clk_core sinks of the synthesized netlist fall from 77 flops and 17 fine gates to 54 flops and one fine gate. The bench, coverage and mutants were run again (doc/verification.rst), and the change was reviewed (doc/design_review.rst, rows G1 to G7).
- Clock tree (flow/cts_free.tcl, after the tree builder): each root gate hangs on the root buffer's net, and the latency padding that the builder put above it moves below it as delay cells, so it stops with the gate. The free-running sinks of each clock keep the arrival that the builder gave them, but their branches are built again from sg13g2_buf_2 and sg13g2_buf_4 leaves, one buffer per region and delay cells at each region's root. The SRAM branches start from sg13g2_buf_8.
- Estimates (run R13): wire RC fitted to the extraction in every stage that estimates.
- Timing view (run R14): the platform's standard-cell Liberty, as sign-off reads it, and capacitance-only corner scaling with one factor per corner.
- Routing: a design repair on the global routes before detailed routing, and the routed design extracted per corner with sign-off's scaling, so that its figure compares with the estimate.

Clock tree probes
-----------------

``make REV=final cts-probe-free`` runs the flow's tree stage up to the free-running branches and reports the power of the ungated clock cells at the slow corner with every clock pin at the full rate. The stopping rule of run R12 was an ungated part under 0.7 mW with the port registers within 300 ps of their clock's mean.

.. list-table:: Three attempts, final revision, placed design
   :header-rows: 1

   * - Attempt
     - Mechanism
     - Ungated tree / delay / gates (mW)
     - Ungated total (mW)
     - clk_core latency min / mean / max (ns)
   * - 1 (R12, old RTL)
     - smaller tree buffers chosen by the builder's arguments (buf4, the best of five)
     - 0.639 / 0.464 / 0.207
     - 1.311
     - 3.734 / 4.066 / 4.449
   * - 2 (new RTL, platform RC)
     - free-running branches built again after the builder
     - 0.357 / 0.470 / 0.213
     - 1.040
     - 3.361 / 3.681 / 4.010
   * - 3 (new RTL, fitted RC)
     - as 2, and each root gate's padding moved below the gate
     - 0.357 / 0.120 / 0.096
     - 0.574
     - 3.551 / 3.838 / 4.056

Attempt 2 showed where the rest went: 22 sg13g2_buf_16 stayed on the ungated part, 12 of them the builder's padding above the smaller root gates (the pcfich gate's clock arrived 1.1 ns after the viterbi gate's). Attempt 3 removes them and meets the stopping rule. The flow of R12 gave 3.484 mW on the same probe.

Idle power
----------

``make REV=base check-idle-power`` and ``make REV=final check-idle-power`` run the bench's idle and workload runs on each routed netlist and analyse them at the typical corner with the extracted parasitics, standard cells only. The bench is now traced with ``--trace-underscore``, so that every pin takes its activity from the run; before, 100,085 of 167,635 pins of R11's final netlist had none, and the analysis gave them default activities. The check prints the annotated share and fails on any clock pin without activity (``make check-idle-power-bad-trace`` shows it failing).

.. list-table:: Idle against workload, standard cells, typical corner
   :header-rows: 1

   * - Netlist
     - Pins annotated
     - Idle (mW)
     - Workload (mW)
     - Share
   * - R11 final, as reported in R12
     - 67,550 of 167,635
     - 5.886
     - 16.444
     - 35.8%
   * - R11 final, every pin annotated
     - 167,635 of 167,635
     - 5.886
     - 15.278
     - 38.5%
   * - R15 base
     - 150,497 of 150,497
     - 1.533
     - 11.677
     - 13.1%
   * - R15 final
     - 165,871 of 165,871
     - 1.620
     - 11.770
     - 13.8%

Full annotation left R11's idle figure as it was and lowered its workload, so R12's estimate of an error of up to 0.3 mW in the idle figure was wrong; the unannotated pins were data pins, whose default activity raised the workload. Of the R15 final revision's idle 1.620 mW, 1.212 mW is clock network and 0.402 mW registers. The largest groups of the idle run are the REG SRAMs (0.267 mW, not counted), their clock branches (0.178 mW), three sg13g2_buf_16 that split the root net of clk_core (0.106 mW), the leaf buffers of the clk_core branches (0.102 mW) and the SRAM branches' delay cells (0.079 mW). The split buffers come from the fanout split, which still takes sg13g2_buf_16, and are the next 0.1 mW.

Routing against the estimate
----------------------------

The route stage now ends with an extraction scaled per corner as sign-off scales it, so its figure compares with the global-route estimate of the same stage. Run R08 routed 1.4 ns worse than its global-route estimate, and its first ECO round changed 1,175 cells.

.. list-table:: Setup and hold WNS (ns), slow and fast corners together, functional mode
   :header-rows: 1

   * - Step
     - Base
     - Final
   * - global route, before repair
     - -1.432 / -0.079
     - -0.512 / -0.099
   * - global route, after repair and the design repair on the global routes
     - +0.259 / +0.095
     - +0.173 / +0.008
   * - detailed route, extracted
     - +0.111 / +0.055
     - +0.212 / -0.069
   * - after the five ECO rounds, stage report (flow/report_stage.tcl)
     - +0.211 / +0.056 (func), +0.761 setup in shift
     - +0.398 / +0.054 (func), +0.475 setup in shift
   * - sign-off, all modes and corners
     - +0.211 / +0.056
     - +0.398 / +0.049

Routed setup landed 0.15 ns below the estimate on the base revision and 0.04 ns above it on the final one. Detailed routing took 15 and 17 minutes with no marker, against about 70 before. The first ECO round still changed 1,130 and 1,162 cells, most of them new tie cells for the 177 tie nets that it shares out and hold buffers; the later rounds changed 21, 6, 0 and 5 cells (base) and 14, 3, 0 and 0 (final). The stage report, one session a mode and corner, equals sign-off in setup and in the base revision's hold, and reads the final revision's hold 5 ps above sign-off's. The ECO stage counts four nets over a fanout of eight in each revision, which sign-off's electrical check does not count; they were not looked at.

Sign-off
--------

``signoff run --record`` on both revisions, commit c5975f7 plus the checks and documents that followed (no stage input changed):

::

    figures: ... synth_cells=36663 ... cell_area_um2=8.1814e+05 wire_length_um=2.5772e+06 power_mw=14.626 ... setup_slack_ns=0.21097 hold_slack_ns=0.056326
    SIGNOFF PASS vistula_base: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... synth_cells=40392 ... cell_area_um2=9.1609e+05 wire_length_um=2.8773e+06 power_mw=14.717 ... setup_slack_ns=0.39846 hold_slack_ns=0.048628
    SIGNOFF PASS vistula_final: 30 passed; not applicable: frozen, levels, faults, record

Static IR drop is 0.069% (base) and 0.070% (final) of the supply on the worst rail. Cell area fell by 13,461 um2 (base) and 19,805 um2 (final) against R11, most of it the sg13g2_buf_16 padding that the clock tree step removed. Mutants: 30 of 30 caught, 18 of 20 in control logic (survivors 94 and 103 or 102, doc/verification.rst).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - make check-floorplan
     - pass, 48.3%
     - pass, 54.2%
   * - make check-gating
     - pass, 98.6%
     - pass, 98.8%
   * - make pin-diff, make check-lef-pins
     - identical pins, 383 identical PIN sections
     - the same
   * - make check-port-budgets
     - pass, 564 checks on 70 port classes
     - pass, the same
   * - make check-clocks
     - FAIL: SRAM leads 0.610 to 0.847 ns pass; clk_reg mean +0.194 ns (slow) and +0.101 ns (fast) from clk_core, limit 0.1
     - FAIL: SRAM leads 0.701 to 0.838 ns pass; clk_reg +0.184 and +0.104 ns
   * - make check-views-read
     - FAIL: no reader warns, but the integration constraints give hold 0.196 ns against the model session's 0.194 ns
     - pass
   * - make check-xprop
     - pass
     - pass
   * - make check-scan
     - FAIL: 24 scan flops on no chain
     - FAIL: 25 scan flops on no chain

The clk_reg balance was +0.031 ns after the clock tree on placement estimates. Once routed, the delay cells at the roots of the clk_reg branches and at its port read slower than estimated, and the clk_reg mean moved 0.16 ns later. A clock ECO that takes out about 0.19 ns at clk_reg's port was not made in this run. The views check's 2 ps difference was found after the check was changed to read the platform's standard-cell Liberty, which the flow and sign-off read since R14 (before that change it read the kit's release and differed by up to 0.3 ns); its cause was not found.

The scan check's miss has one cause in both revisions. With the fitted estimates, placement's design repair sized the ingress's beat_data flops, which drive long nets, to sg13g2_sdfrbpq_2, and flow/stitch.tcl stitched only sg13g2_sdfrbpq_1, so those flops kept their scan input tied and sign-off's structure check, which does not follow the chains, passed. The floorplan check flagged the same flops as not sg13g2_sdfrbpq_1; it now counts scan flops of any drive, and the stitch step stitches every drive. That fix changes the placement stage, so it takes effect at the next rebuild; the R15 layouts keep the miss. A placement of the base revision with the fixed step in a separate build folder has every one of its 6,099 scan flops on the eight chains (checks/scan_chains.tcl on its placed database: 865 or 866 flops on chains 0 to 5, 338 and 569 on chains 6 and 7).
