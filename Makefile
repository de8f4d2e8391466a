# ============================================================================
# Makefile
# Build flow of the alcor_smp block
# ============================================================================

DESIGN       := alcor_smp
LANES        ?= 16
BUILD_DIR    ?= build/$(DESIGN)
LOGS_DIR     := $(BUILD_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3

ifneq ($(wildcard design.json),)
RTL_FILES    ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES    ?= $(wildcard rtl/*.sv rtl/macros/*.v)
endif

export LANES PLATFORM_DIR RTL_FILES
export RESULTS_DIR  := $(BUILD_DIR)
export REPORTS_DIR  := $(BUILD_DIR)/reports
export SYN_DIR      := syn
export YOSYS_MAX_THREADS := 8

THREADS      ?= 8
export THREADS
OPENROAD     := openroad -exit -no_init -threads $(THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Stages depend on checksums of their inputs, so a fresh checkout with new
# file dates redoes only the stages whose inputs changed.
STAMP_DIR    := $(BUILD_DIR)/stamps
stamps        = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

.PHONY: FORCE
$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a tool into its log, and show the end of the log when it fails. Each
# step's wall time goes to logs/stage_times.txt.
run = start=$$(date +%s); \
      $(1) > $(LOGS_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOGS_DIR)/$(2).log; exit 1; }; \
      printf '%s  %-24s %6d s\n' "$$(date -u +%FT%TZ)" $(2) $$(( $$(date +%s) - start )) >> $(LOGS_DIR)/stage_times.txt

.PHONY: flow synth floorplan global-place place check-floorplan clean

flow: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(call stamps,$(RTL_FILES) syn/synth.tcl syn/smp_clock_gate.v)
	@mkdir -p $(LOGS_DIR) $(REPORTS_DIR)
	$(call run,yosys -c syn/synth.tcl,1_synth)
	@cat $(REPORTS_DIR)/synth_cells.txt

# The synthesised netlist in a database without layout, for the logic checks
# that run before the floorplan
$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/1_synth.v $(call stamps,flow/netlist_db.tcl flow/setup.tcl)
	$(call run,$(OPENROAD) flow/netlist_db.tcl,1_synth_db)

# Sign-off's logic checks on that database ahead of any layout, or with
# LOGIC_STAGE=3_scan on the placed and scan-stitched database before routing
LOGIC_CHECKS := design,bench,gatesim,equiv,rtl,structure
LOGIC_STAGE  ?= 1_synth
LOGIC_OUT    := build/signoff/$(DESIGN)_logic_$(LOGIC_STAGE)

.PHONY: logic-check

logic-check: $(BUILD_DIR)/$(LOGIC_STAGE).odb
	signoff run signoff/$(DESIGN).toml -D results=$(BUILD_DIR) -D final=$(LOGIC_STAGE) --only $(LOGIC_CHECKS) \
	    --out $(LOGIC_OUT) -j $(SIGNOFF_JOBS) -v

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v $(call stamps,flow/floorplan.tcl flow/setup.tcl flow/settings.tcl)
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)
	@cat $(REPORTS_DIR)/floorplan_bands.txt

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call stamps,flow/pdn.tcl)
	$(call run,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_2_pdn.odb $(call stamps,flow/spares.tcl flow/settings.tcl)
	$(call run,$(OPENROAD) flow/spares.tcl,2_3_spares)
	@cat $(REPORTS_DIR)/spares.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_place.odb

global-place: $(BUILD_DIR)/3_1_global_place.odb

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_floorplan.odb $(call stamps,flow/global_place.tcl flow/settings.tcl constraints/alcor_smp_func.sdc)
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global_place.odb $(call stamps,flow/place.tcl constraints/alcor_smp_func.sdc)
	$(call run,$(OPENROAD) flow/place.tcl,3_place)
	$(call run,$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/3_place.def $(REPORTS_DIR)/3_place.png,3_image)
	@cat $(REPORTS_DIR)/3_place_summary.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

PLACED_ODB   ?= $(BUILD_DIR)/3_place.odb
PLACED_STAGE ?= place

check-floorplan: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) PLACED_STAGE=$(PLACED_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

VT_DB      ?= $(BUILD_DIR)/3_place.odb
VT_FLAGS   ?=
CLOCK_DB   ?= $(BUILD_DIR)/4_cts.odb
CLOCK_SPEF ?=

.PHONY: xcheck vt-share clock-report east-latency

xcheck:
	scripts/xcheck_reset.sh

east-latency:
	scripts/east_latency.sh

vt-share:
	$(PYTHON_EXE) scripts/vt_share.py $(VT_DB) $(VT_FLAGS)

clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Eight-lane runs
# ----------------------------------------------------------------------------

.PHONY: bench-lanes8

bench-lanes8:
	scripts/bench_lanes.sh 8 workload apb

# ----------------------------------------------------------------------------
# Test suite
# ----------------------------------------------------------------------------

.PHONY: test

test:
	scripts/run_tests.sh


include flow/backend.mk
include flow/eco.mk
include signoff/signoff.mk
