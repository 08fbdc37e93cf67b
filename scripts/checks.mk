# Project checks beyond sign-off, run from the repository root

CHECK_OPENROAD ?= openroad
CHECK_PYTHON ?= python3
CHECK_DIR ?= build/checks
CHECK_FLOORPLAN_DB ?= build/floorplan/quartzite_puc.odb
CHECK_PLACE_DB ?= build/place/quartzite_puc.odb
CHECK_CTS_DB ?= build/cts/quartzite_puc.odb
CHECK_FINAL_DB ?= build/final/quartzite_puc.odb
CHECK_STITCH_REPORT ?= build/place/scan_chains.txt
# Extracted parasitics per corner; the scripts estimate from placement when empty
CHECK_SPEF_SS ?=
CHECK_SPEF_FF ?=

.PHONY: checks check-stage-slack check-fanout check-vt check-utilization check-clock check-scan \
  check-xprop check-spares check-bad-inputs

checks: check-stage-slack check-fanout check-vt check-utilization check-clock check-scan check-xprop check-spares

check-stage-slack:
	@mkdir -p $(CHECK_DIR)
	status=0; DB=$(CHECK_FINAL_DB) SPEF=$(CHECK_SPEF_SS) $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl \
	  > $(CHECK_DIR)/stage_slack.log 2>&1 || status=$$?; \
	  grep -E '^(setup|stage|entry|loop|out|port|sram|other|endpoints|PASS|FAIL|untimed)' $(CHECK_DIR)/stage_slack.log; exit $$status

check-fanout:
	$(CHECK_OPENROAD) -python -exit scripts/check_fanout.py $(CHECK_FINAL_DB)

check-vt:
	$(CHECK_OPENROAD) -python -exit scripts/check_vt.py $(CHECK_FINAL_DB)

check-utilization:
	$(CHECK_OPENROAD) -python -exit scripts/check_utilization.py $(CHECK_FLOORPLAN_DB) $(CHECK_FINAL_DB)

check-clock:
	@mkdir -p $(CHECK_DIR)
	status=0; DB=$(CHECK_CTS_DB) CORNER=SS SPEF=$(CHECK_SPEF_SS) $(CHECK_OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(CHECK_DIR)/clock_ss.log 2>&1 || status=$$?; \
	  grep -vE '^(\[|Found|OpenROAD|Features|This program|Components)' $(CHECK_DIR)/clock_ss.log; \
	DB=$(CHECK_CTS_DB) CORNER=FF SPEF=$(CHECK_SPEF_FF) $(CHECK_OPENROAD) -no_init -exit scripts/clock_report.tcl \
	  > $(CHECK_DIR)/clock_ff.log 2>&1 || status=1; \
	  grep -vE '^(\[|Found|OpenROAD|Features|This program|Components)' $(CHECK_DIR)/clock_ff.log; exit $$status

check-spares:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_OPENROAD) -python -exit scripts/spare_report.py $(CHECK_FINAL_DB) $(CHECK_DIR)/spares.txt

check-scan:
	tests/scan/run.sh $(CHECK_FINAL_DB) $(CHECK_STITCH_REPORT) $(CHECK_DIR)/scan

check-xprop:
	tests/xprop/run.sh $(CHECK_DIR)/xprop

# Proof that the order-token FIFO never holds 16 tokens, the lane stub's
# equivalence, and the bad cases that must fail
.PHONY: check-proofs
check-proofs:
	tests/proofs/run.sh $(CHECK_DIR)/proofs

# Every check on a bad input must fail with its own FAIL line. The inputs
# come from the floorplan and the placed database.
CHECK_CASES := $(CHECK_DIR)/cases
expect_fail = status=0; $(1) > $(CHECK_CASES)/$(2).log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECK_CASES)/$(2).log; then echo "bad input $(2): failed as it must"; \
  else echo "FAIL bad input $(2): exit $$status, no '$(3)' in $(CHECK_CASES)/$(2).log"; bad=1; fi

check-bad-inputs:
	@mkdir -p $(CHECK_CASES)
	$(CHECK_PYTHON) tests/cases/checks/make_cases.py $(CHECK_CASES)
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/break_db.py scan $(CHECK_PLACE_DB) $(CHECK_CASES)/scan_broken.odb
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/break_db.py utilization $(CHECK_FLOORPLAN_DB) $(CHECK_CASES)/floorplan_full.odb
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/break_db.py spare_missing $(CHECK_PLACE_DB) $(CHECK_CASES)/spare_missing.odb
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/break_db.py spare_unplaced $(CHECK_PLACE_DB) $(CHECK_CASES)/spare_unplaced.odb
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/break_db.py spare_enable $(CHECK_PLACE_DB) $(CHECK_CASES)/spare_enable.odb
	$(CHECK_OPENROAD) -python -exit tests/cases/checks/spares_db.py $(CHECK_PLACE_DB) $(CHECK_CASES)/spares_held.odb
	@bad=0; \
	$(call expect_fail,DB=$(CHECK_PLACE_DB) SDC=$(CHECK_CASES)/func_400ps.sdc $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl,stage_slack_400ps,FAIL stage_slack: loop[0-9]* has negative slack); \
	$(call expect_fail,DB=$(CHECK_PLACE_DB) SDC=$(CHECK_CASES)/func_no_loop7.sdc $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl,stage_slack_no_loop7,FAIL stage_slack: no timed endpoint in stage loop7); \
	$(call expect_fail,DB=$(CHECK_PLACE_DB) SDC=$(CHECK_CASES)/func_no_west_input.sdc $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl,stage_slack_no_west_input,FAIL stage_slack: endpoints without a setup check and with no known reason: 130); \
	$(call expect_fail,DB=$(CHECK_PLACE_DB) SDC=$(CHECK_CASES)/func_false_reset.sdc $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl,stage_slack_false_reset,FAIL stage_slack: endpoints without a setup check and with no known reason:); \
	$(call expect_fail,DB=$(CHECK_CASES)/spares_held.odb $(CHECK_OPENROAD) -no_init -exit scripts/stage_slack.tcl,stage_slack_spares_held,FAIL stage_slack: endpoints without a setup check and with no known reason: 1$$); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/check_fanout.py $(CHECK_CASES)/fanout_40.v,fanout_40,FAIL check_fanout: held_bad drives 40); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/check_vt.py $(CHECK_CASES)/vt_slvt.v,vt_slvt,FAIL check_vt: SLVT share 30.0%); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/check_utilization.py $(CHECK_CASES)/floorplan_full.odb,floorplan_full,FAIL check_utilization: starting utilization); \
	$(call expect_fail,DB=$(CHECK_PLACE_DB) CORNER=SS $(CHECK_OPENROAD) -no_init -exit scripts/clock_report.tcl,clock_no_tree,FAIL clock_report: no clock tree); \
	$(call expect_fail,tests/scan/run.sh $(CHECK_CASES)/scan_broken.odb $(CHECK_STITCH_REPORT) $(CHECK_CASES)/scan,scan_broken,FAIL scan_tb: chain 3 expected); \
	$(call expect_fail,tests/xprop/run.sh $(CHECK_CASES)/xprop +force_x=out_valid,xprop_forced,FAIL xprop_tb: edge); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/spare_report.py $(CHECK_CASES)/spare_missing.odb $(CHECK_CASES)/spare_missing.txt,spare_missing,FAIL spare_report: spare_040 lacks aoi22x1); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/spare_report.py $(CHECK_CASES)/spare_unplaced.odb $(CHECK_CASES)/spare_unplaced.txt,spare_unplaced,FAIL spare_report: spare_007_nor2x1 is not placed); \
	$(call expect_fail,$(CHECK_OPENROAD) -python -exit scripts/spare_report.py $(CHECK_CASES)/spare_enable.odb $(CHECK_CASES)/spare_enable.txt,spare_enable,FAIL spare_report: spare_005_sdfhx1 SE does not reach scan_en); \
	exit $$bad
