# ------------------------------------------------------------------
# eco_layout.mk: metal-only ECO on the base's final layout
# ------------------------------------------------------------------

# Included after flow/eco_rtl.mk, whose ECO_BUILD and ECO_STAMPS it uses.

ECO_DIR    = $(abspath $(ECO_BUILD))
ECO_FINAL  = $(ECO_BUILD)/final
ECO_VIEWS  = $(ECO_BUILD)/views
ECO_LAYERS = M2-M4

ECO_CHANGE_INPUTS = flow/eco_change.tcl $(ECO_ROUTE) $(FLOW_COMMON) $(STAMPS)/finish.sha
ECO_FINISH_INPUTS = flow/finish.tcl flow/layout_picture.py $(FLOW_COMMON) $(ECO_STAMPS)/change.sha
ECO_VIEWS_INPUTS  = flow/views.tcl flow/model_ocv.tcl flow/signoff_derates.tcl flow/corners.tcl flow/parasitics.tcl \
                    $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_STAMPS)/finish.sha

$(ECO_STAMPS)/change.sha: $(ECO_CHANGE_INPUTS) FORCE ; $(call stamp)
$(ECO_STAMPS)/finish.sha: $(ECO_FINISH_INPUTS) FORCE ; $(call stamp)
$(ECO_STAMPS)/views.sha:  $(ECO_VIEWS_INPUTS) FORCE  ; $(call stamp)

# ---------------------------------------------------------------- change and route

# The changed nets are routed on M2 to M4, and every other wire is held.
$(ECO_BUILD)/6_6_change.odb: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_6_change.odb: $(ECO_STAMPS)/change.sha | $(FINAL)/ofd.gds
	$(call run,6_6_change,BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) ECO_TOP_LAYER=$(lastword $(subst -, ,$(ECO_LAYERS))) $(OPENROAD) flow/eco_change.tcl)
	$(call run,6_6_change_route,BUILD_DIR=$(ECO_DIR) flow/eco_route.sh change $(ECO_DIR)/6_6_change_open.odb $(ECO_DIR)/6_6_change.odb $(ECO_LAYERS))

# ---------------------------------------------------------------- final layout and views

$(ECO_FINAL)/ofd.gds: LOGS := $(ECO_BUILD)/logs
$(ECO_FINAL)/ofd.gds: $(ECO_STAMPS)/finish.sha | $(ECO_BUILD)/6_6_change.odb
	$(call run,6_7_finish,FINISH_FROM=6_6_change BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/finish.tcl)

$(ECO_VIEWS)/ofd.lef: LOGS := $(ECO_BUILD)/logs
$(ECO_VIEWS)/ofd.lef: $(ECO_STAMPS)/views.sha | $(ECO_FINAL)/ofd.gds
	$(call run,7_views_SS,VIEW=SS BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/views.tcl)
	$(call run,7_views_FF,VIEW=FF BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/views.tcl)
	$(call run,7_views_func,VIEW=func BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/views.tcl)
	$(call run,7_views_shift,VIEW=shift BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/views.tcl)

.PHONY: eco-change eco-finish eco-views eco-backend
eco-change: $(ECO_BUILD)/6_6_change.odb
eco-finish: $(ECO_FINAL)/ofd.gds
eco-views: $(ECO_VIEWS)/ofd.lef
eco-backend: eco-synth eco-views
