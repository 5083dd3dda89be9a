FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
WORK = build/flow

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

MODES = func shift mbist tap

.PHONY: synth floorplan place layout ci-flow check-floorplan clean-flow

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# a stage is kept while its inputs' content is unchanged, whatever the dates of a fresh checkout
STAMPS = python3 scripts/flow_stamps.py --work $(WORK) --settings "$(NUM_CORES) $(DONT_USE)"
layout:
	$(STAMPS) check
	$(ORFS) finish; status=$$?; $(STAMPS) record; exit $$status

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

# sign-off and own checks
SIGNOFF = signoff run signoff/dethead.toml
CI_ODB = build/flow/results/asap7/dethead/ci/3_3_place_gp.odb
XCHECK = build/xcheck

.PHONY: ci ci-function ci-early xcheck xcheck-fault check-floorplan-fault check-sdc-fault check-flow-fault bench picture

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

ci-early:
	$(SIGNOFF) --early $(CI_ODB) --out build/signoff/ci_early

# four-state reset check in Icarus: no control output unknown after reset
$(XCHECK)/reset_x.vvp: tests/xcheck/reset_x_tb.v $(wildcard rtl/*.v models/*.v) tb/dethead_tb_pkg.sv
	mkdir -p $(XCHECK)
	iverilog -g2012 -o $@ -s reset_x_tb tb/dethead_tb_pkg.sv models/*.v rtl/*.v tests/xcheck/reset_x_tb.v

xcheck: $(XCHECK)/reset_x.vvp
	vvp -n $< | tee $(XCHECK)/reset_x.log
	grep -q "^XCHECK PASS" $(XCHECK)/reset_x.log

# the same check without a reset must report unknown outputs
xcheck-fault: $(XCHECK)/reset_x.vvp
	vvp -n $< +skip_reset | tee $(XCHECK)/reset_x_fault.log
	grep -q "^XCHECK FAIL" $(XCHECK)/reset_x_fault.log

# each own check must fail on its planted case, for the reason it is planted for: a crash is no catch
CI_LOGS = build/flow/logs/asap7/dethead/ci

check-floorplan-fault:
	-PLACED_ODB=3_3_place_gp.odb FLOORPLAN_CASE=tests/cases/floorplan_fault/break.tcl \
	  $(CI) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault
	grep -q "lies in the keep-out" $(CI_LOGS)/check_floorplan_fault.log
	grep -q "^check_floorplan: [0-9]* failures" $(CI_LOGS)/check_floorplan_fault.log

check-sdc-fault:
	-CHECK_MODE=func CHECK_SDC=tests/cases/sdc_fault/func_unmatched.sdc CHECKED_ODB=3_3_place_gp.odb \
	  $(CI) run RUN_SCRIPT=scripts/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_fault
	grep -q "u_no_such_unit/no_such_register/D' not found" $(CI_LOGS)/check_sdc_fault.log
	grep -q "^FAIL tests/cases/sdc_fault/func_unmatched.sdc" $(CI_LOGS)/check_sdc_fault.log

check-flow-fault:
	-FLOW_CASE=tests/cases/flow_fault/loose_macro.tcl $(CI) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_fault
	grep -q "overlaps" $(CI_LOGS)/check_flow_fault.log
	grep -q "^check_flow: [0-9]* failures" $(CI_LOGS)/check_flow_fault.log

ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-early check-floorplan-fault check-sdc-fault check-flow-fault xcheck xcheck-fault

# layout picture of the README, from the placed database
PICTURE_ODB ?= build/flow/results/asap7/dethead/base/3_place.odb
picture:
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=build/layout_boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py build/layout_boxes.txt runs/layout_place.png
