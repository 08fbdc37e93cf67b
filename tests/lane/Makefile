# Lane unit test against the bit-exact model, run from the repository root: make -C tests/lane

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane
PYTHON ?= python3

SOURCES := \
	$(ROOT)/rtl/puc_tables_pkg.sv \
	$(ROOT)/rtl/puc_clock_gate.sv \
	$(ROOT)/rtl/puc_sram_2p_128x64.sv \
	$(ROOT)/rtl/puc_history.sv \
	$(ROOT)/rtl/puc_csa_tree.sv \
	$(ROOT)/rtl/puc_round_add.sv \
	$(ROOT)/rtl/puc_exp2.sv \
	$(ROOT)/rtl/puc_log2.sv \
	$(ROOT)/rtl/puc_lane.sv \
	$(ROOT)/tb/models/fakeregfile_128x64.sv \
	$(ROOT)/tests/models/ICGx1_ASAP7_75t_L.v \
	$(ROOT)/tests/lane/tb_lane.sv

.PHONY: all vectors check-vectors run clean

all: check-vectors run

vectors:
	$(PYTHON) gen_vectors.py

check-vectors:
	$(PYTHON) gen_vectors.py --check

$(BUILD)/Vtb_lane: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -Wno-fatal -j 4 --top-module tb_lane -Mdir $(BUILD)/obj -o $(BUILD)/Vtb_lane $(SOURCES)

run: $(BUILD)/Vtb_lane
	cd $(ROOT) && $(BUILD)/Vtb_lane

clean:
	rm -rf $(BUILD)/obj $(BUILD)/Vtb_lane
