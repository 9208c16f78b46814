# ------------------------------------------------------------------
# eco_rtl.mk: patched RTL and bench, and their synthesis
# ------------------------------------------------------------------

ECO_BUILD    ?= build/ofd-eco
ECO_SRC       = $(ECO_BUILD)/src
ECO_STAMPS    = $(ECO_BUILD)/stamps

$(ECO_STAMPS)/%.sha: STAMPS := $(ECO_STAMPS)

# ---------------------------------------------------------------- patched sources

ECO_TB_PATCH   = $(wildcard eco/tb.patch)
ECO_SRC_INPUTS = $(RTL) $(sort $(shell find tb -type f)) eco/rtl.patch $(ECO_TB_PATCH)
ECO_PATCH      = patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i

$(ECO_STAMPS)/src.sha: $(ECO_SRC_INPUTS) FORCE ; $(call stamp)

# The copy is made afresh, so that no file of an earlier patch is left.
# The list of hashes stands for the patched tree in the synthesis stamp.
$(ECO_SRC)/sources.sha256: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(ECO_PATCH) $(abspath eco/rtl.patch)
	$(if $(ECO_TB_PATCH),$(ECO_PATCH) $(abspath $(ECO_TB_PATCH)),@echo "eco-rtl: eco/tb.patch does not exist, so $(ECO_SRC)/tb is the release 1.1 bench")
	cd $(ECO_SRC) && find rtl tb -type f | sort | xargs sha256sum > sources.sha256

.PHONY: eco-rtl
eco-rtl: $(ECO_SRC)/sources.sha256

# ---------------------------------------------------------------- synthesis

ECO_SYNTH_INPUTS = $(ECO_SRC)/sources.sha256 flow/config.mk flow/synth.tcl constraints/func.sdc constraints/common.sdc
ECO_VERILOG      = $(patsubst rtl/%,$(abspath $(ECO_SRC))/rtl/%,$(RTL))

$(ECO_STAMPS)/synth.sha: $(ECO_SYNTH_INPUTS) FORCE ; $(call stamp,LANES=$(LANES))

# The base synthesis is run on the patched copy, with its work folder and
# logs in the ECO build folder.
$(ECO_BUILD)/synth/ofd.v: ORFS_WORK := $(abspath $(ECO_BUILD))/orfs
$(ECO_BUILD)/synth/ofd.v: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/synth/ofd.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	rm -rf $(ORFS_WORK)
	$(call run,1_synth,$(ORFS) VERILOG_FILES="$(ECO_VERILOG)" $(ORFS_RESULTS)/1_2_yosys.v)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(ECO_BUILD)/synth/synth_stat.txt
	NETLIST=$@ $(OPENROAD) scripts/synth_summary.tcl 2>&1 | grep '^synth:' > $(ECO_BUILD)/synth/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/ofd.v
	@cat $(ECO_BUILD)/synth/summary.txt
