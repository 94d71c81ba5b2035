# HAND-OFF VIEWS
VIEWS_DIR ?= $(FLOW_WORK)/views
VIEWS_DESIGN ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FINAL_RESULTS)/6_final.gds
# placement estimates the wires of a database that is not routed yet, and
# then no SPEF is written
VIEWS_PARASITICS ?= extract
VIEWS_SPEF = $(if $(filter extract,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/dft_precoder.spef)
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
# a wrapper such as a lock can be put in front of every session that loads
# the design
VIEWS_OPENROAD ?= openroad
# the M7 reservation of flow/floorplan.tcl, in um from the die origin
M7_RESERVED_OFFSET = 0.144
M7_RESERVED_PERIOD = 0.192

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dft_precoder_$(corner).lib)
VIEWS_EARLY_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dft_precoder_$(corner)_early.lib)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).sdc))
VIEWS_MODEL_SDCS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/func_$(corner).model.sdc)
VIEWS = $(addprefix $(VIEWS_DIR)/dft_precoder, .lef .v .gds) $(VIEWS_SPEF) $(VIEWS_LIBS) $(VIEWS_EARLY_LIBS) $(VIEWS_SDCS)
VIEWS_ENV = VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	VIEWS_SPEF=$(VIEWS_SPEF) PLATFORM_DIR=$(PLATFORM_COPY) CONSTRAINTS_DIR=$(CURDIR)/constraints
VIEWS_SESSION = $(VIEWS_OPENROAD) -threads $(NUM_CORES) -no_splash -exit

.PHONY: views check-views check-views-bad

views: $(VIEWS)
	$(MAKE) --no-print-directory check-views

# Abstract, netlist and SPEF come from one session. The LEF is written first
# and is removed when a later step fails, so that make runs the session again.
$(VIEWS_DIR)/dft_precoder.lef: $(VIEWS_DESIGN) scripts/write_views.tcl | platform
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) $(VIEWS_SESSION) scripts/write_views.tcl \
		> $(VIEWS_DIR)/write_views.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/write_views.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_DIR)/write_views.log

$(VIEWS_DIR)/dft_precoder.v $(VIEWS_SPEF): $(VIEWS_DIR)/dft_precoder.lef
	test -s $@

# SDCs for chip integration, one a mode and corner, with every port delay a
# number. The functional session also writes the model's SDC.
define views_sdc
$(VIEWS_DIR)/$(1)_%.sdc: $(VIEWS_DIR)/dft_precoder.lef scripts/write_views_sdc.tcl scripts/views_corner.tcl scripts/read_corner.tcl constraints/$(1).sdc
	$$(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$$* $$(VIEWS_SESSION) scripts/write_views_sdc.tcl \
		> $$(VIEWS_DIR)/write_views_$(1)_$$*.log 2>&1 || { tail -n 5 $$(VIEWS_DIR)/write_views_$(1)_$$*.log; rm -f $$@; exit 1; }
	grep '^views:' $$(VIEWS_DIR)/write_views_$(1)_$$*.log
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

$(VIEWS_DIR)/work/func_%.model.sdc: $(VIEWS_DIR)/func_%.sdc
	test -s $@

# kept for check-views, and the raw models for the diagnoses
.SECONDARY: $(VIEWS_MODEL_SDCS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/dft_precoder_$(corner).raw.lib)

# write_timing_model's model, one session a corner, with only that corner's
# libraries loaded
$(VIEWS_DIR)/work/dft_precoder_%.raw.lib: $(VIEWS_DIR)/work/func_%.model.sdc scripts/write_views_timing.tcl scripts/views_corner.tcl scripts/read_corner.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODEL_SDC=$< VIEWS_LIBRARY=$@ $(VIEWS_SESSION) scripts/write_views_timing.tcl \
		> $(VIEWS_DIR)/write_views_$*.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/write_views_$*.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_DIR)/write_views_$*.log

# The hand-off models of a corner, late and early, calibrated from the raw
# model against the block's flat timing with the SDC's derates, and read
# back (scripts/model_compare.py --calibrate)
$(VIEWS_DIR)/dft_precoder_%.lib: $(VIEWS_DIR)/work/dft_precoder_%.raw.lib $(VIEWS_DIR)/func_%.sdc $(VIEWS_DIR)/dft_precoder.v \
		$(VIEWS_SPEF) scripts/model_compare.py scripts/model_compare.tcl scripts/read_corner.tcl | platform
	$(MODEL_COMPARE) --work $(VIEWS_DIR)/work/calibrate_$* --corners $* --calibrate \
		> $(VIEWS_DIR)/calibrate_$*.log 2>&1 || { tail -n 5 $(VIEWS_DIR)/calibrate_$*.log; rm -f $@ $(VIEWS_DIR)/dft_precoder_$*_early.lib; exit 1; }
	grep '^model calibrate: $*: [0-9]* slacks\|^MODEL CALIBRATE' $(VIEWS_DIR)/calibrate_$*.log

$(VIEWS_DIR)/dft_precoder_%_early.lib: $(VIEWS_DIR)/dft_precoder_%.lib
	test -s $@

$(VIEWS_DIR)/dft_precoder.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

check-views: platform
	$(PYTHON_EXE) scripts/check_views.py --lef $(VIEWS_DIR)/dft_precoder.lef --netlist $(VIEWS_DIR)/dft_precoder.v \
		--tech-lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
		--reserved-offset $(M7_RESERVED_OFFSET) --reserved-period $(M7_RESERVED_PERIOD) \
		--sdc $(VIEWS_SDCS) --model-sdc $(VIEWS_MODEL_SDCS) --liberty $(VIEWS_LIBS) --early-liberty $(VIEWS_EARLY_LIBS) -- $(VIEWS)

# Every case of tests/check_views_bad.py makes one view wrong in a copy, and
# check-views must fail on it with the expected message.
check-views-bad: platform
	$(PYTHON_EXE) tests/check_views_bad.py --views $(VIEWS_DIR) --tech-lef $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
		--constraints constraints/func.sdc --work $(CHECKS_BUILD)/views_bad --python $(PYTHON_EXE)

# The figures of the integration note (Clocks and port timing) from the
# views' models and SDC logs, and the script seen to fail on a folder
# without views.
.PHONY: model-figures test-model-figures
model-figures:
	$(PYTHON) scripts/model_figures.py $(VIEWS_DIR)

test-model-figures:
	mkdir -p $(CHECKS_BUILD)/model_figures_empty
	! $(PYTHON) scripts/model_figures.py $(CHECKS_BUILD)/model_figures_empty > $(CHECKS_BUILD)/model_figures_empty.log
	grep -q '^MODEL FIGURES FAIL: .*dft_precoder_slow.lib not found' $(CHECKS_BUILD)/model_figures_empty.log
	@echo "test-model-figures: the script fails on a folder without views"

# The hand-off models against the block's flat timing, port by port, with the
# constraints as a top reads them: flat with the SDC's derates, the models
# without, since they carry them (model-compare). The raw model of
# write_timing_model as a top would read it, with the derates
# (model-compare-raw), and with the derates left out on both sides
# (model-compare-nominal), are diagnoses. test-model-compare reads the fast
# models at the slow corner and must fail.
MODEL_COMPARE_DIR ?= $(CHECKS_BUILD)/model_compare
MODEL_COMPARE = $(PYTHON) scripts/model_compare.py --views $(VIEWS_DIR) --design $(VIEWS_DESIGN) \
	--platform $(PLATFORM_COPY) --threads $(NUM_CORES) --parasitics $(if $(filter extract,$(VIEWS_PARASITICS)),spef,placement)
.PHONY: model-compare model-compare-raw model-compare-nominal test-model-compare
model-compare: platform
	$(MODEL_COMPARE) --work $(MODEL_COMPARE_DIR)/handoff

model-compare-raw: platform
	$(MODEL_COMPARE) --work $(MODEL_COMPARE_DIR)/raw --raw

model-compare-nominal: platform
	$(MODEL_COMPARE) --work $(MODEL_COMPARE_DIR)/nominal --raw --strip-derates

test-model-compare: platform
	mkdir -p $(MODEL_COMPARE_DIR)
	! $(MODEL_COMPARE) --work $(MODEL_COMPARE_DIR)/wrong_corner --corners slow --model-corner fast \
		> $(MODEL_COMPARE_DIR)/wrong_corner.log
	grep -q '^MODEL COMPARE FAIL: ' $(MODEL_COMPARE_DIR)/wrong_corner.log
	@echo "test-model-compare: the comparison fails with the fast models at the slow corner"

# The calibration's own test on a small model (tests/cases/model_calibrate):
# the arcs move as the tables say, and a table or a model that does not fit
# stops it
.PHONY: test-model-calibrate
test-model-calibrate:
	$(PYTHON) tests/test_model_calibrate.py tests/cases/model_calibrate
