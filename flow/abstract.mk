# BLOCK ABSTRACT
# The abstract's obstructions must cover the L on every layer that the
# release 1.0 abstract obstructed, and no shape may lie in the notch.
ABSTRACT_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad LVTN LVTP RVTN RVTP SLVTN SLVTP
ABSTRACT_CHECK   = python3 scripts/check_abstract.py
ABSTRACT_ARGS    = $(NOTCH_CORNER) $(DIE_SIDE) --macro $(DESIGN) --layers $(ABSTRACT_LAYERS)

.PHONY: check-abstract check-abstract-frozen check-abstract-eco check-abstract-square check-abstract-cases

check-abstract: check-abstract-frozen check-abstract-eco

# The views rule of route.mk does not list the script that cuts the notch.
$(VIEWS_DIR)/$(DESIGN).lef $(ECO_VIEWS_DIR)/$(DESIGN).lef: flow/abstract_lef.py

# $(1) names the design, $(2) is the folder of its views, $(3) of its reports.
define abstract_check_rule
check-abstract-$(1): $(2)/$(DESIGN).lef scripts/check_abstract.py
	@mkdir -p $(3)
	$(ABSTRACT_CHECK) $(2)/$(DESIGN).lef $(ABSTRACT_ARGS) > $(3)/abstract_check.txt; \
	  status=$$$$?; cat $(3)/abstract_check.txt; exit $$$$status
endef
$(eval $(call abstract_check_rule,frozen,$(VIEWS_DIR),$(PNR_DIR)/reports))
$(eval $(call abstract_check_rule,eco,$(ECO_VIEWS_DIR),$(ECO_DIR)/reports))

# The abstract as release 1.0 wrote it, the bloated square alone, must fail
# in the notch on every layer of the list.
check-abstract-square: $(PNR_DIR)/6_final.odb scripts/square_abstract.tcl scripts/check_abstract.py
	@mkdir -p $(CHECK_DIR)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$(CHECK_DIR)/abstract_square.lef \
	  $(PNR_RUN) -log $(CHECK_DIR)/abstract_square_write.log scripts/square_abstract.tcl
	$(ABSTRACT_CHECK) $(CHECK_DIR)/abstract_square.lef $(ABSTRACT_ARGS) > $(CHECK_DIR)/abstract_square.log; \
	  status=$$?; cat $(CHECK_DIR)/abstract_square.log; test $$status -eq 1
	for layer in $(ABSTRACT_LAYERS); do \
	  grep -q "^FAIL OBS LAYER $$layer .*: in the notch$$" $(CHECK_DIR)/abstract_square.log || exit 1; \
	done

# Hand-written abstracts in tests/cases, one good and the others each with
# one fault
check-abstract-cases: scripts/check_abstract.py scripts/check_abstract_cases.sh
	scripts/check_abstract_cases.sh $(ABSTRACT_LAYERS)
