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
FLOORPLAN_LOG_STEM ?= check_floorplan
check-floorplan:
	PLACED_ODB=$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(FLOORPLAN_LOG_STEM)

clean-flow:
	rm -rf $(WORK)

# sign-off and own checks
SIGNOFF = signoff run signoff/dethead.toml
CI_ODB = build/flow/results/asap7/dethead/ci/3_3_place_gp.odb
XCHECK ?= build/xcheck
XCHECK_SOURCE ?= .

.PHONY: ci ci-function ci-early xcheck xcheck-fault check-floorplan-fault check-sdc-fault check-flow-fault bench picture

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 6

ci-early:
	$(SIGNOFF) --early $(CI_ODB) --out build/signoff/ci_early

# four-state reset check in Icarus: no control output unknown after reset
XCHECK_FILES = $(XCHECK_SOURCE)/tb/dethead_tb_pkg.sv $(wildcard $(XCHECK_SOURCE)/models/*.v $(XCHECK_SOURCE)/rtl/*.v)
$(XCHECK)/reset_x.vvp: tests/xcheck/reset_x_tb.v $(XCHECK_FILES)
	mkdir -p $(XCHECK)
	iverilog -g2012 -o $@ -s reset_x_tb $(XCHECK_FILES) tests/xcheck/reset_x_tb.v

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
	$(MAKE) ci-early check-floorplan-fault check-sdc-fault check-flow-fault xcheck xcheck-fault formal-reset \
	  formal-reset-fault

# layout picture of the README, from the placed database
PICTURE_ODB ?= build/flow/results/asap7/dethead/base/3_place.odb
picture:
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_BOXES=build/layout_boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py build/layout_boxes.txt runs/layout_place.png

# own checks on the final database, with their figures in build/own
FINAL_ODB ?= build/flow/results/asap7/dethead/eco/6_final.odb
OWN ?= build/own
OWN_OPENROAD = openroad -exit -no_splash -threads 4
SCAN_RST ?= runs/scan_chains.rst
SLVT_LIMIT ?= 35

.PHONY: scan-report scan-report-fault shift-sim shift-sim-fault bist-tap bist-tap-fault slvt-share slvt-share-fault \
	own-checks FORCE

scan-report:
	mkdir -p $(OWN)
	rm -f $(OWN)/scan_chains.txt
	SCAN_ODB=$(FINAL_ODB) SCAN_TRACE=$(OWN)/scan_trace.tsv $(OWN_OPENROAD) scripts/scan_chains.tcl > $(OWN)/scan_chains.log
	python3 scripts/scan_report.py $(OWN)/scan_trace.tsv --rst $(SCAN_RST) --figures $(OWN)/scan_chains.txt \
	  --table $(OWN)/chains.txt

# chain 3 cut and the first lockup latch of chain 7 bypassed, in the database as read
scan-report-fault:
	mkdir -p $(OWN)
	rm -f $(OWN)/scan_chains_fault.txt
	SCAN_ODB=$(FINAL_ODB) SCAN_CASE=tests/cases/scan_chains_fault/break.tcl SCAN_TRACE=$(OWN)/scan_trace_fault.tsv \
	  $(OWN_OPENROAD) scripts/scan_chains.tcl > $(OWN)/scan_chains_fault.log
	-python3 scripts/scan_report.py $(OWN)/scan_trace_fault.tsv --rst $(OWN)/scan_chains_fault.rst \
	  --figures $(OWN)/scan_chains_fault.txt --table $(OWN)/chains_fault.txt
	grep -q "^failure chain 3 is broken" $(OWN)/scan_chains_fault.txt
	grep -q "^failure chain 7: .* with no lockup latch" $(OWN)/scan_chains_fault.txt
	grep -q "^scan_chains FAIL" $(OWN)/scan_chains_fault.txt

# gate-level bench on the netlist written from the database. combinational cells come from the
# platform at run time, flops and latches from the own models (see scripts/kit_models.py)
GATE = $(OWN)/gate
GATE_CASE =
GATE_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS = $(GATE_KIT)/dff.v models/DFFASRHQNx1_ASAP7_75t_R.v models/DLLx1_ASAP7_75t_R.v \
	models/ICGx1_ASAP7_75t_R.v tests/gate/sequential_cells.v
GATE_SOURCES = tb/dethead_tb_pkg.sv models/fakeram7_256x256.v models/fakeram7_64x256.v models/fakeram7_128x64.v
GATE_VERILATOR = verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	--x-initial unique --timescale 1ns/1ps --top-module gate_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
GATE_RUN = timeout 900
GATE_START = +verilator+seed+1 +verilator+rand+reset+2

FORCE:

# the netlist is rewritten every time but replaced only when it changed, to keep the build
$(GATE)/dethead.v: FORCE
	mkdir -p $(GATE)
	GATE_ODB=$(FINAL_ODB) GATE_NETLIST=$@.new $(if $(GATE_CASE),GATE_CASE=$(GATE_CASE)) \
	  $(OWN_OPENROAD) scripts/gate_netlist.tcl > $(GATE)/netlist.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE)/cells.v: scripts/kit_models.py $(GATE_CELLS)
	mkdir -p $(GATE)
	python3 scripts/kit_models.py $(GATE_KIT) $@ $(GATE_CELLS)

$(GATE)/obj/Vgate_tb: $(GATE)/dethead.v $(GATE)/cells.v tests/gate/gate_tb.sv $(GATE_SOURCES)
	timeout 1800 $(GATE_VERILATOR) -Mdir $(GATE)/obj $(GATE_SOURCES) $(GATE)/cells.v $(GATE)/dethead.v \
	  tests/gate/gate_tb.sv > $(GATE)/build.log 2>&1 || (tail -20 $(GATE)/build.log; exit 1)

shift-sim: $(GATE)/obj/Vgate_tb $(GATE)/chains.txt
	rm -f $(OWN)/shift.txt
	$(GATE_RUN) $(GATE)/obj/Vgate_tb +test=shift +chains=$(GATE)/chains.txt +figures=$(OWN)/shift.txt $(GATE_START) \
	  > $(GATE)/shift.log
	grep -q "^shift PASS" $(OWN)/shift.txt

# chain 5 cut in a copy of the netlist, against the chain table of the database
shift-sim-fault: $(GATE)/chains.txt
	$(MAKE) --no-print-directory GATE=$(OWN)/gate_fault GATE_CASE=tests/cases/shift_fault/cut.tcl \
	  $(OWN)/gate_fault/obj/Vgate_tb
	rm -f $(OWN)/shift_fault.txt
	-$(GATE_RUN) $(OWN)/gate_fault/obj/Vgate_tb +test=shift +chains=$(GATE)/chains.txt +figures=$(OWN)/shift_fault.txt \
	  $(GATE_START) > $(OWN)/gate_fault/shift.log
	grep -q "^chain 5 .* fail" $(OWN)/shift_fault.txt
	test "$$(grep -c ' pass$$' $(OWN)/shift_fault.txt)" -eq 15
	grep -q "^shift FAIL" $(OWN)/shift_fault.txt

bist-tap: $(GATE)/obj/Vgate_tb
	rm -f $(OWN)/bist.txt
	$(GATE_RUN) $(GATE)/obj/Vgate_tb +test=bist +figures=$(OWN)/bist.txt $(GATE_START) > $(GATE)/bist.log
	grep -q "^bist PASS" $(OWN)/bist.txt

# one bit of address 37 stuck at 1 in every 64x256 macro, so W0 to W5 must fail and no other
bist-tap-fault: $(GATE)/obj/Vgate_tb
	rm -f $(OWN)/bist_fault.txt
	-$(GATE_RUN) $(GATE)/obj/Vgate_tb +test=bist +figures=$(OWN)/bist_fault.txt $(GATE_START) \
	  +fault_shape=1 +fault_addr=37 +fault_bit=100 +fault_value=1 > $(GATE)/bist_fault.log
	test "$$(grep -c '^macro [4-9] W[0-5] fail 1 address 37 errors [23]$$' $(OWN)/bist_fault.txt)" -eq 6
	test "$$(grep -c '^macro .* fail 0 address 0 errors 0$$' $(OWN)/bist_fault.txt)" -eq 7
	grep -q "^bist FAIL" $(OWN)/bist_fault.txt

slvt-share:
	mkdir -p $(OWN)
	rm -f $(OWN)/slvt.txt
	SLVT_ODB=$(FINAL_ODB) SLVT_LIMIT=$(SLVT_LIMIT) SLVT_FIGURES=$(OWN)/slvt.txt $(OWN_OPENROAD) scripts/slvt_share.tcl

slvt-share-fault:
	mkdir -p $(OWN)
	rm -f $(OWN)/slvt_fault.txt
	-SLVT_ODB=$(FINAL_ODB) SLVT_LIMIT=5 SLVT_FIGURES=$(OWN)/slvt_fault.txt $(OWN_OPENROAD) scripts/slvt_share.tcl
	grep -q "^slvt FAIL .* limit 5%" $(OWN)/slvt_fault.txt

# a check counts only with a result written in this run. a failure needs a row in signoff/pending
OWN_CHECKS = scan-report shift-sim bist-tap slvt-share check-floorplan xcheck

own-checks:
	mkdir -p $(OWN)
	touch $(OWN)/own_checks.stamp
	-$(MAKE) -k --no-print-directory $(OWN_CHECKS) HANDOFF_DATABASE=$(FINAL_ODB) > $(OWN)/own_checks.log 2>&1
	python3 scripts/own_summary.py --own $(OWN) --make-log $(OWN)/own_checks.log \
	  --floorplan-log $(WORK)/logs/asap7/dethead/base/$(FLOORPLAN_LOG_STEM).log --xcheck-log $(XCHECK)/reset_x.log

# SIGNOFF_FLAGS=--record for the closing run, --release for the release run
SIGNOFF_FLAGS ?=

# the whole sign-off of the ECO stage's block and its own checks, then the hand-off views. the hand-off reads
# sign-off's extraction and SDC, so it runs only after a sign-off that exited 0, and fails otherwise. the verdict
# and the own results end the output, and any failure fails the target
.PHONY: signoff signoff-base signoff-base-own
signoff: eco
	mkdir -p build/signoff
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory signoff-base-own
	if [ "$$(cat build/signoff/dethead.status)" = 0 ]; then \
	  $(MAKE) --no-print-directory handoff > build/signoff/handoff.log 2>&1; echo $$? > build/signoff/handoff.status; \
	else \
	  echo "handoff: not run, since the sign-off exited $$(cat build/signoff/dethead.status)" \
	    | tee build/signoff/handoff.log; echo 1 > build/signoff/handoff.status; \
	fi
	-grep '^handoff_check\|^liberty\|^netlist\|^spef\|^layout' build/signoff/handoff.log
	grep -v '^\s*$$' build/signoff/dethead.log | grep '^FAIL\|^PASS\|^N/A\|^OPEN\|^SIGNOFF'
	test "$$(cat build/signoff/dethead.status)" = 0 && test "$$(cat $(OWN)/own_checks.status)" = 0 \
	  && test "$$(cat build/signoff/handoff.status)" = 0

signoff-base:
	$(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/dethead.log 2>&1; echo $$? > build/signoff/dethead.status

signoff-base-own:
	mkdir -p $(OWN)
	$(MAKE) --no-print-directory own-checks PLACED_ODB=../eco/6_final.odb HANDOFF=$(OWN)/handoff \
	  > $(OWN)/own_summary.log 2>&1; echo $$? > $(OWN)/own_checks.status
	cat $(OWN)/own_summary.log

# pictures of the routed block and of the drop maps of the last whole sign-off run, for runs/
FINAL_GDS ?= build/flow/results/asap7/dethead/eco/6_final.gds
IR_FOLDER ?= build/signoff/dethead/ir
# sign-off judges the drop at its power corner, the typical one (0.7 V)
IR_SUPPLY = 0.7
.PHONY: pictures
pictures:
	klayout -zz -r scripts/gds_picture.py -rd gds=$(FINAL_GDS) -rd out=runs/layout_routed.png
	python3 scripts/ir_picture.py $(IR_FOLDER)/VDD.voltage.csv $(IR_SUPPLY) runs/ir_vdd.png > runs/ir_summary.txt
	python3 scripts/ir_picture.py $(IR_FOLDER)/VSS.voltage.csv $(IR_SUPPLY) runs/ir_vss.png >> runs/ir_summary.txt

# failures of the last whole sign-off run by class, for runs/
SIGNOFF_REPORT ?= build/signoff/dethead/report.json
RUN_NAME ?= the last whole run
.PHONY: failures
failures:
	python3 scripts/failure_classes.py $(SIGNOFF_REPORT) "$(RUN_NAME)" runs/signoff_failures.rst

# stages and targets in files of their own: eco, clock tree figures, hand-off views
include $(wildcard mk/*.mk)

# proof that scan mode takes each reset pin past its synchronizer, the reason for the first stage's
# test-mode false hold path in constraints/common.sdc
FORMAL = build/formal

.PHONY: formal-reset formal-reset-fault
formal-reset:
	mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/reset_bypass tests/formal/reset_bypass.sby proof > $(FORMAL)/reset_bypass.log 2>&1 \
	  || { tail -20 $(FORMAL)/reset_bypass.log; exit 1; }
	grep -q "DONE (PASS" $(FORMAL)/reset_bypass.log

# the same proof must fail on a synchronizer whose copy output takes the second stage in scan mode
formal-reset-fault:
	mkdir -p $(FORMAL)/fault
	sed 's/assign rst_n_settled = scan_mode ? rst_n_in : second_qn;/assign rst_n_settled = second_qn;/' \
	  rtl/reset_sync.v > $(FORMAL)/fault/reset_sync.v
	! cmp -s rtl/reset_sync.v $(FORMAL)/fault/reset_sync.v
	-sby -f -d $(FORMAL)/reset_bypass_fault tests/formal/reset_bypass.sby fault > $(FORMAL)/reset_bypass_fault.log 2>&1
	grep -q "DONE (FAIL" $(FORMAL)/reset_bypass_fault.log
	grep -q "Assert failed in reset_bypass" $(FORMAL)/reset_bypass_fault.log
