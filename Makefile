# FLOW
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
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

.PHONY: platform synth floorplan place cts grt route final eco place-report layout-image ci-place ci-flow ci-reports ci-floorplan ci-early \
	check-macros check-floorplan flow-clean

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

# From the clock tree on, the flow times and repairs the slow and the fast
# corner together. Placement times the slow corner alone.
LATE_CORNERS = CORNERS="slow fast" SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

cts: place
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) cts

# Global route and its repair alone, to judge a run before detailed routing
grt: cts
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) grt

route: cts
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) route

final: route
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) finish

# ECO
# A stage of its own on the routed database, in the flow variant eco: repair of
# slew, capacitance and the last setup and hold misses with the final report's
# extraction, and an incremental global route of the touched nets
# (flow/eco.tcl); then, in a session of its own, a detailed route of the whole
# block from its guides, and fill (flow/eco_route.tcl); then Vt swaps alone on
# the routed database (flow/eco_vt.tcl); then the stock final report and GDS.
# ORFS's run target pipes the session into tee, so its status is read from the
# log.
# ECO_VARIANT names another result folder, so that a second ECO can run
# beside a result that a sign-off run still reads.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/dft_precoder/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/dft_precoder/$(ECO_VARIANT)
ECO_SETUP_PASSES ?= 20
ECO_HOLD_MARGIN ?= 5
ECO_SKEW_BUFFERS ?= 4
ECO_VT_PASSES ?= 20
ECO_VT_HOLD_KEEP ?= 10
ECO_VT_HOLD_MARGIN ?= 2
ECO_VT_SETUP_KEEP ?= 60
# The specification's SLVT share, as in scripts/check_vt.py
ECO_VT_SLVT_LIMIT ?= 28
ECO_ORFS = $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco eco-stage
eco: final
	$(MAKE) --no-print-directory eco-stage

eco-stage: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_eco.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl flow/eco_report.tcl scripts/clock_groups.tcl
	rm -f $@ $(ECO_LOGS)/6_0_eco.log
	$(ECO_ORFS) ECO_SOURCE=base ECO_SETUP_PASSES=$(ECO_SETUP_PASSES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SKEW_BUFFERS=$(ECO_SKEW_BUFFERS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	grep '^eco:' $(ECO_LOGS)/6_0_eco.log
	grep -q '^eco: done' $(ECO_LOGS)/6_0_eco.log && test -s $@ || { rm -f $@; exit 1; }

# The route runs in a session of its own from the repaired database, so that
# a failed route can run again without the repair.
$(ECO_RESULTS)/6_0_route.odb: $(ECO_RESULTS)/6_0_eco.odb flow/eco_route.tcl flow/eco_report.tcl
	rm -f $@ $(ECO_LOGS)/6_1_eco_route.log
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route run > /dev/null
	grep '^eco:' $(ECO_LOGS)/6_1_eco_route.log
	grep -q '^eco: routed database written' $(ECO_LOGS)/6_1_eco_route.log && test -s $@ || { rm -f $@; exit 1; }

# Vt swaps on a routed database with its extraction, for the last setup and
# hold misses, with nothing routed again (flow/eco_vt.tcl). By default they
# run on the flow's own route: the route after the repair (ECO_REPAIR = 1)
# leaves out the router's minimum-area patches (runs r11e and r12e,
# runs/r12-eco-vt.rst), so its result fails sign-off's routing rules.
ECO_REPAIR ?= 0
ifeq ($(ECO_REPAIR),1)
ECO_VT_SOURCE = 6_0_route
ECO_VT_INPUT = $(ECO_RESULTS)/6_0_route.odb
else
ECO_VT_SOURCE = ../base/6_final
ECO_VT_INPUT = $(FLOW_RESULTS)/6_final.odb
endif
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_VT_INPUT) flow/eco_vt.tcl flow/eco_report.tcl
	rm -f $@ $(ECO_LOGS)/6_1_eco_vt.log
	$(ECO_ORFS) ECO_VT_SOURCE=$(ECO_VT_SOURCE) ECO_VT_PASSES=$(ECO_VT_PASSES) ECO_VT_HOLD_KEEP=$(ECO_VT_HOLD_KEEP) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) ECO_VT_SETUP_KEEP=$(ECO_VT_SETUP_KEEP) ECO_VT_SLVT_LIMIT=$(ECO_VT_SLVT_LIMIT) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_eco_vt run > /dev/null
	grep '^eco:' $(ECO_LOGS)/6_1_eco_vt.log
	grep -q '^eco: Vt step written' $(ECO_LOGS)/6_1_eco_vt.log && test -s $@ || { rm -f $@; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# CLOCK STEP (not part of the stage)
# On the stage's result and its extraction, in the flow variant eco_clock:
# buffers in front of single register clock pins, for the setup misses that
# the Vt step leaves (useful skew) and for the clock slew at register pins,
# and in front of the scan inputs whose hold the later clock would break
# (flow/eco_clock.tcl); only the new buffers are placed, and the nets whose
# pins changed and those of the new buffers' neighbours lose their wires.
# Then the flow's own stages from the detailed route on, by default from the
# guides of every net: the route in the router's incremental mode stopped
# twice on DRT-1231 in its third iteration (run r18, runs/r18-clock-eco.rst).
# `make eco-clock` has no routed result yet.
ECO_CLOCK_VARIANT ?= eco_clock
ECO_CLOCK_RESULTS = $(FLOW_WORK)/results/asap7/dft_precoder/$(ECO_CLOCK_VARIANT)
ECO_CLOCK_LOGS = $(FLOW_WORK)/logs/asap7/dft_precoder/$(ECO_CLOCK_VARIANT)
ECO_CLOCK_ORFS = $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(LATE_CORNERS) FLOW_VARIANT=$(ECO_CLOCK_VARIANT)
# The setup slack aimed at, what the moved registers' own paths out and their
# hold keep (ps), buffers a register at most, the slow-corner clock slew above
# which a register pin gets a buffer of its own (ps), the buffer, and the band
# about the functional port registers' mean (ps).
ECO_CLOCK_TARGET ?= 5
ECO_CLOCK_OUT_KEEP ?= 20
ECO_CLOCK_HOLD_KEEP ?= 10
ECO_CLOCK_DEPTH ?= 4
ECO_CLOCK_SLEW ?= 60
ECO_CLOCK_BUFFER ?= BUFx2_ASAP7_75t_R
ECO_CLOCK_PORT_BAND ?= 30
# What one buffer adds at the slow and at the fast corner in front of a clock
# pin, and the least it adds in front of a scan input at the fast corner (ps):
# 27.0 and 13.6 were the means over 170 clock buffers of the step's first runs
# on r17, read in new sessions with the extraction of the database before it.
ECO_CLOCK_STEP ?= 27 14 10
# The reach (um) within which a new buffer's neighbours are routed again, and
# which nets lose their wires: all (the route runs from the guides, as in the
# flow) or changed (the router's incremental mode)
ECO_CLOCK_NEIGHBOUR ?= 0.5
ECO_CLOCK_REROUTE ?= all

.PHONY: eco-clock
eco-clock: $(ECO_CLOCK_RESULTS)/6_final.gds

$(ECO_CLOCK_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/6_final.gds flow/eco_clock.tcl flow/eco_report.tcl
	rm -f $@ $(ECO_CLOCK_LOGS)/5_0_eco_clock.log
	mkdir -p $(ECO_CLOCK_RESULTS)
	$(ECO_CLOCK_ORFS) ECO_CLOCK_SOURCE=../$(ECO_VARIANT)/6_final ECO_CLOCK_TARGET=$(ECO_CLOCK_TARGET) \
		ECO_CLOCK_OUT_KEEP=$(ECO_CLOCK_OUT_KEEP) ECO_CLOCK_HOLD_KEEP=$(ECO_CLOCK_HOLD_KEEP) ECO_CLOCK_DEPTH=$(ECO_CLOCK_DEPTH) \
		ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_PORT_BAND=$(ECO_CLOCK_PORT_BAND) \
		ECO_CLOCK_STEP="$(ECO_CLOCK_STEP)" ECO_CLOCK_NEIGHBOUR=$(ECO_CLOCK_NEIGHBOUR) ECO_CLOCK_REROUTE=$(ECO_CLOCK_REROUTE) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_0_eco_clock run > /dev/null
	grep '^eco:' $(ECO_CLOCK_LOGS)/5_0_eco_clock.log
	grep -q '^eco: clock step written' $(ECO_CLOCK_LOGS)/5_0_eco_clock.log && test -s $@ || { rm -f $@; exit 1; }

$(ECO_CLOCK_RESULTS)/6_final.gds: $(ECO_CLOCK_RESULTS)/5_1_grt.odb
	$(ECO_CLOCK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Slow-corner setup, hold at both corners, the worst paths by unit, and a
# global route for congestion, all with the functional constraints
PLACE_REPORT ?= $(FLOW_REPORTS)/place_timing
place-report:
	PLACED_DB=$(FLOW_WORK)/placed.odb REPORT_DIR=$(PLACE_REPORT) PLATFORM_DIR=$(PLATFORM_COPY) \
		CONSTRAINTS_DIR=$(CURDIR)/constraints GLOBAL_ROUTE=1 \
		openroad -threads $(NUM_CORES) -no_splash -exit scripts/place_timing.tcl > $(PLACE_REPORT).log 2>&1
	grep '^place_timing:' $(PLACE_REPORT).log

# The picture of the placed design in runs/. The GUI leaves out cells that
# are smaller than a pixel, so the image is drawn large and then reduced.
IMAGE ?= runs/placement.png
IMAGE_DB ?= $(FLOW_WORK)/placed.odb
IMAGE_ROUTING ?= 0
# The GUI's highlight colours of groups 0 to 5, in the order of the units in
# scripts/layout_image.tcl, as x offset, unit and colour. The ring slave's
# few registers are too small to show.
IMAGE_LEGEND = 10:twiddle_rot:lime 150:wino_array:yellow 290:bank_xbar:cyan 420:addr_gen:magenta \
	550:in_stage:red 670:out_stage:green
legend_field = $(word $(2),$(subst :, ,$(1)))

layout-image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_ROUTING=$(IMAGE_ROUTING) IMAGE=$(FLOW_REPORTS)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(NUM_CORES) -no_splash -gui scripts/layout_image.tcl
	convert -size 1000x34 xc:white -font DejaVu-Sans -pointsize 15 $(foreach entry,$(IMAGE_LEGEND),\
		-fill $(call legend_field,$(entry),3) -draw 'translate $(call legend_field,$(entry),1),0 rectangle 0,9 16,25' \
		-fill black -draw "translate $(call legend_field,$(entry),1),0 text 22,23 '$(call legend_field,$(entry),2)'") \
		$(FLOW_REPORTS)/legend.png
	convert $(FLOW_REPORTS)/layout.png -strip -resize 1000x $(FLOW_REPORTS)/legend.png -append +dither -colors 64 $(IMAGE)

flow-clean:
	rm -rf $(FLOW_WORK)

# CHECKS
NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
check-macros:
	scripts/check_macros.sh $(NETLIST)

# The floorplan check reads the flow's own settings, as ORFS resolves them.
CHECK_DESIGN ?= $(FLOW_WORK)/placed.odb
CHECK_FLOORPLAN ?= $(FLOW_RESULTS)/2_1_floorplan.odb
CHECK_STAGE ?= placed
check-floorplan: platform
	$(ORFS) print-CORE_UTILIZATION print-CORE_ASPECT_RATIO print-FROZEN_CORE_SITES print-FROZEN_CORE_ROWS print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-PLACE_DENSITY \
		> $(FLOW_WORK)/settings.txt
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) CHECK_STAGE=$(CHECK_STAGE) \
		CHECK_SETTINGS=$(FLOW_WORK)/settings.txt PLATFORM_DIR=$(PLATFORM_COPY) \
		openroad -threads $(NUM_CORES) -no_splash -exit scripts/check_floorplan.tcl

# CI
# CI places in a work folder of its own, without the timing-driven and
# routability modes of the global placer and without the timing repair after
# detailed placement: its checks are on constraints, macros, supplies,
# floorplan and scan. The two modes took 27 of the 32 minutes of global
# placement (runs/c1-ci-flow.rst) and the repair 4.5 minutes
# (runs/p3-area-and-pipelining.rst). The checks of the placed database then
# run side by side.
CI_WORK ?= $(CURDIR)/build/ci
CI_RESULTS = $(CI_WORK)/results/asap7/dft_precoder/base
CI_REPORTS = $(CI_WORK)/reports/asap7/dft_precoder/base

ci-place: floorplan
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 REPAIR_AFTER_PLACE=0 place
	ln -sf $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.odb

ci-flow:
	$(MAKE) --no-print-directory ci-place FLOW_WORK=$(CI_WORK)
	$(MAKE) --no-print-directory -j 3 ci-reports ci-floorplan ci-early FLOW_WORK=$(CI_WORK)

ci-reports:
	CI_DESIGN=$(CI_RESULTS)/3_place.odb CONSTRAINTS_DIR=$(CURDIR)/constraints PLATFORM_DIR=$(PLATFORM_COPY) \
		openroad -threads 2 -no_splash -exit scripts/ci_checks.tcl > $(CI_REPORTS)/ci_checks.log 2>&1
	$(PYTHON_EXE) scripts/ci_report.py $(CI_REPORTS)/ci_checks.log
	scripts/check_macros.sh $(CI_RESULTS)/1_2_yosys.v

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan NUM_CORES=2 CHECK_DESIGN=$(CI_RESULTS)/3_place.odb \
		CHECK_FLOORPLAN=$(CI_RESULTS)/2_1_floorplan.odb CHECK_STAGE=placed

ci-early:
	signoff run signoff/dft_precoder.toml --early $(CI_RESULTS)/3_place.odb --out build/signoff/early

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

# The committed generated files must equal fresh ones. The reports in
# tests/cases that the check scripts' tests read are written by hand.
HAND_CASES = rf_coupling setup_path_r4.rpt model_calibrate

check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors/cases
	$(PYTHON) model/vectors.py build/vectors/cases
	$(PYTHON) model/gen_rb_table.py build/vectors/rb_table.sv
	diff -r $(addprefix -x ,$(HAND_CASES)) tests/cases build/vectors/cases
	diff rtl/rb_table.sv build/vectors/rb_table.sv

# TESTBENCH
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_SEED ?= 1
BENCH_FILES = tb/dft_precoder_tb.sv rtl/*.sv rtl/models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v
# The runs are those of design.json, named as sign-off names them ("+test=lengths +group=0" is test=lengths,group=0)
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace("+", "").replace(" ", ",") \
	for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench

# A run passes when its last line before the simulator's own report is BENCH PASS and no line says BENCH FAIL
bench:
	@test -n "$(BENCH_RUNS)" || { echo "FAIL: no bench runs read from design.json"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps --Mdir $(BENCH_BUILD)/obj \
		--top-module dft_precoder_tb -o dft_precoder_tb $(BENCH_FILES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		start=$$(date +%s.%N); \
		timeout 120 $(BENCH_BUILD)/obj/dft_precoder_tb +verilator+seed+$(BENCH_SEED) +$$(echo $$run | sed 's/,/ +/g') \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS $$run ($$seconds s)"; \
		else \
			echo "FAIL $$run ($$seconds s), see $$log"; grep 'BENCH FAIL' $$log | head -n 5; status=1; \
		fi; \
	done; \
	exit $$status

# PASS ENGINE
PASS_BUILD ?= build/unit/passes
PASS_RTL = rtl/word_add.sv rtl/group_counter.sv rtl/read_sequencer.sv rtl/write_sequencer.sv rtl/plan_rom.sv \
	rtl/addr_gen.sv rtl/group_assembly.sv rtl/group_serializer.sv rtl/bank_xbar.sv rtl/clock_gate.sv \
	rtl/sram_bank.sv rtl/models/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v
PASS_DATAPATH ?= $(wildcard rtl/wino_*.sv rtl/twiddle_*.sv)

.PHONY: tables check-tables test-passes

tables:
	$(PYTHON) model/gen_plan_rom.py rtl/plan_rom.sv

# the committed plan table must equal a fresh one
check-tables:
	mkdir -p $(PASS_BUILD)
	$(PYTHON) model/gen_plan_rom.py $(PASS_BUILD)/plan_rom.sv
	diff rtl/plan_rom.sv $(PASS_BUILD)/plan_rom.sv

test-passes:
	mkdir -p $(PASS_BUILD)
	$(PYTHON) tests/pass_vectors.py $(PASS_BUILD)
	$(UNIT_VERILATOR) --assert --timescale 1ns/1ps --Mdir $(PASS_BUILD)/obj \
		--top-module pass_tb -o pass_tb tests/pass_tb.sv $(PASS_RTL) $(PASS_DATAPATH)
	timeout 600 $(PASS_BUILD)/obj/pass_tb +vectors=$(PASS_BUILD)/pass_vectors.hex > $(PASS_BUILD)/pass_tb.log 2>&1 || true
	cat $(PASS_BUILD)/pass_tb.log
	$(call unit_pass,$(PASS_BUILD)/pass_tb.log,PASSES TB PASS)

# DATAPATH UNITS
DATAPATH_BUILD ?= build/unit
WINO_RTL = rtl/wino_array.sv rtl/wino_row.sv rtl/wino_column.sv rtl/wino_rotate.sv rtl/wino_dft8.sv \
	rtl/wino_scale.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.v
TWIDDLE_RTL = rtl/twiddle_rot.sv rtl/twiddle_lane.sv rtl/twiddle_table.sv rtl/clock_gate.sv \
	tb/cells/ICGx1_ASAP7_75t_R.v

.PHONY: test-wino test-twiddle

test-wino:
	mkdir -p $(DATAPATH_BUILD)/wino
	$(PYTHON) tests/unit_vectors.py wino --output $(DATAPATH_BUILD)/wino/vectors.hex
	$(UNIT_VERILATOR) --Mdir $(DATAPATH_BUILD)/wino/obj --top-module wino_tb -o wino_tb tests/wino_tb.sv $(WINO_RTL)
	timeout 60 $(DATAPATH_BUILD)/wino/obj/wino_tb +vectors=$(DATAPATH_BUILD)/wino/vectors.hex \
		> $(DATAPATH_BUILD)/wino/wino_tb.log 2>&1 || true
	cat $(DATAPATH_BUILD)/wino/wino_tb.log
	$(call unit_pass,$(DATAPATH_BUILD)/wino/wino_tb.log,WINO TB PASS)

# the committed twiddle table must equal a fresh one
test-twiddle:
	mkdir -p $(DATAPATH_BUILD)/twiddle
	$(PYTHON) tools/gen_twiddle_table.py --output $(DATAPATH_BUILD)/twiddle/twiddle_table.sv
	diff rtl/twiddle_table.sv $(DATAPATH_BUILD)/twiddle/twiddle_table.sv
	$(PYTHON) tests/unit_vectors.py twiddle --output $(DATAPATH_BUILD)/twiddle/vectors.hex
	$(UNIT_VERILATOR) --Mdir $(DATAPATH_BUILD)/twiddle/obj --top-module twiddle_tb -o twiddle_tb tests/twiddle_tb.sv \
		$(TWIDDLE_RTL)
	timeout 60 $(DATAPATH_BUILD)/twiddle/obj/twiddle_tb +vectors=$(DATAPATH_BUILD)/twiddle/vectors.hex \
		> $(DATAPATH_BUILD)/twiddle/twiddle_tb.log 2>&1 || true
	cat $(DATAPATH_BUILD)/twiddle/twiddle_tb.log
	$(call unit_pass,$(DATAPATH_BUILD)/twiddle/twiddle_tb.log,TWIDDLE TB PASS)

# CI
# The README's test command. Each step fails on its own, so the first failure stops the run.
SIGNOFF_CONFIG = signoff/dft_precoder.toml

.PHONY: ci ci-units ci-function

ci-units: model check-vectors check-tables test-sram-model test-ring test-wino test-twiddle test-passes test-rf-coupling test-setup-breakdown \
	test-model-figures test-model-calibrate

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci: ci-units ci-function ci-flow

# CHECKS2
# Each target prints one PASS or FAIL line and fails when its input is
# missing or cannot be read. The databases default to the latest stage that
# exists, the ECO's result first, and every script names the file it read.
CHECKS_BUILD ?= build/checks
CHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
FINAL_RESULTS ?= $(firstword $(patsubst %/6_final.odb,%,$(wildcard $(ECO_RESULTS)/6_final.odb)) $(FLOW_RESULTS))
SCAN_DESIGN ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v $(FLOW_WORK)/placed.odb))
UTILIZATION_DESIGN ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FLOW_WORK)/placed.odb))
SKEW_DESIGN ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FLOW_RESULTS)/4_cts.odb))
# A routed database is timed with its extraction: the placement estimate put
# r10's port registers 67.7 ps apart, against 27.6 ps with the SPEF and 21.5 ps
# at sign-off (runs/r11-eco.rst).
SKEW_SPEF ?= $(if $(filter %/6_final.odb,$(SKEW_DESIGN)),$(wildcard $(patsubst %.odb,%.spef,$(SKEW_DESIGN))))
POWER_DESIGN ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FLOW_WORK)/placed.odb))

.PHONY: fourstate fourstate-final check-macros-final scan-shift check-vt check-vt-final check-index-fanout check-utilization clock-skew \
	check-sram-power

fourstate:
	scripts/fourstate.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/fourstate

fourstate-final:
	scripts/fourstate.sh $(FINAL_RESULTS)/6_final.v $(CHECKS_BUILD)/fourstate_final

check-macros-final:
	scripts/check_macros.sh $(FLOW_RESULTS)/1_2_yosys.v
	scripts/check_macros.sh $(FINAL_RESULTS)/6_final.v

scan-shift:
	NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh $(SCAN_DESIGN) $(CHECKS_BUILD)/scan_shift

check-vt:
	$(PYTHON) scripts/check_vt.py $(CHECK_NETLIST)

# The delivered netlist: the ECO's Vt step and placement repair change flavours
check-vt-final:
	$(PYTHON) scripts/check_vt.py $(FINAL_RESULTS)/6_final.v

check-index-fanout:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/check_index_fanout.py $(CHECK_NETLIST) --listing $(CHECKS_BUILD)/index_fanout.txt \
		--models $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v

check-utilization:
	UTILIZATION_DESIGN=$(UTILIZATION_DESIGN) openroad -threads $(NUM_CORES) -no_splash -exit scripts/check_utilization.tcl

# Needs a database after clock tree synthesis. Any other one prints its
# figures and fails.
clock-skew: platform
	SKEW_DESIGN=$(SKEW_DESIGN) SKEW_SPEF=$(SKEW_SPEF) PLATFORM_DIR=$(PLATFORM_COPY) \
		openroad -threads $(NUM_CORES) -no_splash -exit scripts/clock_skew.tcl

check-sram-power: platform
	POWER_DESIGN=$(POWER_DESIGN) PLATFORM_DIR=$(PLATFORM_COPY) \
		openroad -threads $(NUM_CORES) -no_splash -exit scripts/check_sram_power.tcl

# SETUP BREAKDOWN
# Failing setup endpoints by unit and cause, the clock skew of the worst
# paths and the bank read path, at SS. TIMING_PARASITICS=global_route or
# extract stands in for a SPEF. TIMING_WRAPPER can put a command, such as a
# lock, in front of the time limit.
TIMING_DB ?= $(FLOW_RESULTS)/6_final.odb
TIMING_SPEF ?=
TIMING_PARASITICS ?= spef
TIMING_REPORT ?= $(CHECKS_BUILD)/setup_breakdown
TIMING_CONSTRAINTS ?= $(CURDIR)/constraints
TIMING_WRAPPER ?=
TIMING_TIMEOUT ?= 1800

.PHONY: setup-breakdown

setup-breakdown: platform
	mkdir -p $(TIMING_REPORT)
	TIMING_DB=$(TIMING_DB) TIMING_SPEF=$(TIMING_SPEF) TIMING_PARASITICS=$(TIMING_PARASITICS) \
		TIMING_REPORT=$(TIMING_REPORT) PLATFORM_DIR=$(PLATFORM_COPY) CONSTRAINTS_DIR=$(TIMING_CONSTRAINTS) \
		$(TIMING_WRAPPER) timeout $(TIMING_TIMEOUT) openroad -threads $(NUM_CORES) -no_splash -exit scripts/setup_breakdown.tcl \
		> $(TIMING_REPORT)/setup_breakdown.log 2>&1; \
	status=$$?; \
	grep -E '^(setup-breakdown:|SETUP BREAKDOWN)' $(TIMING_REPORT)/setup_breakdown.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SETUP BREAKDOWN WRITTEN' $(TIMING_REPORT)/setup_breakdown.log; then \
		echo "SETUP BREAKDOWN ERROR: exit status $$status, see $(TIMING_REPORT)/setup_breakdown.log"; exit 1; \
	fi

# The path reader on the worst path of r4, then on three inputs that must
# stop it: that path with a line of a kind it does not know, a report without
# paths, and a run without parasitics. No design is loaded.
SETUP_TEST_BUILD ?= $(CHECKS_BUILD)/setup_breakdown_test
SETUP_TEST_RUN = openroad -no_init -no_splash -exit scripts/setup_breakdown.tcl

.PHONY: test-setup-breakdown

test-setup-breakdown:
	mkdir -p $(SETUP_TEST_BUILD)
	TIMING_PATH_REPORT=tests/cases/setup_path_r4.rpt $(SETUP_TEST_RUN) > $(SETUP_TEST_BUILD)/good.log 2>&1
	grep -q 'slack -136.62 ps, skew -20.22 ps, fan-out 43%, wire 24%, 8 logic stages, fan-out$$' $(SETUP_TEST_BUILD)/good.log
	sed '/clock reconvergence pessimism/a\                       0.00 1355.30   time borrowed from endpoint' \
		tests/cases/setup_path_r4.rpt > $(SETUP_TEST_BUILD)/unknown_line.rpt
	! TIMING_PATH_REPORT=$(SETUP_TEST_BUILD)/unknown_line.rpt $(SETUP_TEST_RUN) > $(SETUP_TEST_BUILD)/unknown_line.log 2>&1
	grep -q '^SETUP BREAKDOWN ERROR: .*unparsed line: 0.00 1355.30 *time borrowed from endpoint' $(SETUP_TEST_BUILD)/unknown_line.log
	echo 'No paths found.' > $(SETUP_TEST_BUILD)/no_paths.rpt
	! TIMING_PATH_REPORT=$(SETUP_TEST_BUILD)/no_paths.rpt $(SETUP_TEST_RUN) > $(SETUP_TEST_BUILD)/no_paths.log 2>&1
	grep -q '^SETUP BREAKDOWN ERROR: no path found' $(SETUP_TEST_BUILD)/no_paths.log
	! TIMING_SPEF= TIMING_PARASITICS=spef $(SETUP_TEST_RUN) > $(SETUP_TEST_BUILD)/no_spef.log 2>&1
	grep -q '^SETUP BREAKDOWN ERROR: no SPEF given' $(SETUP_TEST_BUILD)/no_spef.log
	cat $(SETUP_TEST_BUILD)/*.log
	@echo "SETUP BREAKDOWN TESTS PASS"

# RF-BUS COUPLING
# The reserved M7 tracks are filled with undriven wires in a copy of a routed
# database, both databases are extracted as the final report does, and setup
# and hold are timed at SS and FF with each SPEF, one session each. The check
# fails when a met endpoint fails with the bus.
RF_DB ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb))
RF_WORK ?= $(CHECKS_BUILD)/rf_coupling
RF_OUT = $(abspath $(RF_WORK))
RF_LAYER ?= M7
RF_OFFSET ?= $(M7_RESERVED_OFFSET)
RF_PERIOD ?= $(M7_RESERVED_PERIOD)
RF_NET_COUNT ?= 25
RF_TIMEOUT ?= 1800
# On a machine shared with other full-design runs, HEAVY_LOCK names a lock
# file so that the sessions take turns.
HEAVY_LOCK ?=
RF_ENV = PLATFORM_DIR=$(PLATFORM_COPY) CONSTRAINTS_DIR=$(CURDIR)/constraints RF_LAYER=$(RF_LAYER) \
	RF_OFFSET=$(RF_OFFSET) RF_PERIOD=$(RF_PERIOD)
RF_SESSION = $(if $(HEAVY_LOCK),flock $(HEAVY_LOCK)) /usr/bin/time -v timeout $(RF_TIMEOUT) \
	openroad -threads $(NUM_CORES) -no_splash -exit
rf_failed = { grep -m 1 '^RF COUPLING FAIL' $(1) || { echo "RF COUPLING FAIL: the session stopped, see $(1)"; tail -n 5 $(1); }; exit 1; }

.PHONY: rf-coupling

rf-coupling: $(foreach variant,base filled,$(foreach corner,slow fast,$(RF_OUT)/timing_$(variant)_$(corner).rpt))
	$(PYTHON) scripts/rf_coupling.py report --work $(RF_OUT)

$(RF_OUT)/filled.spef: $(RF_DB) scripts/rf_extract.tcl scripts/rf_fill.tcl | platform
	@test -f "$(RF_DB)" || { echo "RF COUPLING FAIL: RF_DB '$(RF_DB)' names no database"; exit 1; }
	mkdir -p $(RF_OUT)
	rm -f $(RF_OUT)/filled.odb $@
	cd $(RF_OUT) && $(RF_ENV) RF_DESIGN=$(abspath $(RF_DB)) RF_FILLED_DB=$(RF_OUT)/filled.odb RF_LENGTHS=$(RF_OUT)/lengths.tsv \
		RF_SPEF=$@.part $(RF_SESSION) $(CURDIR)/scripts/rf_extract.tcl > $(RF_OUT)/extract_filled.log 2>&1 \
		|| $(call rf_failed,$(RF_OUT)/extract_filled.log)
	mv $@.part $@
	grep '^rf_' $(RF_OUT)/extract_filled.log

$(RF_OUT)/base.spef: $(RF_DB) scripts/rf_extract.tcl | platform
	@test -f "$(RF_DB)" || { echo "RF COUPLING FAIL: RF_DB '$(RF_DB)' names no database"; exit 1; }
	mkdir -p $(RF_OUT)
	rm -f $@
	cd $(RF_OUT) && $(RF_ENV) RF_DESIGN=$(abspath $(RF_DB)) RF_SPEF=$@.part $(RF_SESSION) $(CURDIR)/scripts/rf_extract.tcl \
		> $(RF_OUT)/extract_base.log 2>&1 || $(call rf_failed,$(RF_OUT)/extract_base.log)
	mv $@.part $@
	grep '^rf_' $(RF_OUT)/extract_base.log

$(RF_OUT)/nets.txt: $(RF_OUT)/filled.spef $(RF_OUT)/base.spef scripts/rf_coupling.py
	$(PYTHON) scripts/rf_coupling.py nets --base $(RF_OUT)/base.spef --filled $(RF_OUT)/filled.spef \
		--fill-log $(RF_OUT)/extract_filled.log --layer $(RF_LAYER) --lengths $(RF_OUT)/lengths.tsv --count $(RF_NET_COUNT) \
		--out $(RF_OUT)/nets.tsv --list $@ --summary $(RF_OUT)/bus.tsv

# OpenSTA rejects a net without connections in a SPEF, so timing reads a copy
# without the bus nets' own sections. Their coupling to the block's nets stays.
$(RF_OUT)/filled_timing.spef: $(RF_OUT)/filled.spef scripts/rf_coupling.py
	$(PYTHON) scripts/rf_coupling.py strip --filled $< --out $@.part
	mv $@.part $@

$(RF_OUT)/timing_base_%.rpt: $(RF_OUT)/nets.txt scripts/rf_timing.tcl scripts/read_corner.tcl constraints/func.sdc
	rm -f $@
	cd $(RF_OUT) && $(RF_ENV) RF_DESIGN=$(abspath $(RF_DB)) RF_SPEF=$(RF_OUT)/base.spef RF_CORNER=$* RF_NETS=$< RF_REPORT=$@.part \
		$(RF_SESSION) $(CURDIR)/scripts/rf_timing.tcl > $(RF_OUT)/timing_base_$*.log 2>&1 \
		|| $(call rf_failed,$(RF_OUT)/timing_base_$*.log)
	mv $@.part $@

$(RF_OUT)/timing_filled_%.rpt: $(RF_OUT)/nets.txt $(RF_OUT)/filled_timing.spef scripts/rf_timing.tcl scripts/read_corner.tcl constraints/func.sdc
	rm -f $@
	cd $(RF_OUT) && $(RF_ENV) RF_DESIGN=$(RF_OUT)/filled.odb RF_SPEF=$(RF_OUT)/filled_timing.spef RF_CORNER=$* RF_NETS=$< RF_REPORT=$@.part \
		$(RF_SESSION) $(CURDIR)/scripts/rf_timing.tcl > $(RF_OUT)/timing_filled_$*.log 2>&1 \
		|| $(call rf_failed,$(RF_OUT)/timing_filled_$*.log)
	mv $@.part $@

# The report step on small reports: the committed set passes, and copies
# with a new setup miss, without the nets section or with the endpoint list
# cut short each fail with their own message.
RF_CASES = tests/cases/rf_coupling
RF_CASE_BUILD = $(UNIT_BUILD)/rf_coupling

.PHONY: test-rf-coupling

test-rf-coupling:
	rm -rf $(RF_CASE_BUILD)
	for case in good new_miss no_nets cut; do mkdir -p $(RF_CASE_BUILD)/$$case && cp $(RF_CASES)/* $(RF_CASE_BUILD)/$$case/; done
	sed -i 's/^out_valid 0.10 none$$/out_valid -0.30 none/; s/^setup wns -14.0000 tns -14.0000$$/setup wns -14.0000 tns -14.3000/' \
		$(RF_CASE_BUILD)/new_miss/timing_filled_slow.rpt
	sed -i '/^== nets/,/^== paths/{/^== paths/!d}' $(RF_CASE_BUILD)/no_nets/timing_base_fast.rpt
	sed -i '/^out_valid /d' $(RF_CASE_BUILD)/cut/timing_filled_fast.rpt
	$(PYTHON) scripts/rf_coupling.py report --work $(RF_CASE_BUILD)/good > $(RF_CASE_BUILD)/good.log 2>&1; \
		tail -n 1 $(RF_CASE_BUILD)/good.log; grep -q '^RF COUPLING PASS' $(RF_CASE_BUILD)/good.log
	@status=0; \
	for expect in "new_miss:1 endpoints newly failing setup at SS" "no_nets:section 'nets' is missing" \
		"cut:endpoint list is cut short"; do \
		case=$${expect%%:*}; log=$(RF_CASE_BUILD)/$$case.log; \
		if $(PYTHON) scripts/rf_coupling.py report --work $(RF_CASE_BUILD)/$$case > $$log 2>&1; then \
			echo "FAIL $$case: the report step passed"; status=1; \
		elif grep -q "^RF COUPLING FAIL: .*$${expect#*:}" $$log; then \
			echo "PASS $$case: $$(tail -n 1 $$log)"; \
		else \
			echo "FAIL $$case: not the expected failure, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status

# SIGN-OFF
# Every result from the RTL to GDS and the ECO stage, then the sign-off
# command in both modes, and beside it the hand-off views of the ECO's result
# followed by the project's own checks, which read the views. The two sides
# read the ECO's result and write nothing that the other reads; the views are
# made in a make of their own, so that they read the ECO's database. The
# side's threads (SIDE_CORES) and the sign-off jobs (NUM_CORES) together stay
# within the machine's cores. Each part runs to its end, the side's output
# follows the sign-off command's, and the target fails if any part failed.
.PHONY: signoff own-checks
SIDE_CORES ?= 4

own-checks:
	scripts/own_checks.sh $(CHECKS_BUILD)

signoff: eco
	mkdir -p $(CHECKS_BUILD)
	status=0; \
	( side=0; \
	  $(MAKE) --no-print-directory views NUM_CORES=$(SIDE_CORES) || side=1; \
	  $(MAKE) --no-print-directory own-checks NUM_CORES=$(SIDE_CORES) || side=1; \
	  exit $$side ) > $(CHECKS_BUILD)/signoff_side.log 2>&1 & side_pid=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	wait $$side_pid || status=1; \
	echo "== views and own checks ($(CHECKS_BUILD)/signoff_side.log)"; \
	cat $(CHECKS_BUILD)/signoff_side.log; \
	exit $$status

include flow/views.mk
