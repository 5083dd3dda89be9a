FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
WORK = build/flow

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

MODES = func shift mbist tap

.PHONY: synth floorplan place ci-flow check-floorplan clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# CI places in a variant of its own, without the timing and routability passes, to keep within its time
CI = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci-flow:
	$(CI) 3_3_place_gp
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode CHECKED_ODB=3_3_place_gp.odb $(CI) run RUN_SCRIPT=scripts/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_$$mode || exit 1; \
	done
	$(CI) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	PLACED_ODB=3_3_place_gp.odb $(CI) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

PLACED_ODB ?= 3_place.odb
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-flow:
	rm -rf $(WORK)
