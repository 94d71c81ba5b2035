# FLOW
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 4
FLOW_WORK ?= $(CURDIR)/build/flow
PLATFORM_COPY ?= $(CURDIR)/build/platform/asap7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dft_precoder/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/dft_precoder/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/dft_precoder/base

# The platform assigns DONT_USE_CELLS with '=', so only the command line can
# change it. DFFHQx4 has no scan twin. Synthesis keeps the platform's bar on
# SDF* and ICG*; placement lifts it so that repair can size the scan flops.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	PLATFORM_DIR=$(PLATFORM_COPY) \
	NUM_CORES=$(NUM_CORES) \
	PYTHON_EXE=$(PYTHON_EXE)
ifdef RTL_FILES
ORFS += VERILOG_FILES="$(RTL_FILES)"
endif

.PHONY: platform synth floorplan place ci-flow check-macros check-floorplan flow-clean

platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: flow/setup_platform.sh
	flow/setup_platform.sh $(PLATFORM_COPY)

synth: platform
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(MAKE) --no-print-directory check-macros NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
	$(PYTHON_EXE) scripts/synth_report.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/synth_summary.txt

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" place
	ln -sf $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

# CHECKS
NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
check-macros:
	scripts/check_macros.sh $(NETLIST)

# RTL UNIT TESTS
UNIT_BUILD ?= build/rtl_tests
SRAM_MODEL ?= rtl/models/fakeram_256x64.v
RING_RTL ?= rtl/sync_2ff.sv rtl/reset_sync.sv rtl/ring_slave.sv rtl/ring_bridge.sv
UNIT_VERILATOR = verilator --binary --timing -Wno-fatal -j 4

# A run passes on its pass line and no failure line, so a crash or a missing tool fails the target
unit_pass = grep -qx '$(2)' $(1) && ! grep -q 'FAIL' $(1) || { echo "FAILED: see $(1)"; exit 1; }

.PHONY: test-sram-model test-ring

test-sram-model:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/sram_model_verilator --top-module sram_model_tb -o sram_model_tb tests/sram_model_tb.sv $(SRAM_MODEL)
	$(UNIT_BUILD)/sram_model_verilator/sram_model_tb > $(UNIT_BUILD)/sram_model_verilator.log 2>&1 || true
	cat $(UNIT_BUILD)/sram_model_verilator.log
	$(call unit_pass,$(UNIT_BUILD)/sram_model_verilator.log,SRAM MODEL PASS)
	iverilog -g2012 -s sram_model_tb -o $(UNIT_BUILD)/sram_model_icarus.vvp tests/sram_model_tb.sv $(SRAM_MODEL)
	vvp -n $(UNIT_BUILD)/sram_model_icarus.vvp > $(UNIT_BUILD)/sram_model_icarus.log 2>&1 || true
	cat $(UNIT_BUILD)/sram_model_icarus.log
	$(call unit_pass,$(UNIT_BUILD)/sram_model_icarus.log,SRAM MODEL PASS)

test-ring:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --no-sched-zero-delay --Mdir $(UNIT_BUILD)/ring_verilator --top-module ring_tb -o ring_tb tests/ring_tb.sv $(RING_RTL)
	timeout 60 $(UNIT_BUILD)/ring_verilator/ring_tb > $(UNIT_BUILD)/ring.log 2>&1 || true
	cat $(UNIT_BUILD)/ring.log
	$(call unit_pass,$(UNIT_BUILD)/ring.log,RING TB PASS)

# MODEL
PYTHON ?= python3

.PHONY: model vectors check-vectors report

model:
	$(PYTHON) model/check.py

vectors:
	$(PYTHON) model/vectors.py tests/cases
	$(PYTHON) model/gen_rb_table.py rtl/rb_table.sv
	$(PYTHON) model/report.py doc/pass_plan.rst

# the committed generated files must equal fresh ones
check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors/cases
	$(PYTHON) model/vectors.py build/vectors/cases
	$(PYTHON) model/gen_rb_table.py build/vectors/rb_table.sv
	diff -r tests/cases build/vectors/cases
	diff rtl/rb_table.sv build/vectors/rb_table.sv
