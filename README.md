# Vistula-PDCCH

Vistula-PDCCH is the LTE eMBMS and 5G broadcast control-region decoder and MCH extractor of a broadcast receiver modem, built as one flat hard block in IHP SG13G2 at 120 MHz with seven SRAMs. It takes soft REGs from the demapper, resolves the CFI from PCFICH, searches the common and UE-specific search spaces with one tail-biting Viterbi decoder (32 add-compare-select units), posts every DCI whose CRC matches a programmed RNTI, decodes PBCH, and parses MCH transport blocks into MTCH and MCCH SDUs on AXI4-Stream. It comes in two revisions with identical pins in one outline: the base revision, and the final revision, which adds SC-PTM reception (G-RNTI table, SC-RNTI and SC-MCCH occasions).

![Routed base revision, run R15](runs/r15_routed_base.png)

## Targets and results

Both revisions were rebuilt from synthesis in run R15 (flow of commit c5975f7, RTL of 5fe5cb6; the stitch step changed after it, so the next build reruns from placement) and signed off on their routed, repaired databases with `signoff run` 1.6d, recorded in runs/signoff.csv and runs/r15_idle_rebuild.rst. Other rows name their run; runs/index.rst lists every run.

| Target | Limit | Base | Final | Run | State |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | R15 | met |
| setup, all modes and corners, extracted | 0 ns, 250 ps uncertainty, 5% derates | +0.211 ns | +0.398 ns | R15 | met |
| hold | 0 ns, 50 ps uncertainty | +0.056 ns | +0.049 ns | R15 | met |
| slew, capacitance, fanout | Liberty's, fanout 8 | no miss | no miss | R15 | met |
| DRC, LVS, routing, antennas | clean | pass | pass | R15 | met |
| static IR drop, worst rail | 3% | 0.069% (0.83 mV) | 0.070% (0.83 mV) | R15 | met |
| equivalence, crossings, gate-level bench | pass | pass | pass | R15 | met |
| outline (locked goal on die area) | one for both, about 3:2 | die 1,836.48 x 1,232.28 um, core 1,816.32 x 1,209.60 um | the same, identical pins (make pin-diff, make check-lef-pins) | R15 | met |
| workload power, sign-off | recorded | 14.63 mW | 14.72 mW | R15 | recorded |
| idle power, standard cells, typical corner | 15% of the workload's | 1.533 mW, 13.1% of 11.677 mW | 1.620 mW, 13.8% of 11.770 mW | R15, make check-idle-power | met |
| flops behind clock gates | 85% | 98.6% | 98.8% | make check-gating, R15 | met |
| search of 44 blind decodes | 30,000 cycles | 16,054 | 16,054 | bench | met |
| cycles per blind decode, 32 units | 650 | 554 | 554 | bench | met |
| utilization by the plan's definition | near 50% / 54% | 48.3% | 54.2% | R15 | met |
| logic cells (plan's count) | about 29,000 / 31,500 | 35,069 | 38,524 | R15 | over the estimate, see doc/plan.rst |
| testbench, coverage | all pass, 90% | pass, 99.5% lines, 98.2% branches | the same | R15 | met |
| mutants, all / control | 26 of 30, 14 of 20 | 30 of 30 (96.7% by the main bench alone), 18 of 20 | the same | R15 | met |
| full scan, shift through every chain (make check-scan) | every flop on a chain | 24 flops on no chain | 25 flops on no chain | R15 | open |
| SRAM clock lead, clk_reg balance (make check-clocks) | 0.7 +/- 0.25 ns, 0.1 ns | lead met; clk_reg 0.194 ns late (slow) | lead met; clk_reg 0.184 ns late (slow) | R15 | open |

The logic-cell figure is the plan's count of mapped cells without buffers and ties; sign-off's `synth_cells` counts every cell of the flattened netlist (36,663 and 40,392) against the locked ceiling of 58,000 and 63,000.

## Status

Closed: both revisions are signed off on the layouts of run R15 (SIGNOFF PASS, with the locked die-area goal and the committed LEF and Liberty views compared by sign-off's rebuilt check). The rebuild cut the free-running clock tree: an eighth root gate and gated register views in the RTL, and a clock tree step of the flow's own (flow/cts_free.tcl) that builds the free-running branches from small buffers and delay cells and moves each root gate's latency padding below the gate. The clock tree probe of the placed final revision fell from 3.484 mW (R12) to 0.574 mW. The estimates are fitted to the extraction (R13) and the flow times with sign-off's Liberty and RC scaling (R14), so the routed design landed within 0.15 ns of its global-route estimate; the first ECO round still changed about 1,150 cells, most of them tie cells for shared-out tie nets and hold buffers, and the later rounds 0 to 21. The hand-off views (`make views`) and doc/integration.rst are built from these databases.

Idle power now meets its limit on both revisions: 1.533 mW (base) and 1.620 mW (final) against workloads of 11.677 and 11.770 mW, from the bench's idle and workload runs on the routed netlists at the typical corner with every pin annotated from the runs (R11 had 38.5% by the same measure).

Open, each in signoff/pending with its figure: The project's clock check finds clk_reg's mean latency 0.194 ns (base) and 0.184 ns (final) behind clk_core's at the slow corner, over its own limit of 0.1 ns, although sign-off's clocks and slack checks pass; the delay cells of the clk_reg branches read slower once routed than their placement estimate. The views check (make check-views-read) fails on the base revision by 2 ps of hold between the integration constraints and the model session (0.196 against 0.194 ns), not yet explained. The scan check finds 24 (base) and 25 (final) flops on no chain: placement's repair sized them to sg13g2_sdfrbpq_2 and the stitch step took only the drive-1 scan flop, so full scan is not met in the R15 layouts; flow/stitch.tcl now stitches every drive, which takes effect at the next rebuild from placement (the floorplan check had flagged the same flops as not sg13g2_sdfrbpq_1 and now counts scan flops of any drive). Release 1.0 from an empty build folder has not been run: `make signoff` has not been timed from an empty folder, and R15 ran stage by stage in a build folder whose stamps were all renewed by the changes.

## Using the repository

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run` with lock, design, bench, coverage and mutants on the base revision and lock, design, bench and coverage on the final one, the flow through placement of the base revision with the floorplan check, and `signoff run --early` on the placed base and the synthesized final revision.

| Command | What it does |
|---|---|
| `make REV=base` | synthesis, floorplan, scan replacement, power grid and placement into build/base/ (REV=final for the final revision) |
| `make REV=base timing` | setup and hold at the slow and fast corners in both modes |
| `make REV=base groute-probe` | global route of the placed design, congestion map and the row-2 gap figures |
| `make REV=base check-floorplan` | the placed design against the floorplan and scan targets |
| `make check-floorplan-bad` | the same check on a copy with one SRAM turned, which must fail |
| `make pin-diff` | compares the pin placements of the two revisions |
| `make REV=base finish` | clock tree, routing, the five ECO rounds and the final database, netlist and GDS |
| `make views` | the hand-off views of both revisions into build/REV/views/ from the finish stage's database: GDS, LEF, Liberty at the slow and fast corners, netlists, SPEF and the SDC of each mode (`REV=final` for one); doc/integration.rst describes them |
| `make views-commit` | copies the built LEF and Liberty views to abstract/, which sign-off compares with new builds |
| `make check-lef-pins`, `make REV=base check-port-budgets check-views-read` | the checks of the views, each with a `-bad` target that shows it failing |
| `make signoff` | both revisions to GDS and their views, `signoff run` on each, the project's own checks and the pin comparisons; takes hours from an empty build folder |
| `make REV=final cts-probe` | builds the clock trees of the placed design with other tree builder settings, and `cts-probe-free` with the flow's own free-running branches, and reports the power of their ungated part |
| `make REV=base check-xprop check-gating check-clocks check-scan` | the project's own checks, each with a `-bad` target that shows it failing |
| `make REV=base check-idle-power` | idle against workload standard-cell power on the routed netlist of either revision, every pin annotated from the bench's runs, with the largest instance groups of the idle run (about 40 minutes); `check-idle-power-bad` lets the workload stand for idle, `check-idle-power-bad-trace` leaves clock pins without activity |
| `tb/run_local.sh base` | the twelve bench runs in Verilator, for work between sign-off runs |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |

The flow needs the tools installed on the build machine: `signoff` (the project's sign-off command), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in $PDK_ROOT with OpenROAD-flow-scripts in $FLOW_HOME for its platform files. Make build/ a link to a folder outside the checkout if you want the databases kept between checkouts.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/lib/ holds the SRAM, clock-gate and synchronizer wrappers |
| tb/ | the self-checking testbench and a behavioural clock-gate model for local runs |
| model/ | the reference model (Python) and the case generator |
| tests/cases/ | the bench's inputs and expected outputs, generated by the model |
| constraints/ | one SDC per mode |
| flow/ | one Tcl script per stage, and the floorplan check |
| designs/, signoff/ | the design files and sign-off configurations of both revisions, with the locked limits |
| doc/ | specification, plan, review table, verification and integration notes |
| abstract/ | the LEF and Liberty views of both revisions, generated by make views and copied by make views-commit |
| runs/ | the table of runs and a record of each run that decided something |
