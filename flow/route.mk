# CLOCK TREE, ROUTING AND FINISHING

# Both corners are loaded for repair. The views are written one corner a
# session, because with several loaded the fast view gets the slow
# clock-to-output.
export ROUTE_CORNERS   ?= slow fast
ROUTE_VT_TAGS          ?= R L SL
route_libs = $(foreach vt,$(ROUTE_VT_TAGS), \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ROUTE_SLOW_LIBS = $(call route_libs,SS)
export ROUTE_FAST_LIBS = $(call route_libs,FF)
export ROUTE_TYPICAL_LIBS = $(call route_libs,TT)
export ROUTE_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*

# Clock tree
export CTS_ROOT_BUFFER     ?= BUFx12_ASAP7_75t_L
export CTS_BUFFERS         ?= BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# A buffer beside the clk pin ahead of the tree's root (flow/cts.tcl), empty
# for none. The tree builder left the port net 110 um long, and the Liberty
# models lumped its 19.95 fF into the clk pin. With the buffer, run r25
# passed the model check on every port of both designs and brought the
# model's clk-to-output within 1.5 ps of flat timing for a BUFx2 to BUFx12
# clock driver. Its two small misses after the second route are left to
# the last repair stage.
export CLK_INPUT_BUFFER    ?= BUFx12_ASAP7_75t_L
export AXI_BALANCE_BUFFER  ?= BUFx4_ASAP7_75t_L
export AXI_BALANCE_STEP    ?= 16
export MIN_CLOCK_LAYER     ?= M4
export PORT_SKEW_LIMIT     ?= 30
export PORT_SKEW_TARGET    ?= 20
export PORT_SKEW_BUFFER    ?= BUFx2_ASAP7_75t_L
# The scan ports count too: sign-off's port skew in r12 (50.05 ps, limit 50)
# was on the first flop of a scan chain, which the list then left out.
export PORT_PATTERNS       ?= prob_* ovf_* corr_* s_axi_* scan_in* scan_out*
export SETUP_MARGIN_CTS    ?= 10
export HOLD_MARGIN         ?= 10
export SLVT_LIMIT          ?= 28

# Routing
# Detailed routing runs alone and takes most of the time, so it gets more
# threads than the other stages: 14 of the 15 cores, at 37.5 GB peak
# memory with 12 (run r7). Its result depends on the count.
export ROUTE_THREADS       ?= 14
# On run r6, with 0.25 on M2 and 0.10 above, global route used 45% of M2 and
# M3 and 1.5% of M7, and the first round of detailed routing left 73,893
# markers, half of them on M2 (end-of-line keep-out and shorts at the pins).
export GRT_ADJUSTMENT_M2   ?= 0.50
export GRT_ADJUSTMENT_M3   ?= 0.40
export GRT_ADJUSTMENT      ?= 0.10
# Ten congestion iterations: on run r4 the router went on for over an hour
# without clearing the last overflow. With the crossbar matrix the placed
# database routes with one gcell of overflow, so the bound is seldom reached.
export GRT_ITERATIONS      ?= 10
export GRT_REPAIR_SLACK    ?= 15
# Repair on global-route wires routes the whole block globally a second
# time, which takes about two minutes since the crossbar matrix.
export GRT_REPAIR          ?= 1
# Double width and spacing on the clock trunks (flow/global_route.tcl). Off since
# run r9: after its second round of detailed routing, all 2,860 rect-only
# markers and 300 of the 388 metal-spacing markers on M4 lay on the 443
# trunk nets, 36% of the markers. Without it, global route of the same
# clock-tree database ends at -31.0 ps and +4.7 ps (-32.5 and +4.3 with it).
export CLOCK_NDR           ?= 0
# Detailed routing ends when no marker is left or after this many rounds.
export DRT_END_ITERATION   ?= 24
# Repair margins of the reroute stage, in ps, which routes the whole block again
# after repair (flow/reroute.tcl). In the repair trial on r11, margins of 0 and
# 10 ps ended at -28.5 ps setup and -4.9 ps hold once routed again.
export REROUTE_SETUP_MARGIN    ?= 20
export REROUTE_HOLD_MARGIN     ?= 20
# Slew and capacitance margins of the reroute stage's repair_design, in percent
# of the limits (r12: 106 pins over the slew limit after the second route).
# The second route moves single nets by more than 20%: in r18 the enable of
# u_gather.gen_bank[0].u_data_gate.u_icg read 248.8 ps at SS after the
# first route (20% margin: 256 ps) and 320.8 ps after the second, over the
# 320 ps limit with its INVx1 driver already SLVT.
export REROUTE_SLEW_MARGIN     ?= 30
export REROUTE_CAP_MARGIN      ?= 20
# Logic cells on paths under this setup slack (ps) after the reroute stage's
# route, and the drivers of nets over the slew limit, get their SLVT twin
# (flow/vt_swap.tcl).
export SWAP_SETUP_MARGIN   ?= 10
# Clock pins over this slew at SS (ps) get an SLVT driver after the second
# route. Sign-off limits clock-pin slew to 60 ps at TT, and in r16 one pin
# read 60.07 ps there (82.1 ps at SS), at a leaf that drives two SRAM clock
# pins of 25 fF each.
export SWAP_CLOCK_SLEW     ?= 75
# Port registers within this margin (ps) of PORT_SKEW_LIMIT after the second
# route get a slower or faster leaf buffer.
export SWAP_PORT_MARGIN    ?= 5
# The axi_clk tree's mean arrival stays within this (ps) of the clk tree's
# (Campion-MWPM specification, section Clock trees); the port-leaf swaps
# keep MARGIN below it.
export TREE_BALANCE_LIMIT  ?= 30
# Logic cells on paths under this setup slack (ps) at global route get their
# SLVT twin (flow/route_setup.tcl).
export SLVT_SWAP_MARGIN    ?= 20
# With REROUTE_REPAIR = 0 the reroute stage only reports the routed timing and passes
# the routed database on unchanged, as in the first full pass (r4c).
export REROUTE_REPAIR          ?= 1
# Margins of the last repair, on the extracted parasitics of the routed
# database, in ps and in percent of the slew and capacitance limits. Only
# the changed nets are routed again, so the result moves little from the
# repaired figures, as in the kit-update ECO.
export LAST_REPAIR_SETUP_MARGIN ?= 5
export LAST_REPAIR_HOLD_MARGIN  ?= 5
export LAST_REPAIR_SLEW_MARGIN  ?= 5
export LAST_REPAIR_CAP_MARGIN   ?= 5
# Plain fillers only, because decap cells added after routing can break
# spacing to the wires. Every Vt needs its own, since a gap takes the implant
# of its neighbours.
export FILL_CELLS          ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Stream
export ROUTE_GDS = $(foreach vt,$(ROUTE_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS_DIR ?= $(PNR_DIR)/views

# Each stage's stamp holds the settings that it reads, so a setting of a
# later stage can change without rerunning the earlier ones.
ROUTE_SETUP = flow/route_setup.tcl flow/layer_rc.tcl flow/notch.tcl $(PNR_SDC) constraints/func.sdc
ROUTE_COMMON = $(ROUTE_CORNERS) $(ROUTE_SLOW_LIBS) $(ROUTE_FAST_LIBS) $(ROUTE_DONT_USE) \
  $(MIN_SIGNAL_LAYER) $(MAX_SIGNAL_LAYER) $(MIN_CLOCK_LAYER) $(PNR_LEFS) $(NOTCH_CORNER) $(CORE_MARGIN) \
  $(PORT_PATTERNS) $(PORT_SKEW_LIMIT) $(PORT_SKEW_TARGET) $(PORT_SKEW_BUFFER)

# STAGES
.PHONY: cts grt drt reroute swap repair final gds views

cts: $(PNR_DIR)/7_cts.odb
grt: $(PNR_DIR)/8_grt.odb
drt: $(PNR_DIR)/9_drt.odb
reroute: $(PNR_DIR)/9_reroute.odb
swap: $(PNR_DIR)/9_swap.odb
repair: $(PNR_DIR)/9_repair.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

# Each stage depends on a content stamp of its inputs, as in pnr.mk, so it
# reruns when their content changes and never for a date alone.
$(eval $(call content_stamp,tree,$(PNR_DIR)/6_dpl.odb flow/cts.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CLK_INPUT_BUFFER) $(AXI_BALANCE_BUFFER) $(AXI_BALANCE_STEP)))
$(PNR_DIR)/7_1_tree.odb: $(BUILD)/stamps/tree
	$(PNR_RUN) -log $(PNR_DIR)/7_1_tree.log flow/cts.tcl

$(eval $(call content_stamp,cts,$(PNR_DIR)/7_1_tree.odb flow/cts_repair.tcl flow/mirror.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(SETUP_MARGIN_CTS) $(HOLD_MARGIN)))
$(PNR_DIR)/7_cts.odb: $(BUILD)/stamps/cts
	$(PNR_RUN) -log $(PNR_DIR)/7_2_repair.log flow/cts_repair.tcl
	MIRROR_IN=$(PNR_DIR)/7_2_unmirrored.odb MIRROR_OUT=$@ $(PNR_RUN) -log $(PNR_DIR)/7_3_mirror.log flow/mirror.tcl

# REPEATABILITY
# The clock-tree repair stage, run twice more from this build's tree in
# processes of their own, must write this build's 7_cts.odb byte for byte.
.PHONY: repeat-cts
repeat-cts: $(PNR_DIR)/7_1_tree.odb $(PNR_DIR)/7_cts.odb
	@mkdir -p $(BUILD)/reports
	for copy in a b; do \
	  dir=$(BUILD)/repeat_cts/$$copy; rm -rf $$dir; mkdir -p $$dir; \
	  ln -s $(abspath $(PNR_DIR)/7_1_tree.odb) $$dir/7_1_tree.odb; \
	  PNR_DIR=$$dir $(PNR_RUN) -log $$dir/7_2_repair.log flow/cts_repair.tcl > /dev/null || exit 1; \
	  MIRROR_IN=$$dir/7_2_unmirrored.odb MIRROR_OUT=$$dir/7_cts.odb $(PNR_RUN) -log $$dir/7_3_mirror.log \
	    flow/mirror.tcl > /dev/null || exit 1; \
	done
	sha256sum $(PNR_DIR)/7_cts.odb $(BUILD)/repeat_cts/a/7_cts.odb $(BUILD)/repeat_cts/b/7_cts.odb \
	  | tee $(BUILD)/reports/repeat_cts.txt
	cmp $(BUILD)/repeat_cts/a/7_cts.odb $(BUILD)/repeat_cts/b/7_cts.odb
	cmp $(PNR_DIR)/7_cts.odb $(BUILD)/repeat_cts/a/7_cts.odb

$(eval $(call content_stamp,grt,$(PNR_DIR)/7_cts.odb flow/global_route.tcl flow/layer_adjustments.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(GRT_ADJUSTMENT_M2) $(GRT_ADJUSTMENT_M3) $(GRT_ADJUSTMENT) $(GRT_ITERATIONS) $(GRT_REPAIR) $(GRT_REPAIR_SLACK) \
  $(HOLD_MARGIN) $(CLOCK_NDR) $(SLVT_SWAP_MARGIN) $(SLVT_LIMIT)))
$(PNR_DIR)/8_grt.odb: $(BUILD)/stamps/grt
	$(PNR_RUN) -log $(PNR_DIR)/8_grt.log flow/global_route.tcl

$(eval $(call content_stamp,drt,$(PNR_DIR)/8_grt.odb flow/detail_route.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(DRT_END_ITERATION) $(ROUTE_THREADS)))
$(PNR_DIR)/9_drt.odb: $(BUILD)/stamps/drt
	$(PNR_RUN) -log $(PNR_DIR)/9_drt.log flow/detail_route.tcl

# The last misses are repaired on the extracted timing of the routed
# database, and the block is then routed again from fresh guides
# (flow/reroute.tcl says why not only the changed nets). The full second
# route stays: in r26 the first route left 224 slew and capacitance misses,
# and their repair changed 16,662 nets (738 buffers, 1,205 hold buffers),
# against the 14 to 20 nets on which incremental routing has been run.
$(eval $(call content_stamp,reroute,$(PNR_DIR)/9_drt.odb flow/reroute.tcl flow/layer_adjustments.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(GRT_ADJUSTMENT_M2) $(GRT_ADJUSTMENT_M3) $(GRT_ADJUSTMENT) $(GRT_ITERATIONS) $(DRT_END_ITERATION) \
  $(REROUTE_SETUP_MARGIN) $(REROUTE_HOLD_MARGIN) $(REROUTE_SLEW_MARGIN) $(REROUTE_CAP_MARGIN) $(REROUTE_REPAIR) $(ROUTE_THREADS) $(SLVT_LIMIT)))
$(PNR_DIR)/9_reroute.odb: $(BUILD)/stamps/reroute
	$(PNR_RUN) -log $(PNR_DIR)/9_reroute.log flow/reroute.tcl

# SLVT twins for the paths and slews that the second route left short, with
# no wire changed: one session finds the swaps on extracted parasitics, a
# second makes them on the routed database (flow/vt_swap.tcl says why).
$(eval $(call content_stamp,swap,$(PNR_DIR)/9_reroute.odb flow/vt_swap.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(SWAP_SETUP_MARGIN) $(SWAP_CLOCK_SLEW) $(SWAP_PORT_MARGIN) $(TREE_BALANCE_LIMIT) $(SLVT_LIMIT)))
$(PNR_DIR)/9_swap.odb: $(BUILD)/stamps/swap
	SWAP_PASS=find $(PNR_RUN) -log $(PNR_DIR)/9_swap_find.log flow/vt_swap.tcl
	SWAP_PASS=apply $(PNR_RUN) -log $(PNR_DIR)/9_swap.log flow/vt_swap.tcl

# The misses left after the swaps, on the extracted parasitics at SS and FF,
# are repaired by sizing and buffering, and only the nets that change are
# routed again (flow/last_repair.tcl).
$(eval $(call content_stamp,repair,$(PNR_DIR)/9_swap.odb flow/last_repair.tcl flow/layer_adjustments.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(GRT_ADJUSTMENT_M2) $(GRT_ADJUSTMENT_M3) $(GRT_ADJUSTMENT) $(DRT_END_ITERATION) $(ROUTE_THREADS) \
  $(LAST_REPAIR_SETUP_MARGIN) $(LAST_REPAIR_HOLD_MARGIN) $(LAST_REPAIR_SLEW_MARGIN) $(LAST_REPAIR_CAP_MARGIN)))
$(PNR_DIR)/9_repair.odb: $(BUILD)/stamps/repair
	REPAIR_PASS=extract $(PNR_RUN) -log $(PNR_DIR)/9_repair_extract.log flow/last_repair.tcl
	REPAIR_PASS=repair $(PNR_RUN) -log $(PNR_DIR)/9_repair.log flow/last_repair.tcl

$(eval $(call content_stamp,final,$(PNR_DIR)/9_repair.odb flow/finish.tcl $(ROUTE_SETUP),\
  $(ROUTE_COMMON) $(FILL_CELLS)))
$(PNR_DIR)/6_final.odb: $(BUILD)/stamps/final
	$(PNR_RUN) -log $(PNR_DIR)/10_final.log flow/finish.tcl

$(eval $(call content_stamp,gds,$(PNR_DIR)/6_final.odb flow/stream_gds.py,$(ROUTE_GDS) $(PNR_LEFS) $(DIE_SIDE) $(NOTCH_CORNER)))
$(PNR_DIR)/6_final.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) flow/stream_gds.py $(PNR_DIR)/6_final.def $(ROUTE_GDS) --top $(DESIGN) \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PNR_LEFS) --outline $(DIE_SIDE) $(NOTCH_CORNER) --out $@ > $(PNR_DIR)/10_gds.log 2>&1; \
	  status=$$?; tail -5 $(PNR_DIR)/10_gds.log; exit $$status

# HAND-OFF VIEWS
# The Liberty is written one corner a session, from a copy of the functional
# SDC without set_driving_cell, which write_timing_model would count into
# every arc, and without clock uncertainty. The model carries the block's
# OCV port by port (flow/views.tcl).
# The kit has one set of extraction rules, so the SPEF of each corner is the
# same extraction under the corner's name.
VIEW_CORNERS ?= SS TT FF
# $(1) is the folder of the final database, $(2) the folder of its views.
define view_rules
$(2)/$(DESIGN).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(2)/$(DESIGN)_$(corner).spef): $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.spef $$@

$(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN)_physical.v &: \
  $(1)/6_final.odb flow/views.tcl $(ROUTE_SETUP)
	@mkdir -p $$(@D)
	PNR_DIR=$(1) VIEWS_DIR=$(2) ROUTE_CORNERS=slow VIEW_STEP=abstract PNR_SDC=constraints/func.sdc \
	  $(PNR_RUN) -log $(2)/abstract.log flow/views.tcl

$(2)/$(DESIGN)_%.sdc: $(1)/6_final.odb constraints/%.sdc flow/views.tcl $(ROUTE_SETUP)
	@mkdir -p $$(@D)
	PNR_DIR=$(1) VIEWS_DIR=$(2) ROUTE_CORNERS=slow VIEW_STEP=sdc VIEW_MODE=$$* PNR_SDC=constraints/$$*.sdc \
	  $(PNR_RUN) -log $(2)/sdc_$$*.log flow/views.tcl

$(2)/model.sdc: constraints/func.sdc flow/model_sdc.py
	@mkdir -p $$(@D)
	python3 flow/model_sdc.py $$< $$@

$(2)/$(DESIGN)_%.slews: $(1)/6_final.odb $(2)/model.sdc constraints/func.sdc flow/views.tcl $(ROUTE_SETUP)
	PNR_DIR=$(1) VIEWS_DIR=$(2) ROUTE_CORNERS=$$* VIEW_STEP=slews PNR_SDC=$(2)/model.sdc \
	  $(PNR_RUN) -log $(2)/slews_$$*.log flow/views.tcl

$(2)/$(DESIGN)_%.lib: $(1)/6_final.odb $(2)/model.sdc $(2)/$(DESIGN)_%.slews flow/views.tcl flow/port_slack.tcl flow/model_anchor.py flow/model_ocv.py $(ROUTE_SETUP)
	PNR_DIR=$(1) VIEWS_DIR=$(2) ROUTE_CORNERS=$$* VIEW_STEP=liberty PNR_SDC=$(2)/model.sdc \
	  $(PNR_RUN) -log $(2)/liberty_$$*.log flow/views.tcl
endef
view_files = $(foreach view,gds lef v,$(1)/$(DESIGN).$(view)) $(1)/$(DESIGN)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,func shift,$(1)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(1)/$(DESIGN)_$(corner).lib $(1)/$(DESIGN)_$(corner).slews)

views: $(call view_files,$(VIEWS_DIR))
$(eval $(call view_rules,$(PNR_DIR),$(VIEWS_DIR)))

# RC CALIBRATION
# The estimate that repair sees before detailed routing, against extraction
# of the routed database, net by net and fitted by layer
rc-calibration: $(PNR_DIR)/8_grt.odb $(PNR_DIR)/9_drt.odb flow/rc_calibration.tcl scripts/rc_compare.py flow/layer_rc.tcl
	@mkdir -p $(PNR_DIR)/rc_calibration $(PNR_DIR)/reports
	CALIBRATION_PASS=estimate $(PNR_RUN) -log $(PNR_DIR)/rc_calibration/estimate.log flow/rc_calibration.tcl
	CALIBRATION_PASS=extract $(PNR_RUN) -log $(PNR_DIR)/rc_calibration/extract.log flow/rc_calibration.tcl
	$(PNR_PY) scripts/rc_compare.py $(PNR_DIR)/9_drt.odb $(PNR_DIR)/rc_calibration/extracted.spef \
	  $(PNR_DIR)/rc_calibration/estimate_slow.spef $(PLATFORM_DIR)/setRC.tcl > $(PNR_DIR)/reports/rc_calibration.txt; \
	  status=$$?; cat $(PNR_DIR)/reports/rc_calibration.txt; exit $$status
	grep -h "^CORNER" $(PNR_DIR)/rc_calibration/estimate.log $(PNR_DIR)/rc_calibration/extract.log
