# FLOORPLAN, POWER GRID, SCAN AND PLACEMENT

DESIGN          ?= campion_mwpm
PNR_DIR         ?= $(BUILD)
PNR_SDC         ?= constraints/$(DESIGN).sdc
PNR_THREADS     ?= 8
OPENROAD        ?= openroad
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7

export DESIGN PNR_DIR PNR_SDC PNR_THREADS PLATFORM_DIR

# Outline and margins, in um. The notch is the north-east quarter of the
# square die, measured from the die origin.
export DIE_SIDE        ?= 237.6
export NOTCH_CORNER    ?= 118.8
export CORE_MARGIN     ?= 2.16
export MACRO_HALO      ?= 1.08
export BANK_CHANNEL    ?= 16.2
export QUEUE_COLUMN    ?= 12.0
export QUEUE_DROP      ?= 15.0
export TAP_DISTANCE    ?= 25

# Utilization on the L (cells, taps and macros over the L-shaped core), in
# percent, and the band that the placed database must stay in.
export UTIL_TARGET     ?= 46
export UTIL_MIN        ?= 44
export UTIL_MAX        ?= 60

# Placement
export PLACE_DENSITY   ?= 0.55
export SETUP_MARGIN    ?= 0.0

# Crossbar matrix (flow/crossbar_place.py): its centre, in um, and the share
# of its area that the matrix cells fill. At 0.45 and without a blockage, the
# placed matrix of run r7 filled 80% of its 10 um tiles with 23 signal pins
# per um2, against 36% and 10 in the median tile elsewhere, and its detailed
# route did not converge.
# On the 237.6 um outline the east banks move 4.32 um east and the notch
# edge 2.16 um north, and the centre follows by half of each. In r14 the
# crossbar west of banks 4 to 7 held 486 gcells at 100% of their tracks, so
# the matrix also takes 5% more area there (0.38 from 0.40).
export CROSSBAR_CENTER_X ?= 140.16
export CROSSBAR_CENTER_Y ?= 81.08
export CROSSBAR_DENSITY  ?= 0.38
# Partial blockage over the matrix during global placement only, in percent
# of its sites: the placer takes the other 60% as filled, so that few other
# cells land between the matrix cells. Repair buffers of the matrix nets still
# go there after it.
export CROSSBAR_MAX_DENSITY ?= 40

# Scan
export SCAN_CHAINS     ?= 16
export SCAN_AXI_CHAINS ?= 1
export SYNC_PATTERN    ?= *sync_stage* *delay_stage*

# Routing layers
export MIN_SIGNAL_LAYER ?= M2
export MAX_SIGNAL_LAYER ?= M7

# Libraries for the slow corner, every Vt flavor that synthesis may use
PNR_VT_TAGS     ?= R L SL
export PNR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PNR_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export PNR_SLOW_LIBS = \
  $(foreach vt,$(PNR_VT_TAGS), \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

PNR_RUN = $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_PY  = $(OPENROAD) -exit -no_init -no_splash -python

# STAGES
.PHONY: floorplan pdn scan place congestion ir check-floorplan check-floorplan-bad check-floorplan-outline-bad layout-picture

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
scan: $(PNR_DIR)/4_scan.odb
place: $(PNR_DIR)/6_dpl.odb

# Each stage depends on a content stamp of its inputs, so it reruns when
# their content changes and never for a date alone. The settings above are
# inputs of every stage.
PNR_SETTINGS := flow/pnr.mk flow/config.mk flow/pnr_setup.tcl flow/layer_rc.tcl flow/notch.tcl $(PNR_SDC) constraints/func.sdc

$(eval $(call content_stamp,floorplan,$(PNR_DIR)/1_synth.v $(PNR_SETTINGS) flow/floorplan.tcl flow/place_pins.tcl))
$(PNR_DIR)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(PNR_RUN) -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl

$(eval $(call content_stamp,pdn,$(PNR_DIR)/2_floorplan.odb $(PNR_SETTINGS) flow/pdn.tcl))
$(PNR_DIR)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(PNR_RUN) -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl

$(eval $(call content_stamp,scan,$(PNR_DIR)/3_pdn.odb $(PNR_SETTINGS) flow/scan_swap.py))
$(PNR_DIR)/4_scan.odb: $(BUILD)/stamps/scan
	$(PNR_PY) flow/scan_swap.py $(PNR_DIR)/3_pdn.odb $@ > $(PNR_DIR)/4_scan.log 2>&1; \
	  status=$$?; cat $(PNR_DIR)/4_scan.log; exit $$status

$(eval $(call content_stamp,gpl,$(PNR_DIR)/4_scan.odb $(PNR_SETTINGS) flow/crossbar_place.py flow/global_place.tcl \
  flow/scan_stitch.py))
$(PNR_DIR)/5_gpl.odb: $(BUILD)/stamps/gpl
	$(PNR_PY) flow/crossbar_place.py $(PNR_DIR)/4_scan.odb $(PNR_DIR)/4_xbar.odb $(PNR_DIR)/crossbar_cells.txt \
	  > $(PNR_DIR)/4_xbar.log 2>&1; status=$$?; cat $(PNR_DIR)/4_xbar.log; exit $$status
	$(PNR_RUN) -log $(PNR_DIR)/5_1_gpl.log flow/global_place.tcl
	$(PNR_PY) flow/scan_stitch.py $(PNR_DIR)/5_1_gpl.odb $@ $(PNR_DIR)/scan_chains.txt \
	  > $(PNR_DIR)/5_2_stitch.log 2>&1; status=$$?; cat $(PNR_DIR)/5_2_stitch.log; exit $$status

$(eval $(call content_stamp,dpl,$(PNR_DIR)/5_gpl.odb $(PNR_SETTINGS) flow/detail_place.tcl flow/mirror.tcl))
$(PNR_DIR)/6_dpl.odb: $(BUILD)/stamps/dpl
	$(PNR_RUN) -log $(PNR_DIR)/6_dpl.log flow/detail_place.tcl
	MIRROR_IN=$(PNR_DIR)/6_dpl_unmirrored.odb MIRROR_OUT=$@ $(PNR_RUN) -log $(PNR_DIR)/6_dpl_mirror.log flow/mirror.tcl

# A global route of the placed database, for congestion and wire timing
congestion: $(PNR_DIR)/6_dpl.odb flow/route_check.tcl
	mkdir -p $(PNR_DIR)/reports
	$(PNR_RUN) -log $(PNR_DIR)/6_route_check.log flow/route_check.tcl

# Static drop at an assumed activity, with the macro power of the
# specification, fed from the M9 straps
ir: $(PNR_DIR)/6_dpl.odb flow/ir_check.tcl
	$(PNR_RUN) -log $(PNR_DIR)/6_ir_check.log flow/ir_check.tcl

# CHECKS
check-floorplan: $(PNR_DIR)/6_dpl.odb
	scripts/check_floorplan.py $< flow/pnr.mk $(BUILD)/reports/synth_stat.txt

# The starting utilization must reject the outline that the first synthesis
# gave (233.28 um), on which the frozen netlist starts at 47.8%.
check-floorplan-outline-bad: $(PNR_DIR)/6_dpl.odb
	sed -e 's/^export DIE_SIDE .*/export DIE_SIDE ?= 233.28/' -e 's/^export NOTCH_CORNER .*/export NOTCH_CORNER ?= 116.64/' \
	  flow/pnr.mk > $(PNR_DIR)/old_outline.mk
	scripts/check_floorplan.py $< $(PNR_DIR)/old_outline.mk $(BUILD)/reports/synth_stat.txt > $(PNR_DIR)/old_outline.log; \
	  status=$$?; cat $(PNR_DIR)/old_outline.log; test $$status -eq 1
	grep -q "is not the 4.32 um step nearest" $(PNR_DIR)/old_outline.log

# The check must reject a copy of the placed database with one bank turned
# by 90 degrees.
check-floorplan-bad: $(PNR_DIR)/6_dpl.odb
	$(PNR_PY) scripts/turn_macro.py $< $(PNR_DIR)/turned_macro.odb
	scripts/check_floorplan.py $(PNR_DIR)/turned_macro.odb flow/pnr.mk $(BUILD)/reports/synth_stat.txt > $(PNR_DIR)/turned_macro.log; \
	  status=$$?; cat $(PNR_DIR)/turned_macro.log; test $$status -eq 1
	grep -q "is turned R90" $(PNR_DIR)/turned_macro.log

# LAYOUT PICTURE
layout-picture: $(PNR_DIR)/6_dpl.odb flow/layout_dump.py flow/layout_picture.py
	$(PNR_PY) flow/layout_dump.py $< $(PNR_DIR)/layout_boxes.txt
	klayout -zz -r flow/layout_picture.py -rd boxes=$(PNR_DIR)/layout_boxes.txt -rd out=doc/layout.png
