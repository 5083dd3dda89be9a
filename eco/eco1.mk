# first ECO on release 1.0 (release 1.1): the reset state of the handshake gates from copies of a third reset stage.
# the 1.0 sources stay as they are. the patched RTL and bench are a copy in build/eco1, and the layout change is a
# script on 1.0's signed-off database in a flow variant of its own
ECO1_SOURCE = build/eco1/src
ECO1_RESULTS = $(WORK)/results/asap7/dethead/eco1
ECO1_SYNTH = $(WORK)/results/asap7/dethead/eco1_synth
ECO1_FLOW = $(ORFS) FLOW_VARIANT=eco1
ECO1_INPUTS = eco/eco1.tcl flow/scripts/route_layers.tcl flow/scripts/fanout_limit.tcl flow/scripts/route_legalize.tcl \
	flow/scripts/global_connect.tcl mk/eco1.mk
ECO1_SIGNOFF = signoff run signoff/dethead_eco1.toml
ECO1_COPY = rtl tb models design.json

.PHONY: eco1-source eco1-synth eco1-layout do-eco1-layout

# the patched copy is written afresh and replaces the old one only where a file changed, so that its dates follow
# its content
eco1-source:
	rm -rf $(ECO1_SOURCE).new
	mkdir -p $(ECO1_SOURCE).new
	cp -r $(ECO1_COPY) $(ECO1_SOURCE).new/
	patch -s -p1 -d $(ECO1_SOURCE).new < eco/eco1.patch
	mkdir -p $(ECO1_SOURCE)
	cd $(ECO1_SOURCE).new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "$$(dirname "../src/$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO1_SOURCE) && find . -type f | while read -r file; do \
	  test -f "../src.new/$$file" || rm "$$file"; \
	done
	rm -rf $(ECO1_SOURCE).new
	python3 eco/design_paths.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) build/eco1/design.json

# the patched RTL synthesized as 1.0's was, for the equivalence check of the ECO's netlist
eco1-synth: eco1-source
	key=$$( (cat $(ECO1_SOURCE)/rtl/*.v constraints/*.sdc flow/config.mk; echo "$(NUM_CORES) $(DONT_USE)") \
	  | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO1_SYNTH)/1_2_yosys.v ] && [ "$$key" = "$$(cat $(WORK)/stamps/eco1_synth.key 2>/dev/null)" ]; then \
	  echo "flow stage kept: eco1 synthesis"; exit 0; \
	fi; \
	rm -rf $(ECO1_SYNTH) $(WORK)/stamps/eco1_synth.key; \
	$(ORFS) FLOW_VARIANT=eco1_synth VERILOG_FILES="$$(echo $(ECO1_SOURCE)/rtl/*.v)" \
	  VERILOG_INCLUDE_DIRS=$(ECO1_SOURCE)/rtl synth \
	  && mkdir -p $(WORK)/stamps && echo $$key > $(WORK)/stamps/eco1_synth.key

# the change on 1.0's final database, then the stock final report and GDS merge
eco1-layout: eco
	$(MAKE) --no-print-directory do-eco1-layout

do-eco1-layout:
	@for input in $(ECO1_INPUTS) $(WORK)/stamps/eco.key; do test -f $$input || { echo "eco1: $$input is missing"; exit 1; }; done
	key=$$(cat $(ECO1_INPUTS) $(WORK)/stamps/eco.key | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO1_RESULTS)/6_final.gds ] && [ "$$key" = "$$(cat $(WORK)/stamps/eco1.key 2>/dev/null)" ]; then \
	  echo "flow stage kept: eco1"; exit 0; \
	fi; \
	rm -rf $(ECO1_RESULTS) $(WORK)/stamps/eco1.key; \
	$(ECO1_FLOW) run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=8_eco1 \
	  && test -f $(ECO1_RESULTS)/6_1_fill.odb \
	  && $(ECO1_FLOW) do-6_report && $(ECO1_FLOW) do-gds \
	  && test -f $(ECO1_RESULTS)/6_final.gds \
	  && echo $$key > $(WORK)/stamps/eco1.key

# CI: the lock and the patched copy's design and bench, and its four-state reset check
.PHONY: ci-eco1
ci-eco1: eco1-source
	$(ECO1_SIGNOFF) --only lock,design,bench --out build/signoff/ci_eco1
	$(MAKE) --no-print-directory xcheck XCHECK=build/xcheck_eco1 XCHECK_SOURCE=$(ECO1_SOURCE)
