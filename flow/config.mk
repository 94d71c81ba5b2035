# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = dft_precoder
export DESIGN_NICKNAME = dft_precoder
export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export SKIP_REPORT_METRICS = 1

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# STAGES
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# RESTARTS
# ORFS tracks its own inputs. These lines add the project's settings and
# scripts, so that a run restarts from the first stage that reads a changed
# file.
flow_results = $(WORK_HOME)/results/asap7/dft_precoder/base
$(flow_results)/1_1_yosys_canonicalize.rtlil: $(FLOW_DIR)/synth.mk
$(flow_results)/1_synth.odb: $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/flow_test_ports.sdc
$(flow_results)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl
$(flow_results)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_trim.tcl
$(flow_results)/3_3_place_gp.odb: $(FLOW_DIR)/place.mk $(FLOW_DIR)/scan_stitch.tcl
$(flow_results)/3_5_place_dp.odb: $(FLOW_DIR)/detail_place.tcl
$(flow_results)/4_1_cts.odb: $(FLOW_DIR)/cts.mk $(FLOW_DIR)/cts_prepare.tcl $(FLOW_DIR)/cts_repair.tcl \
  $(FLOW_DIR)/chain_end_clock.tcl
$(flow_results)/5_1_grt.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/grt_layers.tcl $(FLOW_DIR)/grt_repair.tcl
$(WORK_HOME)/logs/asap7/dft_precoder/base/6_report.log: $(FLOW_DIR)/final_layers.tcl
