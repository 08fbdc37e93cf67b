# Quartzite-PUC back end on ASAP7
#
# Each stage reruns when the content of its inputs changes. A stage's
# inputs.sha holds the hashes of its scripts, constraints, upstream results,
# settings and tool versions, and is rewritten only when one of them differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := quartzite_puc
BUILD := build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOOLS := $(shell { $(YOSYS) -V; $(OPENROAD) -version; } 2>&1 | tr '\n' ' ')

SYNTH := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PLACE := $(BUILD)/place/$(DESIGN).odb

COMMON := flow/config.tcl flow/load.tcl flow/flowdb.py
INPUTS_synth := design.json $(RTL) flow/config.tcl flow/synth.tcl flow/abc.script
INPUTS_floorplan := $(SYNTH) $(COMMON) flow/floorplan.tcl flow/scan_swap.py flow/outline.tcl \
  flow/macros.py flow/pins.py flow/pdn.tcl
INPUTS_place := $(FLOORPLAN) $(COMMON) constraints/func.sdc flow/rc.tcl flow/global_place.tcl \
  flow/clone.py flow/stitch.py flow/detail_place.tcl flow/timing_report.tcl flow/checks.tcl \
  flow/image.py

# One OpenROAD or Yosys step: log, wall time, and no SDC name that matches
# nothing (OpenSTA only warns about those, with STA-0xxx)
define step
	@echo "== $(2)"
	@start=$$(date +%s); \
	$(3) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/time.txt
	@if grep -E '\[WARNING STA-0[0-9]{3}\]' $(1)/$(2).log; then \
	  echo "$(1)/$(2).log: SDC objects that match nothing"; exit 1; fi
endef

.PHONY: all synth floorplan place ci-flow check-floorplan signoff-early clean FORCE
all: place
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) FLOW_HOME=$(FLOW_HOME)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha: $(SYNTH)
$(BUILD)/place/inputs.sha: $(FLOORPLAN)

# Synthesis
$(SYNTH): $(BUILD)/synth/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),synth,OUT_DIR=$(@D) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(@D)/summary.txt

# Floorplan: netlist, scan swap, outline, macros, pins, taps and grid
$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_netlist,OUT_DIR=$(@D) NETLIST=$(SYNTH) $(OPENROAD) -no_init -exit flow/floorplan.tcl)
	$(call step,$(@D),2_scan,$(OPENROAD) -python -exit flow/scan_swap.py $(@D)/1_netlist.odb $(@D)/2_scan.odb)
	$(call step,$(@D),3_outline,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/outline.tcl)
	$(call step,$(@D),4_macros,$(OPENROAD) -python -exit flow/macros.py $(@D)/3_outline.odb $(@D)/4_macros.odb)
	$(call step,$(@D),5_pins,$(OPENROAD) -python -exit flow/pins.py $(@D)/4_macros.odb $(@D)/5_pins.odb)
	$(call step,$(@D),6_pdn,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/pdn.tcl)
	@cat $(@D)/outline.txt

# Placement: global, cloning, scan chains, repair, legalization, checks
$(PLACE): $(BUILD)/place/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_global,OUT_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN) $(OPENROAD) -no_init -exit flow/global_place.tcl)
	$(call step,$(@D),2_clone,$(OPENROAD) -python -exit flow/clone.py $(@D)/1_global.odb $(@D)/2_clone.odb $(@D)/clone.txt)
	$(call step,$(@D),3_stitch,$(OPENROAD) -python -exit flow/stitch.py $(@D)/2_clone.odb $(@D)/3_stitch.odb $(@D)/scan_chains.txt)
	$(call step,$(@D),4_detail,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/detail_place.tcl)
	$(call step,$(@D),5_checks,OUT_DIR=$(@D) DB=$(@D)/4_detail.odb $(OPENROAD) -no_init -exit flow/checks.tcl)
	$(call step,$(@D),6_image,$(OPENROAD) -python -exit flow/image.py $(@D)/4_detail.odb $(@D)/placement.png)
	@cp $(@D)/4_detail.odb $@
	@cat $(@D)/timing.txt | head -40

# Project checks on the placed block
check-floorplan: $(PLACE)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(PLACE) > $(BUILD)/place/check_floorplan.txt 2>&1 \
	  || { grep -v '^pass' $(BUILD)/place/check_floorplan.txt; exit 1; }
	@grep '^check_floorplan:' $(BUILD)/place/check_floorplan.txt

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE) --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/signoff_early.log
	@tail -1 $(BUILD)/signoff_early.log | grep -q 'SIGNOFF PARTIAL' || { echo "early sign-off is not PARTIAL"; exit 1; }
	@if grep -Eiq '^\s*FAIL' $(BUILD)/signoff_early.log; then echo "early sign-off has failed checks"; exit 1; fi

ci-flow: place check-floorplan signoff-early
	@cat $(BUILD)/synth/time.txt $(BUILD)/floorplan/time.txt $(BUILD)/place/time.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/signoff_early $(BUILD)/signoff_early.log

FORCE:
