# HAND-OFF VIEWS
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEWS_DESIGN ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
# placement estimates the wires of a database that is not routed yet, and
# then no SPEF is written
VIEWS_PARASITICS ?= extract
VIEWS_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/dft_precoder.spef)
VIEWS_CORNERS = slow fast
# the M7 reservation of flow/floorplan.tcl, in um from the die origin
M7_RESERVED_OFFSET = 0.144
M7_RESERVED_PERIOD = 0.192

VIEWS = $(addprefix $(VIEWS_DIR)/dft_precoder, .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) .gds) \
	$(VIEWS_SPEF) $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc
VIEWS_ENV = VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	PLATFORM_DIR=$(PLATFORM_COPY) CONSTRAINTS_DIR=$(CURDIR)/constraints

.PHONY: views check-views

views: $(VIEWS)
	$(MAKE) --no-print-directory check-views

# Abstract, netlist and SPEF come from one session. The LEF is written first
# and is removed when a later step fails, so that make runs the session again.
$(VIEWS_DIR)/dft_precoder.lef: $(VIEWS_DESIGN) scripts/write_views.tcl | platform
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) openroad -threads $(NUM_CORES) -no_splash -exit scripts/write_views.tcl \
		> $(VIEWS_DIR)/write_views.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/write_views.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_DIR)/write_views.log

$(VIEWS_DIR)/dft_precoder.v $(VIEWS_SPEF): $(VIEWS_DIR)/dft_precoder.lef
	test -s $@

# One session a corner, with only that corner's libraries loaded
$(VIEWS_DIR)/dft_precoder_%.lib: $(VIEWS_DIR)/dft_precoder.lef scripts/write_views_timing.tcl constraints/func.sdc
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_SPEF) \
		openroad -threads $(NUM_CORES) -no_splash -exit scripts/write_views_timing.tcl \
		> $(VIEWS_DIR)/write_views_$*.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/write_views_$*.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_DIR)/write_views_$*.log

$(VIEWS_DIR)/dft_precoder.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

check-views: platform
	$(PYTHON_EXE) scripts/check_views.py --lef $(VIEWS_DIR)/dft_precoder.lef --netlist $(VIEWS_DIR)/dft_precoder.v \
		--tech-lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
		--reserved-offset $(M7_RESERVED_OFFSET) --reserved-period $(M7_RESERVED_PERIOD) $(VIEWS)
