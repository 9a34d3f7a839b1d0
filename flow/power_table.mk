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

# Power over the first half of the decoding window, against the sign-off
# check's whole window, shows whether the window is long enough
POWER_HALF_DIR ?= $(BUILD)/power_half
.PHONY: power-half-window
power-half-window: scripts/power_window.py
	@mkdir -p $(POWER_HALF_DIR) $(BUILD)/reports
	sed 's/^to_ns = "decode_end_ns"$$/to_ns = "decode_half_ns"/' $(SIGNOFF_CONFIG) > $(POWER_HALF_DIR)/$(DESIGN).toml
	grep -q '^to_ns = "decode_half_ns"$$' $(POWER_HALF_DIR)/$(DESIGN).toml
	signoff run $(POWER_HALF_DIR)/$(DESIGN).toml --only power -j $(NUM_THREADS) --out $(SIGNOFF_DIR)/power_half > $(POWER_HALF_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -2 $(POWER_HALF_DIR)/signoff.log; test $$status -eq 0 || grep -q "SIGNOFF PARTIAL" $(POWER_HALF_DIR)/signoff.log || exit 1
	python3 scripts/power_window.py $(SIGNOFF_DIR)/$(DESIGN) $(SIGNOFF_DIR)/power_half | tee $(BUILD)/reports/power_window.txt
