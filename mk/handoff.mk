# hand-off views, chain description and read-back
HANDOFF ?= build/handoff
HANDOFF_DATABASE ?= $(WORK)/results/asap7/dethead/eco/6_final.odb
SIGNOFF_DIR ?= build/signoff/dethead
HANDOFF_GDS ?= $(HANDOFF_DATABASE:.odb=.gds)
HANDOFF_CORNERS = SS FF TT
HANDOFF_MODEL_MODE = func
HANDOFF_OPENROAD = openroad -exit -no_splash -threads 3
HANDOFF_STA = sta -exit -no_splash -threads 3
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CHECKS = $(HANDOFF)/checks

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/dethead_$(corner).lib)
HANDOFF_EARLY_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/dethead_$(corner)_early.lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dethead.$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/dethead.$(mode).$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF)/dethead.gds $(HANDOFF)/dethead.lef $(HANDOFF)/dethead.v $(HANDOFF)/dethead.physical.v \
	$(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF)/scan_chains.tsv

.PHONY: handoff handoff-views handoff-checks handoff-check-layout handoff-check-liberty handoff-check-spef \
	handoff-check-gds handoff-fault handoff-table-fault handoff-compare handoff-compare-fault
.NOTPARALLEL: handoff handoff-views handoff-checks handoff-fault handoff-compare

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-checks

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/dethead.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# netlists and the abstract come from one session
$(HANDOFF)/dethead.v $(HANDOFF)/dethead.physical.v $(HANDOFF_WORK)/dethead.raw.lef &: $(HANDOFF_DATABASE) \
		scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_FOLDER=$(HANDOFF) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/dethead.raw.lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/views.log; exit 1)

$(HANDOFF)/dethead.lef: $(HANDOFF_WORK)/dethead.raw.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py $< $@

# sign-off's SDC of each mode and corner, in ns and fF as written
$(HANDOFF_SDCS) &: $(wildcard $(SIGNOFF_DIR)/timing/*/*/effective.sdc)
	mkdir -p $(HANDOFF)/sdc
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  effective=$(SIGNOFF_DIR)/timing/$$mode/$$corner/effective.sdc; \
	  test -f $$effective || { echo "no $$effective"; exit 1; }; \
	  (echo "# $$mode mode at $$corner as read by sign-off, copied from $$effective"; \
	    echo "set_units -time ns -capacitance fF"; cat $$effective) > $(HANDOFF)/sdc/dethead.$$mode.$$corner.sdc; \
	done; done

$(HANDOFF)/spef/dethead.%.spef: $(SIGNOFF_DIR)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).sdc \
	$(HANDOFF_WORK)/dethead_$(corner)_written.lib $(HANDOFF_WORK)/ports_$(corner)/measured.tsv)

# one corner a session. the model's SDC has no set_driving_cell, which write_timing_model would count into
# every arc through the clock ports
$(HANDOFF_WORK)/model_%.sdc: $(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/%/effective.sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py model $< $@

$(HANDOFF_WORK)/dethead_%_written.lib: $(HANDOFF_WORK)/model_%.sdc $(SIGNOFF_DIR)/parasitics/%.spef \
		$(HANDOFF_DATABASE) scripts/handoff_model.tcl
	mkdir -p $(@D)
	HANDOFF_CORNER=$* HANDOFF_STA=$(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$*/sta.tcl HANDOFF_ODB=$(HANDOFF_DATABASE) \
	  HANDOFF_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef HANDOFF_SDC=$< HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)

# write_timing_model builds each clock-to-output table from the driver cell's own table and gives the pin
# the whole net as capacitance, which misses the wire's resistance. so every output port is timed flat
# at each load point of its tables, one session a point, without derates as the written model has none
$(HANDOFF_WORK)/ports_%/measured.tsv: $(HANDOFF_WORK)/dethead_%_written.lib \
		$(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/%/effective.sdc $(SIGNOFF_DIR)/parasitics/%.spef \
		$(HANDOFF_DATABASE) scripts/handoff_sdc.py scripts/handoff_port_tables.py scripts/handoff_port_arcs.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --derates out model $(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$*/effective.sdc \
	  $(@D)/ports.sdc
	python3 scripts/handoff_port_tables.py loads $< $(@D)/loads.tsv
	points=$$(sed -n 's/^# points //p' $(@D)/loads.tsv); \
	for point in $$(seq 1 $$points); do \
	  HANDOFF_POINT=$$point HANDOFF_STA=$(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$*/sta.tcl \
	    HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef HANDOFF_SDC=$(@D)/ports.sdc \
	    HANDOFF_LOADS=$(@D)/loads.tsv HANDOFF_MEASURED=$(@D)/point_$$point.tsv \
	    $(HANDOFF_OPENROAD) scripts/handoff_port_arcs.tcl > $(@D)/point_$$point.log 2>&1 \
	    || { tail -20 $(@D)/point_$$point.log; exit 1; }; \
	done
	cat $(@D)/point_*.tsv > $@

# the delivered model takes the late arrivals, the early model for min analysis the early ones
$(HANDOFF)/lib/dethead_%.lib: $(HANDOFF_WORK)/dethead_%_written.lib $(HANDOFF_WORK)/ports_%/measured.tsv \
		scripts/handoff_port_tables.py
	python3 scripts/handoff_port_tables.py model late $(wordlist 1,2,$^) $@

$(HANDOFF)/lib/dethead_%_early.lib: $(HANDOFF_WORK)/dethead_%_written.lib $(HANDOFF_WORK)/ports_%/measured.tsv \
		scripts/handoff_port_tables.py
	python3 scripts/handoff_port_tables.py model early $(wordlist 1,2,$^) $@

# the ordered chain description, traced afresh in the final database, whatever the dates of the files
$(HANDOFF)/scan_chains.tsv: FORCE
	mkdir -p $(HANDOFF_WORK)
	rm -f $@
	SCAN_ODB=$(HANDOFF_DATABASE) SCAN_TRACE=$(HANDOFF_WORK)/scan_trace.tsv CHAIN_ROOTS=$(HANDOFF_WORK)/scan_roots.tsv \
	  $(HANDOFF_OPENROAD) scripts/handoff_chains.tcl > $(HANDOFF_WORK)/chains.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/chains.log; exit 1)
	python3 scripts/handoff_chains.py describe $(HANDOFF_WORK)/scan_trace.tsv $(HANDOFF_WORK)/scan_roots.tsv $@

# the shift bench counts the length and parity of each chain from the description that the test team gets
$(GATE)/chains.txt: $(HANDOFF)/scan_chains.tsv scripts/handoff_chains.py
	mkdir -p $(GATE)
	python3 scripts/handoff_chains.py table $< $@

# each view read back once by the tool that consumes it
HANDOFF_CHECK_LEF = $(HANDOFF)/dethead.lef
HANDOFF_CHECK_PHYSICAL = $(HANDOFF)/dethead.physical.v
HANDOFF_CHECK_NETLIST = $(HANDOFF)/dethead.v
HANDOFF_CHECK_LIBS = $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS)
HANDOFF_CHECK_SPEFS = $(HANDOFF_SPEFS)
HANDOFF_CHECK_GDS = $(HANDOFF)/dethead.gds
HANDOFF_CHECK_LOG = $(HANDOFF_CHECKS)

handoff-checks: handoff-check-layout handoff-check-liberty handoff-check-spef handoff-check-gds

handoff-check-layout:
	mkdir -p $(HANDOFF_CHECK_LOG)
	CHECK_LEF=$(HANDOFF_CHECK_LEF) CHECK_NETLIST=$(HANDOFF_CHECK_PHYSICAL) FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_OPENROAD) scripts/handoff_check_layout.tcl > $(HANDOFF_CHECK_LOG)/layout.log 2>&1; \
	  status=$$?; grep "^handoff_check\|^failure\|^Error\|^\[ERROR\|^layout" $(HANDOFF_CHECK_LOG)/layout.log; exit $$status

handoff-check-liberty:
	mkdir -p $(HANDOFF_CHECK_LOG)
	CHECK_LEF=$(HANDOFF_CHECK_LEF) CHECK_LIBS="$(HANDOFF_CHECK_LIBS)" \
	  $(HANDOFF_STA) scripts/handoff_check_liberty.tcl > $(HANDOFF_CHECK_LOG)/liberty.log 2>&1; \
	  status=$$?; grep "^handoff_check\|^failure\|^Error\|^liberty" $(HANDOFF_CHECK_LOG)/liberty.log; exit $$status

handoff-check-spef:
	mkdir -p $(HANDOFF_CHECK_LOG)
	CHECK_STA=$(SIGNOFF_DIR)/timing/func/SS/sta.tcl CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST) \
	  CHECK_SPEFS="$(HANDOFF_CHECK_SPEFS)" $(HANDOFF_STA) scripts/handoff_check_spef.tcl \
	  > $(HANDOFF_CHECK_LOG)/spef.log 2>&1; \
	  status=$$?; grep "^handoff_check\|^failure\|^Error\|^netlist\|^spef" $(HANDOFF_CHECK_LOG)/spef.log; exit $$status

handoff-check-gds:
	mkdir -p $(HANDOFF_CHECK_LOG)
	$(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF_CHECK_GDS) $(HANDOFF_CHECK_LEF) \
	  > $(HANDOFF_CHECK_LOG)/gds.log 2>&1; status=$$?; cat $(HANDOFF_CHECK_LOG)/gds.log; exit $$status

# each check on a broken copy of its view must fail, for the reason it was broken
HANDOFF_FAULT = $(HANDOFF)/fault

handoff-fault:
	mkdir -p $(HANDOFF_FAULT)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF)/dethead.lef > $(HANDOFF_FAULT)/dethead.lef
	head -n -2000 $(HANDOFF)/dethead.physical.v > $(HANDOFF_FAULT)/dethead.physical.v
	head -c 200000 $(HANDOFF)/lib/dethead_SS.lib > $(HANDOFF_FAULT)/dethead_SS.lib
	head -c 60000000 $(HANDOFF)/spef/dethead.SS.spef > $(HANDOFF_FAULT)/dethead.SS.spef
	head -c 50000000 $(HANDOFF)/dethead.gds > $(HANDOFF_FAULT)/dethead.gds
	-$(MAKE) --no-print-directory handoff-check-layout HANDOFF_CHECK_LEF=$(HANDOFF_FAULT)/dethead.lef \
	  HANDOFF_CHECK_LOG=$(HANDOFF_FAULT)/lef
	grep -q "^handoff_check_layout FAIL supply pin VDD is not on M8 and M9" $(HANDOFF_FAULT)/lef/layout.log
	-$(MAKE) --no-print-directory handoff-check-layout HANDOFF_CHECK_PHYSICAL=$(HANDOFF_FAULT)/dethead.physical.v \
	  HANDOFF_CHECK_LOG=$(HANDOFF_FAULT)/netlist
	! grep -q "^handoff_check_layout PASS" $(HANDOFF_FAULT)/netlist/layout.log
	grep -q "dethead.physical.v line [0-9]*, syntax error" $(HANDOFF_FAULT)/netlist/layout.log
	-$(MAKE) --no-print-directory handoff-check-liberty HANDOFF_CHECK_LIBS=$(HANDOFF_FAULT)/dethead_SS.lib \
	  HANDOFF_CHECK_LOG=$(HANDOFF_FAULT)/liberty
	grep -q "^Error: $(HANDOFF_FAULT)/dethead_SS.lib" $(HANDOFF_FAULT)/liberty/liberty.log
	-$(MAKE) --no-print-directory handoff-check-spef HANDOFF_CHECK_SPEFS=$(HANDOFF_FAULT)/dethead.SS.spef \
	  HANDOFF_CHECK_LOG=$(HANDOFF_FAULT)/spef
	grep -q "^handoff_check_spef FAIL .*dethead.SS.spef" $(HANDOFF_FAULT)/spef/spef.log
	-$(MAKE) --no-print-directory handoff-check-gds HANDOFF_CHECK_GDS=$(HANDOFF_FAULT)/dethead.gds \
	  HANDOFF_CHECK_LOG=$(HANDOFF_FAULT)/gds
	grep -q "^handoff_check_gds FAIL .* cannot be read" $(HANDOFF_FAULT)/gds/gds.log
	$(MAKE) --no-print-directory handoff-table-fault
	@echo "handoff-fault: every read-back check failed on its broken view"

# the table merge on a measurement without irq, on a written model without it and on one with a table a value short
HANDOFF_TABLE_FAULT = $(HANDOFF_FAULT)/tables

handoff-table-fault:
	rm -rf $(HANDOFF_TABLE_FAULT)
	mkdir -p $(HANDOFF_TABLE_FAULT)
	awk -F '\t' '$$1 != "irq"' $(HANDOFF_WORK)/ports_SS/measured.tsv > $(HANDOFF_TABLE_FAULT)/measured.tsv
	sed '/^    pin("irq") {$$/,/^    }$$/d' $(HANDOFF_WORK)/dethead_SS_written.lib > $(HANDOFF_TABLE_FAULT)/no_irq.lib
	sed '/^    pin("scan_out\[8\]") {$$/,/values(/s/,[-0-9.]*");$$/");/' $(HANDOFF_WORK)/dethead_SS_written.lib \
	  > $(HANDOFF_TABLE_FAULT)/short.lib
	-python3 scripts/handoff_port_tables.py model late $(HANDOFF_WORK)/dethead_SS_written.lib \
	  $(HANDOFF_TABLE_FAULT)/measured.tsv $(HANDOFF_TABLE_FAULT)/dethead_SS.lib > $(HANDOFF_TABLE_FAULT)/point.log
	grep -q "^handoff_port_tables FAIL [0-9]* load points not measured, first irq from cfg_clk rising_edge" \
	  $(HANDOFF_TABLE_FAULT)/point.log
	-python3 scripts/handoff_port_tables.py model late $(HANDOFF_TABLE_FAULT)/no_irq.lib \
	  $(HANDOFF_WORK)/ports_SS/measured.tsv $(HANDOFF_TABLE_FAULT)/dethead_SS.lib > $(HANDOFF_TABLE_FAULT)/port.log
	grep -q "^handoff_port_tables FAIL 1 port measured without a clock-to-output arc in .*/no_irq.lib: irq$$" \
	  $(HANDOFF_TABLE_FAULT)/port.log
	-python3 scripts/handoff_port_tables.py model early $(HANDOFF_TABLE_FAULT)/short.lib \
	  $(HANDOFF_WORK)/ports_SS/measured.tsv $(HANDOFF_TABLE_FAULT)/dethead_SS.lib > $(HANDOFF_TABLE_FAULT)/size.log
	grep -q "^handoff_port_tables FAIL .*/short.lib: pin scan_out\[8\], cell_rise has 6 values on 7 load points" \
	  $(HANDOFF_TABLE_FAULT)/size.log
	test ! -e $(HANDOFF_TABLE_FAULT)/dethead_SS.lib
	@echo "handoff-table-fault: the table merge failed on each broken input and wrote no model"

# port slacks through the models against flat timing of the same corner and mode, with the port delays
# counted from the clock pins. HANDOFF_COMPARE_DERATES=in keeps sign-off's derates in the flat session
HANDOFF_COMPARE = $(HANDOFF)/compare
HANDOFF_COMPARE_CORNERS = SS FF
HANDOFF_COMPARE_DERATES = out
HANDOFF_COMPARE_LIMIT = 10
HANDOFF_COMPARE_SUMMARY = python3 scripts/handoff_compare.py --derates $(HANDOFF_COMPARE_DERATES)

handoff-compare: $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF)/dethead.v
	mkdir -p $(HANDOFF_COMPARE)
	rm -f $(HANDOFF_COMPARE)/*.tsv $(HANDOFF_COMPARE)/summary.txt
	for corner in $(HANDOFF_COMPARE_CORNERS); do \
	  effective=$(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$$corner/effective.sdc; \
	  python3 scripts/handoff_sdc.py --derates $(HANDOFF_COMPARE_DERATES) flat $$effective \
	    $(HANDOFF_COMPARE)/flat_$$corner.sdc || exit 1; \
	  python3 scripts/handoff_sdc.py --derates $(HANDOFF_COMPARE_DERATES) wrapper $$effective \
	    $(HANDOFF_COMPARE)/model_$$corner.sdc || exit 1; \
	  COMPARE_KIND=model COMPARE_LIB=$(HANDOFF)/lib/dethead_$$corner.lib \
	    COMPARE_EARLY_LIB=$(HANDOFF)/lib/dethead_$${corner}_early.lib COMPARE_WRAPPER=$(HANDOFF_COMPARE)/top.v \
	    COMPARE_SDC=$(HANDOFF_COMPARE)/model_$$corner.sdc COMPARE_OUT=$(HANDOFF_COMPARE)/model_$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff_compare.tcl > $(HANDOFF_COMPARE)/model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE)/model_$$corner.log; exit 1; }; \
	  COMPARE_KIND=flat COMPARE_STA=$(SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$$corner/sta.tcl \
	    COMPARE_NETLIST=$(HANDOFF)/dethead.v COMPARE_SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	    COMPARE_SDC=$(HANDOFF_COMPARE)/flat_$$corner.sdc COMPARE_OUT=$(HANDOFF_COMPARE)/flat_$$corner.tsv \
	    $(HANDOFF_STA) scripts/handoff_compare.tcl > $(HANDOFF_COMPARE)/flat_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE)/flat_$$corner.log; exit 1; }; \
	done
	$(HANDOFF_COMPARE_SUMMARY) --limit $(HANDOFF_COMPARE_LIMIT) $(HANDOFF_COMPARE) $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE)/summary.txt; status=$$?; cat $(HANDOFF_COMPARE)/summary.txt; exit $$status

# the summary on broken copies of the reports of handoff-compare must fail, for the reason each was broken.
# the limit of 100,000 ps leaves the fault alone to fail it
HANDOFF_COMPARE_FAULT = $(HANDOFF_COMPARE)/fault
HANDOFF_COMPARE_REPORTS = $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF_COMPARE)/flat_$(corner).tsv \
	$(HANDOFF_COMPARE)/model_$(corner).tsv)

handoff-compare-fault:
	rm -rf $(HANDOFF_COMPARE_FAULT)
	for case in whole cut missing renamed derates_held derates_lost; do \
	  mkdir -p $(HANDOFF_COMPARE_FAULT)/$$case || exit 1; \
	  cp $(HANDOFF_COMPARE_REPORTS) $(HANDOFF_COMPARE_FAULT)/$$case || exit 1; \
	done
	head -c 9000 $(HANDOFF_COMPARE)/flat_SS.tsv > $(HANDOFF_COMPARE_FAULT)/cut/flat_SS.tsv
	rm $(HANDOFF_COMPARE_FAULT)/missing/model_FF.tsv
	sed -i 's/^s_axis_tready\t/s_axis_ready\t/' $(HANDOFF_COMPARE_FAULT)/renamed/model_SS.tsv
	sed -i '1s/.*/# derates 8/' $(HANDOFF_COMPARE_FAULT)/derates_held/flat_SS.tsv \
	  $(HANDOFF_COMPARE_FAULT)/derates_held/model_SS.tsv
	sed -i '1s/.*/# derates 0/' $(HANDOFF_COMPARE_FAULT)/derates_lost/flat_SS.tsv
	$(HANDOFF_COMPARE_SUMMARY) --limit 100000 $(HANDOFF_COMPARE_FAULT)/whole $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE_FAULT)/whole.txt
	-$(HANDOFF_COMPARE_SUMMARY) --limit 0.05 $(HANDOFF_COMPARE_FAULT)/whole $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE_FAULT)/limit.txt
	grep -q "^handoff_compare FAIL [1-9][0-9]* ports\? beyond 0.05 ps .* 0 faults" $(HANDOFF_COMPARE_FAULT)/limit.txt
	-$(HANDOFF_COMPARE_SUMMARY) --limit 100000 $(HANDOFF_COMPARE_FAULT)/cut $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE_FAULT)/cut.txt
	grep -q "^fault: .*/flat_SS.tsv: \(line [0-9]* cannot be read\|the end line is missing\)" \
	  $(HANDOFF_COMPARE_FAULT)/cut.txt
	grep -q "^handoff_compare FAIL 0 ports beyond .* 1 fault," $(HANDOFF_COMPARE_FAULT)/cut.txt
	-$(HANDOFF_COMPARE_SUMMARY) --limit 100000 $(HANDOFF_COMPARE_FAULT)/missing $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE_FAULT)/missing.txt
	grep -q "^fault: .*/model_FF.tsv is missing" $(HANDOFF_COMPARE_FAULT)/missing.txt
	grep -q "^handoff_compare FAIL 0 ports beyond .* 1 fault," $(HANDOFF_COMPARE_FAULT)/missing.txt
	-$(HANDOFF_COMPARE_SUMMARY) --limit 100000 $(HANDOFF_COMPARE_FAULT)/renamed $(HANDOFF_COMPARE_CORNERS) \
	  > $(HANDOFF_COMPARE_FAULT)/renamed.txt
	grep -q "^fault: SS: 1 port of the netlist missing from the model: s_axis_tready$$" \
	  $(HANDOFF_COMPARE_FAULT)/renamed.txt
	grep -q "^handoff_compare FAIL 0 ports beyond .* 2 faults," $(HANDOFF_COMPARE_FAULT)/renamed.txt
	-python3 scripts/handoff_compare.py --derates out --limit 100000 $(HANDOFF_COMPARE_FAULT)/derates_held \
	  $(HANDOFF_COMPARE_CORNERS) > $(HANDOFF_COMPARE_FAULT)/derates_held.txt
	grep -q "^fault: .*/model_SS.tsv: the session held 8 derates" $(HANDOFF_COMPARE_FAULT)/derates_held.txt
	grep -q "^handoff_compare FAIL" $(HANDOFF_COMPARE_FAULT)/derates_held.txt
	-python3 scripts/handoff_compare.py --derates in --limit 100000 $(HANDOFF_COMPARE_FAULT)/derates_lost \
	  $(HANDOFF_COMPARE_CORNERS) > $(HANDOFF_COMPARE_FAULT)/derates_lost.txt
	grep -q "^fault: .*/flat_SS.tsv: the session held no derate" $(HANDOFF_COMPARE_FAULT)/derates_lost.txt
	grep -q "^handoff_compare FAIL" $(HANDOFF_COMPARE_FAULT)/derates_lost.txt
	@echo "handoff-compare-fault: the summary failed on each broken report and passed on the whole ones"
