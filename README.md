# Vistula-PDCCH

Vistula-PDCCH is the LTE eMBMS and 5G broadcast control-region decoder and MCH extractor of a broadcast receiver modem, built as one flat hard block in IHP SG13G2 at 120 MHz with seven SRAMs. It takes soft REGs from the demapper, resolves the CFI from PCFICH, searches the common and UE-specific search spaces with one tail-biting Viterbi decoder (32 add-compare-select units), posts every DCI whose CRC matches a programmed RNTI, decodes PBCH, and parses MCH transport blocks into MTCH and MCCH SDUs on AXI4-Stream. It comes in two revisions with identical pins in one outline: the base revision, and the final revision, which adds SC-PTM reception (G-RNTI table, SC-RNTI and SC-MCCH occasions).

![Routed base revision, run R11](runs/r11_routed_base.png)

## Targets and results

Sign-off figures come from `signoff run` on the routed and repaired databases of both revisions (run R11, flow of commit f735f56 with the bench of af68e32, RTL of d37e6dd), recorded in runs/signoff.csv and runs/signoff_r11.rst. Other rows name their run; runs/index.rst lists every run.

| Target | Limit | Base | Final | Run | State |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | R11 | met |
| setup, all modes and corners, extracted | 0 ns, 250 ps uncertainty, 5% derates | +0.421 ns | +0.398 ns | R11 | met |
| hold | 0 ns, 50 ps uncertainty | +0.081 ns | +0.086 ns | R11 | met |
| slew, capacitance, fanout | Liberty's, fanout 8 | no miss | no miss | R11 | met |
| DRC, LVS, routing, antennas | clean | pass | pass | R11 | met |
| static IR drop, equivalence, crossings, gate-level bench | pass | pass | pass | R11 | met |
| workload power | recorded | 18.37 mW | 18.19 mW | R11 | recorded |
| idle power, final netlist | 15% of the workload's standard-cell power | not judged | 35.8% (5.886 against 16.444 mW) | R11 | open |
| search of 44 blind decodes | 30,000 cycles | 16,054 | 16,054 | bench | met |
| cycles per blind decode, 32 units | 650 | 554 | 554 | bench | met |
| utilization by the plan's definition | near 50% / 54% | 48.2% | 54.1% | R08, R09 | met |
| outline | about 3:2, one for both | core 1,816.32 x 1,209.60 um, die 1,836.48 x 1,232.28 um | the same, same pins | R08, R09 | fixed |
| logic cells | about 29,000 / 31,500 | 34,835 | 38,311 | R05 / R04 | 20% over, see runs/r01_acs_sizing.rst |
| testbench, twelve runs, and coverage | all pass, 90% | pass, 99.5% lines, 98.2% branches | pass, 99.5% lines, 98.2% branches | R11 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | R11 | met |
| flops behind clock gates | 85% | 98.0% | 98.2% | make check-gating | met |
| no unknown control output after reset | none | none | none | make check-xprop | met |

## Status

The base revision's RTL is frozen at commit 427ddd6; the one change since, the registered PCFICH c_init (d37e6dd), has its reason in doc/plan.rst.

Closed: both revisions are signed off (SIGNOFF PASS on their routed databases, run R11). They are routed in one outline with identical pins, each with a GDS and a full sign-off report in both modes. The specification, the review table, the reference model and its cases, the RTL of both revisions, the testbench (now with partial register write strobes), coverage and mutants pass. `make signoff` has run as one command on a clean checkout, twice (runs/signoff_r11.rst). Its last run passed every sign-off run and project check but the idle-power one, with every stage kept by its content stamp since run R11.

Open, each in signoff/pending with its figure: the idle run's standard-cell power is 35.8% of the workload's against a limit of 15%. Nearly all of it is the ungated clock tree, whose latency-balancing delay buffers and register tree are sg13g2_buf_16 cells toggling on every edge; runs/r12_idle_clock.rst gives the analysis and the probes of other tree settings, none of which reaches the limit by the choice of buffers alone. The locked planned cell counts are twice the specification's. Both make signoff runs reused the build folder of run R11, whose stages their content stamps kept, so make signoff has not been timed from an empty build folder.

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
| `make REV=final cts-probe` | builds the clock trees of the placed design with other tree builder settings and reports the power of their ungated part |
| `make REV=base check-xprop check-gating check-clocks check-scan` | the project's own checks, each with a `-bad` target that shows it failing |
| `make REV=final check-idle-power` | idle against workload standard-cell power on the routed netlist, with the largest instance groups of the idle run (about 25 minutes); `check-idle-power-bad` lets the workload stand for idle |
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
