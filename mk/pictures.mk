# PICTURES
PICTURE_DATA ?= $(FLOW)/pictures
FLOORPLAN_PICTURE ?= doc/floorplan.png
LAYOUT_PICTURE ?= doc/layout.png

.PHONY: readme-picture layout-picture

# The README's floorplan of the final database: cells coloured by unit, macros named, pins by interface
$(PICTURE_DATA)/floorplan.txt: $(RESULTS)/12_final.def scripts/floorplan_picture.tcl
	@mkdir -p $(@D) $(LOGS)
	LAYOUT_DEF=$(RESULTS)/12_final.def PICTURE_DATA=$@ openroad -exit scripts/floorplan_picture.tcl \
	    > $(LOGS)/floorplan_picture.log 2>&1 || { tail -20 $(LOGS)/floorplan_picture.log; exit 1; }

$(FLOORPLAN_PICTURE): $(PICTURE_DATA)/floorplan.txt scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $< $@

readme-picture: $(FLOORPLAN_PICTURE)

# The routed block, signal layers over the macros, kept in doc/ for the record
layout-picture: $(RESULTS)/12_final.def
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/12_final.def PICTURE=$(LAYOUT_PICTURE) \
	    PICTURE_WIDTH=360 openroad -gui scripts/routed_picture.tcl > $(LOGS)/layout_picture.log 2>&1
