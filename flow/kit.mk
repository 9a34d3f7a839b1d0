# KIT UPDATE ECO
# The kit update is applied by script to the frozen routed database, in a
# build folder of its own. The frozen database is rebuilt by the stages in
# pnr.mk and route.mk and never changed.

ECO_DIR        ?= build/$(DESIGN)_eco
KIT_DIR        := $(ECO_DIR)/kit
FROZEN_ODB     ?= $(PNR_DIR)/6_final.odb
ECO_CHECK_DIR  := $(ECO_DIR)/checks
export ECO_DIR

# Repair margins after the update, in ps and in percent of the slew and
# capacitance limits. Only the changed nets are routed again, and every
# other net keeps its extracted wires, so the margins are smaller than those
# of the reroute stage.
export KIT_SETUP_MARGIN  ?= 5
export KIT_HOLD_MARGIN   ?= 5
export KIT_SLEW_MARGIN   ?= 5
export KIT_CAP_MARGIN    ?= 5
# The ECO routes few nets, beside the frozen design's sign-off run, so it
# takes fewer threads than detailed routing of the whole block.
export KIT_ROUTE_THREADS ?= 6

.PHONY: kit-update eco-kit eco-views eco-all eco-checks kit-timing kit-net-cap check-banned check-banned-frozen
.PHONY: check-macros check-macros-bad pin-table check-pins check-pins-bad kit-checks

kit-checks: check-banned check-banned-frozen check-macros check-macros-bad check-pins check-pins-bad

# The ECO database, its GDS, its timing under the update and its views
eco-all: eco-kit eco-views kit-net-cap

# The project's checks on the ECO database: banned cells, macros and pins
# against the frozen database, the SLVT share, the scan shift of its
# netlist and its clock trees with the SPEF of the updated rules.
eco-checks: kit-checks
	$(MAKE) check-slvt check-scan check-clock-final FINAL_ODB=$(ECO_DIR)/6_final.odb \
	  FINAL_NETLIST=$(ECO_DIR)/6_final.v FINAL_SPEF=$(ECO_DIR)/6_final.spef CHECK_DIR=$(ECO_CHECK_DIR)

# HAND-OFF VIEWS OF THE ECO
# The same views as the frozen design's, from the ECO database and its SPEF
# under the updated rules.
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
eco-views: $(call view_files,$(ECO_VIEWS_DIR))
$(eval $(call view_rules,$(ECO_DIR),$(ECO_VIEWS_DIR)))

# KIT FILES
# Banned cells, their replacements, the updated extraction rules, the layer
# RC under the update, and the flow's Liberty without the banned cells, all
# read from the installed kit.
KIT_LIBERTY := $(filter-out %/fakeram_256x64.lib %/fakeram7_64x256.lib,$(ROUTE_SLOW_LIBS) $(ROUTE_TYPICAL_LIBS) $(ROUTE_FAST_LIBS))
KIT_FILES   := $(addprefix $(KIT_DIR)/,banned_cells.txt replacements.txt rcx_patterns.rules layer_rc.tcl)
$(eval $(call content_stamp,kit_update,eco/kit_update.py $(PLATFORM_DIR)/rcx_patterns.rules \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*)))

kit-update: $(KIT_FILES)

$(KIT_FILES) &: $(BUILD)/stamps/kit_update
	@mkdir -p $(KIT_DIR)
	python3 eco/kit_update.py $(KIT_DIR) --platform $(PLATFORM_DIR) --liberty $(KIT_LIBERTY) \
	  > $(KIT_DIR)/kit_update.log 2>&1; status=$$?; grep -v "^LIBERTY" $(KIT_DIR)/kit_update.log; exit $$status

# FROZEN DATABASE UNDER THE UPDATE
$(eval $(call content_stamp,kit_frozen,$(FROZEN_ODB) $(KIT_DIR)/rcx_patterns.rules eco/kit_eco.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON)))
$(ECO_DIR)/frozen.spef: $(BUILD)/stamps/kit_frozen
	@mkdir -p $(ECO_DIR)
	KIT_STEP=extract KIT_ODB=$(FROZEN_ODB) KIT_SPEF=$@ $(PNR_RUN) -log $(ECO_DIR)/frozen.log eco/kit_eco.tcl

# One net on M2 to M4 and one on M5 to M7 of the frozen database, extracted
# with the kit's rules and with the updated ones
kit-net-cap: $(ECO_DIR)/reports/net_cap.txt

$(ECO_DIR)/reports/net_cap.txt: $(FROZEN_ODB) $(ECO_DIR)/frozen.spef eco/net_cap_compare.py scripts/routed_nets.py
	@mkdir -p $(@D)
	$(PNR_PY) eco/net_cap_compare.py $(FROZEN_ODB) $(PNR_DIR)/6_final.spef $(ECO_DIR)/frozen.spef > $@.tmp; \
	  status=$$?; cat $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# ECO
$(eval $(call content_stamp,kit_eco,$(FROZEN_ODB) $(ECO_DIR)/frozen.spef $(KIT_FILES) eco/kit_eco.tcl \
  flow/layer_adjustments.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(KIT_SETUP_MARGIN) $(KIT_HOLD_MARGIN) $(KIT_SLEW_MARGIN) $(KIT_CAP_MARGIN) $(KIT_ROUTE_THREADS) \
  $(GRT_ADJUSTMENT_M2) $(GRT_ADJUSTMENT_M3) $(GRT_ADJUSTMENT) $(DRT_END_ITERATION) $(FILL_CELLS)))

eco-kit: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds kit-timing

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef &: $(BUILD)/stamps/kit_eco
	@mkdir -p $(ECO_DIR)/reports
	KIT_STEP=eco FROZEN_ODB=$(FROZEN_ODB) $(PNR_RUN) -log $(ECO_DIR)/eco.log eco/kit_eco.tcl

$(eval $(call content_stamp,kit_gds,$(ECO_DIR)/6_final.odb flow/stream_gds.py,$(ROUTE_GDS) $(PNR_LEFS) $(DIE_SIDE) $(NOTCH_CORNER)))
$(ECO_DIR)/6_final.gds: $(BUILD)/stamps/kit_gds
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_DIR)/6_final.def $(ROUTE_GDS) --top $(DESIGN) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PNR_LEFS) --outline $(DIE_SIDE) $(NOTCH_CORNER) --out $@ > $(ECO_DIR)/gds.log 2>&1; \
	  status=$$?; tail -5 $(ECO_DIR)/gds.log; exit $$status

# Timing of each sign-off mode under the update, before and after the ECO
kit-timing: $(foreach stage,frozen eco,$(foreach mode,func shift,$(ECO_DIR)/reports/timing_$(stage)_$(mode).txt))

$(ECO_DIR)/reports/timing_frozen_%.txt: $(ECO_DIR)/frozen.spef constraints/%.sdc eco/kit_eco.tcl
	@mkdir -p $(@D)
	KIT_STEP=timing KIT_ODB=$(FROZEN_ODB) KIT_SPEF=$< KIT_LABEL=frozen_$* PNR_SDC=constraints/$*.sdc \
	  $(PNR_RUN) eco/kit_eco.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^(CORNER|ELECTRICAL)" $@

$(ECO_DIR)/reports/timing_eco_%.txt: $(ECO_DIR)/6_final.spef constraints/%.sdc eco/kit_eco.tcl
	@mkdir -p $(@D)
	KIT_STEP=timing KIT_ODB=$(ECO_DIR)/6_final.odb KIT_SPEF=$< KIT_LABEL=eco_$* PNR_SDC=constraints/$*.sdc \
	  $(PNR_RUN) eco/kit_eco.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^(CORNER|ELECTRICAL)" $@

# BANNED CELLS
check-banned: $(ECO_DIR)/6_final.odb $(KIT_DIR)/banned_cells.txt eco/count_banned.py
	@mkdir -p $(ECO_CHECK_DIR)
	$(PNR_PY) eco/count_banned.py $< $(KIT_DIR)/banned_cells.txt > $(ECO_CHECK_DIR)/banned.log; \
	  status=$$?; cat $(ECO_CHECK_DIR)/banned.log; exit $$status

# The frozen database holds banned cells, so the same check must fail there.
check-banned-frozen: $(FROZEN_ODB) $(KIT_DIR)/banned_cells.txt eco/count_banned.py
	@mkdir -p $(ECO_CHECK_DIR)
	$(PNR_PY) eco/count_banned.py $< $(KIT_DIR)/banned_cells.txt > $(ECO_CHECK_DIR)/banned_frozen.log; \
	  status=$$?; grep "^BANNED CELL\|^BANNED INSTANCES" $(ECO_CHECK_DIR)/banned_frozen.log; test $$status -eq 1
	grep -q "^BANNED INSTANCES [1-9]" $(ECO_CHECK_DIR)/banned_frozen.log

# MACROS
check-macros: $(FROZEN_ODB) $(ECO_DIR)/6_final.odb eco/compare_macros.py
	$(PNR_PY) eco/compare_macros.py $(FROZEN_ODB) $(ECO_DIR)/6_final.odb

# A copy of the frozen database with one bank moved by a site must fail.
check-macros-bad: $(FROZEN_ODB) eco/compare_macros.py eco/move_macro.py
	@mkdir -p $(ECO_CHECK_DIR)
	$(PNR_PY) eco/move_macro.py $< $(ECO_CHECK_DIR)/moved_macro.odb
	$(PNR_PY) eco/compare_macros.py $< $(ECO_CHECK_DIR)/moved_macro.odb > $(ECO_CHECK_DIR)/moved_macro.log; \
	  status=$$?; cat $(ECO_CHECK_DIR)/moved_macro.log; test $$status -eq 1
	grep -q "^compare_macros: 1 of 9 macros differ" $(ECO_CHECK_DIR)/moved_macro.log

# PINS
pin-table: $(ECO_DIR)/pins_frozen.csv $(ECO_DIR)/pins_eco.csv

$(ECO_DIR)/pins_frozen.csv: $(FROZEN_ODB) scripts/pin_table.py
	@mkdir -p $(@D)
	$(PNR_PY) scripts/pin_table.py write $< $@

$(ECO_DIR)/pins_eco.csv: $(ECO_DIR)/6_final.odb scripts/pin_table.py
	$(PNR_PY) scripts/pin_table.py write $< $@

check-pins: $(ECO_DIR)/pins_frozen.csv $(ECO_DIR)/pins_eco.csv
	python3 scripts/pin_table.py compare $^

# The frozen table with prob_data[0] and prob_data[1] exchanged must fail on
# both pins.
check-pins-bad: $(ECO_DIR)/pins_frozen.csv
	@mkdir -p $(ECO_CHECK_DIR)
	sed 's/^prob_data\[0\],/SWAP,/; s/^prob_data\[1\],/prob_data[0],/; s/^SWAP,/prob_data[1],/' $< \
	  > $(ECO_CHECK_DIR)/pins_crossed.csv
	python3 scripts/pin_table.py compare $< $(ECO_CHECK_DIR)/pins_crossed.csv > $(ECO_CHECK_DIR)/pins_crossed.log; \
	  status=$$?; cat $(ECO_CHECK_DIR)/pins_crossed.log; test $$status -eq 1
	grep -q "^pin_table: 2 of .* pins differ" $(ECO_CHECK_DIR)/pins_crossed.log
