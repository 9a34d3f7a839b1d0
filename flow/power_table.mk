# SIGN-OFF TABLES
# Both read the sign-off command's folders of the frozen and the ECO design,
# so they run after make signoff and rebuild nothing.
.PHONY: sram-power-table worst-paths

SIGNOFF_DIR       ?= build/signoff
TABLE_DESIGNS     ?= $(DESIGN) $(DESIGN)_eco
TABLE_FOLDERS      = $(addprefix $(SIGNOFF_DIR)/,$(TABLE_DESIGNS))
SIGNOFF_RUN       ?=
SRAM_POWER_TABLE  ?= doc/sram_power.rst
WORST_PATHS_TABLE ?= build/reports/worst_paths.rst

# SRAM power by part
# Name the run with SIGNOFF_RUN=r20, which the table then cites.
sram-power-table: scripts/sram_power.py
	python3 scripts/sram_power.py $(SRAM_POWER_TABLE) $(TABLE_FOLDERS) \
	  --command "make sram-power-table" $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN)) > /dev/null

# Worst setup paths at SS and hold paths at FF
worst-paths: scripts/worst_paths.py
	python3 scripts/worst_paths.py $(TABLE_FOLDERS) --output $(WORST_PATHS_TABLE) > /dev/null
