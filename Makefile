# ------------------------------------------------------------------
# Makefile: synthesis, floorplan and placement of ofd
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
LANES       ?= 8
NUM_CORES   ?= 4
BUILD       ?= build/ofd$(if $(filter-out 8,$(LANES)),-lanes$(LANES))

export FLOW_HOME NUM_CORES
export BUILD_DIR := $(abspath $(BUILD))

STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
OPENROAD    := openroad -no_init -no_splash -exit

# A stage writes its own log, whose end is shown when the stage fails, and
# adds its run time to runtime.txt.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtime.txt
endef

# ---------------------------------------------------------------- stage inputs

RTL          = $(sort $(wildcard rtl/*.v))
CONSTRAINTS  = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON  = flow/settings.tcl flow/libraries.tcl

SYNTH_INPUTS = $(RTL) flow/config.mk flow/synth.tcl constraints/func.sdc constraints/common.sdc
SCAN_INPUTS  = flow/scan.tcl $(FLOW_COMMON) $(BUILD)/synth/ofd.v
FLOOR_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(STAMPS)/scan.sha
PDN_INPUTS   = flow/pdn.tcl $(FLOW_COMMON) $(STAMPS)/floorplan.sha
PLACE_INPUTS = flow/place.tcl flow/spares.tcl flow/parasitics.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(STAMPS)/pdn.sha
REPORT_INPUTS = flow/place_report.tcl flow/picture.py $(STAMPS)/place.sha

# A stamp holds the hash of its stage's inputs and of the stamp before it.
# It is rewritten only when that hash changes, so make restarts the flow at
# the first stage whose inputs changed in content, whatever their dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha:     $(SYNTH_INPUTS) FORCE ; $(call stamp,LANES=$(LANES))
$(STAMPS)/scan.sha:      $(SCAN_INPUTS) FORCE  ; $(call stamp)
$(STAMPS)/floorplan.sha: $(FLOOR_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/pdn.sha:       $(PDN_INPUTS) FORCE   ; $(call stamp)
$(STAMPS)/place.sha:     $(PLACE_INPUTS) FORCE ; $(call stamp)
$(STAMPS)/report.sha:    $(REPORT_INPUTS) FORCE ; $(call stamp)

# ---------------------------------------------------------------- synthesis

ORFS_WORK    = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/ofd/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/ofd/base

# The platform overwrites DONT_USE_CELLS, so it is given here.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

$(BUILD)/synth/ofd.v: $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	rm -rf $(ORFS_WORK)
	$(call run,1_synth,$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	NETLIST=$@ $(OPENROAD) scripts/synth_summary.tcl 2>&1 | grep '^synth:' > $(BUILD)/synth/summary.txt

.PHONY: synth
synth: $(BUILD)/synth/ofd.v
	@cat $(BUILD)/synth/summary.txt

# ---------------------------------------------------------------- floorplan

$(BUILD)/2_1_scan.odb: $(STAMPS)/scan.sha
	$(call run,2_1_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD)/2_1_scan.odb
	$(call run,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha | $(BUILD)/2_floorplan.odb
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

.PHONY: floorplan
floorplan: $(BUILD)/2_floorplan.odb

# ---------------------------------------------------------------- placement

$(BUILD)/4_1_global.odb: $(STAMPS)/place.sha | $(BUILD)/3_pdn.odb
	$(call run,4_1_global,PLACE_STOP=global $(OPENROAD) flow/place.tcl)

$(BUILD)/4_place.odb: $(STAMPS)/place.sha | $(BUILD)/3_pdn.odb
	$(call run,4_place,$(OPENROAD) flow/place.tcl)

# The congestion map comes from the GUI's heat map, drawn off screen.
$(BUILD)/ofd.png: $(STAMPS)/report.sha | $(BUILD)/4_place.odb
	$(call run,4_report,QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -gui flow/place_report.tcl)
	@cat $(BUILD)/reports/place_congestion.txt

.PHONY: place
place: $(BUILD)/4_place.odb $(BUILD)/ofd.png
	@head -2 $(BUILD)/reports/place_timing.txt

# ---------------------------------------------------------------- checks

# Before legalization only the rows, not the cells, are held to the keep-outs.
PLACED ?= $(BUILD)/4_place.odb
KEEPOUT = $(if $(findstring 4_1_global,$(PLACED)),KEEPOUT_ROWS_ONLY=1)

.PHONY: check-floorplan check-lanes ci-flow
check-floorplan: $(BUILD)/2_floorplan.odb
	@test -f $(PLACED) || { echo "check-floorplan: $(PLACED) is missing" >&2; exit 1; }
	PLACED=$(abspath $(PLACED)) $(KEEPOUT) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log | grep '^check-floorplan:'

check-lanes:
	scripts/check_lanes.sh rtl

ci-flow: $(BUILD)/4_1_global.odb
	scripts/check_flow.sh $(BUILD)
	$(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD)/4_1_global.odb

.PHONY: clean
clean:
	rm -rf $(BUILD)

SIGNOFF_J ?= 8

include flow/backend.mk

# ---------------------------------------------------------------- sign-off

# A release run starts from empty build folders, builds the base to its
# views and runs its sign-off run and own checks, then builds the ECO on the
# base's final layout and does the same for it. A level that fails its
# sign-off does not stop the other's, and the exit status is that of all.
.PHONY: signoff own-checks own-checks-eco
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) build/signoff/ofd build/signoff/ofd_eco
	$(MAKE) --no-print-directory backend
	status=0; \
	signoff run signoff/ofd.toml -j $(SIGNOFF_J) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if $(MAKE) --no-print-directory eco-backend; then \
	    signoff run signoff/ofd_eco.toml -j $(SIGNOFF_J) || status=1; \
	    $(MAKE) --no-print-directory -k own-checks-eco || status=1; \
	else \
	    echo "signoff: the ECO level did not build, so it has no sign-off run" >&2; \
	    status=1; \
	fi; \
	exit $$status

# The own checks of one level: its build folder, its RTL and the floorplan
# that its abstract is checked against. The ECO keeps the base's floorplan.
define own_checks
	scripts/xcheck.sh --rtl $(2)
	scripts/xcheck.sh $(1)/views/ofd.v
	scripts/scan_shift.sh $(1)/views/ofd.v $(1)/scan_chains.txt
	scripts/check_chain_order.py $(1)/views/ofd.v $(1)/scan_chains.txt
	$(OPENROAD) -db $(1)/final/ofd.odb scripts/vt_mix.tcl
	scripts/idle_power.sh $(1)/views/ofd.v $(1)/views/ofd_SS.spef
	scripts/check_abstract.sh $(1)/views $(1)/final $(3)
endef

own-checks:
	$(call own_checks,$(BUILD),rtl,$(BUILD)/2_floorplan.odb)

own-checks-eco: eco-rtl
	$(call own_checks,$(ECO_BUILD),$(ECO_BUILD)/src/rtl,$(BUILD)/2_floorplan.odb)

# ---------------------------------------------------------------- continuous integration


.PHONY: ci bench bench-eco early xcheck
bench:
	signoff run signoff/ofd.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_J)

bench-eco: eco-rtl
	signoff run signoff/ofd_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench-eco -j $(SIGNOFF_J)

early: ci-flow
	signoff run signoff/ofd.toml --early $(BUILD)/4_1_global.odb --out build/signoff/early -j $(SIGNOFF_J)

xcheck:
	scripts/xcheck.sh

ci: bench bench-eco check-lanes xcheck early

# ---------------------------------------------------------------- abstract check and unit picture

# Both read a finished build and never start one, so a missing input fails.
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-abstract floorplan-picture
check-abstract:
	scripts/check_abstract.sh $(BUILD)/views $(BUILD)/final $(BUILD)/2_floorplan.odb

floorplan-picture:
	@test -f $(BUILD)/final/ofd.odb || { echo "floorplan-picture: $(BUILD)/final/ofd.odb is missing" >&2; exit 1; }
	$(PYTHON) flow/unit_picture.py $(BUILD)/final/ofd.odb doc/floorplan.png
include flow/eco_rtl.mk
include flow/eco_layout.mk
