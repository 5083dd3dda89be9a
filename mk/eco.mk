# ECO stage on the routed block, in a flow variant of its own: slew, capacitance and hold repair against
# sign-off's extraction of base/6_final.odb, by threshold-flavour swaps first and buffers after, then the stock
# final report and GDS merge on the result
ECO = $(ORFS) FLOW_VARIANT=eco NUM_CORES=4
ECO_RESULTS = $(WORK)/results/asap7/dethead/eco
ECO_EXTRACT = build/signoff/eco_extract
ECO_PARASITICS ?= $(ECO_EXTRACT)/parasitics
ECO_SOURCES = flow/scripts/eco.tcl flow/scripts/clock_branch.tcl mk/eco.mk flow/scripts/global_connect.tcl $(WORK)/stamps/base.json
ECO_SPEFS = $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef

# the flow's 25 ps covers the drift from global routing to sign-off. the ECO times on sign-off's own extraction,
# where only the nets that it changes carry estimates: at 25 ps it found 9,886 endpoints to repair on the sixth
# run's block, at 15 ps 393
ECO_HOLD_MARGIN = 15

# misses that flavour swaps leave go to buffers and a detailed route of the changed nets with ECO_REROUTE = 1.
# that path has run only on a small example block, and the stage times hold with scan_en free, where sign-off
# holds it per mode, so on the sixth run's block it read hold misses on scan inputs that sign-off did not.
# make signoff therefore stops after the swaps, and what they leave stands as a miss at sign-off
ECO_REROUTE ?= 0

.PHONY: eco do-eco

# sign-off's own extraction of the routed block, redone whenever the block's stamps change
eco: layout
	cmp -s $(WORK)/stamps/base.json $(ECO_EXTRACT)/base.json || \
	  { $(SIGNOFF) -D variant=base --only parasitics --out $(ECO_EXTRACT) > $(WORK)/eco_extract.log 2>&1 \
	  && cp $(WORK)/stamps/base.json $(ECO_EXTRACT)/base.json; }
	$(MAKE) --no-print-directory do-eco

# the stage is kept while its script, the routed block's stamps and the extraction are unchanged. the SPEF's date
# line is left out of the key, since every extraction writes a new one. the run target pipes through tee, so the
# stage is judged by the database it writes
do-eco:
	@for input in $(ECO_SOURCES) $(ECO_SPEFS); do test -f $$input || { echo "eco: $$input is missing"; exit 1; }; done
	key=$$( { echo $(ECO_REROUTE); cat $(ECO_SOURCES); grep -hv '^\*DATE' $(ECO_SPEFS); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$key" = "$$(cat $(WORK)/stamps/eco.key 2>/dev/null)" ]; then \
	  echo "flow stage kept: eco"; exit 0; \
	fi; \
	rm -rf $(ECO_RESULTS) $(WORK)/stamps/eco.key; \
	$(ECO) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REROUTE=$(ECO_REROUTE) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  && test -f $(ECO_RESULTS)/6_1_fill.odb \
	  && $(ECO) do-6_report && $(ECO) do-gds \
	  && test -f $(ECO_RESULTS)/6_final.gds \
	  && echo $$key > $(WORK)/stamps/eco.key
