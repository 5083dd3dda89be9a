# detailed-route markers of one pass over cell and pin density per tile
DRC_REPORT ?= $(WORK)/reports/asap7/dethead/base/5_route_drc.rpt
DRC_ODB ?= $(WORK)/results/asap7/dethead/base/5_1_grt.odb
DRC_TILE ?= 5
DRC_RUN ?=
DRC_MAP = build/drc_map
DRC_NAME = $(notdir $(DRC_REPORT))
DRC_OPENROAD = openroad -exit -no_splash -threads 2

.PHONY: drc-map drc-map-picture drc-map-fault

# the tile file is made again when the database or the tile size changes, whatever the dates
$(DRC_MAP)/density.setting: FORCE
	mkdir -p $(DRC_MAP)
	echo "$(abspath $(DRC_ODB)) $(DRC_TILE)" | cmp -s - $@ || echo "$(abspath $(DRC_ODB)) $(DRC_TILE)" > $@

$(DRC_MAP)/density.tsv $(DRC_MAP)/outlines.tsv &: $(DRC_MAP)/density.setting $(DRC_ODB) scripts/drc_density.tcl
	DRC_ODB=$(DRC_ODB) DRC_TILE=$(DRC_TILE) DRC_DENSITY=$(DRC_MAP)/density.tsv DRC_OUTLINES=$(DRC_MAP)/outlines.tsv \
	  $(DRC_OPENROAD) scripts/drc_density.tcl > $(DRC_MAP)/density.log 2>&1 \
	  || (rm -f $(DRC_MAP)/density.tsv $(DRC_MAP)/outlines.tsv; tail -20 $(DRC_MAP)/density.log; exit 1)

drc-map: $(DRC_MAP)/density.tsv
	python3 scripts/drc_marker_map.py $(DRC_REPORT) $(DRC_MAP)/density.tsv $(DRC_MAP)/outlines.tsv \
	  --run "$(DRC_RUN)" --summary $(DRC_MAP)/$(DRC_NAME).txt --picture $(DRC_MAP)/$(DRC_NAME).png

drc-map-picture: drc-map
	cp $(DRC_MAP)/$(DRC_NAME).png runs/drc_markers.png

# a broken line, a report cut inside a marker and a missing report must each fail the map
DRC_FAULT = $(DRC_MAP)/fault
DRC_FAULT_RUN = python3 scripts/drc_marker_map.py

drc-map-fault: $(DRC_MAP)/density.tsv
	mkdir -p $(DRC_FAULT)
	rm -f $(DRC_FAULT)/missing.rpt
	sed '3s/bbox = /box = /' $(DRC_REPORT) > $(DRC_FAULT)/broken.rpt
	head -n 2 $(DRC_REPORT) > $(DRC_FAULT)/cut.rpt
	for case in broken cut missing; do \
	  ! $(DRC_FAULT_RUN) $(DRC_FAULT)/$$case.rpt $(DRC_MAP)/density.tsv $(DRC_MAP)/outlines.tsv \
	    --summary $(DRC_FAULT)/$$case.txt > $(DRC_FAULT)/$$case.log 2>&1 || exit 1; \
	  cat $(DRC_FAULT)/$$case.log; \
	done
	grep -q "^drc_marker_map FAIL .*/broken.rpt:3: unparsed line" $(DRC_FAULT)/broken.log
	grep -q "^drc_marker_map FAIL .*/cut.rpt: ends inside a marker" $(DRC_FAULT)/cut.log
	grep -q "^drc_marker_map FAIL .*/missing.rpt is missing" $(DRC_FAULT)/missing.log
	@echo "drc-map-fault: the map failed on each broken report"
