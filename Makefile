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
# Python's string hashes are seeded per process unless pinned, and the
# flow's Python steps must give the same result from the same input.
export PYTHONHASHSEED := 0

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOOLS := $(shell { $(YOSYS) -V; $(OPENROAD) -version; } 2>&1 | tr '\n' ' ')

SYNTH := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
PLACE := $(BUILD)/place/$(DESIGN).odb
CTS := $(BUILD)/cts/$(DESIGN).odb
ROUTE := $(BUILD)/route/$(DESIGN).odb
ECO := $(BUILD)/eco/$(DESIGN).odb
FINAL := $(BUILD)/final/$(DESIGN).gds
HANDOFF := $(BUILD)/handoff/$(DESIGN).lef

COMMON := flow/config.tcl flow/load.tcl flow/regions.tcl flow/mirror.tcl flow/flowdb.py
INPUTS_synth := design.json $(RTL) flow/config.tcl flow/synth.tcl flow/abc.script
INPUTS_floorplan := $(SYNTH) $(COMMON) flow/floorplan.tcl flow/scan_swap.py flow/outline.tcl \
  flow/regions.py flow/macros.py flow/pins.py flow/pdn.tcl
INPUTS_place := $(FLOORPLAN) $(COMMON) constraints/func.sdc flow/rc.tcl flow/regions.py flow/global_place.tcl \
  flow/clone.py flow/spares.py flow/stitch.py flow/repair_place.tcl flow/detail_place.tcl \
  flow/timing_report.tcl flow/checks.tcl scripts/spare_report.py flow/image.py
BACKEND := $(COMMON) flow/backend.tcl flow/rc.tcl flow/timing_summary.tcl constraints/func.sdc
INPUTS_cts := $(PLACE) $(BACKEND) flow/clock_tree.tcl flow/macro_clock.tcl flow/clock_repair.tcl flow/checks.tcl
INPUTS_route := $(CTS) $(BACKEND) flow/global_route.tcl flow/detail_route.tcl
INPUTS_eco := $(ROUTE) $(BACKEND) flow/eco.tcl flow/eco_route.tcl flow/eco_moved.py flow/extract.tcl flow/eco_check.tcl
INPUTS_final := $(ECO) $(BACKEND) flow/final.tcl flow/final_timing.tcl flow/gds.py flow/route_image.py \
  constraints/shift.sdc
INPUTS_handoff := $(FINAL) $(BACKEND) flow/handoff.tcl flow/handoff_ports.tcl flow/handoff_model.tcl \
  constraints/shift.sdc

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

.PHONY: all synth size floorplan signoff-checks place cts route eco final handoff views model-check ci-flow check-floorplan check-floorplan-final check-route \
  signoff-early signoff clean clean-backend FORCE
all: place
synth: $(SYNTH)
floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO)
final: $(FINAL)
handoff: $(HANDOFF)

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) FLOW_HOME=$(FLOW_HOME)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/inputs.sha: $(SYNTH)
$(BUILD)/place/inputs.sha: $(FLOORPLAN)
$(BUILD)/cts/inputs.sha: $(PLACE)
$(BUILD)/route/inputs.sha: $(CTS)
$(BUILD)/eco/inputs.sha: $(ROUTE)
$(BUILD)/final/inputs.sha: $(ECO)
$(BUILD)/handoff/inputs.sha: $(FINAL)

# Synthesis
$(SYNTH): $(BUILD)/synth/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),synth,OUT_DIR=$(@D) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(@D)/summary.txt

# Cells of each unit synthesized alone, for the size table
SIZE_UNITS := puc_lane puc_in_port puc_out_port puc_flow
size: $(SYNTH)
	@for unit in $(SIZE_UNITS); do \
	  mkdir -p $(BUILD)/size/$$unit; \
	  OUT_DIR=$(BUILD)/size/$$unit RTL_FILES="$(RTL)" SYNTH_TOP=$$unit $(YOSYS) -c flow/synth.tcl \
	    > $(BUILD)/size/$$unit/synth.log 2>&1 || { tail -20 $(BUILD)/size/$$unit/synth.log; exit 1; }; \
	done
	@for top in quartzite_puc $(SIZE_UNITS); do \
	  summary=$(BUILD)/size/$$top/summary.txt; \
	  [ $$top = quartzite_puc ] && summary=$(BUILD)/synth/summary.txt; \
	  awk -v top=$$top '/^cells/ {cells = $$2} /^flops/ {flops = $$2} END {printf "%-14s %7d cells %6d flops\n", top, cells, flops}' $$summary; \
	done | tee $(BUILD)/size/units.txt

# Floorplan: netlist, scan swap, outline, regions, macros, pins, taps and grid
$(FLOORPLAN): $(BUILD)/floorplan/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_netlist,OUT_DIR=$(@D) NETLIST=$(SYNTH) $(OPENROAD) -no_init -exit flow/floorplan.tcl)
	$(call step,$(@D),2_scan,$(OPENROAD) -python -exit flow/scan_swap.py $(@D)/1_netlist.odb $(@D)/2_scan.odb)
	$(call step,$(@D),3_outline,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/outline.tcl)
	$(call step,$(@D),4_regions,$(OPENROAD) -python -exit flow/regions.py create $(@D)/3_outline.odb $(@D)/4_regions.odb)
	$(call step,$(@D),5_macros,$(OPENROAD) -python -exit flow/macros.py $(@D)/4_regions.odb $(@D)/5_macros.odb)
	$(call step,$(@D),6_pins,$(OPENROAD) -python -exit flow/pins.py $(@D)/5_macros.odb $(@D)/6_pins.odb)
	$(call step,$(@D),7_pdn,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/pdn.tcl)
	@cat $(@D)/outline.txt

# Placement: regions, global, cloning, spare flops, scan chains, repair,
# spare gates, legalization, checks
$(PLACE): $(BUILD)/place/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),0_regions,$(OPENROAD) -python -exit flow/regions.py seed $(FLOORPLAN) $(@D)/0_regions.odb $(@D)/regions.txt)
	$(call step,$(@D),1_global,OUT_DIR=$(@D) FLOORPLAN_DB=$(@D)/0_regions.odb $(OPENROAD) -no_init -exit flow/global_place.tcl)
	$(call step,$(@D),2_clone,$(OPENROAD) -python -exit flow/clone.py $(@D)/1_global.odb $(@D)/2_clone.odb $(@D)/clone.txt)
	$(call step,$(@D),3_spare_flops,$(OPENROAD) -python -exit flow/spares.py flops $(@D)/2_clone.odb $(@D)/3_spare_flops.odb $(@D)/spare_groups.txt)
	$(call step,$(@D),4_stitch,$(OPENROAD) -python -exit flow/stitch.py $(@D)/3_spare_flops.odb $(@D)/4_stitch.odb $(@D)/scan_chains.txt)
	$(call step,$(@D),5_repair,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/repair_place.tcl)
	$(call step,$(@D),6_spare_gates,$(OPENROAD) -python -exit flow/spares.py gates $(@D)/5_repair.odb $(@D)/6_spare_gates.odb $(@D)/spare_groups.txt)
	$(call step,$(@D),7_detail,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/detail_place.tcl)
	$(call step,$(@D),8_checks,OUT_DIR=$(@D) DB=$(@D)/7_detail.odb $(OPENROAD) -no_init -exit flow/checks.tcl)
	$(call step,$(@D),9_spares,$(OPENROAD) -python -exit scripts/spare_report.py $(@D)/7_detail.odb $(@D)/spares.txt)
	$(call step,$(@D),10_image,$(OPENROAD) -python -exit flow/image.py $(@D)/7_detail.odb $(@D)/placement.png)
	@cp $(@D)/7_detail.odb $@
	@cat $(@D)/timing.txt | head -40

# Clock tree: SRAM clocks off, tree, SRAM branch, repair, checks
$(CTS): $(BUILD)/cts/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_tree,OUT_DIR=$(@D) PLACE_DB=$(PLACE) $(OPENROAD) -no_init -exit flow/clock_tree.tcl)
	$(call step,$(@D),2_macro_clock,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/macro_clock.tcl)
	$(call step,$(@D),3_repair,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/clock_repair.tcl)
	$(call step,$(@D),4_checks,OUT_DIR=$(@D) DB=$(@D)/3_repair.odb $(OPENROAD) -no_init -exit flow/checks.tcl)
	@cp $(@D)/3_repair.odb $@

# Routing: global route with repair, then detailed route
$(ROUTE): $(BUILD)/route/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_global,OUT_DIR=$(@D) CTS_DB=$(CTS) $(OPENROAD) -no_init -exit flow/global_route.tcl)
	$(call step,$(@D),2_detail,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/detail_route.tcl)
	@cp $(@D)/2_detail.odb $@

# Timing ECO on the routed block, a copy when nothing fails
$(ECO): $(BUILD)/eco/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),eco,OUT_DIR=$(@D) ROUTE_DB=$(ROUTE) $(OPENROAD) -no_init -exit flow/eco.tcl)

# Fill, views, extraction, GDS and the final timing
GDS_FILES := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
LEF_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FINAL): $(BUILD)/final/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),1_views,OUT_DIR=$(@D) ROUTE_DB=$(ECO) $(OPENROAD) -no_init -exit flow/final.tcl)
	$(call step,$(@D),2_timing,OUT_DIR=$(@D) $(OPENROAD) -no_init -exit flow/final_timing.tcl)
	$(call step,$(@D),3_image,$(OPENROAD) -python -exit flow/route_image.py $(@D)/$(DESIGN).odb $(@D)/layout.png)
	$(call step,$(@D),4_gds,$(KLAYOUT_PYTHON) flow/gds.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(@D)/$(DESIGN).def $@.new $(DESIGN) "$(LEF_FILES)" "$(GDS_FILES)" 'fakeregfile_128x64')
	@mv $@.new $@
	@head -8 $(@D)/timing.txt

# Hand-off views: GDS, abstract, timing models per corner, netlist, SPEF, SDC
# per mode and corner, and the manifest of their hashes. RUN names the
# layout run in the manifest and the SDC headers.
RUN ?=
HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow_late.lib $(DESIGN)_slow_early.lib \
  $(DESIGN)_fast_late.lib $(DESIGN)_fast_early.lib $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
  func_slow.sdc func_fast.sdc shift_slow.sdc shift_fast.sdc
# $(1) the final stage's folder, $(2) the layout named in the manifest
define handoff_views
	@rm -f $(@D)/time.txt $(@D)/manifest.sha256
	@cp $(1)/$(DESIGN).gds $(1)/$(DESIGN).v $(1)/$(DESIGN)_slow.spef $(1)/$(DESIGN)_fast.spef $(@D)/
	$(call step,$(@D),1_func_slow,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=slow MODE=func RUN=$(RUN) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call step,$(@D),2_shift_slow,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=slow MODE=shift RUN=$(RUN) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call step,$(@D),3_func_fast,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=fast MODE=func RUN=$(RUN) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call step,$(@D),4_shift_fast,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=fast MODE=shift RUN=$(RUN) $(OPENROAD) -no_init -exit flow/handoff.tcl)
	$(call step,$(@D),5_model_slow,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=slow $(OPENROAD) -no_init -exit flow/handoff_model.tcl)
	$(call step,$(@D),6_model_fast,OUT_DIR=$(@D) FINAL_DIR=$(1) CORNER=fast $(OPENROAD) -no_init -exit flow/handoff_model.tcl)
	@grep -h '^PASS handoff' $(@D)/5_model_slow.log $(@D)/6_model_fast.log
	@mv $(@D)/$(DESIGN).lef.new $@
	@{ echo "# $(DESIGN) hand-off views of $(2) $(or $(RUN),unnamed), commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
	  cd $(@D) && sha256sum $(HANDOFF_VIEWS); } > $(@D)/manifest.sha256
	@cat $(@D)/manifest.sha256
endef

$(HANDOFF): $(BUILD)/handoff/inputs.sha
	$(call handoff_views,$(BUILD)/final,layout run)

# Views that a top integrates against, committed under views/ with the
# manifest of the build that made them
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow_late.lib $(DESIGN)_slow_early.lib \
  $(DESIGN)_fast_late.lib $(DESIGN)_fast_early.lib manifest.sha256
views: $(HANDOFF)
	@cd $(BUILD)/handoff && sha256sum --check --quiet manifest.sha256
	@cp $(addprefix $(BUILD)/handoff/,$(COMMITTED_VIEWS)) views/
	@head -1 views/manifest.sha256 | sed -e 's/^# /Generated by make handoff and copied by make views: /' -e 's/$$/./' > views/README
	@cat views/README

# Read-back of the timing models in a top, against the flat block at each
# corner and mode, the check of the abstract, and the generated tables of
# the integration notes. The tolerance is in ps. Every case under
# tests/cases/handoff must fail.
MODEL_CHECK = $(BUILD)/model_check
MODEL_HANDOFF = $(BUILD)/handoff
MODEL_TOLERANCE := 2
model_check = CORNER=$(1) MODE=$(2) HANDOFF_DIR=$(MODEL_HANDOFF) OUT=$(MODEL_CHECK)/$(3).slack \
  FLAT=$(MODEL_CHECK)/flat_$(1)_$(2).slack TOLERANCE=$(MODEL_TOLERANCE) ROLE=model MODEL_LATE=$(4) \
  MODEL_EARLY=$(5) sta -threads 4 -no_init -exit scripts/model_check.tcl
expect_fail = if [ $$bad -ne 0 ] && grep -qF "$(2)" $(MODEL_CHECK)/$(1).log; then \
    echo "bad input $(1): failed as it must"; \
  else echo "FAIL bad input $(1): exit $$bad, no '$(2)' in $(MODEL_CHECK)/$(1).log"; status=1; fi
define model_check_recipe
	@mkdir -p $(MODEL_CHECK)
	@rm -f $(MODEL_CHECK)/*.log $(MODEL_CHECK)/*.slack $(MODEL_CHECK)/*.table
	@status=0; \
	$(PYTHON) scripts/check_abstract.py $(MODEL_HANDOFF)/$(DESIGN).lef > $(MODEL_CHECK)/abstract.log 2>&1 || status=1; \
	cat $(MODEL_CHECK)/abstract.log; \
	bad=0; $(PYTHON) scripts/check_abstract.py tests/cases/handoff/short_obstruction.lef \
	  > $(MODEL_CHECK)/short_obstruction.log 2>&1 || bad=$$?; \
	$(call expect_fail,short_obstruction,FAIL check_abstract: tests/cases/handoff/short_obstruction.lef: M5 is open); \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(MODEL_HANDOFF) OUT=$(MODEL_CHECK)/flat_$${corner}_$$mode.slack ROLE=flat \
	      sta -threads 4 -no_init -exit scripts/model_check.tcl > $(MODEL_CHECK)/flat_$${corner}_$$mode.log 2>&1 \
	      || { tail -20 $(MODEL_CHECK)/flat_$${corner}_$$mode.log; exit 1; }; \
	    $(call model_check,$${corner},$${mode},model_$${corner}_$$mode,$(MODEL_HANDOFF)/$(DESIGN)_$${corner}_late.lib,$(MODEL_HANDOFF)/$(DESIGN)_$${corner}_early.lib) \
	      > $(MODEL_CHECK)/model_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -h 'model_check' $(MODEL_CHECK)/model_$${corner}_$$mode.log || { echo "FAIL model_check: no verdict in $(MODEL_CHECK)/model_$${corner}_$$mode.log"; status=1; }; \
	  done; \
	done; \
	case=tests/cases/handoff/wrong_corner.txt; field() { awk -v key=$$1 '$$1 == key {print $$2}' $$case; }; \
	corner=$$(field corner); mode=$$(field mode); model=$(MODEL_HANDOFF)/$$(field model); \
	bad=0; $(call model_check,$${corner},$${mode},wrong_corner,$${model}_late.lib,$${model}_early.lib) \
	  > $(MODEL_CHECK)/wrong_corner.log 2>&1 || bad=$$?; \
	$(call expect_fail,wrong_corner,FAIL model_check); \
	for case in tests/cases/handoff/missing_arc*.txt; do \
	  name=$$(basename $$case .txt); corner=$$(field corner); mode=$$(field mode); pin=$$(field pin); side=$$(field side); \
	  late=$(MODEL_HANDOFF)/$(DESIGN)_$${corner}_late.lib; early=$(MODEL_HANDOFF)/$(DESIGN)_$${corner}_early.lib; \
	  for model in late early; do \
	    if [ $$side = $$model ] || [ $$side = both ]; then \
	      tclsh scripts/model_drop_arc.tcl $(MODEL_HANDOFF)/$(DESIGN)_$${corner}_$$model.lib $(MODEL_CHECK)/$${name}_$$model.lib \
	        "$$pin" $$(field arc) || status=1; \
	      eval $$model=$(MODEL_CHECK)/$${name}_$$model.lib; \
	    fi; \
	  done; \
	  bad=0; $(call model_check,$${corner},$${mode},$$name,$$late,$$early) > $(MODEL_CHECK)/$$name.log 2>&1 || bad=$$?; \
	  $(call expect_fail,$$name,FAIL model_check: $$corner $$mode $$pin ); \
	done; \
	exit $$status
endef

model-check: $(HANDOFF)
	$(model_check_recipe)
	OUT_DIR=$(BUILD)/handoff FINAL_DIR=$(BUILD)/final DOCUMENT=doc/integration.rst RUN=$(RUN) \
	  $(OPENROAD) -no_init -exit flow/handoff_tables.tcl

# Project checks on the placed block
check-floorplan: $(PLACE)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(PLACE) > $(BUILD)/place/check_floorplan.txt 2>&1 \
	  || { grep -v '^pass' $(BUILD)/place/check_floorplan.txt; exit 1; }
	@grep -E '^(region|check_floorplan:)' $(BUILD)/place/check_floorplan.txt
	@status=0; $(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(PLACE) tests/cases/checks/region_member_out.txt \
	  > $(BUILD)/place/check_floorplan_moved.txt 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  every unit member inside its region' $(BUILD)/place/check_floorplan_moved.txt; then \
	  echo "bad input region_member_out: failed as it must"; \
	else echo "FAIL bad input region_member_out: exit $$status, see $(BUILD)/place/check_floorplan_moved.txt"; exit 1; fi

check-floorplan-final: $(FINAL)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOORPLAN) $(BUILD)/final/$(DESIGN).odb > $(BUILD)/final/check_floorplan.txt 2>&1 \
	  || { grep -v '^pass' $(BUILD)/final/check_floorplan.txt; exit 1; }
	@grep -E '^(region|check_floorplan:)' $(BUILD)/final/check_floorplan.txt

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

signoff-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE) --out $(BUILD)/signoff_early 2>&1 | tee $(BUILD)/signoff_early.log
	@tail -1 $(BUILD)/signoff_early.log | grep -q 'SIGNOFF PARTIAL' || { echo "early sign-off is not PARTIAL"; exit 1; }
	@if grep -Eiq '^\s*FAIL' $(BUILD)/signoff_early.log; then echo "early sign-off has failed checks"; exit 1; fi

ci-flow: place check-floorplan signoff-early
	@cat $(BUILD)/synth/time.txt $(BUILD)/floorplan/time.txt $(BUILD)/place/time.txt

# The router's own markers, from the last detailed route of the block.
# tests/cases/route/drc_marker.rpt holds one marker and must fail.
ROUTE_DRC ?= $(if $(wildcard $(BUILD)/eco/drc.rpt),$(BUILD)/eco/drc.rpt,$(BUILD)/route/drc.rpt)
check-route:
	@test -f $(ROUTE_DRC) || { echo "FAIL check-route: no $(ROUTE_DRC)"; exit 1; }
	@count=$$(grep -c '^violation type' $(ROUTE_DRC) || true); \
	if [ "$$count" -eq 0 ]; then echo "PASS check-route: no router marker in $(ROUTE_DRC)"; \
	else echo "FAIL check-route: $$count router markers in $(ROUTE_DRC)"; exit 1; fi

# Sign-off from an empty build folder. Every check runs, and the target
# fails at the end if any of them did.
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
# --record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=
CHECK_VARS := CHECK_FINAL_DB=$(BUILD)/final/$(DESIGN).odb CHECK_CTS_DB=$(BUILD)/final/$(DESIGN).odb \
  CHECK_SPEF_SS=$(BUILD)/final/$(DESIGN)_slow.spef CHECK_SPEF_FF=$(BUILD)/final/$(DESIGN)_fast.spef

# The flag line's mutants need only the sources, so they run during the build.
signoff:
	$(MAKE) clean clean-backend
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) check-flag-mutants > $(BUILD)/flag_mutants.log 2>&1 & mutants=$$!; \
	$(MAKE) handoff || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) signoff-checks || status=1; fi; \
	wait $$mutants || { echo "sign-off failed: check-flag-mutants ($(BUILD)/flag_mutants.log)"; status=1; }; \
	tail -3 $(BUILD)/flag_mutants.log; \
	exit $$status

# The sign-off command and the project checks on the built block
signoff-checks:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log || failed="$$failed signoff"; \
	tail -1 $(BUILD)/signoff.log | grep -q 'SIGNOFF PASS' || failed="$$failed signoff"; \
	$(MAKE) check-floorplan check-floorplan-final || failed="$$failed check-floorplan"; \
	$(MAKE) check-route || failed="$$failed check-route"; \
	$(MAKE) model-check || failed="$$failed model-check"; \
	for check in check-stage-slack check-fanout check-vt check-utilization check-clock check-scan check-xprop check-spares check-proofs \
	  check-bad-inputs; do \
	  $(MAKE) -f scripts/checks.mk $$check $(CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off and every project check passed"

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/signoff_early $(BUILD)/signoff_early.log

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/handoff $(SIGNOFF_OUT) $(BUILD)/signoff.log

FORCE:
include scripts/flag_mutants.mk
