# LIBERTY MODELS AGAINST FLAT TIMING
# Each model is instantiated alone under the functional SDC as the chip
# applies it and compared, port by port, with flat timing of its database
# and SPEF at the same corner. Both designs, three corners.

MODEL_CORNERS ?= slow typical fast
FROZEN_MODEL_CHECK_DIR ?= $(PNR_DIR)/model_checks
ECO_MODEL_CHECK_DIR    ?= $(ECO_DIR)/model_checks

# Largest difference (ps) between a port's slack from the model and from
# flat timing, by corner; integration notes, section Timing models, derive
# them.
MODEL_TOLERANCE_slow    ?= 6
MODEL_TOLERANCE_typical ?= 4
MODEL_TOLERANCE_fast    ?= 4

.PHONY: check-models check-models-bad clock-driver-report

# $(1) is the folder of the final database, $(2) the folder of its views,
# $(3) the folder of the check. The log stays when the check fails, and the
# stamp is written only when it passes.
define model_check_rules
$(3)/flat_%.txt: $(1)/6_final.odb $(1)/6_final.spef scripts/check_models.tcl scripts/model_wrapper.tcl \
  flow/port_slack.tcl $(ROUTE_SETUP)
	@mkdir -p $$(@D)
	PNR_DIR=$(1) ROUTE_CORNERS=$$* PNR_SDC=constraints/func.sdc MODEL_SIDE=flat MODEL_CORNER=$$* \
	  MODEL_SPEF=$(1)/6_final.spef MODEL_FLAT=$$@ $(PNR_RUN) -log $(3)/flat_$$*.log scripts/check_models.tcl

$(3)/check_%.pass: $(3)/flat_%.txt $(2)/$(DESIGN)_%.lib scripts/check_models.tcl scripts/model_wrapper.tcl flow/port_slack.tcl \
  constraints/func.sdc
	$$(call run_model_check,$$*,$(2)/$(DESIGN)_$$*,$(3)/flat_$$*.txt,$(3),$(3)/check_$$*.log)
	touch $$@
endef

# $(call run_model_check,CORNER,MODEL,FIGURES,CHECK_DIR,LOG[,LIBERTY]) prints
# the table and keeps the check's status. MODEL is the model's path without
# .lib, FIGURES the port slacks to compare with, and LIBERTY replaces the
# model's .lib.
run_model_check = MODEL_SIDE=model MODEL_CORNER=$(1) MODEL_FLAT=$(3) \
  MODEL_LIB=$(if $(6),$(6),$(2).lib) MODEL_LATENCY=$(2).latency \
  MODEL_CELL_LIBS="$(ROUTE_$(shell echo $(1) | tr a-z A-Z)_LIBS)" MODEL_SDC=constraints/func.sdc \
  MODEL_TOLERANCE=$(MODEL_TOLERANCE_$(1)) MODEL_WORK=$(4) \
  timeout 600 $(STA) -no_init -no_splash -exit scripts/check_models.tcl > $(5) 2>&1; \
  status=$$?; grep "^check_models\|^  " $(5); exit $$status

$(eval $(call model_check_rules,$(PNR_DIR),$(VIEWS_DIR),$(FROZEN_MODEL_CHECK_DIR)))
$(eval $(call model_check_rules,$(ECO_DIR),$(ECO_VIEWS_DIR),$(ECO_MODEL_CHECK_DIR)))

model_check_stamps = $(foreach corner,$(MODEL_CORNERS),$(1)/check_$(corner).pass)

# Every design and corner runs when one fails.
check-models:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(call model_check_stamps,$(FROZEN_MODEL_CHECK_DIR)) $(call model_check_stamps,$(ECO_MODEL_CHECK_DIR))

# The slow model with one setup constraint of prob_data[17] 50 ps later is
# compared with the port slacks of the unchanged model in the same wrapper,
# and must fail on that port alone, by 50 ps.
SHIFTED_DIR = $(FROZEN_MODEL_CHECK_DIR)/shifted
check-models-bad: $(FROZEN_MODEL_CHECK_DIR)/flat_slow.txt $(VIEWS_DIR)/$(DESIGN)_slow.lib scripts/shift_model_arc.py
	@mkdir -p $(SHIFTED_DIR)
	-$(call run_model_check,slow,$(VIEWS_DIR)/$(DESIGN)_slow,$<,$(SHIFTED_DIR),$(SHIFTED_DIR)/unchanged.log)
	python3 scripts/shift_model_arc.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(SHIFTED_DIR)/shifted_slow.lib \
	  --pin 'prob_data[17]' --timing-type setup_rising --shift 50
	cp $(SHIFTED_DIR)/model_slow.txt $(SHIFTED_DIR)/unchanged_slow.txt
	-$(call run_model_check,slow,$(VIEWS_DIR)/$(DESIGN)_slow,$(SHIFTED_DIR)/unchanged_slow.txt,$(SHIFTED_DIR),$(SHIFTED_DIR)/shifted.log,$(SHIFTED_DIR)/shifted_slow.lib)
	grep -q "^check_models: FAIL slow, 1 findings" $(SHIFTED_DIR)/shifted.log
	grep -q "^  prob_data\[17\] input_setup differs by -50.00 ps" $(SHIFTED_DIR)/shifted.log

# Clock-to-output arrivals of the slow and fast models against flat timing
# with other buffers than the specification's on clk
# (scripts/clock_driver_report.tcl). A report of figures for the integration
# notes, not a check.
CLOCK_REPORT_DIR = $(FROZEN_MODEL_CHECK_DIR)/clock_drivers
CLOCK_REPORT_CORNERS ?= slow fast
clock-driver-report: $(foreach corner,$(CLOCK_REPORT_CORNERS),$(CLOCK_REPORT_DIR)/report_$(corner).txt)
	cat $^

$(CLOCK_REPORT_DIR)/flat_%.txt: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef scripts/clock_driver_report.tcl \
  scripts/model_wrapper.tcl $(ROUTE_SETUP)
	@mkdir -p $(@D)
	PNR_DIR=$(PNR_DIR) ROUTE_CORNERS=$* PNR_SDC=constraints/func.sdc MODEL_SIDE=flat MODEL_CORNER=$* \
	  MODEL_SPEF=$(PNR_DIR)/6_final.spef CLOCK_REPORT=$@ $(PNR_RUN) -log $(CLOCK_REPORT_DIR)/flat_$*.log \
	  scripts/clock_driver_report.tcl > $(CLOCK_REPORT_DIR)/flat_$*.out 2>&1 \
	  || { grep -v "^Warning" $(CLOCK_REPORT_DIR)/flat_$*.out | tail -5; exit 1; }

# The nominal model with the output load taken out (*_anchored.lib) is
# written by the rule of the model itself, which is the prerequisite here.
$(CLOCK_REPORT_DIR)/report_%.txt: $(CLOCK_REPORT_DIR)/flat_%.txt $(VIEWS_DIR)/$(DESIGN)_%.lib \
  scripts/clock_driver_report.tcl scripts/model_wrapper.tcl
	MODEL_SIDE=model MODEL_CORNER=$* CLOCK_REPORT=$< MODEL_LIB=$(VIEWS_DIR)/$(DESIGN)_$*_anchored.lib \
	  MODEL_CELL_LIBS="$(ROUTE_$(shell echo $* | tr a-z A-Z)_LIBS)" MODEL_WORK=$(CLOCK_REPORT_DIR) \
	  timeout 600 $(STA) -no_init -no_splash -exit scripts/clock_driver_report.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	grep "^clock_driver_report\|^  " $@.log > $@
