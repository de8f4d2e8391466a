# ============================================================================
# signoff.mk
# Sign-off run and the project's own checks
# ============================================================================

SIGNOFF_OUT    := build/signoff/$(DESIGN)
SIGNOFF_LOG    := build/signoff/$(DESIGN).log
ECO_OUT        := build/signoff/$(DESIGN)_eco
ECO_LOG        := build/signoff/$(DESIGN)_eco.log
OWN_LOG_DIR    := build/signoff/own
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?=

.PHONY: signoff

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each check runs into its own log and prints its verdict. A failure is noted
# and the next check still runs, so one pass of hours reports every miss.
own_check = if $(2) > $(OWN_LOG_DIR)/$(1).log 2>&1; then \
                echo "PASS  $(1)"; \
            else \
                tail -n 20 $(OWN_LOG_DIR)/$(1).log; \
                echo "FAIL  $(1)  ($(OWN_LOG_DIR)/$(1).log)"; \
                failed="$$failed $(1)"; \
            fi

# Wall time since $$start, into the stage log of the flow
stage_time = printf '%s  %-24s %6d s\n' "$$(date -u +%FT%TZ)" $(1) $$(( $$(date +%s) - start )) \
                 >> $(LOGS_DIR)/stage_times.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The closed database is judged by signoff/alcor_smp.toml, and the
# leakage-recovery ECO database made from it by signoff/alcor_smp_eco.toml.
# Both hold their figures to runs/signoff.csv. A run whose figures are meant
# to change writes them instead, with SIGNOFF_RECORD=--record.
# SIGNOFF OPEN, with every failure on the pending list, is accepted. Any other
# verdict or exit status fails the target once the own checks have run. The
# leakage before and after each ECO is estimated on the activity that the
# power check of the first run writes.
signoff: $(BUILD_DIR)/6_final.gds views eco-views eco-timing
	@mkdir -p $(OWN_LOG_DIR)
	@failed=""; \
	start=$$(date +%s); \
	{ signoff run signoff/$(DESIGN).toml -D results=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	  echo $$? > $(SIGNOFF_LOG).status; } 2>&1 | tee $(SIGNOFF_LOG); \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -n 1); \
	case "$$(cat $(SIGNOFF_LOG).status) $$verdict" in \
	    "0 SIGNOFF PASS "*|"0 SIGNOFF OPEN "*) ;; \
	    *) failed="$$failed signoff" ;; \
	esac; \
	$(call stage_time,signoff); \
	start=$$(date +%s); \
	{ signoff run signoff/$(DESIGN)_eco.toml -D results=$(BUILD_DIR) --out $(ECO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD); \
	  echo $$? > $(ECO_LOG).status; } 2>&1 | tee $(ECO_LOG); \
	eco_verdict=$$(grep '^SIGNOFF ' $(ECO_LOG) | tail -n 1); \
	case "$$(cat $(ECO_LOG).status) $$eco_verdict" in \
	    "0 SIGNOFF PASS "*|"0 SIGNOFF OPEN "*) ;; \
	    *) failed="$$failed signoff_eco" ;; \
	esac; \
	$(call stage_time,signoff_eco); \
	start=$$(date +%s); \
	$(call own_check,clock_report,$(MAKE) --no-print-directory clock-report CLOCK_DB=$(BUILD_DIR)/6_final.odb); \
	$(call own_check,scan_shift,$(MAKE) --no-print-directory scan-shift); \
	$(call own_check,vt_share,$(MAKE) --no-print-directory vt-share VT_DB=$(BUILD_DIR)/6_final.odb); \
	$(call own_check,eco_vt,$(MAKE) --no-print-directory eco-vt); \
	$(call own_check,eco_power,$(MAKE) --no-print-directory eco-power); \
	$(call own_check,floorplan,$(MAKE) --no-print-directory check-floorplan); \
	$(call own_check,floorplan_eco,$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(BUILD_DIR)/7_eco.odb); \
	$(call own_check,xcheck,$(MAKE) --no-print-directory xcheck); \
	$(call own_check,cdc,scripts/cdc_check.sh); \
	$(call own_check,east_latency,scripts/east_latency.sh); \
	$(call stage_time,own_checks); \
	\
	echo "closed database:     $${verdict:-SIGNOFF verdict missing}"; \
	echo "ECO database:        $${eco_verdict:-SIGNOFF verdict missing}"; \
	if [ -n "$$failed" ]; then \
	    echo "SIGN-OFF TARGET FAIL:$$failed"; \
	    exit 1; \
	fi; \
	echo "SIGN-OFF TARGET PASS"
