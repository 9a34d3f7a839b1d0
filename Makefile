SHELL := /bin/bash

include flow/config.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PNR_THREADS    := $(NUM_THREADS)
PLACED_ODB     ?= $(BUILD)/6_dpl.odb
YOSYS          ?= yosys
STA            ?= sta

export DESIGN BUILD FLOW_HOME RTL_FILES SLOW_LIBS MACRO_LIBS FLOP_LIB DONT_USE CLOCK_PERIOD_PS
export ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW PORT_BUFFER FLOW_SDC

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth synth-units check-reset-fanout check-placed check-placed-bad test early ci signoff clean FORCE

FLOW_TARGETS := synth

# CONTENT STAMPS
# $(call content_stamp,NAME,FILES,SETTINGS) keeps $(BUILD)/stamps/NAME, the
# hashes of FILES and the values of SETTINGS, rewritten only when one of them
# changes. A stage that depends on its stamp reruns on a change of content or
# of its own settings and ignores file dates, such as those of a fresh
# checkout or of a rebuilt but identical netlist.
define content_stamp
$(BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2)$(if $(strip $(3)), && printf '%s\n' '$(strip $(3))'); } > $$$$new \
	  && { cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@; }
endef

# LIBERTY COPIES
$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz; else cat $(KIT_LIB_DIR)/$*.lib; fi > $@

# SYNTHESIS
SYNTH_INPUTS := design.json $(RTL_FILES) flow/synth.tcl flow/abc_delay.script flow/config.mk $(SLOW_LIBS)
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

synth: $(BUILD)/1_synth.v $(BUILD)/reports/1_synth_timing.txt

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	TMPDIR=/tmp SYNTH_OUT=$(BUILD)/reports SYNTH_NETLIST=$@.tmp $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt | head -4

TIMING_INPUTS := $(BUILD)/1_synth.v flow/synth_timing.tcl constraints/$(DESIGN).sdc constraints/func.sdc
$(eval $(call content_stamp,synth_timing,$(TIMING_INPUTS)))

$(BUILD)/reports/1_synth_timing.txt: $(BUILD)/stamps/synth_timing
	SYNTH_NETLIST=$(BUILD)/1_synth.v $(STA) -no_init -no_splash -exit flow/synth_timing.tcl > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "^(worst slack|tns)" $@

# Cell counts by unit from a hierarchical run beside the flat one
$(eval $(call content_stamp,synth_units,$(SYNTH_INPUTS)))

synth-units: $(BUILD)/units/synth_stat.txt

$(BUILD)/units/synth_stat.txt: $(BUILD)/stamps/synth_units
	@mkdir -p $(BUILD)/logs
	TMPDIR=/tmp SYNTH_HIERARCHY=1 SYNTH_OUT=$(BUILD)/units SYNTH_NETLIST=$(BUILD)/units/netlist.v \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth_units.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth_units.log; exit 1; }

# PLACE AND ROUTE
include flow/pnr.mk
include flow/route.mk
include flow/checks.mk
include flow/pictures.mk
include flow/kit.mk
include flow/abstract.mk
include flow/models.mk
include flow/power_table.mk

# The placed database must have no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply.
check-placed: $(PLACED_ODB) flow/check_placed.tcl
	CHECK_ODB=$(PLACED_ODB) MACRO_COUNT=9 openroad -exit -no_init -no_splash -threads $(NUM_THREADS) \
	  flow/check_placed.tcl 2>&1 | tee $(BUILD)/logs/check_placed.log; test $${PIPESTATUS[0]} -eq 0

# The asynchronous reset outputs reach only their synchronous copy and the
# port gates (design review S1). The netlist of commit ef2240b, whose
# counters took the gated valids, failed it on two counter clock gates.
check-reset-fanout: $(BUILD)/1_synth.v scripts/reset_fanout.tcl
	LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" NETLIST=$< $(STA) -no_init -no_splash -exit scripts/reset_fanout.tcl \
	  2>&1 | grep RESET_FANOUT | tee $(BUILD)/logs/reset_fanout.log; test $${PIPESTATUS[0]} -eq 0

# A constraint on a port that does not exist must fail the same check.
check-placed-bad: $(PLACED_ODB) flow/check_placed.tcl
	printf 'source %s\nset_false_path -to [get_ports no_such_port]\n' $(FLOW_SDC) > $(BUILD)/bad_constraint.sdc
	CHECK_ODB=$(PLACED_ODB) MACRO_COUNT=9 FLOW_SDC=$(BUILD)/bad_constraint.sdc openroad -exit -no_init -no_splash \
	  -threads $(NUM_THREADS) flow/check_placed.tcl > $(BUILD)/logs/check_placed_bad.log 2>&1; \
	  status=$$?; grep "FAIL sdc" $(BUILD)/logs/check_placed_bad.log && test $$status -eq 1

FLOW_TARGETS += check-placed gds views

all: $(FLOW_TARGETS)

# SIGN-OFF
TEST_CHECKS ?= lock,design,bench

test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) -j $(NUM_THREADS) --out build/signoff/test

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(NUM_THREADS) --out build/signoff/early

ci:
	$(MAKE) test TEST_CHECKS=lock,design,bench,mutants,coverage
	$(MAKE) check-reset-fanout check-placed check-placed-bad early check-floorplan check-floorplan-bad check-floorplan-outline-bad \
	  check-abstract-cases

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures; SIGNOFF_ARGS=--release applies the release bars, which
# compare the figures with that record. The sign-off command refuses the
# two together (run r17), so a release is recorded by a run of its own
# first. The project's checks run even when sign-off fails.
SIGNOFF_ARGS ?=
ifneq ($(and $(filter --release,$(SIGNOFF_ARGS)),$(filter --record,$(SIGNOFF_ARGS))),)
$(error SIGNOFF_ARGS: --release and --record are refused together; record in a run of its own first)
endif

# The frozen design is built first. Its sign-off run and project checks then
# run beside the kit-update ECO (flow/kit.mk), which starts from the frozen
# database, and the ECO is signed off under its own configuration once it
# is built. Both branches run to the end when one fails.
ECO_SIGNOFF_CONFIG ?= signoff/campion_mwpm_eco.toml
.PHONY: signoff-frozen signoff-eco

signoff: all
	$(MAKE) -k -j2 signoff-frozen signoff-eco; status=$$?; \
	  $(MAKE) -k check-models check-models-bad clock-driver-report sram-power-table worst-paths power-half-window || status=1; exit $$status

signoff-frozen:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k checks check-reset-fanout check-abstract-frozen check-abstract-square || status=1; exit $$status

signoff-eco:
	$(MAKE) eco-all; status=$$?; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k eco-checks check-abstract-eco || status=1; exit $$status

clean:
	rm -rf $(BUILD) build/signoff

FORCE:
