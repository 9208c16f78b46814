# ------------------------------------------------------------------
# backend.mk: scan stitching, clock tree, routing, ECO and views
# ------------------------------------------------------------------

# Included from the Makefile, whose BUILD, STAMPS, run and stamp it uses.

# ---------------------------------------------------------------- stage inputs

STITCH_INPUTS = flow/stitch.tcl $(FLOW_COMMON) $(STAMPS)/place.sha
TREE_INPUTS   = flow/cts.tcl flow/corners.tcl flow/summary.tcl flow/modes.tcl flow/parasitics.tcl \
                $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/stitch.sha
RESTITCH_INPUTS = flow/restitch.tcl flow/corners.tcl flow/modes.tcl flow/parasitics.tcl \
                $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/tree.sha
CTS_INPUTS    = flow/cts_repair.tcl flow/hold_classes.tcl flow/corners.tcl flow/summary.tcl flow/modes.tcl flow/parasitics.tcl \
                $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/restitch.sha
GROUTE_INPUTS = flow/groute.tcl flow/hold_classes.tcl flow/corners.tcl flow/summary.tcl flow/modes.tcl flow/parasitics.tcl \
                $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/cts.sha
ROUTE_INPUTS  = flow/route.tcl $(FLOW_COMMON) $(STAMPS)/groute.sha
ECO_ROUTE     = flow/eco_route.sh flow/eco_export.tcl flow/eco_route.tcl flow/eco_import.tcl flow/eco_check.tcl flow/eco_wires.tcl
ROUND_ROUTE   = flow/round_route.sh flow/round_route.tcl
ECO_INPUTS    = flow/eco.tcl flow/eco_steps.tcl $(ROUND_ROUTE) flow/hold_classes.tcl flow/corners.tcl flow/summary.tcl flow/modes.tcl flow/parasitics.tcl \
                $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/route.sha
ECO_NETS_INPUTS = flow/eco_nets.tcl flow/eco_steps.tcl $(ROUND_ROUTE) flow/extract.tcl flow/corners.tcl flow/summary.tcl \
                flow/modes.tcl flow/parasitics.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/eco.sha
FINISH_INPUTS = flow/finish.tcl flow/layout_picture.py $(FLOW_COMMON) $(STAMPS)/eco_nets.sha
VIEWS_INPUTS  = flow/views.tcl flow/model_ocv.tcl flow/signoff_derates.tcl flow/corners.tcl flow/parasitics.tcl $(FLOW_COMMON) \
                $(CONSTRAINTS) $(STAMPS)/finish.sha

$(STAMPS)/stitch.sha: $(STITCH_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/tree.sha:   $(TREE_INPUTS) FORCE   ; $(call stamp)
$(STAMPS)/restitch.sha: $(RESTITCH_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/cts.sha:    $(CTS_INPUTS) FORCE    ; $(call stamp)
$(STAMPS)/groute.sha: $(GROUTE_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/route.sha:  $(ROUTE_INPUTS) FORCE  ; $(call stamp)
$(STAMPS)/eco.sha:    $(ECO_INPUTS) FORCE    ; $(call stamp)
$(STAMPS)/eco_nets.sha: $(ECO_NETS_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/finish.sha: $(FINISH_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/views.sha:  $(VIEWS_INPUTS) FORCE  ; $(call stamp)

# ---------------------------------------------------------------- scan and clock tree

$(BUILD)/5_1_stitch.odb: $(STAMPS)/stitch.sha | $(BUILD)/4_place.odb
	$(call run,5_1_stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/5_2_tree.odb: $(STAMPS)/tree.sha | $(BUILD)/5_1_stitch.odb
	$(call run,5_2_tree,$(OPENROAD) flow/cts.tcl)

# The chains are stitched again by clock leaf, and the list is rewritten.
$(BUILD)/5_2_restitch.odb: $(STAMPS)/restitch.sha | $(BUILD)/5_2_tree.odb
	$(call run,5_2_restitch,$(OPENROAD) flow/restitch.tcl)

$(BUILD)/5_2_cts.odb: $(STAMPS)/cts.sha | $(BUILD)/5_2_restitch.odb
	$(call run,5_2_cts,$(OPENROAD) flow/cts_repair.tcl)
	@cat $(BUILD)/reports/cts_summary.txt | grep '^cts_repaired:'

.PHONY: stitch tree restitch cts
stitch: $(BUILD)/5_1_stitch.odb
tree: $(BUILD)/5_2_tree.odb
restitch: $(BUILD)/5_2_restitch.odb
cts: $(BUILD)/5_2_cts.odb

# ---------------------------------------------------------------- routing

# The global route stage writes its routes into the database, which the
# detailed route reads, and the routed parasitics that the ECO reads.
$(BUILD)/6_1_groute.odb: $(STAMPS)/groute.sha | $(BUILD)/5_2_cts.odb
	$(call run,6_1_groute,$(OPENROAD) flow/groute.tcl)
	@grep '^groute_repaired:' $(BUILD)/reports/route_summary.txt

$(BUILD)/6_2_route.odb: $(STAMPS)/route.sha | $(BUILD)/6_1_groute.odb
	$(call run,6_2_route,$(OPENROAD) flow/route.tcl)

# Each round's route runs the router on the whole block (flow/round_route.sh).
$(BUILD)/6_3_eco.odb: $(STAMPS)/eco.sha | $(BUILD)/6_2_route.odb
	$(call run,6_3_eco,$(OPENROAD) flow/eco.tcl)
	$(call run,6_3_eco_route,flow/round_route.sh eco $(BUILD_DIR)/6_3_eco_open.odb $(BUILD_DIR)/6_3_eco.odb)

# The second round starts from the first round's extracted wires.
$(BUILD)/6_4_eco_nets.odb: $(STAMPS)/eco_nets.sha | $(BUILD)/6_3_eco.odb
	$(call run,6_4_extract,STAGE=6_3_eco $(OPENROAD) flow/extract.tcl)
	$(call run,6_4_eco_nets,ECO_IN=6_3_eco ECO_OUT=6_4_eco_nets $(OPENROAD) flow/eco_nets.tcl)
	$(call run,6_4_eco_nets_route,flow/round_route.sh 6_4_eco_nets $(BUILD_DIR)/6_4_eco_nets_open.odb $(BUILD_DIR)/6_4_eco_nets.odb)

.PHONY: groute route eco eco-nets
groute: $(BUILD)/6_1_groute.odb
route: $(BUILD)/6_2_route.odb
eco: $(BUILD)/6_3_eco.odb
eco-nets: $(BUILD)/6_4_eco_nets.odb

# ---------------------------------------------------------------- final layout

FINAL = $(BUILD)/final

$(FINAL)/ofd.gds: $(STAMPS)/finish.sha | $(BUILD)/6_4_eco_nets.odb
	$(call run,6_5_finish,$(OPENROAD) flow/finish.tcl)

.PHONY: finish
finish: $(FINAL)/ofd.gds

# ---------------------------------------------------------------- views

# Each corner and mode in its own session; the SDCs read the slow SPEF.
VIEWS = $(BUILD)/views

$(VIEWS)/ofd.lef: $(STAMPS)/views.sha | $(FINAL)/ofd.gds
	$(call run,7_views_SS,VIEW=SS $(OPENROAD) flow/views.tcl)
	$(call run,7_views_FF,VIEW=FF $(OPENROAD) flow/views.tcl)
	$(call run,7_views_func,VIEW=func $(OPENROAD) flow/views.tcl)
	$(call run,7_views_shift,VIEW=shift $(OPENROAD) flow/views.tcl)

.PHONY: views backend
views: $(VIEWS)/ofd.lef
backend: views
