# ============================================================================
# backend.mk
# Scan, clock tree, routing, final database and views
# ============================================================================

VIEW_CORNERS := ss tt ff

.PHONY: scan cts global-route route route-eco final views scan-shift

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

scan: $(BUILD_DIR)/3_scan.odb

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_place.odb $(call stamps,flow/scan.tcl)
	$(call run,$(OPENROAD) flow/scan.tcl,3_scan)
	@head -n 17 $(BUILD_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_scan.odb $(call stamps,flow/cts.tcl flow/corners.tcl constraints/alcor_smp_func.sdc)
	$(call run,$(OPENROAD) flow/cts.tcl,4_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global-route: $(BUILD_DIR)/5_1_grt.odb

route: $(BUILD_DIR)/5_route.odb

# Detailed routing is most of the run, so it gets more threads. The count is
# fixed because the router's result depends on it.
ROUTE_THREADS := 12

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(call stamps,flow/global_route.tcl)
	$(call run,THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/global_route.tcl,5_1_grt)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_1_grt.odb $(call stamps,flow/route.tcl)
	$(call run,THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl,5_route)

# The last timing misses are repaired on the extracted routed database, and
# only the nets that the repair touches are routed again.
route-eco: $(BUILD_DIR)/5_3_route_eco.odb

# Round 2 takes the hold and setup endpoints that round 1's route leaves
# under their floors, and the register clock pins over the slew guard; round
# 3 the hold endpoints that round 2's route and clock-buffer clones leave
# under the floor. Each round runs again where its detailed route stops on a
# pin without an access point (scripts/route_eco_run.sh).
$(BUILD_DIR)/5_2_1_route_eco.odb: $(BUILD_DIR)/5_route.odb $(call stamps,flow/route_eco.tcl flow/route_eco_common.tcl scripts/route_eco_run.sh)
	scripts/route_eco_run.sh $(LOGS_DIR) 5_2_1_route_eco flow/route_eco.tcl $(ROUTE_THREADS) $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_2_route_eco.odb: $(BUILD_DIR)/5_2_1_route_eco.odb $(call stamps,flow/route_eco_hold.tcl flow/route_eco_common.tcl scripts/route_eco_run.sh)
	scripts/route_eco_run.sh $(LOGS_DIR) 5_2_route_eco flow/route_eco_hold.tcl $(ROUTE_THREADS) $(BUILD_DIR)/5_2_1_route_eco.odb

$(BUILD_DIR)/5_3_route_eco.odb: $(BUILD_DIR)/5_2_route_eco.odb $(call stamps,flow/route_eco_round3.tcl flow/route_eco_common.tcl scripts/route_eco_run.sh)
	scripts/route_eco_run.sh $(LOGS_DIR) 5_3_route_eco flow/route_eco_round3.tcl $(ROUTE_THREADS) $(BUILD_DIR)/5_2_route_eco.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

final: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/5_3_route_eco.odb $(call stamps,flow/final.tcl flow/stream.py)
	$(call run,$(OPENROAD) flow/final.tcl,6_final)
	$(call run,$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/6_final.def $(REPORTS_DIR)/6_final.png 750 500 wires,6_image)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.gds ;

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views: $(BUILD_DIR)/alcor_smp.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/alcor_smp_$(corner).lib)

$(BUILD_DIR)/alcor_smp.lef: $(BUILD_DIR)/6_final.odb $(call stamps,flow/views.tcl)
	$(call run,VIEW=lef $(OPENROAD) flow/views.tcl,6_view_lef)

$(BUILD_DIR)/alcor_smp_%.lib: $(BUILD_DIR)/6_final.odb $(call stamps,flow/views.tcl constraints/alcor_smp_func.sdc)
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,6_view_$*)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

scan-shift: $(BUILD_DIR)/6_final.v
	SCAN_SHIFT_DIR=$(BUILD_DIR)/scan_shift scripts/scan_shift.sh $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.txt

# The same simulation on the placed, scan-stitched netlist, before routing
.PHONY: scan-shift-placed

$(BUILD_DIR)/3_scan.v: $(BUILD_DIR)/3_scan.odb $(call stamps,flow/netlist.tcl)
	$(call run,NETLIST_DB=$< NETLIST_V=$@ $(OPENROAD) flow/netlist.tcl,3_scan_netlist)

scan-shift-placed: $(BUILD_DIR)/3_scan.v
	SCAN_SHIFT_DIR=$(BUILD_DIR)/scan_shift_placed scripts/scan_shift.sh $< $(BUILD_DIR)/scan_chains.txt
