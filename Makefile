# Vistula-PDCCH implementation flow

REV ?= base
# Each revision reads its own design file, also in a sub-make that another revision started
DESIGN_JSON := designs/vistula_$(REV).json
BUILD ?= build/$(REV)
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS := 5

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export BUILD_DIR := $(BUILD)
export DESIGN_JSON

RUN_OPENROAD := $(OPENROAD) -exit -no_init -threads $(THREADS)
RTL_FILES = $(shell echo 'package require json; set f [open $(DESIGN_JSON)]; puts [join [dict get [json::json2dict [read $$f]] files]]' | tclsh 2>/dev/null)

# Run a stage unless the content of its inputs is unchanged since its last good run
# $(1) stage name, $(2) input files, $(3) command
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(BUILD)/stamps/$(1) ] && [ "$$(cat $(BUILD)/stamps/$(1))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, kept $(BUILD)"; \
	else \
	    echo "$(1): running, log in $(BUILD)/logs/$(1).log"; \
	    rm -f $(BUILD)/stamps/$(1); \
	    ( $(3) ) 2>&1 | tee $(BUILD)/logs/$(1).log && echo $$hash > $(BUILD)/stamps/$(1); \
	fi
endef

.PHONY: synth floorplan scan pdn place cts route eco finish timing groute-probe balance-probe check-floorplan check-floorplan-bad check-floorplan-spares-bad pin-diff early ci-flow clean

synth:
	$(call stage,synth,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/setup.tcl flow/floorplan.tcl flow/macro_plan.tcl flow/pins.tcl $(BUILD)/synth.v,$(RUN_OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call stage,scan,flow/setup.tcl flow/scan.tcl $(BUILD)/2_floorplan.odb,$(RUN_OPENROAD) flow/scan.tcl)

pdn: scan
	$(call stage,pdn,flow/setup.tcl flow/pdn.tcl $(BUILD)/2_scan.odb,$(RUN_OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/setup.tcl flow/rc.tcl flow/place.tcl flow/ties.tcl $(wildcard flow/stitch.tcl) flow/spares.tcl flow/regions.tcl constraints/func.sdc $(BUILD)/3_pdn.odb,$(RUN_OPENROAD) flow/place.tcl)

# Report clocks and timing of a built tree in each mode and corner, one session each
STAGE_REPORTS = for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(RUN_OPENROAD) flow/report_stage.tcl || exit 1; \
	done; done

cts: place
	$(call stage,cts,flow/setup.tcl flow/rc.tcl flow/cts.tcl flow/cts_free.tcl flow/clock_split.tcl flow/clock_balance.tcl constraints/func.sdc $(BUILD)/4_place.odb,$(RUN_OPENROAD) flow/cts.tcl)
	$(call stage,cts-report,flow/setup.tcl flow/rc.tcl flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/5_cts.odb,\
	    export STAGE=cts; $(STAGE_REPORTS); cat $(BUILD)/reports/cts_*_summary.rpt)

route: cts
	$(call stage,route,flow/setup.tcl flow/rc.tcl flow/route.tcl flow/extract.tcl constraints/func.sdc $(BUILD)/5_cts.odb,$(RUN_OPENROAD) flow/route.tcl)
	$(call stage,route-report,flow/setup.tcl flow/rc.tcl flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/6_route.odb $(BUILD)/6_route_slow.spef $(BUILD)/6_route_fast.spef,\
	    export STAGE=route; $(STAGE_REPORTS); cat $(BUILD)/reports/route_*_summary.rpt)

# Repair the routed design at the sign-off corners and route the changes again, in five rounds
# The third round strengthens the drivers of every net that the extraction shows over a limit before
# any other repair, and aims setup at a margin that covers the estimates of the touched nets. The
# fourth does the same in the shift mode, and the fifth mends only the last slew and capacitance
# misses and strengthens the core reset's paths through clear pins to the ports, hanging the
# registers at the ports on a branch of their own from the top of the reset tree.
# Clock pins over this slew at the typical corner get a buffer in the last ECO round (sign-off's
# limit is 0.150 ns)
CLOCK_SLEW := CLOCK_SLEW_TARGET=0.130

eco: route
	$(call stage,eco,flow/setup.tcl flow/rc.tcl flow/eco_prepare.tcl flow/extract.tcl flow/eco.tcl flow/ties.tcl flow/eco_common.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl constraints/func.sdc $(BUILD)/6_route.odb,\
	    $(RUN_OPENROAD) flow/eco_prepare.tcl && ECO_IN=6_eco_start ECO_OUT=6_eco1 ECO_BALANCE=1 $(RUN_OPENROAD) flow/eco.tcl)
	$(call stage,eco2,flow/setup.tcl flow/rc.tcl flow/extract.tcl flow/eco.tcl flow/ties.tcl flow/eco_common.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl constraints/func.sdc $(BUILD)/6_eco1.odb,\
	    ECO_IN=6_eco1 ECO_OUT=6_eco2 $(RUN_OPENROAD) flow/eco.tcl)
	$(call stage,eco3,flow/setup.tcl flow/rc.tcl flow/extract.tcl flow/eco.tcl flow/ties.tcl flow/eco_common.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl constraints/func.sdc $(BUILD)/6_eco2.odb,\
	    ECO_IN=6_eco2 ECO_OUT=6_eco3 ECO_NAME=eco3 ECO_DRIVERS_FIRST=1 ECO_SETUP_MARGIN=0.3 $(RUN_OPENROAD) flow/eco.tcl)
	$(call stage,eco4,flow/setup.tcl flow/rc.tcl flow/extract.tcl flow/eco.tcl flow/ties.tcl flow/eco_common.tcl flow/eco_route.tcl flow/clock_split.tcl flow/clock_balance.tcl constraints/shift.sdc $(BUILD)/6_eco3.odb,\
	    ECO_IN=6_eco3 ECO_OUT=6_eco4 ECO_NAME=eco4 ECO_MODE=shift ECO_DRIVERS_FIRST=1 ECO_SETUP_MARGIN=0.3 $(RUN_OPENROAD) flow/eco.tcl)
	$(call stage,eco5,flow/setup.tcl flow/rc.tcl flow/extract.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_pins.tcl flow/eco_annotate.tcl flow/eco_reset_paths.tcl flow/clock_slew.tcl constraints/func.sdc $(BUILD)/6_eco4.odb,\
	    $(CLOCK_SLEW) CLOCK_SLEW_DB=6_eco4 $(RUN_OPENROAD) flow/clock_slew.tcl && \
	    ECO_IN=6_eco4 ECO_OUT=6_eco $(RUN_OPENROAD) flow/eco_pins.tcl && \
	    $(CLOCK_SLEW) CLOCK_SLEW_DB=6_eco $(RUN_OPENROAD) flow/clock_slew.tcl)
	$(call stage,eco-report,flow/setup.tcl flow/rc.tcl flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/6_eco.odb $(BUILD)/6_eco_slow.spef $(BUILD)/6_eco_fast.spef,\
	    export STAGE=eco; $(STAGE_REPORTS); cat $(BUILD)/reports/eco_*_summary.rpt)

finish: eco
	$(call stage,finish,flow/setup.tcl flow/finish.tcl flow/stream.py constraints/func.sdc constraints/shift.sdc $(BUILD)/6_eco.odb,\
	    $(RUN_OPENROAD) flow/finish.tcl)

timing: place
	$(call stage,timing,flow/setup.tcl flow/rc.tcl flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/4_place.odb,\
	    for mode in func shift; do for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner $(RUN_OPENROAD) flow/report_timing.tcl || exit 1; \
	    done; done; cat $(BUILD)/reports/timing_summary_*.rpt > $(BUILD)/reports/timing_summary.rpt; \
	    cat $(BUILD)/reports/timing_summary.rpt)

groute-probe: place
	$(call stage,groute-probe,flow/setup.tcl flow/rc.tcl flow/groute_probe.tcl $(BUILD)/4_place.odb,\
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -threads $(THREADS) flow/groute_probe.tcl)

# Probe clock tree settings on the placed design, one session each (flow/cts_probe.tcl)
# "flow" is the tree builder's arguments in flow/cts.tcl; the others replace them.
CTS_PROBE_COMMON := -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
	-distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none -repair_clock_nets
CTS_PROBE_flow := flow
CTS_PROBE_buf4 := $(CTS_PROBE_COMMON) -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_4
CTS_PROBE_buf2root := $(CTS_PROBE_COMMON) -root_buf sg13g2_buf_2 -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8
CTS_PROBE_unbalanced := $(CTS_PROBE_buf2root) -no_insertion_delay
CTS_PROBE_dlyroot := $(CTS_PROBE_COMMON) -root_buf sg13g2_dlygate4sd3_1
CTS_PROBE_ungatedroot := flow
CTS_PREPARE_ungatedroot := flow/cts_probe_ungated_root.tcl
CTS_PROBE_free := flow
CTS_FREE_free := 1
CTS_PROBES := flow buf4 buf2root unbalanced dlyroot ungatedroot free

.PHONY: cts-probe $(addprefix cts-probe-,$(CTS_PROBES))
cts-probe: $(addprefix cts-probe-,$(CTS_PROBES))
$(addprefix cts-probe-,$(CTS_PROBES)): cts-probe-%: place
	@mkdir -p $(BUILD)/logs
	CTS_PROBE_NAME=$* CTS_PROBE_ARGS='$(CTS_PROBE_$*)' CTS_PROBE_PREPARE='$(CTS_PREPARE_$*)' CTS_PROBE_FREE='$(CTS_FREE_$*)' $(RUN_OPENROAD) flow/cts_probe.tcl > $(BUILD)/logs/cts-probe-$*.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/cts-probe-$*.log; exit 1; }
	@cat $(BUILD)/reports/cts_probe_$*.rpt

# Run the first ECO round's clk_reg balance step on the signed-off database, writing nothing
balance-probe:
	@mkdir -p $(BUILD)/logs
	$(RUN_OPENROAD) flow/balance_probe.tcl 2>&1 | tee $(BUILD)/logs/balance-probe.log | grep -E '^(probe|balance):'

# The check always runs, as it judges the placed database afresh
check-floorplan: place
	@mkdir -p $(BUILD)/logs
	REV=$(REV) ODB=$(BUILD)/4_place.odb $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check-floorplan.log

# Show the check failing on a copy of the placed database with u_rb1 turned to MX
check-floorplan-bad: place
	@mkdir -p $(BUILD)/bad
	ODB=$(BUILD)/4_place.odb BAD_ODB=$(BUILD)/bad/4_place_turned.odb $(RUN_OPENROAD) flow/turn_macro.tcl
	@if REV=$(REV) ODB=$(BUILD)/bad/4_place_turned.odb SCAN_ODB=$(BUILD)/2_scan.odb $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/bad/check-floorplan.log; then \
	    echo "check-floorplan-bad: the check passed a turned macro"; exit 1; \
	elif grep -q "^FAIL  macro u_rb1 orientation" $(BUILD)/bad/check-floorplan.log; then \
	    echo "check-floorplan-bad: the check failed on the turned macro, as it must"; \
	else \
	    echo "check-floorplan-bad: the check failed, but not on the turned macro"; exit 1; \
	fi

# List every spare cell with its master and place, from the latest database unless ODB is given
SPARE_ODB = $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/6_eco.odb $(BUILD)/6_route.odb $(BUILD)/5_cts.odb $(BUILD)/4_place.odb))
.PHONY: list-spares
list-spares:
	@mkdir -p $(BUILD)/reports
	ODB=$(or $(ODB),$(SPARE_ODB)) SPARE_LIST=$(BUILD)/reports/spares.txt $(RUN_OPENROAD) flow/list_spares.tcl 2>&1 | grep -E '^list-spares:'

# Count decap and plain fill by region, from the latest routed database unless ODB is given
DECAP_ODB = $(firstword $(wildcard $(BUILD)/final.odb $(BUILD)/6_eco.odb $(BUILD)/6_route.odb))
.PHONY: report-decap
report-decap:
	@mkdir -p $(BUILD)/reports
	ODB=$(or $(ODB),$(DECAP_ODB)) $(RUN_OPENROAD) flow/report_decap.tcl 2>&1 | tee $(BUILD)/reports/decap.rpt | grep -E '^(report-decap|FAIL)'

# Show the check failing on a copy of the placed database without the spares of the ACS strip
check-floorplan-spares-bad: place
	@mkdir -p $(BUILD)/bad
	ODB=$(BUILD)/4_place.odb BAD_ODB=$(BUILD)/bad/4_place_no_spares.odb REGION="ACS strip" $(RUN_OPENROAD) flow/remove_spares.tcl
	@if REV=$(REV) ODB=$(BUILD)/bad/4_place_no_spares.odb SCAN_ODB=$(BUILD)/2_scan.odb $(RUN_OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/bad/check-floorplan-spares.log; then \
	    echo "check-floorplan-spares-bad: the check passed without the spares of the ACS strip"; exit 1; \
	elif grep -q "^FAIL  spare reach" $(BUILD)/bad/check-floorplan-spares.log && \
	        [ $$(grep -c "^FAIL" $(BUILD)/bad/check-floorplan-spares.log) -eq $$(grep -c "^FAIL  spare reach" $(BUILD)/bad/check-floorplan-spares.log) ]; then \
	    echo "check-floorplan-spares-bad: the check failed on the reach of the spares, as it must"; \
	else \
	    echo "check-floorplan-spares-bad: the check failed, but not on the reach of the spares"; exit 1; \
	fi

# Compare the pin placement of both revisions, which must be identical
pin-diff:
	diff build/base/reports/pins.txt build/final/reports/pins.txt && echo "pin-diff: base and final pins are identical"

early: place
	signoff run signoff/vistula_$(REV).toml --early $(BUILD)/4_place.odb

ci-flow:
	$(MAKE) REV=base place check-floorplan

clean:
	rm -rf $(BUILD)

# Continuous integration: the functional checks of both revisions, the base
# revision through global placement with the floorplan check, and signoff's
# early check of each revision's constraints
SIGNOFF_CI := build/signoff_ci

.PHONY: ci
ci:
	signoff run signoff/vistula_base.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/base
	signoff run signoff/vistula_final.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)/final
	$(MAKE) REV=base place check-floorplan check-reset-paths-bad
	$(MAKE) check-wide-spacing-bad
	signoff run signoff/vistula_base.toml --early build/base/4_place.odb
	$(MAKE) REV=final synth
	signoff run signoff/vistula_final.toml --early build/final/synth.v

# Project checks
# Each -bad target shows its check failing on a broken copy in build/checks.
CHECKS := build/checks/$(REV)

.PHONY: check-xprop check-xprop-bad check-gating check-gating-bad check-scan check-scan-bad check-idle-power check-idle-power-bad check-idle-power-bad-trace check-clocks check-clocks-bad check-bench-bad check-wide-spacing check-wide-spacing-bad

check-xprop:
	tclsh checks/xprop.tcl $(DESIGN_JSON) $(CHECKS)/xprop

# Remove the reset of the DCI queue count, behind dci_valid
check-xprop-bad:
	rm -rf $(CHECKS)/xprop_bad
	mkdir -p $(CHECKS)/xprop_bad
	cp -r rtl $(CHECKS)/xprop_bad/rtl
	sed -i "/^ *count *<= 2'd0;/d" $(CHECKS)/xprop_bad/rtl/dci_output.v
	@if cmp -s rtl/dci_output.v $(CHECKS)/xprop_bad/rtl/dci_output.v; then \
	    echo "check-xprop-bad: the reset of count was not found in rtl/dci_output.v"; exit 1; \
	fi
	@if tclsh checks/xprop.tcl $(DESIGN_JSON) $(CHECKS)/xprop_bad $(CHECKS)/xprop_bad 2>&1 | tee $(CHECKS)/xprop_bad/check.log; then \
	    echo "check-xprop-bad: the check passed an unreset dci_valid"; exit 1; \
	elif grep -q "^xprop: dci_valid is x" $(CHECKS)/xprop_bad/check.log; then \
	    echo "check-xprop-bad: the check failed on dci_valid, as it must"; \
	else \
	    echo "check-xprop-bad: the check failed, but not on dci_valid"; exit 1; \
	fi

check-gating: synth
	@mkdir -p $(CHECKS)
	NETLIST=$(BUILD)/synth.v $(RUN_OPENROAD) checks/gating.tcl 2>&1 | tee $(CHECKS)/gating.log

# Replace the fine clock gates of the synthesized netlist by wires
check-gating-bad: synth
	@mkdir -p $(CHECKS)/gating_bad
	NETLIST=$(BUILD)/synth.v UNGATED_NETLIST=$(CHECKS)/gating_bad/synth_ungated.v $(RUN_OPENROAD) checks/ungate.tcl
	@if NETLIST=$(CHECKS)/gating_bad/synth_ungated.v $(RUN_OPENROAD) checks/gating.tcl 2>&1 | tee $(CHECKS)/gating_bad/check.log; then \
	    echo "check-gating-bad: the check passed a netlist without fine gates"; exit 1; \
	elif grep -q "^gating: FAIL .* under 85%" $(CHECKS)/gating_bad/check.log; then \
	    echo "check-gating-bad: the check failed on the gated share, as it must"; \
	else \
	    echo "check-gating-bad: the check failed, but not on the gated share"; exit 1; \
	fi

check-idle-power: finish
	tclsh checks/idle_power.tcl $(DESIGN_JSON) $(BUILD) $(CHECKS)/idle_power

# Let the workload run stand for the idle run, which gives a share of 100%
check-idle-power-bad: finish
	@if tclsh checks/idle_power.tcl $(DESIGN_JSON) $(BUILD) $(CHECKS)/idle_power_bad workload 2>&1 | tee $(CHECKS)/idle_power_bad.log; then \
	    echo "check-idle-power-bad: the check passed the workload as idle"; exit 1; \
	elif grep -q "^idle_power: FAIL idle .* against workload" $(CHECKS)/idle_power_bad.log; then \
	    echo "check-idle-power-bad: the check failed on the share, as it must"; \
	else \
	    echo "check-idle-power-bad: the check failed, but not on the share"; exit 1; \
	fi

# Trace the bench without the netlist's underscore names, which leaves clock pins without activity
check-idle-power-bad-trace: finish
	@if IDLE_POWER_TRACE=plain tclsh checks/idle_power.tcl $(DESIGN_JSON) $(BUILD) $(CHECKS)/idle_power_trace 2>&1 | tee $(CHECKS)/idle_power_trace.log; then \
	    echo "check-idle-power-bad-trace: the check passed without activity on every clock pin"; exit 1; \
	elif grep -q "^idle_power: FAIL .* clock pins of the idle run have no activity" $(CHECKS)/idle_power_trace.log; then \
	    echo "check-idle-power-bad-trace: the check failed on the unannotated clock pins, as it must"; \
	else \
	    echo "check-idle-power-bad-trace: the check failed, but not on the annotation"; exit 1; \
	fi

check-clocks: finish
	tclsh checks/clocks.tcl $(BUILD)/reports eco

# Hang u_rb0's clock on the clk_core port net, past its branch, and report on placement estimates
check-clocks-bad: finish
	rm -rf $(CHECKS)/clocks_bad
	mkdir -p $(CHECKS)/clocks_bad
	ODB=$(BUILD)/final.odb BAD_ODB=$(CHECKS)/clocks_bad/moved.odb $(RUN_OPENROAD) checks/move_sram_clock.tcl
	for corner in slow fast; do \
	    BUILD_DIR=$(CHECKS)/clocks_bad ODB=$(CHECKS)/clocks_bad/moved.odb STAGE=cts MODE=func CORNER=$$corner \
	        $(RUN_OPENROAD) flow/report_stage.tcl > $(CHECKS)/clocks_bad/report_$$corner.log 2>&1 || exit 1; \
	done
	@if tclsh checks/clocks.tcl $(CHECKS)/clocks_bad/reports cts 2>&1 | tee $(CHECKS)/clocks_bad/check.log; then \
	    echo "check-clocks-bad: the check passed an SRAM clock on the port net"; exit 1; \
	elif grep -q "^clocks: FAIL slow: u_rb0" $(CHECKS)/clocks_bad/check.log; then \
	    echo "check-clocks-bad: the check failed on u_rb0, as it must"; \
	else \
	    echo "check-clocks-bad: the check failed, but not on u_rb0"; exit 1; \
	fi

# Stick the vd_cmd_valid term of the Viterbi gate's enable at 1, then force the
# core's C-RNTI to its old value from just before the strobe that follows the
# base irq run's partial writes
check-bench-bad:
	rm -rf $(CHECKS)/gate_bad $(CHECKS)/merge_bad
	for copy in gate_bad merge_bad; do \
	    mkdir -p $(CHECKS)/$$copy && cp -r designs rtl tb tests signoff $(CHECKS)/$$copy/ || exit 1; \
	done
	sed -i 's/\(enable_viterbi <= viterbi_busy | accept_busy | \)vd_cmd_valid;/\11'"'"'b1;/' $(CHECKS)/gate_bad/rtl/clock_reset.v
	sed -i 's/^endmodule/    initial begin\n        wait (cycle >= 185000);\n        force dut.cfg_c_rnti = 16'"'"'h0ABC;\n    end\nendmodule/' \
	    $(CHECKS)/merge_bad/tb/vistula_tb.sv
	@if cmp -s rtl/clock_reset.v $(CHECKS)/gate_bad/rtl/clock_reset.v; then \
	    echo "check-bench-bad: the Viterbi gate's enable was not found in rtl/clock_reset.v"; exit 1; \
	fi
	@if $(CHECKS)/gate_bad/tb/run_local.sh base idle 2>&1 | tee $(CHECKS)/gate_bad/check.log; then \
	    echo "check-bench-bad: the bench passed a Viterbi gate that never closes"; exit 1; \
	elif grep -q "vistula_gate_tb:idle .*FAIL .*root gate viterbi: enable_viterbi is 1" $(CHECKS)/gate_bad/check.log; then \
	    echo "check-bench-bad: the gate bench failed on the Viterbi gate, as it must"; \
	else \
	    echo "check-bench-bad: the bench failed, but not on the Viterbi gate"; exit 1; \
	fi
	@if $(CHECKS)/merge_bad/tb/run_local.sh base irq 2>&1 | tee $(CHECKS)/merge_bad/check.log; then \
	    echo "check-bench-bad: the bench passed a core that kept the old C-RNTI"; exit 1; \
	elif grep -q "^irq .*FAIL .*expected 10a4e1a4800034bc" $(CHECKS)/merge_bad/check.log; then \
	    echo "check-bench-bad: the irq run failed on the DCI of the merged C-RNTI, as it must"; \
	else \
	    echo "check-bench-bad: the irq run failed, but not on the DCI of the merged C-RNTI"; exit 1; \
	fi

check-scan: finish
	tclsh checks/scan_shift.tcl $(BUILD)/final.odb $(CHECKS)/scan

# Wide-line spacing (the kit's rule Mn.e) on Metal2 to Metal5 of the signed-off GDS
check-wide-spacing: finish
	klayout -b -r checks/wide_spacing.py -rd gds=$(BUILD)/final.gds -rd top=vistula_pdcch -rd out=$(CHECKS)/wide_spacing

# A written GDS with spaces at and around the rule's edges; the check must flag exactly the listed five
check-wide-spacing-bad:
	rm -rf build/checks/wide_spacing_bad
	mkdir -p build/checks/wide_spacing_bad
	klayout -b -r tests/cases/wide_spacing/plant.py -rd gds=build/checks/wide_spacing_bad/case.gds
	@if klayout -b -r checks/wide_spacing.py -rd gds=build/checks/wide_spacing_bad/case.gds -rd top=wide_spacing_case \
	        -rd out=build/checks/wide_spacing_bad -rd layers=Metal2,Metal5 2>&1 | tee build/checks/wide_spacing_bad/check.log; then \
	    echo "check-wide-spacing-bad: the check passed spaces of 0.23 um beside wide lines"; exit 1; \
	elif diff tests/cases/wide_spacing/expected.txt build/checks/wide_spacing_bad/wide_spacing.txt; then \
	    echo "check-wide-spacing-bad: the check failed on the five planted places and no other, as it must"; \
	else \
	    echo "check-wide-spacing-bad: the check failed, but its markers are not the five planted places"; exit 1; \
	fi

# Rewire one SCD pin of chain 3 past its neighbour, one flop short
check-scan-bad: place
	rm -rf $(CHECKS)/scan_bad
	mkdir -p $(CHECKS)/scan_bad
	ODB=$(BUILD)/4_place.odb CHAINS=$(CHECKS)/scan_bad/chains_intact.txt NETLIST=$(CHECKS)/scan_bad/netlist_intact.v \
	    $(RUN_OPENROAD) checks/scan_chains.tcl
	ODB=$(BUILD)/4_place.odb CHAINS=$(CHECKS)/scan_bad/chains_intact.txt BROKEN_NETLIST=$(CHECKS)/scan_bad/netlist_broken.v \
	    $(RUN_OPENROAD) checks/break_chain.tcl
	@if tclsh checks/scan_shift.tcl $(BUILD)/4_place.odb $(CHECKS)/scan_bad $(CHECKS)/scan_bad/netlist_broken.v 2>&1 | tee $(CHECKS)/scan_bad/check.log; then \
	    echo "check-scan-bad: the check passed a broken chain"; exit 1; \
	elif grep -q "^scan_shift: chain 3 FAIL" $(CHECKS)/scan_bad/check.log; then \
	    echo "check-scan-bad: the check failed on chain 3, as it must"; \
	else \
	    echo "check-scan-bad: the check failed, but not on chain 3"; exit 1; \
	fi

# Sign-off of both revisions from a clean checkout
# Each revision runs in two lanes. Its flow, views and sign-off run follow one another, and its
# project checks take turns through a lock, each starting once the stage that it reads is built.
# A failed part stops only the parts that need its output. Every part writes its log to
# build/signoff/logs and its start, end and result to build/signoff/times.txt.
REVISIONS := base final
SIGNOFF_DIR := build/signoff
SIGNOFF_TIMES := $(SIGNOFF_DIR)/times.txt

# Pin the sign-off command at 3 jobs so that both revisions fit in the machine's 15 cores
# A flow stage uses 5 threads and a check 4, so both revisions together take 2 x (5 + 4) = 18
# while the flows run beside the early checks, which read one netlist or database on one thread
# for most of their time, and 2 x (3 + 4) = 14 from the sign-off runs on. Memory sets no
# limit: a flow stage took up to 3.2 GB and a compile job of the idle check's bench build 1.6 GB,
# and the machine stayed under 13 of its 48 GB with two flows and a bench build among its jobs.
SIGNOFF_JOBS := 3

# Project checks of each revision
# A check runs after the flow part named here (synth, place, finish or views), or after the
# views if none is named. check-xprop reads only the RTL.
SIGNOFF_CHECKS := check-xprop check-gating check-floorplan check-clocks check-scan check-reset-paths check-wide-spacing report-decap list-spares check-idle-power check-port-budgets check-views-read
SIGNOFF_AFTER_check-xprop := none
SIGNOFF_AFTER_check-gating := synth
SIGNOFF_AFTER_check-floorplan := place
SIGNOFF_AFTER_check-clocks := finish
SIGNOFF_AFTER_check-scan := finish
SIGNOFF_AFTER_check-reset-paths := finish
SIGNOFF_AFTER_check-wide-spacing := finish
SIGNOFF_AFTER_check-idle-power := finish
SIGNOFF_AFTER_report-decap := finish
SIGNOFF_AFTER_list-spares := finish
signoff_after = $(or $(SIGNOFF_AFTER_$(1)),views)

SIGNOFF_STEPS := synth place finish views run
SIGNOFF_PARTS := $(foreach rev,$(REVISIONS),$(addprefix $(rev).,$(SIGNOFF_STEPS) $(SIGNOFF_CHECKS))) pin-diff check-lef-pins

# Run one part, logging its output and recording its start, end and result
# $(1) part name, $(2) command, $(3) lock file of the lane, if the part shares one
define signoff_part
	@mkdir -p $(SIGNOFF_DIR)/logs
	@$(if $(3),exec 9> $(3) && flock 9 || exit 1;) \
	start=$$(date +%s); log=$(SIGNOFF_DIR)/logs/$(1).log; \
	echo "signoff: $(1) started $$(date -u -d @$$start +%T), log in $$log"; \
	( $(2) ) 9>&- > $$log 2>&1; status=$$?; \
	end=$$(date +%s); result=pass; [ $$status -eq 0 ] || result=FAIL; \
	echo "$(1) $$(date -u -d @$$start +%FT%T) $$(date -u -d @$$end +%FT%T) $$((end - start)) $$result" >> $(SIGNOFF_TIMES); \
	echo "signoff: $(1) $$result after $$(( (end - start + 30) / 60 )) min: $$(tail -n 1 $$log)"; \
	[ $$status -eq 0 ] || tail -n 20 $$log | sed 's/^/    /'; \
	exit $$status
endef

.PHONY: signoff signoff-times signoff-pin-diff signoff-check-lef-pins
signoff:
	@rm -rf $(SIGNOFF_DIR)/logs $(SIGNOFF_DIR)/*.lock $(SIGNOFF_TIMES)
	@mkdir -p $(SIGNOFF_DIR)/logs
	@start=$$(date +%s); status=0; \
	echo "signoff: started $$(date -u -d @$$start '+%F %T') UTC"; \
	$(MAKE) --no-print-directory -k -j$(words $(SIGNOFF_PARTS)) $(addprefix signoff-,$(REVISIONS)) || status=1; \
	$(MAKE) --no-print-directory signoff-pin-diff || status=1; \
	$(MAKE) --no-print-directory signoff-check-lef-pins || status=1; \
	end=$$(date +%s); \
	echo "signoff $$(date -u -d @$$start +%FT%T) $$(date -u -d @$$end +%FT%T) $$((end - start)) $$([ $$status -eq 0 ] && echo pass || echo FAIL)" >> $(SIGNOFF_TIMES); \
	$(MAKE) --no-print-directory signoff-times || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a part failed or did not run, see above"; fi; exit $$status

# Each revision's lanes; make -j with one slot per part starts every part once its inputs exist
$(addprefix signoff-,$(REVISIONS)): signoff-%: signoff-run-% signoff-checks-%

$(addprefix signoff-synth-,$(REVISIONS)): signoff-synth-%:
	$(call signoff_part,$*.synth,$(MAKE) -j1 REV=$* synth)

$(addprefix signoff-place-,$(REVISIONS)): signoff-place-%: signoff-synth-%
	$(call signoff_part,$*.place,$(MAKE) -j1 REV=$* place)

$(addprefix signoff-finish-,$(REVISIONS)): signoff-finish-%: signoff-place-%
	$(call signoff_part,$*.finish,$(MAKE) -j1 REV=$* finish)

# Sign-off compares the committed LEF and Liberty views with the ones built here
$(addprefix signoff-views-,$(REVISIONS)): signoff-views-%: signoff-finish-%
	$(call signoff_part,$*.views,$(MAKE) -j1 REV=$* views-revision)

# Keep the sign-off command away from make's job server, so that it uses its own jobs only
$(addprefix signoff-run-,$(REVISIONS)): signoff-run-%: signoff-views-%
	$(call signoff_part,$*.run,env -u MAKEFLAGS -u MFLAGS signoff run signoff/vistula_$*.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/vistula_$*)

# One target for each check of each revision, signoff-REV-CHECK
define signoff_check
signoff-checks-$(1): signoff-$(1)-$(2)
signoff-$(1)-$(2): $(if $(filter-out none,$(call signoff_after,$(2))),signoff-$(call signoff_after,$(2))-$(1))
	$$(call signoff_part,$(1).$(2),$$(MAKE) -j1 REV=$(1) $(2),$(SIGNOFF_DIR)/$(1).checks.lock)
endef
$(foreach rev,$(REVISIONS),$(foreach check,$(SIGNOFF_CHECKS),$(eval $(call signoff_check,$(rev),$(check)))))

.PHONY: $(foreach rev,$(REVISIONS),signoff-$(rev) signoff-checks-$(rev) $(addprefix signoff-$(rev)-,$(SIGNOFF_CHECKS)) \
	$(foreach step,$(SIGNOFF_STEPS),signoff-$(step)-$(rev)))

signoff-pin-diff:
	$(call signoff_part,pin-diff,$(MAKE) -j1 pin-diff)

signoff-check-lef-pins:
	$(call signoff_part,check-lef-pins,$(MAKE) -j1 check-lef-pins)

# Print every part's times, sorted by start, and fail on a part that failed or did not run
signoff-times:
	@echo "signoff: parts (UTC start and end, minutes, result), from $(SIGNOFF_TIMES)"
	@grep -v '^signoff ' $(SIGNOFF_TIMES) | sort -k2 | awk '{printf "  %-28s %s  %s  %6.1f  %s\n", $$1, $$2, $$3, $$4 / 60, $$5}'
	@grep '^signoff ' $(SIGNOFF_TIMES) | awk '{printf "signoff: make signoff ran from %s to %s, %d h %02d min\n", $$2, $$3, $$4 / 3600, $$4 % 3600 / 60}'
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    grep -q "^$$part " $(SIGNOFF_TIMES) || { printf "  %-28s not run\n" $$part; status=1; }; \
	done; \
	if grep -q ' FAIL$$' $(SIGNOFF_TIMES); then status=1; fi; exit $$status

# Hand-off views
# make views builds both revisions unless REV is given on the command line. The finish stage is
# made first only where its database is missing, so that a build folder that holds the signed-off
# databases without their earlier stages still gives views.
VIEW_REVISIONS := $(if $(filter command line,$(origin REV)),$(REV),$(REVISIONS))
VIEWS := $(BUILD)/views
SRAM_MASTERS = $(shell echo 'package require json; set f [open $(DESIGN_JSON)]; puts [join [dict get [json::json2dict [read $$f]] macros]]' | tclsh 2>/dev/null)
SRAM_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)

# Build one view group, logging it and recording its time
# $(1) group name, $(2) command
define view_step
	@start=$$(date +%s); echo "views: $(REV) $(1), log in $(VIEWS)/logs/$(1).log"; \
	( $(2) ) > $(VIEWS)/logs/$(1).log 2>&1 || { tail -n 20 $(VIEWS)/logs/$(1).log; echo "views: $(REV) $(1) failed"; exit 1; }; \
	grep '^views:' $(VIEWS)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS)/build_times.txt
endef

.PHONY: views views-revision views-commit
views:
	@for rev in $(VIEW_REVISIONS); do $(MAKE) --no-print-directory REV=$$rev views-revision || exit 1; done

views-revision: $(if $(wildcard $(BUILD)/final.odb),,finish)
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/logs
	$(call view_step,gds,klayout -zz -r flow/views_gds.py -rd gds_file=$(BUILD)/final.gds \
	    -rd view_file=$(VIEWS)/vistula_pdcch.gds -rd sram_gds_files='$(SRAM_GDS)')
	$(call view_step,lef,REV=$(REV) $(RUN_OPENROAD) flow/views_lef.tcl)
	$(call view_step,netlist,$(RUN_OPENROAD) flow/views_netlist.tcl)
	$(call view_step,sdc_func,REV=$(REV) MODE=func $(RUN_OPENROAD) flow/views_sdc.tcl)
	$(call view_step,sdc_shift,REV=$(REV) MODE=shift $(RUN_OPENROAD) flow/views_sdc.tcl)
	$(call view_step,liberty_slow,REV=$(REV) MODE=func CORNER=slow $(RUN_OPENROAD) flow/views_timing.tcl)
	$(call view_step,liberty_fast,REV=$(REV) MODE=func CORNER=fast $(RUN_OPENROAD) flow/views_timing.tcl)
	$(call view_step,liberty_shift_slow,REV=$(REV) MODE=shift CORNER=slow $(RUN_OPENROAD) flow/views_timing.tcl)
	$(call view_step,liberty_shift_fast,REV=$(REV) MODE=shift CORNER=fast $(RUN_OPENROAD) flow/views_timing.tcl)
	@cd $(VIEWS) && ls -l --block-size=K *.gds *.lef *.lib *.v *.spef *.sdc | awk '{print "views: $(REV)", $$5, $$9}'
	@awk '{total += $$2} END {print "views: $(REV) built in " total " s"}' $(VIEWS)/build_times.txt

# Copy the built LEF and Liberty views into abstract/, where sign-off compares them with new builds
COMMITTED_VIEWS := vistula_pdcch.lef vistula_pdcch_slow.lib vistula_pdcch_fast.lib vistula_pdcch_shift_slow.lib vistula_pdcch_shift_fast.lib
views-commit:
	@for rev in $(VIEW_REVISIONS); do \
	    mkdir -p abstract/$$rev; \
	    cp $(addprefix build/$$rev/views/,$(COMMITTED_VIEWS)) abstract/$$rev/ || exit 1; \
	    echo "views-commit: copied the $$rev LEF and Liberty views to abstract/$$rev"; \
	done

# Checks of the views
# check-lef-pins compares the two revisions' abstracts, the others one revision's views.
VIEW_CHECKS := build/checks/views

.PHONY: check-reset-paths check-reset-paths-bad check-lef-pins check-lef-pins-bad check-port-budgets check-port-budgets-bad check-views-read check-views-read-bad check-views-read-bad-antenna check-views-read-bad-corner

check-lef-pins:
	tclsh checks/lef_pins.tcl build/base/views/vistula_pdcch.lef build/final/views/vistula_pdcch.lef $(VIEW_CHECKS)/lef_pins

# Move dci_valid of the final abstract from Metal3 to Metal4
check-lef-pins-bad:
	rm -rf $(VIEW_CHECKS)/lef_pins_bad
	mkdir -p $(VIEW_CHECKS)/lef_pins_bad
	sed '/^  PIN dci_valid$$/,/^  END dci_valid$$/ s/LAYER Metal3 ;/LAYER Metal4 ;/' build/final/views/vistula_pdcch.lef > $(VIEW_CHECKS)/lef_pins_bad/vistula_pdcch.lef
	@if tclsh checks/lef_pins.tcl build/base/views/vistula_pdcch.lef $(VIEW_CHECKS)/lef_pins_bad/vistula_pdcch.lef $(VIEW_CHECKS)/lef_pins_bad 2>&1 | tee $(VIEW_CHECKS)/lef_pins_bad/check.log; then \
	    echo "check-lef-pins-bad: the check passed a moved pin"; exit 1; \
	elif grep -q "^lef_pins: pin dci_valid differs" $(VIEW_CHECKS)/lef_pins_bad/check.log; then \
	    echo "check-lef-pins-bad: the check failed on dci_valid, as it must"; \
	else \
	    echo "check-lef-pins-bad: the check failed, but not on dci_valid"; exit 1; \
	fi

check-port-budgets:
	@for corner in slow fast; do \
	    tclsh checks/port_budgets.tcl $(VIEWS)/vistula_pdcch_$$corner.lib constraints/func.sdc signoff/vistula_$(REV).toml || exit 1; \
	done

# Raise the slow model's setup of demap_data[0] to 6 ns
check-port-budgets-bad:
	rm -rf $(VIEW_CHECKS)/port_budgets_bad_$(REV)
	mkdir -p $(VIEW_CHECKS)/port_budgets_bad_$(REV)
	sed '/pin("demap_data\[0\]")/,/^    }/ {/setup_rising/,/}/ s/values("[-0-9.]*")/values("6.00000")/}' \
	    $(VIEWS)/vistula_pdcch_slow.lib > $(VIEW_CHECKS)/port_budgets_bad_$(REV)/vistula_pdcch_slow.lib
	@if tclsh checks/port_budgets.tcl $(VIEW_CHECKS)/port_budgets_bad_$(REV)/vistula_pdcch_slow.lib constraints/func.sdc signoff/vistula_$(REV).toml \
	        2>&1 | tee $(VIEW_CHECKS)/port_budgets_bad_$(REV)/check.log; then \
	    echo "check-port-budgets-bad: the check passed a 6 ns setup"; exit 1; \
	elif grep -q "^port_budgets: FAIL demap_data\[\*\] *setup *worst demap_data\[0\]" $(VIEW_CHECKS)/port_budgets_bad_$(REV)/check.log; then \
	    echo "check-port-budgets-bad: the check failed on demap_data[0], as it must"; \
	else \
	    echo "check-port-budgets-bad: the check failed, but not on demap_data[0]"; exit 1; \
	fi

# Time the paths through clear pins to the ports, in both modes at both corners of the ECO's extraction
check-reset-paths: finish
	@mkdir -p $(CHECKS)
	@for mode in func shift; do for corner in slow fast; do \
	    ODB=$(BUILD)/6_eco.odb SPEF=$(BUILD)/6_eco_$$corner.spef MODE=$$mode CORNER=$$corner \
	        $(RUN_OPENROAD) checks/reset_paths.tcl > $(CHECKS)/reset_paths_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep '^reset_paths:' $(CHECKS)/reset_paths_$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done; done

# Leave csr_awready 0.666 ns of its period, on the placed database
check-reset-paths-bad: place
	@mkdir -p $(CHECKS)/reset_paths_bad
	@if ODB=$(BUILD)/4_place.odb MODE=func CORNER=slow EXTRA_SDC=tests/cases/reset_paths_bad.sdc \
	        $(RUN_OPENROAD) checks/reset_paths.tcl > $(CHECKS)/reset_paths_bad/check.log 2>&1; then \
	    grep '^reset_paths:' $(CHECKS)/reset_paths_bad/check.log; \
	    echo "check-reset-paths-bad: the check passed a 16 ns output delay on csr_awready"; exit 1; \
	elif grep '^reset_paths:' $(CHECKS)/reset_paths_bad/check.log && \
	        grep -q '^reset_paths: FAIL csr_awready *setup' $(CHECKS)/reset_paths_bad/check.log; then \
	    echo "check-reset-paths-bad: the check failed on csr_awready, as it must"; \
	else \
	    echo "check-reset-paths-bad: the check failed, but not on csr_awready"; exit 1; \
	fi

check-views-read:
	tclsh checks/views_read.tcl $(VIEWS) $(VIEW_CHECKS)/read_$(REV) signoff/vistula_$(REV).toml

# Copy the views for a broken copy in $(1)
define views_copy
	rm -rf $(1)
	mkdir -p $(1)/views
	cp -r $(VIEWS)/logs $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.v $(VIEWS)/*.sdc $(VIEWS)/*.spef $(1)/views/
endef

# Run the views check on the broken copy in $(1), which must fail with a line that matches $(2)
# $(3) names what was broken
define views_read_bad
	@if tclsh checks/views_read.tcl $(1)/views $(1) signoff/vistula_$(REV).toml 2>&1 | tee $(1)/check.log; then \
	    echo "$@: the check passed $(3)"; exit 1; \
	elif grep -Eq '$(2)' $(1)/check.log; then \
	    echo "$@: the check failed on $(3), as it must"; \
	else \
	    echo "$@: the check failed, but not on $(3)"; exit 1; \
	fi
endef

# Put clk_core of a copy of the abstract on Metal9, which the kit lacks
check-views-read-bad:
	$(call views_copy,$(VIEW_CHECKS)/read_bad_$(REV))
	sed -i '/^  PIN clk_core$$/,/^  END clk_core$$/ s/LAYER Metal3 ;/LAYER Metal9 ;/' $(VIEW_CHECKS)/read_bad_$(REV)/views/vistula_pdcch.lef
	$(call views_read_bad,$(VIEW_CHECKS)/read_bad_$(REV),^views_read: FAIL OpenROAD read_lef:.*Metal9,a pin on Metal9)

# Take every antenna statement out of a copy of the abstract
check-views-read-bad-antenna:
	$(call views_copy,$(VIEW_CHECKS)/read_bad_antenna_$(REV))
	sed -i '/^    ANTENNA/d' $(VIEW_CHECKS)/read_bad_antenna_$(REV)/views/vistula_pdcch.lef
	$(call views_read_bad,$(VIEW_CHECKS)/read_bad_antenna_$(REV),^views_read: FAIL input pin demap_data\[0\] has no ANTENNAGATEAREA,an abstract without antenna areas)
	@grep -q "^views_read: FAIL output pin dci_valid has no ANTENNADIFFAREA" $(VIEW_CHECKS)/read_bad_antenna_$(REV)/check.log || \
	    { echo "$@: the check did not fail on the diffusion area of dci_valid"; exit 1; }

# Give the fast corner's chip-top constraints of the functional mode the slow corner's budgets
check-views-read-bad-corner:
	$(call views_copy,$(VIEW_CHECKS)/read_bad_corner_$(REV))
	cp $(VIEWS)/vistula_pdcch_top_func_slow.sdc $(VIEW_CHECKS)/read_bad_corner_$(REV)/views/vistula_pdcch_top_func_fast.sdc
	$(call views_read_bad,$(VIEW_CHECKS)/read_bad_corner_$(REV),^views_read: FAIL func fast: input hold slack on the model,the slow budgets on the fast model)
