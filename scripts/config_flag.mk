# Release 1.2: configuration beats leave with the rejection flag in bit 127.
# The change stands as patches in eco/config_flag, applied to a copy of the
# release-1.1 sources, which stay as they are.

ECO_COPY := build/eco/config_flag
FLAG_PATCHES := $(sort $(wildcard eco/config_flag/*.patch))
FLAG_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.svh tb/models/*) model/puc_model.py model/puc_tables.py \
  $(wildcard tests/ctrl/*)
ECO_RTL := $(addprefix $(ECO_COPY)/,$(RTL))
INPUTS_flag_copy := design.json $(FLAG_SOURCES) $(FLAG_PATCHES) scripts/config_flag_design.py scripts/config_flag.mk
FLAG_COPY_STAMP := $(ECO_COPY)/copy.sha
FLAG_SYNTH := $(ECO_COPY)/synth/$(DESIGN).v

.PHONY: config-flag-copy config-flag-synth

config-flag-copy: $(FLAG_COPY_STAMP)
config-flag-synth: $(FLAG_SYNTH)

$(ECO_COPY)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_flag_copy) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copy, patches and design.json
$(FLAG_COPY_STAMP): $(ECO_COPY)/inputs.sha
	@rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model $(ECO_COPY)/tests $(ECO_COPY)/design.json $@
	@mkdir -p $(ECO_COPY)/tests
	@cp -r rtl tb model $(ECO_COPY)/
	@cp -r tests/ctrl $(ECO_COPY)/tests/
	@rm -rf $(ECO_COPY)/model/__pycache__
	@for patch in $(FLAG_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -r - -d $(ECO_COPY) < $$patch; \
	done
	$(PYTHON) scripts/config_flag_design.py $(ECO_COPY)
	@cp $< $@

$(ECO_COPY)/synth/inputs.sha: $(FLAG_COPY_STAMP) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) FLOW_HOME=$(FLOW_HOME)"; sha256sum $(ECO_RTL) flow/config.tcl flow/synth.tcl flow/abc.script; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the base's synthesis on the patched RTL
$(FLAG_SYNTH): $(ECO_COPY)/synth/inputs.sha
	@rm -f $(@D)/time.txt
	$(call step,$(@D),synth,OUT_DIR=$(@D) RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl)
	@cat $(@D)/summary.txt
