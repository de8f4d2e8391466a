# ============================================================================
# pass_check_layout.mk
# Second-pass check as an all-layer ECO on the routed database
# ============================================================================

# The ECO starts from the leakage-recovery ECO database in BUILD_DIR and
# writes 8_pass.* beside it. Every run is pinned to four threads, and the
# detailed routes to the flow's routing count, so that the placement, repair
# and router results repeat.
PASS_THREADS   := 4
PASS_OPENROAD  := THREADS=$(PASS_THREADS) openroad -exit -no_init -threads $(PASS_THREADS)

# The detailed route runs at the flow's routing thread count, as the route ECO
# does.
PASS_ROUTE_THREADS := $(ROUTE_THREADS)
PASS_ROUTE_OPENROAD := THREADS=$(PASS_ROUTE_THREADS) openroad -exit -no_init -threads $(PASS_ROUTE_THREADS)
PASS_SYNTH_DIR := $(BUILD_DIR)/pass_synth
PASS_CORNERS   := ss tt ff
PASS_MODES     := func shift
PASS_LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM

# Cell functions and pin directions for the netlist comparison
PASS_LIBERTY    = $(foreach vt,LVT SLVT RVT,$(PASS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(PASS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(PASS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(PASS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
PASS_LEF        = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

.PHONY: pass-check-synth pass-check-eco pass-check-views pass-check-timing pass-check-vt pass-check-power \
        pass-check-scan-shift pass-check-nets pass-check-merged

pass-check-synth: $(PASS_SYNTH_DIR)/1_synth.v

pass-check-eco: $(BUILD_DIR)/8_pass_final.odb

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen synthesis script runs on the RTL that the patched copy's
# design.json lists. Its netlist is the logic reference of the ECO database
# and gives the new logic's cells.
PASS_RTL_FILES = $(PYTHON_EXE) -c 'import json, sys; \
                     print(" ".join(f"{sys.argv[1]}/{name}" for name in json.load(open(f"{sys.argv[1]}/design.json"))["files"]))'

# The copy is made again whenever any file of the frozen tree changes, the
# documents and run records too. Synthesis, and the edit and route after it,
# follow a checksum of the patched RTL files alone, rewritten only when one of
# them changes, so a change of a document or a record does not route the ECO
# again.
$(PASS_CHECK_STAMPS)/rtl.md5: $(PASS_CHECK_SRC)/.patched
	@mkdir -p $(@D)
	@cd $(PASS_CHECK_SRC) && md5sum design.json $$($(PASS_RTL_FILES) .) > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PASS_SYNTH_DIR)/1_synth.v: $(PASS_CHECK_STAMPS)/rtl.md5 $(call stamps,syn/synth.tcl syn/smp_clock_gate.v)
	@mkdir -p $(PASS_SYNTH_DIR)/reports $(LOGS_DIR)
	$(call run,RESULTS_DIR=$(PASS_SYNTH_DIR) REPORTS_DIR=$(PASS_SYNTH_DIR)/reports \
	    YOSYS_MAX_THREADS=$(PASS_THREADS) RTL_FILES="$$($(PASS_RTL_FILES) $(PASS_CHECK_SRC))" \
	    yosys -c syn/synth.tcl,8_0_pass_synth)
	@cat $(PASS_SYNTH_DIR)/reports/synth_cells.txt

# ----------------------------------------------------------------------------
# ECO database
# ----------------------------------------------------------------------------

# The cells that the database lacks, found by comparing the two netlists
$(BUILD_DIR)/8_pass_cones.tcl: $(PASS_SYNTH_DIR)/1_synth.v $(BUILD_DIR)/7_eco.v $(call stamps,eco/pass_check/cones.py)
	@mkdir -p $(REPORTS_DIR)
	$(call run,$(PYTHON_EXE) eco/pass_check/cones.py $< $(BUILD_DIR)/7_eco.v $@ $(REPORTS_DIR)/8_pass_cones.txt \
	    $(PASS_LIBERTY) -- $(PASS_LEF),8_0_pass_cones)
	@grep -v 'register  ' $(REPORTS_DIR)/8_pass_cones.txt

# Netlist edit, placement, clock leaves, scan chains, repair and the
# incremental global route
$(BUILD_DIR)/8_1_pass_grt.odb: $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco_ss.spef $(BUILD_DIR)/7_eco_ff.spef \
                               $(BUILD_DIR)/8_pass_cones.tcl \
                               $(call stamps,eco/pass_check/eco.tcl eco/corners.tcl flow/settings.tcl constraints/alcor_smp_func.sdc)
	$(call run,$(PASS_OPENROAD) eco/pass_check/eco.tcl,8_1_pass_edit)
	@rm -f $(BUILD_DIR)/8_2_pass_route_fresh.txt
	@grep '^pass_check:' $(REPORTS_DIR)/8_1_pass_edit.txt

$(BUILD_DIR)/8_pass_scan_chains.txt: $(BUILD_DIR)/8_1_pass_grt.odb ;

# Detailed route of the changed nets
# A run that stops on DRT-1231 lists the net that it could not reach and fails;
# the next run routes that net afresh (eco/pass_check/drt_retry.tcl). Make
# tries three runs; each log is kept with its number.
PASS_ROUTE_TRIES := 1 2 3
define pass_route_tries
	@for try in $(PASS_ROUTE_TRIES); do \
	    start=$$(date +%s); \
	    if $(PASS_ROUTE_OPENROAD) $(2) > $(LOGS_DIR)/$(1)_$$try.log 2>&1; then \
	        cp $(LOGS_DIR)/$(1)_$$try.log $(LOGS_DIR)/$(1).log; \
	        printf '%s  %-24s %6d s\n' "$$(date -u +%FT%TZ)" $(1) $$(( $$(date +%s) - start )) >> $(LOGS_DIR)/stage_times.txt; \
	        exit 0; \
	    fi; \
	    printf '%s  %-24s %6d s (stopped)\n' "$$(date -u +%FT%TZ)" $(1)_$$try $$(( $$(date +%s) - start )) >> $(LOGS_DIR)/stage_times.txt; \
	    tail -n 5 $(LOGS_DIR)/$(1)_$$try.log; \
	    grep -q 'route again' $(LOGS_DIR)/$(1)_$$try.log || exit 1; \
	done; \
	echo "pass_check: $(1) stopped in every run"; exit 1
endef

$(BUILD_DIR)/8_pass.odb: $(BUILD_DIR)/8_1_pass_grt.odb $(call stamps,eco/pass_check/route.tcl eco/pass_check/drt_retry.tcl eco/pass_check/planar_nets.py)
	$(call pass_route_tries,8_2_pass_route,eco/pass_check/route.tcl)
	@grep '^pass_check:' $(REPORTS_DIR)/8_2_pass_route.txt

$(BUILD_DIR)/8_pass.v $(BUILD_DIR)/8_pass.def: $(BUILD_DIR)/8_pass.odb ;

# Hold ECO on the extracted routes: the edit and its global route, then the
# detailed route in a session of its own, as the router needs most of the
# memory. 8_pass_final is the database that is handed off.
# Parasitics of the routed database, in a session that does not write it
$(BUILD_DIR)/8_pass.spef: $(BUILD_DIR)/8_pass.odb $(call stamps,eco/pass_check/extract.tcl eco/corners.tcl)
	$(call run,EXTRACT_DB=$< EXTRACT_SPEF=$@ $(PASS_OPENROAD) eco/pass_check/extract.tcl,8_2_pass_extract)

$(BUILD_DIR)/8_3_pass_hold_grt.odb: $(BUILD_DIR)/8_pass.odb $(BUILD_DIR)/8_pass.spef $(BUILD_DIR)/7_eco.def \
                                    $(call stamps,eco/pass_check/hold.tcl eco/pass_check/hold_common.tcl \
                                        eco/corners.tcl flow/settings.tcl constraints/alcor_smp_func.sdc)
	$(call run,$(PASS_OPENROAD) eco/pass_check/hold.tcl,8_3_pass_hold)
	@rm -f $(BUILD_DIR)/8_4_pass_hold_route_fresh.txt
	@grep '^pass_check:' $(REPORTS_DIR)/8_3_pass_hold.txt

$(BUILD_DIR)/8_pass_final.odb: $(BUILD_DIR)/8_3_pass_hold_grt.odb \
                               $(call stamps,eco/pass_check/hold_route.tcl eco/pass_check/hold_common.tcl \
                                   eco/pass_check/drt_retry.tcl eco/pass_check/planar_nets.py)
	$(call pass_route_tries,8_4_pass_hold_route,eco/pass_check/hold_route.tcl)
	@grep '^pass_check:' $(REPORTS_DIR)/8_4_pass_hold_route.txt

$(BUILD_DIR)/8_pass_final.v $(BUILD_DIR)/8_pass_final.def: $(BUILD_DIR)/8_pass_final.odb ;

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

pass-check-views: $(BUILD_DIR)/8_pass_final.gds $(BUILD_DIR)/8_pass_final.lef $(BUILD_DIR)/8_pass_final.v \
                  $(foreach corner,$(PASS_CORNERS),$(BUILD_DIR)/8_pass_final_$(corner).lib $(BUILD_DIR)/8_pass_final_$(corner).spef) \
                  $(foreach mode,$(PASS_MODES),$(BUILD_DIR)/8_pass_final_$(mode).sdc)

.PRECIOUS: $(BUILD_DIR)/8_pass_final_%.spef

# KLayout's DEF reader also reads every LEF in the DEF's folder, where the
# abstracts of all three databases (each a MACRO alcor_smp) lie; it then
# stops on a duplicate macro. The DEF is streamed from a folder of its own.
$(BUILD_DIR)/8_pass_final.gds: $(BUILD_DIR)/8_pass_final.def $(call stamps,flow/stream.py)
	@mkdir -p $(BUILD_DIR)/pass_stream
	@cp $< $(BUILD_DIR)/pass_stream/8_pass_final.def
	$(call run,$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/pass_stream/8_pass_final.def $@ \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt 'fake(ram|regfile).*' \
	    "$(ECO_LEF_FILES)" "$(ECO_GDS_FILES)",8_pass_final_gds)

$(BUILD_DIR)/8_pass_final.lef: $(BUILD_DIR)/8_pass_final.odb $(call stamps,eco/pass_check/views.tcl eco/corners.tcl)
	$(call run,VIEW=lef $(PASS_OPENROAD) eco/pass_check/views.tcl,8_pass_final_view_lef)

$(BUILD_DIR)/8_pass_final_%.lib: $(BUILD_DIR)/8_pass_final.odb $(call stamps,eco/pass_check/views.tcl eco/corners.tcl constraints/alcor_smp_func.sdc)
	$(call run,VIEW=$* $(PASS_OPENROAD) eco/pass_check/views.tcl,8_pass_final_view_$*)

$(BUILD_DIR)/8_pass_final_%.spef: $(BUILD_DIR)/8_pass_final_%.lib ;

$(BUILD_DIR)/8_pass_final_%.sdc: $(BUILD_DIR)/8_pass_final.odb $(BUILD_DIR)/8_pass_final_ss.spef \
                           $(call stamps,eco/pass_check/views.tcl eco/corners.tcl constraints/alcor_smp_%.sdc)
	$(call run,VIEW=$* $(PASS_OPENROAD) eco/pass_check/views.tcl,8_pass_final_view_$*)

# ----------------------------------------------------------------------------
# Timing, Vt share and scan shift
# ----------------------------------------------------------------------------

# One session for each corner and mode, with the leakage-recovery ECO's
# timing script
define pass_timing_rule
$(REPORTS_DIR)/8_pass_timing_$(1)_$(2).txt: $(BUILD_DIR)/8_pass_final.odb $(BUILD_DIR)/8_pass_final_$(2).spef \
        $(call stamps,eco/timing.tcl eco/corners.tcl constraints/alcor_smp_$(1).sdc)
	$$(call run,TIMING_DB=$$< TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_PREFIX=8_pass_timing \
	    $(PASS_OPENROAD) eco/timing.tcl,8_pass_timing_$(1)_$(2))
	@head -n 8 $$@ | tail -n 3
endef
$(foreach mode,$(PASS_MODES),$(foreach corner,$(PASS_CORNERS),$(eval $(call pass_timing_rule,$(mode),$(corner)))))

pass-check-timing: $(foreach mode,$(PASS_MODES),$(foreach corner,$(PASS_CORNERS),$(REPORTS_DIR)/8_pass_timing_$(mode)_$(corner).txt))

# Fails when RVT is under its floor or SLVT over its cap
pass-check-vt: $(BUILD_DIR)/8_pass_final.odb
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON_EXE) scripts/vt_share.py $< --recovered --classes > $(REPORTS_DIR)/8_pass_vt.txt; \
	status=$$?; cat $(REPORTS_DIR)/8_pass_vt.txt; exit $$status

# Nets new or with changed wires against the start, by kind, beside sign-off's
# nets_rerouted figure (a report, not a check)
pass-check-nets: $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/8_pass_final.def
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON_EXE) eco/pass_check/net_changes.py $^ $(REPORTS_DIR)/8_pass_nets_moved.txt > $(REPORTS_DIR)/8_pass_nets.txt; \
	status=$$?; cat $(REPORTS_DIR)/8_pass_nets.txt; exit $$status

# Stand-in for sign-off's RTL comparison on the registers that read a
# register merged by synthesis (eo_q[22] into eo_q[21], a_at_before[5] into
# a_at[0]): the final netlist's next state of part_q[140..167] and b_left[1]
# against the RTL's expressions, with each merged register read as its twin.
# Each run also reads a wrong twin twice, and each of those must fail.
pass-check-merged: $(BUILD_DIR)/8_pass_final.v $(PASS_CHECK_SRC)/.patched
	$(PYTHON_EXE) eco/pass_check/merged_check.py $< $(PASS_CHECK_SRC)/rtl $(PASS_LIBERTY) -- $(PASS_LEF)
	@for wrong in "--twin-eo 23" "--rank-zero"; do \
	    if $(PYTHON_EXE) eco/pass_check/merged_check.py $< $(PASS_CHECK_SRC)/rtl $$wrong $(PASS_LIBERTY) -- $(PASS_LEF) \
	            > $(REPORTS_DIR)/8_pass_merged_wrong.txt 2>&1; then \
	        echo "merged_check: a wrong twin ($$wrong) passed"; exit 1; \
	    fi; \
	    grep '^merged_check: FAIL' $(REPORTS_DIR)/8_pass_merged_wrong.txt || { cat $(REPORTS_DIR)/8_pass_merged_wrong.txt; exit 1; }; \
	    echo "merged_check: a wrong twin ($$wrong) fails, as it must"; \
	done

# Leakage and power at TT before and after the ECO, with the leakage-recovery
# ECO's power script. The activity is the frozen design's workload, so the new
# cells take the default activity; leakage does not depend on it.
pass-check-power: $(REPORTS_DIR)/7_eco_power_tt.txt $(REPORTS_DIR)/8_pass_final_power_tt.txt

# The new registers are stitched into the chains, so the shift runs on the
# ECO netlist with the ECO's chain file.
pass-check-scan-shift: $(BUILD_DIR)/8_pass_final.v $(BUILD_DIR)/8_pass_scan_chains.txt
	SCAN_SHIFT_DIR=$(BUILD_DIR)/pass_scan_shift scripts/scan_shift.sh $(BUILD_DIR)/8_pass_final.v $(BUILD_DIR)/8_pass_scan_chains.txt
