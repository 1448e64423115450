# Vistula-PDCCH

Vistula-PDCCH is the LTE eMBMS and 5G broadcast control-region decoder and MCH extractor of a broadcast receiver modem, built as one flat hard block in IHP SG13G2 at 120 MHz with seven SRAMs. It takes soft REGs from the demapper and resolves the CFI from PCFICH. It searches the common and UE-specific search spaces with one tail-biting Viterbi decoder (32 add-compare-select units), and posts every DCI whose CRC matches a programmed RNTI. It also decodes PBCH, and parses MCH transport blocks into MTCH and MCCH SDUs on AXI4-Stream. It comes in two revisions with identical pins in one outline. The base revision is the first; the final revision adds SC-PTM reception (G-RNTI table, SC-RNTI and SC-MCCH occasions).

![Routed base revision, run R29](runs/r29_routed_base.png)

## Targets and results

The table gives run R29 of commit 5baf302, the RTL with the five repairs listed under Status and the power grid with its Metal5 straps centred between the rails: `make -k signoff` on a clean clone, which ran every stage from the final revision's power grid on (synthesis, floorplan and scan replacement of both revisions and the base revision's power grid came from a trial of the same flow that session), `make check-wide-spacing` on each revision by hand, `signoff` 1.6d, then `make views-commit` and `signoff run --release` on each revision. Later commits change only the wide-spacing check's counting of the kit's cells, comments, documents, and the views and sign-off record that this run made. runs/r29_release.rst is the record of R29, runs/r28_release.rst that of R28, and runs/index.rst lists every run.

| Target | Limit | Base | Final | Source | State |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `signoff run --release` | SIGNOFF PASS, 31 checks, `signoff run --release` | R29 | met |
| reset paths through clear pins to the ports (make check-reset-paths), both modes and corners | 0 ns | pass, worst dci_valid +0.672 ns (functional mode, slow corner) | pass, worst dci_valid +0.795 ns (slow) | R29 | met |
| wide-line spacing, the kit's rule Mn.e on Metal2 to Metal5 of the GDS (make check-wide-spacing), which sign-off's deck does not flag here | 0.24 um beside a line wider than 0.39 um over a run of more than 1.0 um | pass, 0 markers (698 on Metal5 with the grid of e439d5f) | pass, 0 markers (698 with the old grid) | R29 | met |
| setup, all modes and corners, extracted | 0 ns, 250 ps uncertainty, 5% derates | +0.332 ns (scan shift, recovery from rst_core_n) | +0.154 ns (functional, a clock gate's enable in the candidate dematcher) | R29 sign-off | met |
| hold | 0 ns, 50 ps uncertainty | +0.053 ns | +0.051 ns | R29 sign-off | met |
| slew, capacitance, fanout; clock-pin slew; DRC, LVS, routing, antennas; IR drop; equivalence, crossings, gate-level bench | pass; clock slew 150 ps at the typical corner | pass; worst clock pin 79.4 ps; IR 0.080% (0.958 mV, VDD); 0 DRC markers | pass; worst clock pin 97.6 ps; IR 0.080% (0.965 mV, VSS); 0 DRC markers | R29 sign-off | met |
| workload power, sign-off | recorded | 14.27 mW | 14.49 mW | R29 sign-off | recorded |
| idle power, standard cells and decap, typical corner (make check-idle-power) | 15% of the workload's | 1.567 mW, 13.8% of 11.315 mW | 1.650 mW, 14.3% of 11.543 mW | R29 | met |
| hand-off views and their checks (make check-port-budgets, check-views-read, check-lef-pins) | built, committed, each check passing | pass; 564 budget checks; chip-top session hold +0.346 ns slow, +0.094 ns fast | pass; 564 budget checks; hold +0.483 / +0.171 ns | R29 | met |
| skew window clk_reg against clk_core at the pins, from the views | 0.15 ns either way | slow 0.735 later / 0.963 earlier; fast 0.260 / 0.313 | slow 0.925 / 0.849; fast 0.343 / 0.310 | R29 views | met |
| spare cells (groups, cells, ties); farthest standard cell from a group | about 150 um, about 2% of logic cells | 77, 1,001, 308; 143.1 um placed, 176.3 um on the final database | 75, 975, 300; 143.1 um placed, 167.5 um on the final database | make check-floorplan, make list-spares, R29 | met when placed; tree buffers beyond it, see Status |
| decap cells, capacitance (make report-decap, final database) | in every row where it fits | 35,829, 1,567.6 pF | 27,307, 1,169.0 pF | R29 | met |
| first ECO round, changed cells | about 100 | 16 | 18 | R29 | met |
| logic cells (plan's count, synthesis log) | about 29,000 / 31,500 | 34,808 | 38,388 | R29 (the same as R24's) | over the estimate, see doc/plan.rst |
| utilization by the plan's definition, with spares | near 50% / 54% | 49.6% (48.3% without) | 55.6% (54.3%) | make check-floorplan, R29 | met |
| outline | one for both, about 3:2 | die 1,836.48 x 1,232.28 um | the same, identical pins | make pin-diff and make check-lef-pins in R29: 383 pins identical | met |
| flops behind clock gates (make check-gating) | 85% | 98.6% of 6,144 | 98.8% of 7,027 | R29 | met |
| full scan, shift through every chain (make check-scan) | every flop on a chain | 6,144 flops on 8 chains, 77 spare flops apart, pass | 7,027 flops on 8 chains, 75 spare flops apart, pass | R29 | met |
| SRAM clock lead, clk_reg balance (make check-clocks, slow corner) | 0.7 +/- 0.25 ns, 0.1 ns | lead 0.555 to 0.843 ns; clk_reg +0.023 ns | lead 0.524 to 0.684 ns; clk_reg -0.022 ns | R29 | met |
| search of 44 blind decodes, cycles per blind decode | 30,000, 650 | 16,054, 554 | 16,054, 554 | bench workload run in R29's sign-off | met |
| testbench, coverage, mutants (by the design's own bench, as a release counts them) | all pass, 90%, 26 of 30 | pass, 99.4% lines, 98.3% branches; mutants 29 of 30, 19 of 20 in control | pass, 99.4% lines, 98.4% branches; mutants 29 of 30, 19 of 20 in control | R29 sign-off | met |

The logic-cell figure is the plan's count of mapped cells without buffers and ties. Sign-off's `synth_cells` counts every cell of the flattened netlist against the locked ceiling of 58,000 and 63,000.

## Status

Closed: the five repairs below are in the RTL and pass the bench, and both revisions are laid out on it and pass every project check, `make check-reset-paths` and `make check-wide-spacing` included. After `make views-commit`, `signoff run --release` gave SIGNOFF PASS on both revisions (31 checks each, the record within its bars), so both revisions are signed off on the repaired RTL and the new power grid, in one outline with identical pins. signoff/pending is empty.

The kit's rule M5.e (0.24 um of space beside a Metal5 line wider than 0.39 um over a run of more than 1.0 um) was broken at 698 places on each revision of commit e439d5f, between every core Metal5 strap and the via pads of the next rail under TopMetal1 (0.23 um). The straps are now centred between two rails, 0.78 um from the pads (flow/pdn.tcl). Sign-off's drc did not flag those places: the kit's KLayout deck, which it runs, states the rule as a separation between the layer and its wide parts, and its table of Metal2 to Metal5 rules passed the old power grid, streamed to GDS, with no marker. `make check-wide-spacing` stands in for it on Metal2 to Metal5 of each revision's GDS and finds 0 markers in R29 (698 on Metal5 of the old grid). It does not judge the kit's own SRAM layouts, where 448 Metal2 and 1,603 Metal3 pairs fit the rule's text with no wire of the block on either side (runs/r29_release.rst). Release 1.1 (run R21, commit 493ba2f) and release 1.0 (run R17, commit ac76ab9) passed sign-off, with their tables below, but were laid out on the old grid.

Known issues:
- vistula_base:drc:rule/M5.e, and the same rule on vistula_final, in releases 1.1 and 1.0: their layouts have the old grid, whose straps lie 0.23 um from the rails' via pads (698 places on each revision of e439d5f's flow, the same grid). Their GDS files were not rebuilt here, so `make check-wide-spacing` has not run on them. R29's layouts are free of it.

Open, plainly:
- `make signoff` in R29 ran every stage from placement on (4 h 03 min), but synthesis, floorplan and scan replacement of both revisions and the base revision's power grid came from a trial of the same flow, made that session in another build folder; it did not start from an empty build folder itself. Its list of parts was that of the commit before, so `make check-wide-spacing` ran by hand on each revision and `make signoff`'s part table lists it as not run.
- The routed reset paths came out better than the last ECO round's figures before routing, which carry 0.2 ns of clock skew more than sign-off: by 0.29 and 0.15 ns in R28 and by 0.34 and 0.19 ns in R29 (base, final). Two runs are still few to rely on that margin.
- The final revision's setup slack went from +0.476 ns (R28) to +0.154 ns in R29, on a clock gate's enable in the candidate dematcher (functional mode, slow corner), after the whole flow ran again on the new grid; it is met.
- At a release, mutants count the design's own bench alone. There, one mutant of the draw survives on each revision (29 of 30: rtl/clock_reset.v:264, vd_cmd_valid held at 1 in the Viterbi gate's enable): it changes no output, the gate bench catches it (`make check-bench-bad` plants the same fault), and sign-off's equivalence proof did not set it aside in this run.
- On the final databases, clock-tree buffers lie up to 176.3 um (base, clkload157) and 167.5 um (final, delaybuf_47_clk_core) from the nearest spare group's centre (`make list-spares`). `make check-floorplan` judges the reach on the placed database only, where it is 143.1 um.
- The bench's skip and reset_core runs rely on a least search time (one cycle per trellis step of every blind decode) that the interface does not state; doc/verification.rst says so.
- The timing models and chip-top budgets leave out the constraints' derates, as write_timing_model does, and give each output one delay.
- Known repetition outside flow/ and checks/: the Makefile's -bad recipes, tb/run_local.sh, mch_fifo pointer logic, and port-list boilerplate in the RTL.

The repairs, each with a bench part that fails on the release 1.1 RTL (doc/verification.rst):
- PCFICH class totals of 27 bits, compared side by side, so PCFICH beats sent many times decode the right CFI.
- A core reset alone leaves the configuration view open, so a strobe from the third edge after the release takes a bank.
- One skip record per bank, closed by a taken bank, so skipped summaries come in strobe order.
- Each MCH FIFO side is reset by its own domain and empties itself on its own clock, so fifo_reset and rd_valid change only on clk_core edges and tdec_ready only on clk_tdec edges (checked in the gate bench).
- The register reset is requested from a clk_reg register, so the register port's outputs switch on a clk_reg edge.

Sign-off's timing leaves the clear arcs of registers off, so it does not time the paths from a reset request through clear pins to a port. `make check-reset-paths` times them at both corners of the last ECO round's extraction. The last ECO round (flow/eco_reset_paths.tcl) strengthens the core reset's paths to dci_valid, demap_ready and mtch_tvalid after its first hold repair: it hangs the registers at the ports on a branch of their own from the top of the reset tree, buffers the loads off the path of the registers and of the gates ahead of the reset synchronizer, swaps a delay cell on the paths for a buffer where hold allows, and sizes the gates on the paths up in up to four passes. A second hold repair keeps the paths' nets, and the synchronizer's last stage gets the least delay in front of its clear pin that its removal needs. The round times every new or changed net with a placement estimate and the others with their extraction (flow/eco_annotate.tcl). In R29 the step took the worst path from -3.033 ns (base) and -2.055 ns (final) to +0.332 and +0.603 ns (estimates with the repair sessions' 0.2 ns of skew between clk_reg and clk_core), and the routed paths read +0.672 and +0.795 ns.

Runs of this RTL: R23 (stopped at the final revision's global route), R24 (routed both revisions), R25 (ECO rounds; the sizing passes alone left dci_valid -0.784 ns on the base revision), R26 (the branch; -0.055 and -0.107 ns routed), R27 (final revision closed, base revision -0.387 ns), R28 (both revisions signed off on the old power grid) and R29 (the table above, on the new grid). runs/r23_pcfich_route.rst, runs/r27_release.rst, runs/r28_release.rst and runs/r29_release.rst are their records.

## Release 1.1

Release 1.1 breaks the kit's rule M5.e on Metal5 (see Known issues under Status). Release 1.1 is commit 493ba2f, as run R21 built it: `make -k signoff` on a clean clone of commit b67a6c1 (whose flow 493ba2f keeps unchanged) with an empty build folder, `signoff` 1.6d, then `make views-commit` and `signoff run --release` on each revision. R21 reproduced byte for byte the databases and views of the earlier runs of this release, R20 (final revision) and R22 (base revision, with the clock-slew step of the last ECO round), whose views abstract/ holds. runs/r21_release.rst is the record, runs/r20_release.rst and runs/r22_base_clock_slew.rst tell how the release got there, and runs/index.rst lists every run. It stays buildable from its commit, and so does release 1.0 (run R17, commit ac76ab9), whose table follows.

| Target | Limit | Base | Final | Source | State |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks, `signoff run --release` | SIGNOFF PASS, 31 checks, `signoff run --release` | R21 | met |
| setup, all modes and corners, extracted | 0 ns, 250 ps uncertainty, 5% derates | +0.210 ns | +0.338 ns | R21 sign-off | met |
| hold | 0 ns, 50 ps uncertainty | +0.062 ns | +0.052 ns | R21 sign-off | met |
| slew, capacitance, fanout; clock-pin slew; DRC, LVS, routing, antennas; IR drop; equivalence, crossings, gate-level bench | pass; clock slew 150 ps at the typical corner | pass; worst clock pin 118.7 ps; IR 0.067% (0.809 mV, VDD) | pass; worst clock pin 94.9 ps; IR 0.068% (0.815 mV, VDD) | R21 sign-off | met |
| workload power, sign-off | recorded | 14.51 mW | 14.75 mW | R21 sign-off | recorded |
| idle power, standard cells and decap, typical corner (make check-idle-power) | 15% of the workload's | 1.601 mW, 13.9% of 11.558 mW | 1.680 mW, 14.2% of 11.803 mW | R21 | met |
| input hold with no input driver, worst input, both modes (make check-views-read) | at least 0 ns at each corner | +0.532 ns slow, +0.171 ns fast (sf_sfn[2]) | +0.503 ns slow (demap_valid), +0.254 ns fast (sf_sfn[2]) | R21 views | met |
| skew window clk_reg against clk_core at the pins, from the views | 0.15 ns either way | slow 0.576 later / 1.247 earlier; fast 0.218 / 0.402 | slow 0.684 later / 1.059 earlier; fast 0.279 / 0.341 | R21 views | met |
| spare cells (groups, cells, ties); farthest standard cell from a group | about 150 um, about 2% of logic cells | 78, 1,014, 312; 146.2 um placed, 157.0 um on the final database | 76, 988, 304; 142.4 um placed, 177.9 um on the final database | make check-floorplan, make list-spares, R21 | met when placed; tree buffers beyond it, see Status |
| decap cells, capacitance (make report-decap, final database) | in every row where it fits | 36,710, 1,612.8 pF | 28,477, 1,214.6 pF | R21 | met |
| first ECO round, changed cells | about 100 | 19 | 18 | R21 | met |
| logic cells (plan's count) | about 29,000 / 31,500 | 33,922 | 37,392 | R21 (as R18, R19) | over the estimate, see doc/plan.rst |
| utilization by the plan's definition, with spares | near 50% / 54% | 48.7% (47.4% without) | 54.6% (53.3%) | make check-floorplan, R21 | met |
| outline | one for both, about 3:2 | die 1,836.48 x 1,232.28 um | the same, identical pins | make pin-diff and make check-lef-pins in R21: 383 pins identical | met |
| flops behind clock gates (make check-gating) | 85% | 98.6% | 98.7% | R21 | met |
| full scan, shift through every chain (make check-scan) | every flop on a chain | 6,068 flops on 8 chains, pass | 6,951 flops on 8 chains, pass | R21 | met |
| SRAM clock lead, clk_reg balance (make check-clocks, slow corner) | 0.7 +/- 0.25 ns, 0.1 ns | lead 0.717 to 0.842 ns; clk_reg -0.002 ns | lead 0.545 to 0.725 ns; clk_reg +0.028 ns | R21 | met |
| search of 44 blind decodes, cycles per blind decode | 30,000, 650 | 16,054, 554 | 16,054, 554 | bench (RTL unchanged since R17) | met |
| testbench, coverage, mutants | all pass, 90%, 26 of 30 | pass, 99.5% lines, 98.2% branches; mutants 30 of 30, 18 of 20 in control | pass, 99.5% lines, 98.2% branches; mutants 30 of 30, 18 of 20 in control | R21 sign-off | met |
| hand-off views and their checks | built, committed, each check passing | pass (views, check-port-budgets, check-views-read) | pass (views, check-port-budgets, check-views-read) | R21 | met |

The logic-cell figure is the plan's count of mapped cells without buffers and ties. Sign-off's `synth_cells` counts every cell of the flattened netlist against the locked ceiling of 58,000 and 63,000.

Both revisions are signed off with the release bars (`signoff run --release`: SIGNOFF PASS, 31 checks each, the record within 2%) on layouts that `make signoff` built from an empty build folder on a clean clone in 3 h 44 min. What release 1.1 adds:
- Spare cells: 78 groups of 13 cells in the base revision (1,014 spare cells, 312 tie cells) and 76 in the final one (988, 304), made at placement after the chains are stitched, with every placed standard cell within 150 um of a group (146.2 and 142.4 um). The place stage's check_setup, `make check-scan` and `make check-floorplan` list them apart, and `make check-floorplan-spares-bad` fails on a copy without one region's groups. `make list-spares` gives each spare's master and place for a metal-only change.
- Decap ahead of plain fill in every fill and refill: 36,710 decap cells (1,612.8 pF) in the base revision's final database and 28,477 (1,214.6 pF) in the final one, `make report-decap`. Their leakage is counted by `make check-idle-power`: 13.9% (base) and 14.2% (final) of the workload's power.
- Repair margins for inputs without their driver (0.2 ns of hold) and for skew between clk_core and clk_reg (0.2 ns of uncertainty), in the repair steps only. From the views with no input driver, the worst input hold is +0.171 ns (base) and +0.254 ns (final) at the fast corner, and clk_reg may be 0.218 ns later or 0.402 ns earlier than clk_core at the pins (base, fast corner, the tighter revision).
- Views: shift-mode timing models, a chip-top budget SDC for each mode and corner read with its own corner's model, and antenna data on every LEF pin, each checked by `make check-views-read` and seen failing on a broken copy. Every timing model is written in a session that loads its own corner only.
- The first ECO round changed 19 cells in the base revision and 18 in the final one (1,145 and 1,148 in release 1.0). Tie nets are shared out at placement, and the ECO stage buffers weak gates that drive long wires on failing setup paths before setup repair, which closed the base revision's miss of R18 (-0.535 ns routed, +0.210 ns at sign-off).
- The last ECO round times clock pins at the typical corner in a session of its own (flow/clock_slew.tcl) and buffers every one over 130 ps: in R21 (and R22) two pins of the base revision's tree, the worst of which (156.75 ps in R20) had failed sign-off's clock check, and none of the final revision's (worst 104.8 ps, a clock gate's pin, which sign-off's 94.9 ps does not count). The base revision's worst clock pin is now 118.7 ps.
- Synthesis folds the constant inputs of two gold-sequence generators: 1,099 and 1,084 logic cells fewer. No net is over a fanout of eight in the ECO stage.
- The idle-power bench builds in about 3 minutes, and `make signoff` runs both revisions' flows and checks side by side, recording the time of every part.

Open and weak points of release 1.1:
- On the final databases, clock-tree buffers lie up to 157.0 um (base, clkbuf_3_1_0_clk_dematch_regs) and 177.9 um (final, clkbuf_4_2__f__02898_) from the nearest spare group, in the row-2 gap and beside it (`make list-spares`). `make check-floorplan` judges the reach on the placed database only, where it is within 150 um.
- `make signoff` in R21 ran end to end from an empty build folder on a clean clone of b67a6c1, and every project check, `make pin-diff` and `make check-lef-pins` passed, and so did the final revision's sign-off run. The base revision's sign-off run failed the rebuilt check alone, because b67a6c1 still held R20's base views in abstract/. R21 built exactly the views that 493ba2f then committed (runs/r21_release.rst gives their checksums), but `make signoff` on 493ba2f from an empty build folder has not been run, so that item stays open.
- The timing models and chip-top budgets leave out the constraints' derates, as write_timing_model does, and give each output one delay.
- Known repetition outside flow/ and checks/: the Makefile's -bad recipes, tb/run_local.sh, mch_fifo pointer logic, and port-list boilerplate in the RTL.

## Release 1.0

Release 1.0 breaks the kit's rule M5.e on Metal5 (see Known issues under Status). Release 1.0 is run R17: `make signoff` on a clean clone of commit 4deefc6 with an empty build folder, then `signoff run --release` (`signoff` 1.6d) on both revisions, after `make views-commit` had put that run's LEF and Liberty views into abstract/. Its commit is ac76ab9, and runs/r17_release.rst is its record.

| Target | Limit | Base | Final | Run | State |
|---|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | R17 | met |
| setup, all modes and corners, extracted | 0 ns, 250 ps uncertainty, 5% derates | +0.426 ns | +0.339 ns | R17 | met |
| hold | 0 ns, 50 ps uncertainty | +0.053 ns | +0.059 ns | R17 | met |
| slew, capacitance, fanout | Liberty's, fanout 8 | no miss | no miss | R17 | met |
| DRC, LVS, routing, antennas | clean | pass | pass | R17 | met |
| static IR drop, worst rail | 3% | 0.099% (1.18 mV) | 0.071% (0.86 mV) | R17 | met |
| equivalence, crossings, gate-level bench | pass | pass | pass | R17 | met |
| outline (locked goal on die area) | one for both, about 3:2 | die 1,836.48 x 1,232.28 um, core 1,816.32 x 1,209.60 um | the same, identical pins (make pin-diff, make check-lef-pins) | R17 | met |
| workload power, sign-off | recorded | 14.62 mW | 14.70 mW | R17 | recorded |
| idle power, standard cells, typical corner | 15% of the workload's | 1.527 mW, 13.1% of 11.667 mW | 1.608 mW, 13.7% of 11.757 mW | make check-idle-power on the R17 databases, commit ac76ab9 | met |
| flops behind clock gates | 85% | 98.6% | 98.8% | make check-gating, R17 | met |
| search of 44 blind decodes | 30,000 cycles | 16,054 | 16,054 | bench, R17 | met |
| cycles per blind decode, 32 units | 650 | 554 | 554 | bench, R17 | met |
| utilization by the plan's definition | near 50% / 54% | 48.3% | 54.2% | R17 | met |
| logic cells (plan's count) | about 29,000 / 31,500 | 35,069 | 38,524 | R15 (synthesis unchanged since) | over the estimate, see doc/plan.rst |
| testbench, coverage | all pass, 90% | pass, 99.5% lines, 98.2% branches | the same | R17 | met |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | the same | R17 | met |
| full scan, shift through every chain (make check-scan) | every flop on a chain | 6,099 of 6,099 | 6,982 of 6,982 | R17 | met |
| SRAM clock lead, clk_reg balance (make check-clocks) | 0.7 +/- 0.25 ns, 0.1 ns | lead 0.674 to 0.851 ns; clk_reg -0.018 (slow), +0.020 ns (fast) | lead 0.691 to 0.877 ns; clk_reg -0.012, +0.023 ns | R17 | met |
| hand-off views and their checks | built, committed, each check passing | pass | pass | R17 | met |

Sign-off's `synth_cells` counts every cell of the flattened netlist (36,663 and 40,392) against the locked ceiling of 58,000 and 63,000.

## Using the repository

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` with lock, design, bench, coverage and mutants on the base revision and lock, design, bench and coverage on the final one, the flow through placement of the base revision with the floorplan check and `make check-reset-paths-bad`, `make check-wide-spacing-bad`, and `signoff run --early` on the placed base and the synthesized final revision.

| Command | What it does |
|---|---|
| `make REV=base` | synthesis, floorplan, scan replacement, power grid and placement into build/base/ (REV=final for the final revision) |
| `make REV=base timing` | setup and hold at the slow and fast corners in both modes |
| `make REV=base groute-probe` | global route of the placed design, congestion map and the row-2 gap figures |
| `make REV=base check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-floorplan-bad` | the same check on a copy with one SRAM turned, which must fail |
| `make REV=base check-floorplan-spares-bad` | the same check on a copy without the spare groups of the ACS strip, which must fail on their reach |
| `make REV=base list-spares`, `make REV=base report-decap` | every spare cell with its master and place, for a metal-only change, and the decap count and capacitance per region, from the latest database |
| `make pin-diff` | compares the pin placements of the two revisions |
| `make REV=base finish` | clock tree, routing, the five ECO rounds and the final database, netlist and GDS |
| `make views` | the hand-off views of both revisions into build/REV/views/ from the finish stage's database: GDS, LEF with antenna data, Liberty of both modes at the slow and fast corners, netlists, SPEF, the SDC of each mode and a chip-top budget SDC for each mode and corner (`REV=final` for one); doc/integration.rst describes them |
| `make views-commit` | copies the built LEF and Liberty views to abstract/, which sign-off compares with new builds |
| `make check-lef-pins`, `make REV=base check-port-budgets check-views-read` | the checks of the views, each with a `-bad` target that shows it failing; `check-views-read-bad-antenna` and `check-views-read-bad-corner` show the antenna and chip-top budget checks failing |
| `make signoff` | both revisions to GDS and their views, `signoff run` on each, the project's own checks and the pin comparisons, each revision's flow and checks side by side at pinned thread counts, with the start, end and result of every part in build/signoff/times.txt; takes hours from an empty build folder |
| `python3 flow/worst_endpoints.py build/REV/reports` | the ten worst setup and hold endpoints of the final database, both corners, from the ECO stage's reports, as the run records quote them |
| `make REV=final cts-probe` | builds the clock trees of the placed design with other tree builder settings, and `cts-probe-free` with the flow's own free-running branches, and reports the power of their ungated part |
| `make REV=base balance-probe` | runs the first ECO round's clk_reg balance step on the signed-off database and prints the offset before and after, writing nothing |
| `make REV=base check-xprop check-gating check-clocks check-scan` | the project's own checks, each with a `-bad` target that shows it failing |
| `make REV=base check-reset-paths` | the paths from the reset request registers (functional mode) and the reset ports (scan shift) through clear pins to the ports, at both corners of the ECO stage's extraction, with OpenSTA's clear arcs on, which sign-off's timing leaves off; `check-reset-paths-bad` gives csr_awready a 16 ns output delay on the placed database and must fail |
| `make REV=base check-wide-spacing` | the kit's rule Mn.e (0.24 um of space beside a line wider than 0.39 um over a run of more than 1.0 um) on Metal2 to Metal5 of build/REV/final.gds, which the kit's deck in sign-off does not flag at a narrow pad beside a wide strap; pairs wholly inside the kit's cells (the SRAMs' own layout) are counted apart and not judged; `check-wide-spacing-bad` writes a GDS with five such spaces, one of them beside a cell named as the kit's, three at the rule's edges and one inside that cell, and the check must flag exactly the five |
| `make REV=base check-idle-power` | idle against workload standard-cell power on the routed netlist of either revision, every pin annotated from the bench's runs, with the largest instance groups of the idle run (about 8 minutes on the base revision's database, of which about 3 minutes build the bench); `check-idle-power-bad` lets the workload stand for idle, `check-idle-power-bad-trace` leaves clock pins without activity |
| `tb/run_local.sh base` | the twelve bench runs in Verilator, for work between sign-off runs |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |

The flow needs the tools installed on the build machine: `signoff` (the project's sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in $PDK_ROOT with OpenROAD-flow-scripts in $FLOW_HOME for its platform files. Make build/ a link to a folder outside the checkout if you want the databases kept between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/lib/ holds the SRAM, clock-gate and synchronizer wrappers |
| tb/ | the self-checking testbench and a behavioural clock-gate model for local runs |
| model/ | the reference model (Python) and the case generator |
| tests/cases/ | the bench's inputs and expected outputs, generated by the model, and the wide-spacing check's test GDS generator (wide_spacing/) with its expected markers |
| constraints/ | one SDC per mode |
| flow/ | one Tcl script per stage, and the floorplan check |
| designs/, signoff/ | the design files and sign-off configurations of both revisions, with the locked limits |
| doc/ | specification, plan, review table, verification and integration notes |
| abstract/ | the LEF and Liberty views of both revisions, generated by make views and copied by make views-commit |
| runs/ | the table of runs and a record of each run that decided something |
