# Hand-off views for the chip team, each written from the final database by its own script into
# $(BUILD)/handoff, then checked by flow/check_views.py
.PHONY: handoff check-views test-check-views

STA ?= sta
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/marlin_sle,.gds .lef .v _pwr.v _max.spef _min.spef _func.sdc _shift.sdc \
	_ss_100C_1v60.lib _ff_n40C_1v95.lib)

# Fails where a view was not written or is empty
define check_written
	@for view in $(1); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
endef

handoff: check-views

$(HANDOFF)/marlin_sle.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call check_written,$@)

$(HANDOFF)/marlin_sle.lef: $(BUILD)/final.odb flow/handoff_lef.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call run_stage,handoff_lef,$(RUN_OPENROAD) flow/handoff_lef.tcl)
	$(call check_written,$@)

$(HANDOFF)/marlin_sle.v $(HANDOFF)/marlin_sle_pwr.v &: $(BUILD)/final.odb flow/handoff_netlist.tcl $(SETTINGS) $(BACK_END)
	@mkdir -p $(@D)
	$(call run_stage,handoff_netlist,$(RUN_OPENROAD) flow/handoff_netlist.tcl)
	$(call check_written,$(HANDOFF)/marlin_sle.v $(HANDOFF)/marlin_sle_pwr.v)

# Parasitics at the slow corner (max RC) and the fast corner (min RC)
$(HANDOFF)/marlin_sle_max.spef $(HANDOFF)/marlin_sle_min.spef: $(HANDOFF)/marlin_sle_%.spef: \
		$(BUILD)/final.odb flow/handoff_spef.tcl $(SETTINGS)
	@mkdir -p $(@D)
	$(call run_stage,handoff_spef_$*,env RC=$* $(RUN_OPENROAD) flow/handoff_spef.tcl)
	$(call check_written,$@)

# Each mode's constraints, resolved on the final layout at both corners
$(HANDOFF)/marlin_sle_func.sdc $(HANDOFF)/marlin_sle_shift.sdc: $(HANDOFF)/marlin_sle_%.sdc: \
		constraints/%.sdc constraints/common.sdc flow/handoff_sdc.tcl $(SETTINGS) $(SRAM_VIEWS) \
		$(HANDOFF)/marlin_sle_max.spef $(HANDOFF)/marlin_sle_min.spef
	$(call run_stage,handoff_sdc_$*,env MODE=$* $(RUN_OPENROAD) flow/handoff_sdc.tcl)
	$(call check_written,$@)

# Timing models in func mode, one corner to a session
$(HANDOFF)/marlin_sle_ss_100C_1v60.lib: $(HANDOFF)/marlin_sle_func.sdc $(HANDOFF)/marlin_sle_max.spef \
		flow/handoff_lib.tcl $(SETTINGS) $(SRAM_VIEWS)
	$(call run_stage,handoff_lib_slow,env CORNER=slow $(RUN_OPENROAD) flow/handoff_lib.tcl)
	$(call check_written,$@)

$(HANDOFF)/marlin_sle_ff_n40C_1v95.lib: $(HANDOFF)/marlin_sle_func.sdc $(HANDOFF)/marlin_sle_min.spef \
		flow/handoff_lib.tcl $(SETTINGS) $(SRAM_VIEWS)
	$(call run_stage,handoff_lib_fast,env CORNER=fast $(RUN_OPENROAD) flow/handoff_lib.tcl)
	$(call check_written,$@)

CHECK_VIEWS := $(PYTHON) flow/check_views.py --views $(HANDOFF) --def $(BUILD)/final.def --sta $(STA) \
	--cell-lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --cell-lib $(SRAM_LIB)

check-views: $(HANDOFF_VIEWS) $(BUILD)/final.odb flow/check_views.py
	$(call run_stage,check_views,$(CHECK_VIEWS) --work $(BUILD)/check_views)
	@grep -E "^(PASS|FAIL)|^check_views" $(BUILD)/check_views.log

# The view check must reject a LEF that lost a pin and an SDC that names a pin the netlist lacks
test-check-views: $(HANDOFF_VIEWS) flow/check_views.py tests/cases/handoff_lef_missing_pin.txt \
		tests/cases/handoff_sdc_unmatched_pin.txt
	@if $(CHECK_VIEWS) --work $(BUILD)/check_views_missing_pin --break tests/cases/handoff_lef_missing_pin.txt \
		> $(BUILD)/test_check_views_missing_pin.log 2>&1; then \
		echo "check_views passed a LEF without dac_valid"; exit 1; fi
	@grep -q "^FAIL lef pins: missing dac_valid$$" $(BUILD)/test_check_views_missing_pin.log \
		|| { tail -20 $(BUILD)/test_check_views_missing_pin.log; echo "check_views failed for another reason"; exit 1; }
	@echo "check_views rejects the LEF without dac_valid"
	@if $(CHECK_VIEWS) --work $(BUILD)/check_views_unmatched_pin --break tests/cases/handoff_sdc_unmatched_pin.txt \
		> $(BUILD)/test_check_views_unmatched_pin.log 2>&1; then \
		echo "check_views passed an SDC with an unmatched pin"; exit 1; fi
	@grep -q "^FAIL sdc shift: sta exit 0: Warning .*not found" $(BUILD)/test_check_views_unmatched_pin.log \
		|| { tail -20 $(BUILD)/test_check_views_unmatched_pin.log; echo "check_views failed for another reason"; exit 1; }
	@echo "check_views rejects the SDC with an unmatched pin"
