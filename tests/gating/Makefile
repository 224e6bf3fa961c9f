# Gating test: the disabled run with a probe on every lane partition's
# core_clk pin. Lanes 2 and 5 run, the other six must never see an edge.

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/bench/gating
RTL := $(ROOT)/rtl/convolver_pkg.sv $(filter-out $(ROOT)/rtl/convolver_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MODELS := $(ROOT)/models/fakeram_256x64.v $(ROOT)/models/asap7_cells.v
RUNNING := 2 5

.PHONY: run
run: $(BUILD)/gating_tb
	cd $(ROOT) && $(BUILD)/gating_tb +test=disabled +period_ns=0.9042 > $(BUILD)/gating.log 2>&1 || true
	python3 $(ROOT)/tests/gating/check_gating.py $(BUILD)/gating.log $(RUNNING)

$(BUILD)/gating_tb: $(RTL) $(MODELS) $(ROOT)/tb/convolver_tb.sv gating_probe.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps --threads 1 -j 8 -O3 \
	  -Wno-fatal -Wno-lint -Wno-style --top-module convolver_tb \
	  -Mdir $(BUILD)/obj -o $(BUILD)/gating_tb \
	  $(RTL) $(MODELS) $(ROOT)/tb/convolver_tb.sv $(ROOT)/tests/gating/gating_probe.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)
