BUILD ?= build/marlin_sle
THREADS ?= 8
DESIGN ?= design.json

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SETTINGS := flow/settings.tcl flow/rc.tcl
BACK_END := flow/back_end.tcl

export BUILD THREADS DESIGN CI_PLACEMENT
export TMPDIR := /tmp

# Runs one stage, logging to $(BUILD)/STAGE.log and adding its time and peak memory to $(BUILD)/times.txt
define run_stage
	@mkdir -p $(BUILD)
	@echo "== $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(BUILD)/times.txt $(2) > $(BUILD)/$(1).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1).log; exit 1; }
endef
RUN_OPENROAD = $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan pdn tap scan_swap global_place scan_stitch place
.PHONY: ci-place check-floorplan test-check-floorplan test-check-outline test-check-reach test-route-check clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
tap: $(BUILD)/4_tap.odb
scan_swap: $(BUILD)/5_scan_swap.odb
global_place: $(BUILD)/6_global_place.odb
scan_stitch: $(BUILD)/7_scan_stitch.odb
place: $(BUILD)/8_place.odb

# Run-time SRAM views, one per corner, without the macro's 0.04 ns pin slew limit
$(BUILD)/lib/$(SRAM_MASTER)_%.lib: $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/^library *(\([A-Za-z0-9_]*\))/library (\1_$*)/' $< > $@

SRAM_VIEWS := $(BUILD)/lib/$(SRAM_MASTER)_slow.lib $(BUILD)/lib/$(SRAM_MASTER)_fast.lib

# Run-time copy of the SRAM's LEF with 'ANTENNAGATEAREA 0.06' on each input pin, which the kit's
# LEF leaves out, so that antenna repair protects the nets into the macros
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_MASTER).lef
SRAM_LEF := $(BUILD)/lib/$(SRAM_MASTER).lef
$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	@test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c "DIRECTION INPUT" $<) || { echo "antenna areas not added"; exit 1; }

$(BUILD)/1_synth.v: flow/synth.tcl $(DESIGN) $(RTL)
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(SRAM_LEF)
	$(call run_stage,2_floorplan,$(RUN_OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SRAM_LEF)
	$(call run_stage,3_pdn,$(RUN_OPENROAD) flow/pdn.tcl)

$(BUILD)/4_tap.odb: $(BUILD)/3_pdn.odb flow/tap.tcl
	$(call run_stage,4_tap,$(RUN_OPENROAD) flow/tap.tcl)

$(BUILD)/5_scan_swap.odb: $(BUILD)/4_tap.odb flow/scan_swap.tcl
	$(call run_stage,5_scan_swap,$(RUN_OPENROAD) flow/scan_swap.tcl)

$(BUILD)/6_global_place.odb: $(BUILD)/5_scan_swap.odb flow/global_place.tcl $(SDC) $(SRAM_VIEWS)
	$(call run_stage,6_global_place,$(RUN_OPENROAD) flow/global_place.tcl)

$(BUILD)/7_scan_stitch.odb: $(BUILD)/6_global_place.odb flow/scan_stitch.tcl $(SDC) $(SRAM_VIEWS)
	$(call run_stage,7_scan_stitch,$(RUN_OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/8_place.odb: $(BUILD)/7_scan_stitch.odb flow/place.tcl flow/mirror.tcl $(SDC) $(SRAM_VIEWS)
	$(call run_stage,8_place,$(RUN_OPENROAD) flow/place.tcl)

# CI: the flow through global placement and chain stitching, then its constraint, supply,
# floorplan and scan checks. An SDC name that matches nothing shows as an STA warning in the log.
ci-place: $(BUILD)/7_scan_stitch.odb check-floorplan test-check-floorplan test-check-outline test-route-check test-sink-shift test-check-reach
	$(call run_stage,ci_func,env MODE=func $(RUN_OPENROAD) flow/ci_checks.tcl)
	$(call run_stage,ci_shift,env MODE=shift $(RUN_OPENROAD) flow/ci_checks.tcl)
	@! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(BUILD)/ci_func.log $(BUILD)/ci_shift.log \
		|| { echo "a constraint matches nothing"; exit 1; }
	@echo "ci-place passed"

# Utilization is defined on the floorplan with scan flip-flops, before placement adds buffers, and
# chains exist once stitched
check-floorplan: $(BUILD)/7_scan_stitch.odb flow/check_floorplan.tcl $(SRAM_LEF)
	$(call run_stage,check_floorplan,env CHECK_DESIGN=$(BUILD)/5_scan_swap.odb \
		CHECK_SECTIONS="settings outline utilization keepout pins macros layers" $(RUN_OPENROAD) flow/check_floorplan.tcl)
	@tail -1 $(BUILD)/check_floorplan.log
	$(call run_stage,check_placed,env CHECK_DESIGN=$(BUILD)/7_scan_stitch.odb \
		CHECK_SECTIONS="keepout pins macros chains layers" $(RUN_OPENROAD) flow/check_floorplan.tcl)
	@tail -1 $(BUILD)/check_placed.log

# The floorplan check must reject a layout with one SRAM moved off its place
test-check-floorplan: flow/check_floorplan.tcl tests/cases/floorplan_moved_macro.def $(SRAM_LEF)
	@mkdir -p $(BUILD)
	@if env CHECK_DESIGN=tests/cases/floorplan_moved_macro.def CHECK_SECTIONS=macros \
		$(RUN_OPENROAD) flow/check_floorplan.tcl > $(BUILD)/test_check_floorplan.log 2>&1; then \
		echo "check_floorplan passed a moved SRAM"; exit 1; fi
	@grep -q "^FAIL macros: u_corr_odd at" $(BUILD)/test_check_floorplan.log \
		|| { tail -20 $(BUILD)/test_check_floorplan.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the moved SRAM"

# The floorplan check must reject a cell beyond the core tree's reach
test-check-reach: flow/check_floorplan.tcl tests/cases/floorplan_beyond_reach.def $(SRAM_LEF)
	@mkdir -p $(BUILD)
	@if env CHECK_DESIGN=tests/cases/floorplan_beyond_reach.def CHECK_SECTIONS=reach \
		$(RUN_OPENROAD) flow/check_floorplan.tcl > $(BUILD)/test_check_reach.log 2>&1; then \
		echo "check_floorplan passed a cell beyond the reach"; exit 1; fi
	@grep -q "^FAIL reach: 2 cells, 1 beyond 3700.0 um of core_clk (u_unwrap/far)" $(BUILD)/test_check_reach.log \
		|| { tail -20 $(BUILD)/test_check_reach.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the cell beyond the reach"

# The floorplan check must reject an outline other than the fixed one
test-check-outline: flow/check_floorplan.tcl tests/cases/floorplan_wrong_outline.def $(SRAM_LEF)
	@mkdir -p $(BUILD)
	@if env CHECK_DESIGN=tests/cases/floorplan_wrong_outline.def CHECK_SECTIONS=outline \
		$(RUN_OPENROAD) flow/check_floorplan.tcl > $(BUILD)/test_check_outline.log 2>&1; then \
		echo "check_floorplan passed a wrong outline"; exit 1; fi
	@grep -q "^FAIL outline: die 0.0 0.0 3157.9 2105.28" $(BUILD)/test_check_outline.log \
		|| { tail -20 $(BUILD)/test_check_outline.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the wrong outline"

# The routing stages stop on any violation in the router's report: the check must reject release
# 1.0's last ECO report (6 shorts) and a missing report, and pass an empty one
test-route-check: flow/route_check.tcl flow/reroute.tcl tests/cases/route_drc_shorts.rpt tests/cases/route_drc_clean.rpt
	@mkdir -p $(BUILD)
	@if env ROUTE_REPORT=tests/cases/route_drc_shorts.rpt $(RUN_OPENROAD) flow/route_check.tcl > $(BUILD)/test_route_check.log 2>&1; then \
		echo "route_check passed a report with 6 shorts"; exit 1; fi
	@grep -q "6 routing violations remain in tests/cases/route_drc_shorts.rpt, on net21856" $(BUILD)/test_route_check.log \
		|| { tail -20 $(BUILD)/test_route_check.log; echo "route_check failed for another reason"; exit 1; }
	@if env ROUTE_REPORT=$(BUILD)/no_such_report.rpt $(RUN_OPENROAD) flow/route_check.tcl > $(BUILD)/test_route_check_missing.log 2>&1; then \
		echo "route_check passed a missing report"; exit 1; fi
	@grep -q "no detailed-routing report" $(BUILD)/test_route_check_missing.log \
		|| { tail -20 $(BUILD)/test_route_check_missing.log; echo "route_check failed for another reason"; exit 1; }
	@env ROUTE_REPORT=tests/cases/route_drc_clean.rpt $(RUN_OPENROAD) flow/route_check.tcl > $(BUILD)/test_route_check_clean.log 2>&1 \
		|| { tail -20 $(BUILD)/test_route_check_clean.log; echo "route_check rejected a clean report"; exit 1; }
	@echo "route_check rejects the shorts and a missing report, and passes a clean one"

clean-flow:
	rm -rf $(BUILD)

# Model, bench and sign-off checks
.PHONY: ci model-check bench early picture

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/marlin_sle.toml

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) --no-print-directory prove-reset-fall test-prove-reset-fall

# Proof of the false path on the asynchronously asserting reset synchronizers in func mode's SDC
# (Yosys SAT, temporal induction), and the same proof seen to fail on the sampled synchronizer,
# whose output does fall at a clock edge
.PHONY: prove-reset-fall test-prove-reset-fall
RESET_PROOF = $(YOSYS) -p "read_slang rtl/sle_reset_sync.sv tests/reset_fall_proof.sv --top reset_fall_proof -G SAMPLED=$(1); \
	prep -top reset_fall_proof; async2sync; dffunmap; sat -tempinduct -prove-asserts -maxsteps 12 -verify -show-inputs"

prove-reset-fall: rtl/sle_reset_sync.sv tests/reset_fall_proof.sv
	@mkdir -p $(BUILD)
	@$(call RESET_PROOF,0) > $(BUILD)/prove_reset_fall.log 2>&1 \
		&& grep -q "Induction step proven: SUCCESS" $(BUILD)/prove_reset_fall.log \
		|| { tail -20 $(BUILD)/prove_reset_fall.log; echo "reset fall proof: not proved"; exit 1; }
	@echo "reset fall proof: sync_q of a synchronizer that asserts with its pin never falls at a clock edge"

test-prove-reset-fall: rtl/sle_reset_sync.sv tests/reset_fall_proof.sv
	@mkdir -p $(BUILD)
	@if $(call RESET_PROOF,1) > $(BUILD)/test_prove_reset_fall.log 2>&1; then \
		echo "reset fall proof passed on the sampled synchronizer"; exit 1; fi
	@grep -q "model found for base case: FAIL" $(BUILD)/test_prove_reset_fall.log \
		|| { tail -20 $(BUILD)/test_prove_reset_fall.log; echo "reset fall proof failed for another reason"; exit 1; }
	@echo "reset fall proof finds the sampled synchronizer's fall at an edge"

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_function

# The bench from random start values, on the resets run and the workload case. Verilator takes the
# clock gate from the kit's cell models, and +verilator+rand+reset+2 fills every variable and memory
# that the sources leave without a start value.
.PHONY: random-start
VERILATOR ?= verilator
RANDOM_START_SEED ?= 1
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

random-start: $(DESIGN) $(RTL) $(BENCH_FILES) tb/models/$(SRAM_MASTER).sv
	@mkdir -p $(BUILD)/random_start
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
		--Mdir $(BUILD)/random_start/obj -o bench --top-module tb_marlin_sle -Itb \
		-v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v tb/models/$(SRAM_MASTER).sv $(RTL) $(BENCH_FILES) \
		> $(BUILD)/random_start/verilate.log 2>&1 || { tail -30 $(BUILD)/random_start/verilate.log; exit 1; }
	@failed=0; \
	for run in resets workload; do \
		case $$run in workload) args="+test=workload +case=workload";; *) args="+test=$$run";; esac; \
		log=$(BUILD)/random_start/$$run.log; \
		$(BUILD)/random_start/obj/bench +verilator+rand+reset+2 +verilator+seed+$(RANDOM_START_SEED) $$args > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "random start, seed $(RANDOM_START_SEED), $$args: pass"; \
		else \
			grep -m 3 "BENCH FAIL\|%Error" $$log; \
			echo "random start, seed $(RANDOM_START_SEED), $$args: FAIL (exit $$code, $$log)"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Every bench run with a watch bound into the register port, which ends the run when take or
# req_done changes between edges of the clock that samples it. The sign-off's builds leave the watch
# out, because it reaches inside the design and the netlists have no sle_regport.
.PHONY: transfer-enables
TRANSFER_WATCH := tb/tb_marlin_sle_transfer_enables.sv

transfer-enables: $(DESIGN) $(RTL) $(BENCH_FILES) $(TRANSFER_WATCH) tb/models/$(SRAM_MASTER).sv
	@mkdir -p $(BUILD)/transfer_enables
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
		-Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(THREADS) \
		--Mdir $(BUILD)/transfer_enables/obj -o bench --top-module tb_marlin_sle -Itb \
		-v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v tb/models/$(SRAM_MASTER).sv $(RTL) $(BENCH_FILES) \
		$(TRANSFER_WATCH) > $(BUILD)/transfer_enables/verilate.log 2>&1 || { tail -30 $(BUILD)/transfer_enables/verilate.log; exit 1; }
	@runs=$$($(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))') \
		&& [ -n "$$runs" ] || { echo "enable watch: no bench runs read from $(DESIGN)"; exit 1; }; \
	failed=0; \
	for run in $$runs; do \
		args=$$(echo $$run | tr , " "); \
		log=$(BUILD)/transfer_enables/$$(echo $$run | tr -d +).log; \
		$(BUILD)/transfer_enables/obj/bench $$args +watch_transfers > $$log 2>&1; \
		code=$$?; \
		if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "enable watch, $$args: pass"; \
		else \
			grep -m 3 "BENCH FAIL\|%Error" $$log; \
			echo "enable watch, $$args: FAIL (exit $$code, $$log)"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

early: $(BUILD)/7_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/7_scan_stitch.odb -j $(THREADS) --out $(BUILD)/signoff_early

# CI runs the bench beside placement, and places without timing drive (flow/global_place.tcl)
CI_THREADS ?= 6
ci:
	$(MAKE) -j 3 --output-sync=target CI_PLACEMENT=fast THREADS=$(CI_THREADS) model-check bench ci-place
	$(MAKE) CI_PLACEMENT=fast THREADS=$(CI_THREADS) early
	@echo "ci passed"

# Placement picture for the README, drawn by KLayout from the placed DEF
picture: $(BUILD)/8_place.odb flow/write_def.tcl flow/render_layout.py
	$(call run_stage,write_def,env DEF_FROM=$(BUILD)/8_place.odb DEF_TO=$(BUILD)/8_place.def $(RUN_OPENROAD) flow/write_def.tcl)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/render_layout.py -rd def_path=$(BUILD)/8_place.def -rd png_path=$(BUILD)/place.png \
		-rd lefs=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef,$(SRAM_KIT_LEF)

# Scan shift through every chain of the placed netlist, then the check's own failing case
.PHONY: scan-sim four-state

scan-sim: $(BUILD)/8_place.odb flow/write_netlist.tcl tests/scan_shift.py tests/scan_shift_tb.sv tests/cases/scan_shift_swap.txt
	$(call run_stage,write_netlist,env NETLIST_FROM=$(BUILD)/8_place.odb NETLIST_TO=$(BUILD)/8_place.v $(RUN_OPENROAD) flow/write_netlist.tcl)
	$(PYTHON) tests/scan_shift.py --netlist $(BUILD)/8_place.v --work $(BUILD)/scan_sim
	@if $(PYTHON) tests/scan_shift.py --netlist $(BUILD)/8_place.v --work $(BUILD)/scan_sim_swap \
		--break tests/cases/scan_shift_swap.txt > $(BUILD)/scan_sim_swap.log 2>&1; then \
		echo "scan_shift.py passed a swapped chain"; exit 1; fi
	@grep -q "^chain  5 .* FAIL$$" $(BUILD)/scan_sim_swap.log \
		|| { tail -20 $(BUILD)/scan_sim_swap.log; echo "scan_shift.py failed for another reason"; exit 1; }
	@echo "scan_shift.py rejects the swapped chain"

# Four-state reset simulation of the RTL, then the check's own failing case
four-state: tests/four_state.py tests/four_state_tb.sv tests/cases/four_state_lane_reset_missing.txt $(DESIGN) $(RTL)
	$(PYTHON) tests/four_state.py --design $(DESIGN) --work $(BUILD)/four_state
	@if $(PYTHON) tests/four_state.py --design $(DESIGN) --work $(BUILD)/four_state_no_cfg_reset \
		--never-reset cfg_rst_n > $(BUILD)/four_state_no_cfg_reset.log 2>&1; then \
		echo "four_state.py passed a design whose cfg_rst_n was never asserted"; exit 1; fi
	@grep -q "^UNKNOWN cfg_ack" $(BUILD)/four_state_no_cfg_reset.log \
		|| { tail -20 $(BUILD)/four_state_no_cfg_reset.log; echo "four_state.py failed for another reason"; exit 1; }
	@echo "four_state.py rejects the design without a cfg reset"
	@if $(PYTHON) tests/four_state.py --design $(DESIGN) --work $(BUILD)/four_state_no_lane_reset \
		--case tests/cases/four_state_lane_reset_missing.txt > $(BUILD)/four_state_no_lane_reset.log 2>&1; then \
		echo "four_state.py passed a design whose lane2_rst_n was never asserted"; exit 1; fi
	@grep -q "^UNKNOWN lane2 write pointer" $(BUILD)/four_state_no_lane_reset.log \
		&& grep -q "^NOT ALIGNED" $(BUILD)/four_state_no_lane_reset.log \
		|| { tail -20 $(BUILD)/four_state_no_lane_reset.log; echo "four_state.py failed for another reason"; exit 1; }
	@echo "four_state.py rejects the design without a lane reset"

# Trial clock trunk, north on met4 and east on met3, in a block of its own (run trial-trunk-1)
.PHONY: trial-trunk
trial-trunk: BUILD = build/trial_trunk
trial-trunk: THREADS = 2
trial-trunk: flow/trial_trunk.tcl $(SETTINGS) flow/reroute.tcl
	$(call run_stage,trial_trunk_north,env TRUNK_DIRECTION=north $(RUN_OPENROAD) flow/trial_trunk.tcl)
	$(call run_stage,trial_trunk_east,env TRUNK_DIRECTION=east $(RUN_OPENROAD) flow/trial_trunk.tcl)
	@grep -h "per mm\|^fitted" $(BUILD)/trial_trunk_north.log $(BUILD)/trial_trunk_east.log | grep -v stage_

# Clock trees, and our own insertion and skew check
.PHONY: cts check-clock-tree test-check-clock-tree
cts: $(BUILD)/9_cts.odb

# The tree is built twice. The first pass's tree nets are routed and extracted, and the second pass
# balances on the estimate plus each leaf driver's offset between the two.
$(BUILD)/9_cts_first.odb: $(BUILD)/8_place.odb flow/cts.tcl flow/front_end.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
	$(call run_stage,9_cts_first,env CTS_FIRST_PASS=1 $(RUN_OPENROAD) flow/cts.tcl)

$(BUILD)/9_clock_offsets.txt: $(BUILD)/9_cts_first.odb flow/clock_route.tcl flow/clock_latency.tcl flow/reroute.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
	$(call run_stage,9_clock_offsets,env CLOCK_PASS=offsets CLOCK_DB=$(BUILD)/9_cts_first.odb $(RUN_OPENROAD) flow/clock_route.tcl)

$(BUILD)/9_cts.odb: $(BUILD)/8_place.odb $(BUILD)/9_clock_offsets.txt flow/cts.tcl flow/mirror.tcl flow/front_end.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
	$(call run_stage,9_cts,env CLOCK_OFFSETS=$(BUILD)/9_clock_offsets.txt $(RUN_OPENROAD) flow/cts.tcl)

# Insertion delay and skew of every clock at both corners, in each mode
check-clock-tree: $(BUILD)/9_cts.odb flow/clock_tree_check.tcl flow/clock_pessimism.tcl $(SDC)
	-$(call run_stage,check_clock_tree_func,env MODE=func CHECK_DESIGN=$(BUILD)/9_cts.odb CLOCK_OFFSETS=$(BUILD)/9_clock_offsets.txt \
		SINK_ARRIVALS=$(BUILD)/sinks_tree_func.txt $(RUN_OPENROAD) flow/clock_tree_check.tcl)
	@grep -E "^(ok|FAIL|note)" $(BUILD)/check_clock_tree_func.log
	-$(call run_stage,check_clock_tree_shift,env MODE=shift CHECK_DESIGN=$(BUILD)/9_cts.odb CLOCK_OFFSETS=$(BUILD)/9_clock_offsets.txt \
		$(RUN_OPENROAD) flow/clock_tree_check.tcl)
	@grep -E "^(ok|FAIL|note)" $(BUILD)/check_clock_tree_shift.log
	@grep -q "clock tree check, func: passed" $(BUILD)/check_clock_tree_func.log \
		&& grep -q "clock tree check, shift: passed" $(BUILD)/check_clock_tree_shift.log

# The clock tree check must reject the built trees with its limits cut to a tenth, and with a skew
# limit between the late-only skew and the skew from early and late latencies
test-check-clock-tree: $(BUILD)/9_cts.odb flow/clock_tree_check.tcl flow/clock_pessimism.tcl flow/limit_between.py
	@if env MODE=func CHECK_DESIGN=$(BUILD)/9_cts.odb CLOCK_LIMIT_SCALE=0.1 \
		$(RUN_OPENROAD) flow/clock_tree_check.tcl > $(BUILD)/test_check_clock_tree.log 2>&1; then \
		echo "clock_tree_check passed limits cut to a tenth"; exit 1; fi
	@grep -q "^FAIL core_clk .*insertion at" $(BUILD)/test_check_clock_tree.log \
		|| { tail -20 $(BUILD)/test_check_clock_tree.log; echo "clock_tree_check failed for another reason"; exit 1; }
	@echo "clock_tree_check rejects the tightened limits"
	@picked=$$($(PYTHON) flow/limit_between.py pick $(BUILD)/test_check_clock_tree.log skew) || exit 1; \
	name=$$(echo "$$picked" | cut -f1); limit=$$(echo "$$picked" | cut -f2); \
	if env MODE=func CHECK_DESIGN=$(BUILD)/9_cts.odb CLOCK_SKEW_LIMIT=$$limit \
		$(RUN_OPENROAD) flow/clock_tree_check.tcl > $(BUILD)/test_check_clock_skew.log 2>&1; then \
		echo "clock_tree_check passed a skew limit of $$limit ns"; exit 1; fi; \
	$(PYTHON) flow/limit_between.py verify $(BUILD)/test_check_clock_skew.log skew "$$name" $$limit

# Global routing after the clock trees
.PHONY: global_route
global_route: $(BUILD)/10_groute.odb

# The core tree's nets down to the mids, routed alone and fixed ahead of the signal nets
$(BUILD)/9_clocks.odb: $(BUILD)/9_cts.odb flow/clock_route.tcl flow/reroute.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
	$(call run_stage,9_clocks_route,env CLOCK_PASS=route $(RUN_OPENROAD) flow/clock_route.tcl)
	$(call run_stage,9_clocks_load,env CLOCK_PASS=load $(RUN_OPENROAD) flow/clock_route.tcl)

$(BUILD)/10_groute.odb: $(BUILD)/9_clocks.odb flow/global_route.tcl flow/front_end.tcl flow/reroute.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
	$(call run_stage,10_groute,$(RUN_OPENROAD) flow/global_route.tcl)

# Trunk nets against their Manhattan length, as routed ahead of global routing and on the final
# database, and the check's failing case with the limit set below the straight line
.PHONY: check-trunks check-trunks-final test-check-trunks check-sink-shift
check-trunks: $(BUILD)/10_groute.odb flow/trunk_check.py
	env TRUNK_DB=$(BUILD)/10_groute.odb TRUNK_VIEW=wires $(OPENROAD) -python -no_init -exit flow/trunk_check.py \
		> $(BUILD)/trunk_check_groute.log 2>&1 || { tail -40 $(BUILD)/trunk_check_groute.log; exit 1; }
	@tail -1 $(BUILD)/trunk_check_groute.log

check-trunks-final: $(BUILD)/final.odb flow/trunk_check.py
	env TRUNK_DB=$(BUILD)/final.odb TRUNK_VIEW=wires $(OPENROAD) -python -no_init -exit flow/trunk_check.py \
		> $(BUILD)/trunk_check_final.log 2>&1 || { tail -40 $(BUILD)/trunk_check_final.log; exit 1; }
	@tail -1 $(BUILD)/trunk_check_final.log

test-check-trunks: $(BUILD)/10_groute.odb flow/trunk_check.py
	@if env TRUNK_DB=$(BUILD)/10_groute.odb TRUNK_VIEW=wires TRUNK_DETOUR_LIMIT=-0.5 \
		$(OPENROAD) -python -no_init -exit flow/trunk_check.py > $(BUILD)/test_trunk_check.log 2>&1; then \
		echo "trunk_check passed a limit below the straight line"; exit 1; fi
	@grep -q "^FAIL trunk nets over the limit" $(BUILD)/test_trunk_check.log \
		|| { tail -20 $(BUILD)/test_trunk_check.log; echo "trunk_check failed for another reason"; exit 1; }
	@echo "trunk_check rejects the tightened limit"

# Core sinks on the final database against their tree-stage latency, func mode
check-sink-shift: flow/sink_shift.py
	@test -s $(BUILD)/sinks_tree_func.txt || $(MAKE) --no-print-directory check-clock-tree
	@test -s $(BUILD)/sinks_final_func.txt || $(MAKE) --no-print-directory check-final-clock-tree
	$(PYTHON) flow/sink_shift.py $(BUILD)/sinks_tree_func.txt $(BUILD)/sinks_final_func.txt core_clk 0.1

# sink_shift.py must reject a sink moved by 0.18 ns, and pass the same files at a 0.2 ns limit
.PHONY: test-sink-shift
test-sink-shift: flow/sink_shift.py tests/cases/sink_shift_tree.txt tests/cases/sink_shift_moved.txt
	@if $(PYTHON) flow/sink_shift.py tests/cases/sink_shift_tree.txt tests/cases/sink_shift_moved.txt core_clk 0.1 \
		> $(BUILD)/test_sink_shift.log 2>&1; then echo "sink_shift passed a moved sink"; exit 1; fi
	@grep -q "^FAIL core_clk slow: 2 sinks, .* worst u_b/CLK" $(BUILD)/test_sink_shift.log \
		|| { cat $(BUILD)/test_sink_shift.log; echo "sink_shift failed for another reason"; exit 1; }
	@$(PYTHON) flow/sink_shift.py tests/cases/sink_shift_tree.txt tests/cases/sink_shift_moved.txt core_clk 0.2 > /dev/null
	@echo "sink_shift rejects the moved sink"

# Detailed routing with antenna repair, the ECO stage on the routed database, filler and the final
# database, DEF and netlist, then the GDS
.PHONY: detail_route eco finish gds
detail_route: $(BUILD)/11_route.odb
eco: $(BUILD)/12_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/11_route_drt.odb: $(BUILD)/10_groute.odb flow/detail_route.tcl $(SETTINGS) $(BACK_END)
	$(call run_stage,11_route,$(RUN_OPENROAD) flow/detail_route.tcl)

$(BUILD)/11_route.odb: $(BUILD)/11_route_drt.odb flow/antenna.tcl flow/reroute.tcl flow/diodes.tcl flow/front_end.tcl flow/route_buffers.tcl $(SETTINGS) $(BACK_END)
	$(call run_stage,11_antenna,$(RUN_OPENROAD) flow/antenna.tcl)

# Two ECO rounds, then twice a buffering round and a sizing round (the second buffering round also
# puts a buffer at the driver of a short net that still misses its limit, and it and the last sizing
# round read the SRAM's output limits with a margin, sram_cap_margin in flow/back_end.tcl), each on parasitics
# extracted in a session of its own, then the routed timing report on the result. A round that stops on DRT-1231 runs again,
# up to three times, with the cells that it named freed (flow/reroute.tcl). A round whose routing ends with violations
# routes their nets and their neighbours again, and stops if any remain.
define eco_round
	@rm -f $(BUILD)/12_eco_$(1)_no_access.txt
	@echo "== 12_eco_$(1)"
	@for attempt in 1 2 3 4; do \
		cells="$$(cat $(BUILD)/12_eco_$(1)_no_access.txt 2>/dev/null | tr '\n' ' ')"; \
		if /usr/bin/time -f "12_eco_$(1) %e s %M kB" -a -o $(BUILD)/times.txt env $(4) ECO_ROUND=$(1) ECO_DB=$(2) \
			ECO_SPEF=$(BUILD)/12_eco_$(1) ECO_OUT=$(3) ECO_NO_ACCESS="$$cells" $(RUN_OPENROAD) flow/eco.tcl \
			> $(BUILD)/12_eco_$(1).log 2>&1; then exit 0; fi; \
		if ! grep -q "stopped on DRT-1231 at" $(BUILD)/12_eco_$(1).log; then tail -30 $(BUILD)/12_eco_$(1).log; exit 1; fi; \
		cp $(BUILD)/12_eco_$(1).log $(BUILD)/12_eco_$(1)_attempt$$attempt.log; \
		echo "12_eco_$(1): DRT-1231 at $$(tail -1 $(BUILD)/12_eco_$(1)_no_access.txt), running the round again"; \
	done; tail -30 $(BUILD)/12_eco_$(1).log; exit 1
endef
ECO_DEPS := flow/eco.tcl flow/diodes.tcl flow/extract.tcl flow/reroute.tcl flow/front_end.tcl $(SETTINGS) $(BACK_END) $(SDC) $(SRAM_VIEWS)
$(BUILD)/12_eco_1.odb: $(BUILD)/11_route.odb $(ECO_DEPS)
	$(call run_stage,12_extract_0,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_0 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,0,$<,$@)
	@grep -E "^ECO" $(BUILD)/12_eco_0.log

$(BUILD)/12_eco_2.odb: $(BUILD)/12_eco_1.odb $(ECO_DEPS)
	$(call run_stage,12_extract_1,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_1 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,1,$<,$@)
	@grep -E "^ECO" $(BUILD)/12_eco_1.log

$(BUILD)/12_eco_3.odb: $(BUILD)/12_eco_2.odb $(ECO_DEPS) flow/route_buffers.tcl flow/route_buffers.py
	$(call run_stage,12_extract_2,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_2 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,2,$<,$@,ECO_BUFFER=1)
	@grep -E "^ECO|^route_buffers" $(BUILD)/12_eco_2.log

$(BUILD)/12_eco_4.odb: $(BUILD)/12_eco_3.odb $(ECO_DEPS)
	$(call run_stage,12_extract_3,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_3 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,3,$<,$@,ECO_SIZING=1)
	@grep -E "^ECO" $(BUILD)/12_eco_3.log | grep -v "^ECO upsizing:"

$(BUILD)/12_eco_5.odb: $(BUILD)/12_eco_4.odb $(ECO_DEPS) flow/route_buffers.tcl flow/route_buffers.py
	$(call run_stage,12_extract_4,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_4 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,4,$<,$@,ECO_BUFFER=1 ECO_BUFFER_ROOT=1 ECO_CAP_MARGIN=1)
	@grep -E "^ECO|^route_buffers" $(BUILD)/12_eco_4.log

$(BUILD)/12_eco.odb: $(BUILD)/12_eco_5.odb $(ECO_DEPS)
	$(call run_stage,12_extract_5,env EXTRACT_DB=$< EXTRACT_PREFIX=$(BUILD)/12_eco_5 $(RUN_OPENROAD) flow/extract.tcl)
	$(call eco_round,5,$<,$@,ECO_SIZING=1 ECO_CAP_MARGIN=1)
	@grep -E "^ECO" $(BUILD)/12_eco_5.log | grep -v "^ECO upsizing:"
	$(call run_stage,12_timing,env CORRELATE_DB=$@ CORRELATE_OUT=$(BUILD)/12_timing $(RUN_OPENROAD) flow/correlate.tcl)
	@grep -E "^corner" $(BUILD)/12_timing.log

$(BUILD)/final.odb: $(BUILD)/12_eco.odb flow/finish.tcl $(SETTINGS) $(BACK_END)
	$(call run_stage,13_finish,$(RUN_OPENROAD) flow/finish.tcl)

SC_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds
comma := ,
STREAM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef$(comma)$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef$(comma)$(abspath $(SRAM_LEF))
$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py $(SRAM_LEF)
	$(call run_stage,14_gds,klayout -zz -r flow/stream_gds.py -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd def_path=$(BUILD)/final.def -rd top=marlin_sle -rd gds_path=$@ -rd lefs=$(STREAM_LEFS) \
		-rd gds_files=$(SC_GDS)$(comma)$(SRAM_GDS))

# Own checks on the final database: the clock tree check in both modes, the Gray bus check, the
# final utilization, the scan shift simulation of the final netlist, and each check's failing case
.PHONY: final-checks check-final-clock-tree check-gray-bus test-check-gray-bus final-utilization scan-sim-final signoff

check-final-clock-tree: $(BUILD)/final.odb flow/clock_tree_check.tcl flow/clock_pessimism.tcl $(SDC)
	-$(call run_stage,final_clock_tree_func,env MODE=func CHECK_DESIGN=$(BUILD)/final.odb SINK_ARRIVALS=$(BUILD)/sinks_final_func.txt $(RUN_OPENROAD) flow/clock_tree_check.tcl)
	@grep -E "^(ok|FAIL|note)" $(BUILD)/final_clock_tree_func.log
	-$(call run_stage,final_clock_tree_shift,env MODE=shift CHECK_DESIGN=$(BUILD)/final.odb $(RUN_OPENROAD) flow/clock_tree_check.tcl)
	@grep -E "^(ok|FAIL|note)" $(BUILD)/final_clock_tree_shift.log
	@grep -q "clock tree check, func: passed" $(BUILD)/final_clock_tree_func.log \
		&& grep -q "clock tree check, shift: passed" $(BUILD)/final_clock_tree_shift.log

check-gray-bus: $(BUILD)/final.odb flow/gray_bus_check.tcl flow/clock_pessimism.tcl $(SDC)
	$(call run_stage,gray_bus,env CHECK_DESIGN=$(BUILD)/final.odb $(RUN_OPENROAD) flow/gray_bus_check.tcl)
	@grep -E "^(ok|FAIL)|^parasitics" $(BUILD)/gray_bus.log

# The Gray bus check must reject the final layout with its limits cut to a hundredth, and with a
# spread limit between the late-only spread and the spread from early and late arrivals
test-check-gray-bus: $(BUILD)/final.odb flow/gray_bus_check.tcl flow/clock_pessimism.tcl flow/limit_between.py
	@if env CHECK_DESIGN=$(BUILD)/final.odb GRAY_LIMIT_SCALE=0.01 \
		$(RUN_OPENROAD) flow/gray_bus_check.tcl > $(BUILD)/test_check_gray_bus.log 2>&1; then \
		echo "gray_bus_check passed limits cut to a hundredth"; exit 1; fi
	@grep -q "^FAIL lane0 write" $(BUILD)/test_check_gray_bus.log \
		|| { tail -20 $(BUILD)/test_check_gray_bus.log; echo "gray_bus_check failed for another reason"; exit 1; }
	@echo "gray_bus_check rejects the tightened limits"
	@picked=$$($(PYTHON) flow/limit_between.py pick $(BUILD)/test_check_gray_bus.log spread) || exit 1; \
	name=$$(echo "$$picked" | cut -f1); limit=$$(echo "$$picked" | cut -f2); \
	if env CHECK_DESIGN=$(BUILD)/final.odb GRAY_SPREAD_LIMIT=$$limit \
		$(RUN_OPENROAD) flow/gray_bus_check.tcl > $(BUILD)/test_check_gray_spread.log 2>&1; then \
		echo "gray_bus_check passed a spread limit of $$limit ns"; exit 1; fi; \
	$(PYTHON) flow/limit_between.py verify $(BUILD)/test_check_gray_spread.log spread "$$name" $$limit

final-utilization: $(BUILD)/final.odb flow/check_floorplan.tcl
	$(call run_stage,final_utilization,env CHECK_DESIGN=$(BUILD)/final.odb CHECK_SECTIONS="outline final_utilization" $(RUN_OPENROAD) flow/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL)" $(BUILD)/final_utilization.log

scan-sim-final: $(BUILD)/final.odb tests/scan_shift.py tests/scan_shift_tb.sv
	$(PYTHON) tests/scan_shift.py --netlist $(BUILD)/final.v --work $(BUILD)/scan_sim_final

# Every own check runs. A miss whose pending row (second word) is in signoff/pending is reported as
# open; any other miss fails the target at the end.
OWN_CHECKS := scan-sim-final:scan_shift_simulation four-state:four_state \
	check-final-clock-tree:clock_tree_targets check-gray-bus:gray_bus_spread \
	test-check-gray-bus:- final-utilization:- random-start:random_start transfer-enables:- \
	check-trunks:trunk_length check-trunks-final:trunk_length test-check-trunks:- check-sink-shift:sink_shift
final-checks:
	@failed=""; \
	for pair in $(OWN_CHECKS); do \
		target=$${pair%%:*}; row=$${pair##*:}; \
		if $(MAKE) --no-print-directory $$target; then echo "own check $$target: passed"; \
		elif [ "$$row" != "-" ] && grep -q "^$$row " signoff/pending; then echo "own check $$target: missed, open in signoff/pending as $$row"; \
		else echo "own check $$target: missed"; failed="$$failed $$target"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks missed and not pending:$$failed"; exit 1; fi; echo "own checks: no miss outside signoff/pending"

# Every stage to GDS, the sign-off in func and shift at every corner, then the own checks. The
# target fails where sign-off fails (a miss not on the pending list) or an own check misses
# outside it. A release run passes SIGNOFF_FLAGS=--record, which writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

# Routed layout picture for the README, drawn by KLayout from the final DEF (met4 and met5 hidden,
# so that the supply straps do not cover the cells and the lower routing)
# The renderer must reject a DEF whose component count disagrees with its header
.PHONY: test-render
test-render: flow/render_layout.py tests/cases/render_short_components.def
	@mkdir -p $(BUILD)
	@if QT_QPA_PLATFORM=offscreen klayout -z -r flow/render_layout.py -rd def_path=tests/cases/render_short_components.def \
		-rd png_path=$(BUILD)/test_render.png -rd lefs=$(STREAM_LEFS) > $(BUILD)/test_render.log 2>&1; then \
		echo "render_layout.py drew a short COMPONENTS section"; exit 1; fi
	@echo "render_layout.py rejects the short COMPONENTS section"

.PHONY: route-picture
route-picture: $(BUILD)/final.odb flow/render_layout.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/render_layout.py -rd def_path=$(BUILD)/final.def -rd png_path=$(BUILD)/route.png \
		-rd lefs=$(STREAM_LEFS)

# Paths from the sampled reset synchronizers with the registers' clear and preset arcs traced and
# not, on the final database, for the run record (a report, not a check)
.PHONY: clear-arcs
clear-arcs: $(BUILD)/final.odb flow/clear_arcs.tcl $(SETTINGS) $(SDC)
	$(call run_stage,clear_arcs,env CLEAR_DB=$(BUILD)/final.odb CLEAR_OUT=$(BUILD)/clear_arcs $(RUN_OPENROAD) flow/clear_arcs.tcl)
	@head -9 $(BUILD)/clear_arcs.txt

# Hand-off views
include flow/handoff.mk
