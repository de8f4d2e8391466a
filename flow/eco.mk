# ============================================================================
# eco.mk
# Leakage-recovery ECO, its views, timing and Vt share
# ============================================================================

# The swap loop runs one timing update after each batch, so its result does
# not depend on the thread count. The count is pinned all the same.
ECO_THREADS  := 4
ECO_OPENROAD := THREADS=$(ECO_THREADS) openroad -exit -no_init -threads $(ECO_THREADS)
ECO_CORNERS  := ss tt ff
ECO_MODES    := func shift
ECO_SDC      := constraints/alcor_smp_func.sdc constraints/alcor_smp_shift.sdc
ECO_ACTIVITY ?= build/signoff/$(DESIGN)/activity/activity.tcl
ECO_VT_DB    ?= $(BUILD_DIR)/7_eco.odb

.PHONY: eco eco-views eco-timing eco-vt eco-power

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

eco: $(BUILD_DIR)/7_eco.odb

# The closed database's views write the SPEF of each corner.
$(BUILD_DIR)/6_final_%.spef: $(BUILD_DIR)/alcor_smp_%.lib ;

.PRECIOUS: $(BUILD_DIR)/6_final_%.spef $(BUILD_DIR)/7_eco_%.spef

# Three passes, one mode each: pick and check the swaps in func, replay them
# in shift, check what stayed in func again and write the database.
$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_ss.spef $(BUILD_DIR)/6_final_ff.spef \
                        $(call stamps,eco/eco.tcl eco/corners.tcl $(ECO_SDC))
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	$(call run,ECO_PASS=pick ECO_INPUT=$< $(ECO_OPENROAD) eco/eco.tcl,7_eco_pick)
	$(call run,ECO_PASS=shift ECO_INPUT=$< $(ECO_OPENROAD) eco/eco.tcl,7_eco_shift)
	$(call run,ECO_PASS=check ECO_INPUT=$< $(ECO_OPENROAD) eco/eco.tcl,7_eco_check)
	@grep -h 'after\|steering\|took' $(REPORTS_DIR)/7_eco_pick.txt $(REPORTS_DIR)/7_eco_shift.txt $(REPORTS_DIR)/7_eco_check.txt

$(BUILD_DIR)/7_eco.v $(BUILD_DIR)/7_eco.def: $(BUILD_DIR)/7_eco.odb ;

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

eco-views: $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/7_eco.lef $(BUILD_DIR)/7_eco.v \
           $(foreach corner,$(ECO_CORNERS),$(BUILD_DIR)/7_eco_$(corner).lib $(BUILD_DIR)/7_eco_$(corner).spef) \
           $(foreach mode,$(ECO_MODES),$(BUILD_DIR)/7_eco_$(mode).sdc)

# The stream script of the flow, with the RVT views added to its inputs
ECO_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
ECO_GDS_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/7_eco.gds: $(BUILD_DIR)/7_eco.def $(call stamps,flow/stream.py)
	$(call run,$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM_DIR)/KLayout/asap7.lyt 'fake(ram|regfile).*' \
	    "$(ECO_LEF_FILES)" "$(ECO_GDS_FILES)",7_eco_gds)

$(BUILD_DIR)/7_eco.lef: $(BUILD_DIR)/7_eco.odb $(call stamps,eco/views.tcl eco/corners.tcl)
	$(call run,VIEW=lef $(ECO_OPENROAD) eco/views.tcl,7_eco_view_lef)

$(BUILD_DIR)/7_eco_%.lib: $(BUILD_DIR)/7_eco.odb $(call stamps,eco/views.tcl eco/corners.tcl constraints/alcor_smp_func.sdc)
	$(call run,VIEW=$* $(ECO_OPENROAD) eco/views.tcl,7_eco_view_$*)

$(BUILD_DIR)/7_eco_%.spef: $(BUILD_DIR)/7_eco_%.lib ;

$(BUILD_DIR)/7_eco_%.sdc: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco_ss.spef $(call stamps,eco/views.tcl eco/corners.tcl constraints/alcor_smp_%.sdc)
	$(call run,VIEW=$* $(ECO_OPENROAD) eco/views.tcl,7_eco_view_$*)

# ----------------------------------------------------------------------------
# Timing by corner and mode
# ----------------------------------------------------------------------------

# One session for each corner and mode, as sign-off times them
define eco_timing_rule
$(REPORTS_DIR)/7_eco_timing_$(1)_$(2).txt: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco_$(2).spef \
        $(call stamps,eco/timing.tcl eco/corners.tcl constraints/alcor_smp_$(1).sdc)
	$$(call run,TIMING_DB=$$< TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_PREFIX=7_eco_timing \
	    $(ECO_OPENROAD) eco/timing.tcl,7_eco_timing_$(1)_$(2))
	@head -n 8 $$@ | tail -n 3
endef
$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_timing_rule,$(mode),$(corner)))))

eco-timing: $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(REPORTS_DIR)/7_eco_timing_$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# Vt share and leakage
# ----------------------------------------------------------------------------

# Fails when RVT is under its floor or SLVT over its cap
eco-vt: $(ECO_VT_DB)
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON_EXE) scripts/vt_share.py $< --recovered --classes > $(REPORTS_DIR)/$(basename $(notdir $<))_vt.txt; \
	status=$$?; cat $(REPORTS_DIR)/$(basename $(notdir $<))_vt.txt; exit $$status

# Leakage and power at TT on the workload activity, before and after
eco-power: $(REPORTS_DIR)/6_final_power_tt.txt $(REPORTS_DIR)/7_eco_power_tt.txt

$(REPORTS_DIR)/%_power_tt.txt: $(BUILD_DIR)/%.odb $(BUILD_DIR)/%_tt.spef $(ECO_ACTIVITY) $(call stamps,eco/power.tcl eco/corners.tcl)
	$(call run,POWER_DB=$< POWER_ACTIVITY=$(ECO_ACTIVITY) POWER_PREFIX=$* $(ECO_OPENROAD) eco/power.tcl,$*_power_tt)
	@head -n 10 $@
