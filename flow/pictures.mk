# PICTURES
.PHONY: congestion-map congestion-map-bad layout-picture-final

PICTURE_DIR    ?= $(PNR_DIR)/pictures
CONGESTION_ODB ?= $(PNR_DIR)/6_final.odb
CONGESTION_PNG ?= doc/congestion.png
LAYOUT_ODB     ?= $(PNR_DIR)/6_final.odb
LAYOUT_PNG     ?= doc/layout.png

# Routing congestion of a placed or routed database, globally routed again
# with the settings of the global route stage. The session runs with the GUI
# on an offscreen display, because without it gui::dump_heatmap finds the map
# empty (GUI-0072), a known fault of headless OpenROAD sessions.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init -no_splash -threads $(PNR_THREADS)

congestion-map: $(CONGESTION_ODB) flow/congestion_map.tcl flow/layer_adjustments.tcl flow/congestion_picture.py $(ROUTE_SETUP)
	@mkdir -p $(PICTURE_DIR)
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_CSV=$(PICTURE_DIR)/congestion.csv \
	  CONGESTION_OUTLINE=$(PICTURE_DIR)/congestion_outline.txt \
	  $(PICTURE_RUN) -log $(PICTURE_DIR)/congestion_map.log flow/congestion_map.tcl
	$(PYTHON_EXE) flow/congestion_picture.py $(PICTURE_DIR)/congestion.csv \
	  $(PICTURE_DIR)/congestion_outline.txt $(CONGESTION_PNG) > $(PICTURE_DIR)/congestion_summary.txt; \
	  status=$$?; cat $(PICTURE_DIR)/congestion_summary.txt; exit $$status

# The picture script must reject an empty map, an unparsable map and an
# outline without banks.
congestion-map-bad: flow/congestion_picture.py
	@mkdir -p $(PICTURE_DIR)/bad
	printf 'die 0 0 10 10\nmacro u_gather.gen_bank[0].u_bank.u_ram MY 1 1 3 5 2.9 1 3 5\n' \
	  > $(PICTURE_DIR)/bad/outline.txt
	printf 'die 0 0 10 10\nmacro u_queue.u_ram.u_macro MY 1 1 3 5 2.9 1 3 5\n' \
	  > $(PICTURE_DIR)/bad/outline_no_bank.txt
	: > $(PICTURE_DIR)/bad/empty.csv
	printf 'x0,y0,x1,y1,value (%%)\n0,0,1,1,not-a-number\n' > $(PICTURE_DIR)/bad/garbled.csv
	printf 'x0,y0,x1,y1,value (%%)\n0,0,10,10,5.0e+01\n' > $(PICTURE_DIR)/bad/good.csv
	! $(PYTHON_EXE) flow/congestion_picture.py $(PICTURE_DIR)/bad/empty.csv \
	  $(PICTURE_DIR)/bad/outline.txt $(PICTURE_DIR)/bad/empty.png > $(PICTURE_DIR)/bad/empty.log 2>&1
	grep "no tiles" $(PICTURE_DIR)/bad/empty.log
	! $(PYTHON_EXE) flow/congestion_picture.py $(PICTURE_DIR)/bad/garbled.csv \
	  $(PICTURE_DIR)/bad/outline.txt $(PICTURE_DIR)/bad/garbled.png > $(PICTURE_DIR)/bad/garbled.log 2>&1
	grep "cannot read" $(PICTURE_DIR)/bad/garbled.log
	! $(PYTHON_EXE) flow/congestion_picture.py $(PICTURE_DIR)/bad/good.csv \
	  $(PICTURE_DIR)/bad/outline_no_bank.txt $(PICTURE_DIR)/bad/no_bank.png > $(PICTURE_DIR)/bad/no_bank.log 2>&1
	grep "no bank macro" $(PICTURE_DIR)/bad/no_bank.log

# Routed layout for the README
layout-picture-final: $(LAYOUT_ODB) flow/layout_dump.py flow/layout_picture.py
	@mkdir -p $(PICTURE_DIR)
	$(PNR_PY) flow/layout_dump.py $< $(PICTURE_DIR)/layout_boxes.txt
	klayout -zz -r flow/layout_picture.py -rd boxes=$(PICTURE_DIR)/layout_boxes.txt -rd out=$(LAYOUT_PNG)
