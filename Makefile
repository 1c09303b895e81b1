BUILD ?= build/psw
THREADS ?= 8
INTERNAL_SLOTS ?= 40
export THREADS INTERNAL_SLOTS

include tools/flow.mk

# A metal-only ECO synthesizes a patched copy of the RTL (RTL_DIR).
RTL_DIR ?= rtl
RTL := $(RTL_DIR)/psw_pkg.sv $(filter-out $(RTL_DIR)/psw_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/setup.tcl $(SDC)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco eco_case final check check_route check_gating check_gating_case equiv equiv_fault
.PHONY: check_spares check_spares_case
.PHONY: early ci cross measure clock_report clock_slew series_cost paths views gate_enables_case
.PHONY: scan_flush four_state_reset unit_map abstract_check footprint power_record power_record_case
.PHONY: signoff release full_signoff bumps clean FORCE
.PHONY: metal_eco metal_eco_case eco_trial eco_trial_signoff eco_trial_pins clock_compare port_slack
all: final

synth: $(BUILD)/synth/psw.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
MEMORIES := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(BUILD)/macros/$(memory).lib)
final: $(BUILD)/final/psw.gds $(BUILD)/final/psw.png $(MEMORY_LIBS)

# STAGE INPUTS
# Each stage keeps a hash of its inputs and settings beside its output, and runs again
# only when that hash changes, whatever the files' dates.
$(BUILD)/synth.inputs: $(RTL) tools/synth.tcl tools/flow.mk $(SDC) flow/gate_enables.py flow/netlist.py FORCE
$(BUILD)/floorplan.inputs: $(BUILD)/synth/psw.v $(SETUP) flow/floorplan.tcl flow/spares.tcl flow/pdn.tcl flow/scan.tcl FORCE
$(BUILD)/place.inputs: $(BUILD)/floorplan.odb $(SETUP) flow/place.tcl flow/spares.tcl flow/scan.tcl FORCE
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(SETUP) flow/cts.tcl flow/spares.tcl flow/clock_balance.tcl tools/flow.mk FORCE
$(BUILD)/route.inputs: $(BUILD)/cts.odb $(SETUP) flow/route.tcl FORCE
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(SETUP) flow/eco.tcl tools/flow.mk FORCE
$(BUILD)/final.inputs: $(BUILD)/eco.odb $(SETUP) flow/final.tcl FORCE

$(BUILD)/%.inputs:
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ echo "THREADS=$(THREADS) INTERNAL_SLOTS=$(INTERNAL_SLOTS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one stage with its log and its wall time in seconds.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	  $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

# SYNTHESIS
# A first run finds the registers that drive clock-gate enables, and the second keeps them off
# the gates. The check fails if the second run's enables come from a gated register.
SYNTH_RUN = SDC=constraints/psw_func.sdc RTL_FILES="$(RTL)" $(SYNTHESIZE)
$(BUILD)/synth/psw.v: $(BUILD)/synth.inputs
	@mkdir -p $(@D)/first
	$(call run_stage,synth_first,SYNTH_DIR=$(@D)/first GATE_EXCEPT= $(SYNTH_RUN))
	$(call run_stage,gate_enables_first,python3 flow/gate_enables.py $(@D)/first/psw.v $(@D)/gate_enables.txt)
	$(call run_stage,synth,SYNTH_DIR=$(@D) GATE_EXCEPT=$(@D)/gate_enables.txt $(SYNTH_RUN))
	$(call run_stage,gate_enables,python3 flow/gate_enables.py $@ $(@D)/gate_enables_final.txt --check)

# The enable check must fail on the netlist in which tests/cases moves an enable register
# behind a gate, or it proves nothing.
gate_enables_case: $(BUILD)/synth/psw.v
	@mkdir -p $(LOGS)
	@python3 tests/cases/gate_enable_fault.py $< $(BUILD)/synth/gate_enables_final.txt $(BUILD)/synth/gate_enable_fault.v
	@if python3 flow/gate_enables.py $(BUILD)/synth/gate_enable_fault.v $(BUILD)/synth/gate_enable_fault.txt --check \
	    > $(LOGS)/gate_enables_case.log 2>&1; then \
	  echo "gate_enables passed the moved register of tests/cases"; exit 1; \
	elif ! grep '^gate_enables: FAIL' $(LOGS)/gate_enables_case.log; then \
	  tail -5 $(LOGS)/gate_enables_case.log; echo "gate_enables did not judge the case of tests/cases"; exit 1; \
	else echo "gate_enables failed the moved register, as it must"; fi

# LAYOUT
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,NETLIST=$(BUILD)/synth/psw.v OUT=$@ $(LAYOUT) flow/floorplan.tcl)

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place,IN=$(BUILD)/floorplan.odb OUT=$@ SPARES=$(BUILD)/spares.csv $(LAYOUT) flow/place.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts,IN=$(BUILD)/place.odb OUT=$@ CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" $(LAYOUT) flow/cts.tcl)

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_stage,route,IN=$(BUILD)/cts.odb OUT=$@ REPORTS=$(REPORTS) $(LAYOUT) flow/route.tcl)

# ECO
# The routed database is extracted and timed in each mode, and what is left is repaired on
# it and routed again. With nothing to repair a mode leaves the database as it was.
ECO = REPORTS=$(REPORTS) $(LAYOUT) flow/eco.tcl
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco_func,MODE=func IN=$(BUILD)/route.odb IN_DRC=$(REPORTS)/route_drc.rpt OUT=$(BUILD)/eco_func.odb \
	  SPEF=$(BUILD)/eco_func.spef REPORT=$(REPORTS)/eco_func.rpt DRC_REPORT=$(REPORTS)/eco_func_drc.rpt $(ECO))
	$(call run_stage,eco_shift,MODE=shift IN=$(BUILD)/eco_func.odb IN_DRC=$(REPORTS)/eco_func_drc.rpt OUT=$@ \
	  SPEF=$(BUILD)/eco.spef REPORT=$(REPORTS)/eco_shift.rpt DRC_REPORT=$(REPORTS)/eco_drc.rpt $(ECO))

# The ECO must clear the violations that the case of tests/cases plants on the routed
# database, with no router DRC violation, or it proves nothing.
ECO_CASE := $(BUILD)/eco_case
eco_case: $(BUILD)/route.odb
	@mkdir -p $(ECO_CASE)
	$(call run_stage,eco_case,MODE=func IN=$< IN_DRC=$(REPORTS)/route_drc.rpt OUT=$(ECO_CASE)/eco.odb SPEF=$(ECO_CASE)/eco.spef \
	  REPORT=$(ECO_CASE)/eco.rpt DRC_REPORT=$(ECO_CASE)/eco_drc.rpt CASE=tests/cases/eco_plant.tcl REPORTS=$(ECO_CASE) $(LAYOUT) flow/eco.tcl)
	@grep -E '^(before|round|Router|Violations)' $(ECO_CASE)/eco.rpt
	@if grep -q '^Nothing to repair' $(ECO_CASE)/eco.rpt; then \
	  echo "the case of tests/cases planted no violation"; exit 1; \
	else echo "the ECO cleared the planted violations with no router DRC violation"; fi

# FINAL
$(BUILD)/final/psw.def: $(BUILD)/final.inputs
	@mkdir -p $(@D)
	$(call run_stage,final,IN=$(BUILD)/eco.odb OUT=$(BUILD)/final.odb FINAL=$(@D) $(LAYOUT) flow/final.tcl)

# FINAL VIEWS
# The GDS merge and the picture use the open tools on the final DEF.
$(BUILD)/final/psw.gds: $(BUILD)/final/psw.def
	$(call run_stage,gds,$(PYTHON_EXE) flow/merge_gds.py $< $@)

$(BUILD)/final/psw.png: $(BUILD)/final/psw.def
	$(call run_stage,image,DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl)

# Sign-off reads the memories' power for IR from the limits alone, so their Liberty views
# lose the kit's placeholder energies in a run-time copy.
$(BUILD)/macros/%.lib: flow/macro_libs.py
	@mkdir -p $(@D)
	python3 flow/macro_libs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(@D) $*

# Sign-off's early run reads the placed design as DEF.
$(BUILD)/place.def: $(BUILD)/place.odb
	$(call run_stage,place_def,IN=$< OUT=$@ $(LAYOUT) flow/write_def.tcl)

# CHECKS
# The floorplan and scan check, on the floorplan and on the placed design. It must also
# fail on the faulty floorplan of tests/cases, or it proves nothing.
check: $(BUILD)/place.odb
	$(call run_stage,check_floorplan,STAGE=floorplan DATABASE=$(BUILD)/floorplan.odb $(LAYOUT) flow/check_floorplan.tcl)
	$(call run_stage,check_place,STAGE=place DATABASE=$(BUILD)/place.odb $(LAYOUT) flow/check_floorplan.tcl)
	@if STAGE=floorplan DATABASE=$(BUILD)/floorplan.odb CASE=tests/cases/floorplan_faults.tcl \
	    $(LAYOUT) flow/check_floorplan.tcl > $(LOGS)/check_faults.log 2>&1; then \
	  echo "check passed the faulty floorplan of tests/cases"; exit 1; \
	else grep FAIL $(LOGS)/check_faults.log; echo "check failed the faulty floorplan, as it must"; fi

# The routed design after the ECO: router DRC, unrouted nets, constraints that match nothing, unconstrained
# endpoints, and slack that signoff/pending does not list. It must also fail on the faulty
# constraints of tests/cases.
check_route: $(BUILD)/eco.odb
	$(call run_stage,check_route,DATABASE=$< DRC_REPORT=$(REPORTS)/eco_drc.rpt SPEF=$(BUILD)/check_route.spef $(LAYOUT) flow/check_route.tcl)
	@grep -E '^(PASS|FAIL|PENDING) ' $(LOGS)/check_route.log
	@if DATABASE=$< DRC_REPORT=$(REPORTS)/eco_drc.rpt SPEF=$(BUILD)/check_route.spef CASE=tests/cases/route_faults.sdc \
	    $(LAYOUT) flow/check_route.tcl > $(LOGS)/check_route_faults.log 2>&1; then \
	  echo "check_route passed the faulty constraints of tests/cases"; exit 1; \
	else grep FAIL $(LOGS)/check_route_faults.log; echo "check_route failed the faulty constraints, as it must"; fi

# The clock gates of the final layout: SE on scan_en, no gate on clk_fab, no reset, crossing or
# synchronizer flop and no register that drives an enable behind a gate, at most one buffer level
# behind a gate, and each gate's flops with their box, in reports/gating.rpt. The same script reads
# the placed database as well (DATABASE=build/psw/place.odb).
check_gating: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,check_gating,DATABASE=$(BUILD)/final.odb REPORT=$(REPORTS)/gating.rpt CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
	  $(LAYOUT) flow/check_gating.tcl)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_gating.log

# The gating check must fail on the faults that tests/cases plants in the final database, and
# list each of them under its own check, or it proves nothing.
GATING_FAULTS := $(LOGS)/check_gating_fault
check_gating_case: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS)
	@if DATABASE=$(BUILD)/final.odb REPORT=$(GATING_FAULTS).rpt CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" CASE=tests/cases/gating_faults.tcl \
	    $(LAYOUT) flow/check_gating.tcl > $(GATING_FAULTS).log 2>&1; then \
	  echo "the gating check passed the faults of tests/cases"; exit 1; fi
	@grep '^CASE ' $(GATING_FAULTS).log | cut -c6- > $(GATING_FAULTS).planted
	@if [ "$$(wc -l < $(GATING_FAULTS).planted)" -ne 6 ]; then \
	  tail -20 $(GATING_FAULTS).log; echo "tests/cases did not plant its six faults"; exit 1; fi
	@while read -r fault; do \
	  if grep -qF -- "  $$fault " $(GATING_FAULTS).log; then echo "listed $$fault"; \
	  else echo "the gating check did not list $$fault"; exit 1; fi; \
	done < $(GATING_FAULTS).planted
	@echo "the gating check failed on the six faults of tests/cases and listed each, as it must"

# The spares of the final layout against the list that placement wrote: every island with its
# whole set, none missing, moved, resized or swapped, inputs tied, gate outputs open, the flops
# clocked by a free-running leaf and on a chain, and the reach by unit, in reports/spares.rpt.
# It must also fail on the faults that tests/cases plants, each under its own item.
# After a metal-only change, SPARES_TAKEN names its list as applied, hold repair included
# (changes_applied.txt), and the spares that it takes count as used.
SPARES_TAKEN ?=
SPARE_MAP ?=
CHECK_SPARES = DATABASE=$(BUILD)/final.odb LIST=$(BUILD)/spares.csv \
  USED="$(if $(SPARES_TAKEN),$$(awk '$$1 == "take" { print $$2 }' $(SPARES_TAKEN)))" $(LAYOUT) flow/check_spares.tcl
check_spares: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,check_spares,REPORT=$(REPORTS)/spares.rpt $(CHECK_SPARES))
	@grep -E '^(PASS|FAIL) ' $(LOGS)/check_spares.log

SPARE_FAULTS := $(LOGS)/check_spares_fault
check_spares_case: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS)
	@if REPORT=$(SPARE_FAULTS).rpt CASE=tests/cases/spare_faults.tcl $(CHECK_SPARES) > $(SPARE_FAULTS).log 2>&1; then \
	  echo "the spare check passed the faults of tests/cases"; exit 1; fi
	@grep '^CASE ' $(SPARE_FAULTS).log | cut -c6- > $(SPARE_FAULTS).planted
	@if [ "$$(wc -l < $(SPARE_FAULTS).planted)" -ne 7 ]; then \
	  tail -20 $(SPARE_FAULTS).log; echo "tests/cases did not plant its seven faults"; exit 1; fi
	@while read -r item; do \
	  if grep -q -- "^FAIL $$item" $(SPARE_FAULTS).log; then echo "failed: $$item"; \
	  else tail -30 $(SPARE_FAULTS).log; echo "the spare check did not fail '$$item'"; exit 1; fi; \
	done < $(SPARE_FAULTS).planted
	@echo "the spare check failed on each fault of tests/cases, as it must"

# The final netlist against the RTL, with the scan outputs left out of both. After a metal-only
# change the spares that it takes stay in the proof, and SPARE_MAP pairs each new register
# with its spare flop.
EQUIV_SPARES = $(if $(SPARES_TAKEN),SPARES_TAKEN=$(SPARES_TAKEN) SPARE_MAP=$(SPARE_MAP))
equiv: $(BUILD)/final/psw.def $(BUILD)/synth/psw.v
	$(call run_stage,equiv,$(EQUIV_SPARES) $(EQUIVALENCE) $(BUILD)/final/psw.v $(BUILD)/synth/psw.v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL))
	@tail -n 1 $(LOGS)/equiv.log

# Each step must refute a faulty netlist from tests/cases and name the point that differs: the
# first step a copy of the synthesized netlist with an inverted port driver, and the second a
# copy of the final one, after the first step passes, with an inverted port driver. No answer
# (exit 2) fails the case like any other exit. Arguments: case, the command that writes the faulty
# netlist (given its path last), the point, final and synthesized netlists for the proof, and the
# first step's exit.
define equiv_case
	$(2) $(BUILD)/equiv_fault/$(1).v
	@status=0; $(EQUIVALENCE) $(4) $(5) $(BUILD)/synth/stages $(BUILD)/equiv_fault/$(1) $(RTL) \
	    > $(LOGS)/equiv_fault_$(1).log 2>&1 || status=$$?; \
	  grep '^equivalence, ' $(LOGS)/equiv_fault_$(1).log; \
	  if [ $$status -ne 1 ] || ! grep -q -F ': $(3)' $(LOGS)/equiv_fault_$(1).log \
	      || ! grep -q '^equivalence, rtl: exit $(6) ' $(LOGS)/equiv_fault_$(1).log; then \
	    echo "equivalence did not refute the $(1) netlist of tests/cases at $(3) with the first step's exit $(6) (exit $$status)"; exit 1; \
	  else echo "equivalence refuted the $(1) netlist at $(3), as it must"; fi
endef
equiv_fault: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(BUILD)/equiv_fault
	$(call equiv_case,synth,sh tests/cases/equiv_fault.sh $(BUILD)/synth/psw.v ahb_hreadyout,ahb_hreadyout differs,$(BUILD)/final/psw.v,$(BUILD)/equiv_fault/synth.v,1)
	$(call equiv_case,final,sh tests/cases/equiv_fault.sh $(BUILD)/final/psw.v 'egr_block[5]',egr_block[5] differs,$(BUILD)/equiv_fault/final.v,$(BUILD)/synth/psw.v,0)

# METAL-ONLY ECO
# A change list applied to a released build (ECO_START) with spare cells and new metal alone,
# into a folder of its own (ECO_OUT), with the final views, the hold repair, a report and the
# fix's sign-off configuration. That needs the fix's netlist in synth/ and the memories' views in
# macros/ of the same folder, as make eco_trial builds them. The release is built first by make
# final, and no release target runs an ECO.
ECO_START ?= $(BUILD)
METAL_ECO = LAYOUT="$(LAYOUT)" sh flow/metal_eco.sh
metal_eco:
	@if [ -z "$(ECO_CHANGES)" ] || [ -z "$(ECO_OUT)" ]; then echo "metal_eco needs ECO_CHANGES and ECO_OUT"; exit 1; fi
	@test -f $(ECO_START)/final.odb || { echo "$(ECO_START) holds no released database: run make final"; exit 1; }
	$(METAL_ECO) $(ECO_START) $(ECO_CHANGES) $(ECO_OUT)
	@tail -n 1 $(ECO_OUT)/reports/compare.rpt
	@nets=$$(sed -n 's/.*(\([0-9]*\) nets rerouted).*/\1/p' $(ECO_OUT)/reports/compare.rpt | tail -n 1); \
	  test -n "$$nets" || { echo "$(ECO_OUT)/reports/compare.rpt gives no count of rerouted nets"; exit 1; }; \
	  sed -e 's#@OUT@#$(ECO_OUT)#' -e 's#@START@#$(ECO_START)#' -e "s#@NETS_REROUTED@#$$nets#" \
	    signoff/psw_fix.toml.in > $(ECO_OUT)/psw_fix.toml; \
	  echo "sign-off configuration of the fix, with a setup goal of +10 ps: $(ECO_OUT)/psw_fix.toml"

# THE TRIAL CHANGE
# The patch goes into a copy of rtl/ in the trial's folder, which is synthesized again as make
# synth does. The change list makes the same change on the released database with spares, and
# the trial's own checks then run on the result: equivalence with the patched RTL, the spares,
# the gating, and the clock report against the start's.
TRIAL := tests/cases/eco_trial
TRIAL_BUILD ?= build/eco_trial
TRIAL_MAKE = $(MAKE) --no-print-directory -o $(TRIAL_BUILD)/final/psw.def BUILD=$(TRIAL_BUILD) RTL_DIR=$(TRIAL_BUILD)/rtl \
  ECO_START=$(ECO_START) SPARES_TAKEN=$(TRIAL_BUILD)/changes_applied.txt SPARE_MAP=$(TRIAL)/map.txt
eco_trial:
	@test -f $(ECO_START)/final.odb || { echo "$(ECO_START) holds no released database: run make final"; exit 1; }
	@rm -rf $(TRIAL_BUILD)/rtl
	@mkdir -p $(TRIAL_BUILD)
	cp -r rtl $(TRIAL_BUILD)/rtl
	patch -p1 -d $(TRIAL_BUILD) < $(TRIAL)/rtl.patch
	sed 's#"rtl/#"$(TRIAL_BUILD)/rtl/#' design.json > $(TRIAL_BUILD)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(TRIAL_BUILD) RTL_DIR=$(TRIAL_BUILD)/rtl
	$(MAKE) --no-print-directory $(foreach memory,$(MEMORIES),$(TRIAL_BUILD)/macros/$(memory).lib) BUILD=$(TRIAL_BUILD)
	$(METAL_ECO) $(ECO_START) $(TRIAL)/changes.txt $(TRIAL_BUILD)
	cp $(ECO_START)/spares.csv $(TRIAL_BUILD)/spares.csv
	@tail -n 1 $(TRIAL_BUILD)/reports/compare.rpt
	@test -f $(ECO_START)/reports/clock_func.rpt -a -f $(ECO_START)/reports/clock_shift.rpt || \
	  $(MAKE) --no-print-directory clock_report BUILD=$(ECO_START)
	@status=0; summary=""; \
	  for part in equiv check_spares check_gating clock_report clock_compare; do \
	    if $(TRIAL_MAKE) $$part; then summary="$$summary PASS:$$part"; else summary="$$summary FAIL:$$part"; status=1; fi; \
	  done; \
	  echo "== eco_trial summary"; for line in $$summary; do echo "$$line" | tr ':' ' '; done; \
	  exit $$status

# The clock report of a metal-only change against that of its start, which make clock_report
# writes there: the same lines, with every figure within 0.5 ps, since new signal wires beside
# the tree's wires change their coupling a little. It must also fail on a copy with one arrival
# moved by 2 ps.
clock_compare:
	@mkdir -p $(LOGS)
	@status=0; for mode in func shift; do \
	  if [ ! -f $(ECO_START)/reports/clock_$$mode.rpt ] || [ ! -f $(REPORTS)/clock_$$mode.rpt ]; then \
	    echo "clock_compare: no clock report of $(ECO_START) or $(BUILD) in mode $$mode: run make clock_report on both"; status=1; continue; fi; \
	  python3 flow/clock_compare.py $(ECO_START)/reports/clock_$$mode.rpt $(REPORTS)/clock_$$mode.rpt 0.5 \
	    > $(LOGS)/clock_compare_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|clock_compare)' $(LOGS)/clock_compare_$$mode.log || { tail -5 $(LOGS)/clock_compare_$$mode.log; status=1; }; \
	done; exit $$status
	sh tests/cases/clock_moved.sh $(REPORTS)/clock_func.rpt $(LOGS)/clock_moved.rpt
	@if python3 flow/clock_compare.py $(ECO_START)/reports/clock_func.rpt $(LOGS)/clock_moved.rpt 0.5 > $(LOGS)/clock_compare_fault.log 2>&1; then \
	  echo "clock_compare passed the moved arrival of tests/cases"; exit 1; \
	elif ! grep -q 'FAIL line .* moves by 2.0' $(LOGS)/clock_compare_fault.log; then \
	  tail -5 $(LOGS)/clock_compare_fault.log; echo "clock_compare did not judge the moved arrival of tests/cases"; exit 1; \
	else echo "clock_compare failed the moved arrival, as it must"; fi

# The stage must refuse each faulty list of tests/cases/metal_eco with the message that its
# first line gives, and write nothing. The lists run on the trial's database, which holds the
# spares that two of them take, so make eco_trial comes first. The hold repair must stop, and
# write no line, where spares cost more than every pin of a short path has: at a margin of
# 35 ps the trial's own short path misses hold. On the release, a spare in series that leaves
# its end between 0 and 10 ps of setup must be refused after its first route. The wire and cell check must also fail on a
# copy of the trial's DEF with a moved cell and a cut wire, against the start's DEF.
METAL_ECO_CASES := $(sort $(wildcard tests/cases/metal_eco/*.txt))
METAL_ECO_REFUSALS := $(TRIAL_BUILD)/metal_eco_case
metal_eco_case:
	@test -f $(TRIAL_BUILD)/changes_applied.txt -a -f $(TRIAL_BUILD)/final.odb || { echo "$(TRIAL_BUILD) holds no trial: run make eco_trial"; exit 1; }
	@test -f $(ECO_START)/final/psw.def || { echo "$(ECO_START) holds no released DEF: run make final"; exit 1; }
	@mkdir -p $(METAL_ECO_REFUSALS)
	@for case in $(METAL_ECO_CASES); do \
	  name=$$(basename $$case .txt); out=$(METAL_ECO_REFUSALS)/$$name; rm -rf $$out; mkdir -p $$out; \
	  expect=$$(sed -n '1s/^# refused: //p' $$case); \
	  if START=$(TRIAL_BUILD)/final.odb CHANGES=$$case OUT=$$out REPORT=$$out/route.rpt DRC_REPORT=$$out/drc.rpt \
	      $(LAYOUT) flow/metal_eco.tcl > $$out/log 2>&1; then \
	    echo "the stage took the faulty list $$case"; exit 1; \
	  elif [ -z "$$expect" ] || ! grep -F "REFUSED" $$out/log | grep -qF -- "$$expect"; then \
	    tail -5 $$out/log; echo "the stage failed on $$case without the refusal '$$expect'"; exit 1; \
	  elif [ -e $$out/final.odb ] || [ -e $$out/final ]; then \
	    echo "the stage wrote views for the refused list $$case"; exit 1; \
	  else grep -h "^REFUSED" $$out/log; fi; \
	done; echo "the stage refused the $(words $(METAL_ECO_CASES)) faulty lists of tests/cases, as it must"
	@out=$(METAL_ECO_REFUSALS)/hold_tight; rm -rf $$out; mkdir -p $$out; : > $$out/hold_changes.txt; \
	  if MODE=func ROUND=1 HOLD_MARGIN=35 DATABASE=$(TRIAL_BUILD)/final.odb SPEF=$(TRIAL_BUILD)/final/psw.spef \
	      CHANGES=$(TRIAL_BUILD)/changes_applied.txt MEND=$$out/hold_changes.txt REPORT=$$out/timing.rpt \
	      CASE=tests/cases/metal_eco_hold_tight.tcl $(LAYOUT) flow/metal_eco_timing.tcl > $$out/log 2>&1; then \
	    echo "the hold repair placed a spare that no path had the setup slack for"; exit 1; \
	  elif ! grep -q 'has the setup slack for a spare' $$out/log || [ -s $$out/hold_changes.txt ]; then \
	    tail -5 $$out/log; echo "the hold repair did not stop on the costs of tests/cases/metal_eco_hold_tight.tcl"; exit 1; \
	  else grep -o 'no pin on the short path .*' $$out/log; echo "the hold repair stopped where no pin could take a spare, as it must"; fi
	@out=$(METAL_ECO_REFUSALS)/series_tight; rm -rf $$out; \
	  if $(METAL_ECO) $(ECO_START) tests/cases/metal_eco_series_tight.txt $$out > $(METAL_ECO_REFUSALS)/series_tight.log 2>&1; then \
	    echo "the stage took the series spare of tests/cases/metal_eco_series_tight.txt"; exit 1; \
	  elif ! grep -h '^REFUSED setup' $$out/logs/timing_1_func.log || [ -e $$out/changes_applied.txt ]; then \
	    tail -5 $(METAL_ECO_REFUSALS)/series_tight.log; echo "the stage did not refuse the series spare of tests/cases/metal_eco_series_tight.txt on setup"; exit 1; \
	  else echo "the stage refused the series spare under its setup margin, as it must"; fi
	python3 tests/cases/metal_eco_plant.py $(TRIAL_BUILD)/final/psw.def $(TRIAL_BUILD)/changes_applied.txt \
	  $(METAL_ECO_REFUSALS)/planted.def
	@if python3 flow/metal_eco_compare.py $(ECO_START)/final/psw.def $(METAL_ECO_REFUSALS)/planted.def \
	    $(TRIAL_BUILD)/changes_applied.txt --report $(METAL_ECO_REFUSALS)/planted.rpt > $(METAL_ECO_REFUSALS)/planted.log 2>&1; then \
	  echo "the wire check passed the moved cell and cut wire of tests/cases"; exit 1; \
	elif ! grep -q '^FAIL 1 cells moved' $(METAL_ECO_REFUSALS)/planted.log || \
	    ! grep -q '^FAIL 1 nets outside the change list have other wires' $(METAL_ECO_REFUSALS)/planted.log; then \
	  tail -5 $(METAL_ECO_REFUSALS)/planted.log; echo "the wire check did not judge both faults of tests/cases"; exit 1; \
	else grep '^FAIL' $(METAL_ECO_REFUSALS)/planted.log; echo "the wire check failed on both faults, as it must"; fi
	@rm -f $(METAL_ECO_REFUSALS)/planted.def

# The trial's own sign-off, whole, with its frozen start and goals, on TRIAL_BUILD and
# ECO_START. It runs once, alone, after make eco_trial.
TRIAL_SIGNOFF_FLAGS ?=
eco_trial_signoff:
	@mkdir -p $(TRIAL_BUILD)/logs
	@start=$$(date +%s); status=0; \
	  signoff run $(TRIAL)/psw_eco_trial.toml -j $(SIGNOFF_JOBS) -D out=$(TRIAL_BUILD) -D start=$(ECO_START) \
	    $(TRIAL_SIGNOFF_FLAGS) --out $(TRIAL_SIGNOFF_OUT) \
	    > $(TRIAL_BUILD)/logs/signoff.log 2>&1 || status=$$?; \
	  verdict=$$(tail -n 1 $(TRIAL_BUILD)/logs/signoff.log); \
	  echo "eco_trial_signoff $$(( $$(date +%s) - start )) s, exit $$status, $$verdict"; \
	  case "$$status $$verdict" in \
	    "0 SIGNOFF PASS"*) ;; \
	    *) tail -n 40 $(TRIAL_BUILD)/logs/signoff.log; exit 1 ;; \
	  esac

# Setup at SS and hold at FF at every connected input of the trial's list, timed one corner at a
# time on the flow's parasitics and on those that the trial's whole sign-off extracted, beside
# each pin's wire. A figure that sign-off reads more than 5 ps worse fails, and so must a copy with
# one hold figure lowered by 6 ps.
TRIAL_SIGNOFF_OUT := build/signoff/eco_trial
eco_trial_pins:
	@test -f $(TRIAL_SIGNOFF_OUT)/parasitics/SS.spef -a -f $(TRIAL_SIGNOFF_OUT)/parasitics/FF.spef || \
	  { echo "$(TRIAL_SIGNOFF_OUT) holds no parasitics of sign-off: run make eco_trial_signoff"; exit 1; }
	@mkdir -p $(TRIAL_BUILD)/pins
	@status=0; for mode in func shift; do for source in flow signoff; do for corner in slow fast; do \
	  tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  spef=$$( [ $$source = flow ] && echo $(TRIAL_BUILD)/final/psw.spef || echo $(TRIAL_SIGNOFF_OUT)/parasitics/$$tag.spef ); \
	  MODE=$$mode CORNER=$$corner DATABASE=$(TRIAL_BUILD)/final.odb SPEF=$$spef CHANGES=$(TRIAL_BUILD)/changes_applied.txt \
	    REPORT=$(TRIAL_BUILD)/pins/$${source}_$${mode}_$$corner.txt $(LAYOUT) flow/eco_pins.tcl \
	    > $(TRIAL_BUILD)/pins/$${source}_$${mode}_$$corner.log 2>&1 || { tail -5 $(TRIAL_BUILD)/pins/$${source}_$${mode}_$$corner.log; status=1; }; \
	done; done; done; exit $$status
	python3 flow/eco_pins.py $(TRIAL_BUILD)/pins $(TRIAL_BUILD)/final/psw.def | tee $(TRIAL_BUILD)/reports/pins.rpt
	@rm -rf $(TRIAL_BUILD)/pins_fault; cp -r $(TRIAL_BUILD)/pins $(TRIAL_BUILD)/pins_fault
	@awk '!/^#/ && !done { $$4 = sprintf("%.1f", $$4 - 6); done = 1 } 1' $(TRIAL_BUILD)/pins/signoff_func_fast.txt > $(TRIAL_BUILD)/pins_fault/signoff_func_fast.txt
	@if python3 flow/eco_pins.py $(TRIAL_BUILD)/pins_fault $(TRIAL_BUILD)/final/psw.def > $(TRIAL_BUILD)/pins_fault.log 2>&1; then \
	  echo "the pin comparison passed a hold figure lowered by 6 ps"; exit 1; \
	elif ! grep -q 'MISS hold' $(TRIAL_BUILD)/pins_fault.log; then \
	  tail -5 $(TRIAL_BUILD)/pins_fault.log; echo "the pin comparison did not judge the lowered hold figure"; exit 1; \
	else echo "the pin comparison failed a hold figure lowered by 6 ps, as it must"; fi

# SIGN-OFF IN CI
# A verdict of PARTIAL or OPEN passes, FAIL or ERROR fails.
CI_CHECKS ?= lock,design,bench,mutants,coverage
define signoff_run
	@echo "== $(1)"
	@mkdir -p $(LOGS)
	@start=$$(date +%s); status=0; \
	  signoff run signoff/psw.toml -j $(THREADS) $(2) --out build/signoff/$(1) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	  verdict=$$(tail -n 1 $(LOGS)/$(1).log); \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status, $$verdict" | tee $(LOGS)/$(1).time; \
	  case "$$status $$verdict" in \
	    "0 SIGNOFF PASS"*|"0 SIGNOFF PARTIAL"*|"0 SIGNOFF OPEN"*) ;; \
	    *) tail -n 40 $(LOGS)/$(1).log; exit 1 ;; \
	  esac
endef

# The crossing's reset cases, with the window of an asynchronous assertion emulated at the flop
# that it would leave behind (tb/cross).
cross:
	@mkdir -p $(LOGS)
	$(call run_stage,cross,env CROSS_BUILD=$(BUILD)/tb/cross sh tb/cross/run.sh)
	@grep -E '^CROSS ' $(LOGS)/cross.log

early: $(BUILD)/place.def
	$(call signoff_run,ci-early,--early $(BUILD)/place.def)

# The function checks and the crossing's reset cases, the layout from synthesis through detailed routing with its checks, the
# final layout's own checks, equivalence of the final netlist with the RTL, the series costs and
# path classes, and the metal-only trial with the stage's refusal cases.
ci:
	$(call signoff_run,ci-function,--only $(CI_CHECKS))
	$(MAKE) cross
	$(MAKE) gate_enables_case
	$(MAKE) check_route eco_case check
	$(MAKE) final
	$(MAKE) check_gating
	$(MAKE) check_gating_case
	$(MAKE) check_spares
	$(MAKE) check_spares_case
	$(MAKE) equiv
	$(MAKE) series_cost
	$(MAKE) paths
	$(MAKE) eco_trial
	$(MAKE) metal_eco_case
	$(MAKE) early

# Targets that sign-off does not measure: SLVT share of the netlist, utilization, hold-buffer
# area, and clock insertion and skew with the memories' internal arrivals.
# Each must also fail on the low limits of tests/cases, or it proves nothing.
measure: $(BUILD)/final/psw.def
	python3 flow/vt_share.py $(BUILD)/synth/psw.v
	$(call run_stage,measure,DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef $(LAYOUT) flow/measure.tcl)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/measure.log
	@if python3 flow/vt_share.py $(BUILD)/synth/psw.v 1.0; then \
	  echo "SLVT share passed the limit of 1%"; exit 1; else echo "SLVT share failed the limit of 1%, as it must"; fi
	@if DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef CASE=tests/cases/measure_limits_low.tcl \
	    $(LAYOUT) flow/measure.tcl > $(LOGS)/measure_fault.log 2>&1; then \
	  echo "measure passed the low limits of tests/cases"; exit 1; \
	elif [ "$$(grep -c '^FAIL ' $(LOGS)/measure_fault.log)" -ne 6 ]; then \
	  tail -20 $(LOGS)/measure_fault.log; echo "measure did not judge all six low limits of tests/cases"; exit 1; \
	else echo "measure failed the low limits, as it must"; fi

# Insertion and skew of the flops and of each memory type on clk_core, of the flops on clk_fab,
# of the clock gates and from each gate to its flops, and hold beside the memories, at SS, TT and
# FF in each mode, in reports/clock_MODE.rpt. It must also fail on the low limits and the extra
# buffer level behind a gate of tests/cases, or it proves nothing.
CLOCK_REPORT = DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef CORNERS="slow typ fast" $(LAYOUT) flow/clock_report.tcl
clock_report: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,clock_report_func,MODE=func REPORT=$(REPORTS)/clock_func.rpt $(CLOCK_REPORT))
	$(call run_stage,clock_report_shift,MODE=shift REPORT=$(REPORTS)/clock_shift.rpt $(CLOCK_REPORT))
	@grep -h -E '^(PASS|FAIL) ' $(LOGS)/clock_report_func.log $(LOGS)/clock_report_shift.log
	@if MODE=func REPORT=$(LOGS)/clock_report_fault.rpt CASE=tests/cases/clock_limits_low.tcl \
	    $(CLOCK_REPORT) > $(LOGS)/clock_report_fault.log 2>&1; then \
	  echo "clock report passed the low limits of tests/cases"; exit 1; fi
	@planted=$$(grep '^CASE ' $(LOGS)/clock_report_fault.log | cut -c6-); \
	  if ! grep '^FAIL clk_core \(insertion\|skew\)' $(LOGS)/clock_report_fault.log || \
	      [ -z "$$planted" ] || ! grep -F -- "  $$planted " $(LOGS)/clock_report_fault.log; then \
	    tail -20 $(LOGS)/clock_report_fault.log; echo "clock report did not judge the low limits and the gate of tests/cases"; exit 1; \
	  else echo "clock report failed the low limits and listed the gate of tests/cases, as it must"; fi

# The slew at every pin of both clock trees (the root, buffer inputs and outputs, gate inputs
# and outputs, flop and memory clock pins) against the constraints' clock-path limit, at SS, TT
# and FF in each mode, in reports/clock_slew_MODE_CORNER.rpt. Every session runs whatever the
# others give. It must also fail on the slow memory buffer of tests/cases and list that memory's
# pin, or it proves nothing.
CLOCK_SLEW = DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef $(LAYOUT) flow/clock_slew.tcl
clock_slew: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; \
	  for mode in func shift; do \
	    for corner in slow typ fast; do \
	      name=clock_slew_$${mode}_$$corner; echo "== $$name"; start=$$(date +%s); \
	      MODE=$$mode CORNERS=$$corner REPORT=$(REPORTS)/$$name.rpt $(CLOCK_SLEW) > $(LOGS)/$$name.log 2>&1 || status=1; \
	      echo "$$name $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$$name.time; \
	      grep -E '^(PASS|FAIL) ' $(LOGS)/$$name.log || { tail -20 $(LOGS)/$$name.log; status=1; }; \
	    done; \
	  done; \
	  if MODE=func CORNERS=slow REPORT=$(LOGS)/clock_slew_fault.rpt CASE=tests/cases/clock_slew_fault.tcl \
	      $(CLOCK_SLEW) > $(LOGS)/clock_slew_fault.log 2>&1; then \
	    echo "clock slew passed the slow memory buffer of tests/cases"; exit 1; fi; \
	  planted=$$(grep '^CASE ' $(LOGS)/clock_slew_fault.log | cut -c6-); \
	  if [ -z "$$planted" ] || ! grep '^FAIL clk_core memory slew' $(LOGS)/clock_slew_fault.log || \
	      ! grep -F -- " $$planted  BUFx2_ASAP7_75t_L" $(LOGS)/clock_slew_fault.log; then \
	    tail -20 $(LOGS)/clock_slew_fault.log; echo "clock slew did not judge the slow memory buffer of tests/cases"; exit 1; \
	  else echo "clock slew failed the slow memory buffer and listed its pin, as it must"; fi; \
	  exit $$status

# The ten worst setup endpoints at SS and hold endpoints at FF in each mode, with the class of
# each path and the worst path of every other class, in reports/paths_MODE.rpt, and the setup
# margin of the control classes at SS. Control ends under the series bar must be among those
# named for run50 in $(SERIES_NAMED), a copy of the list that this target wrote on run50. Both
# modes run whatever the first gives. It must also fail when a path fits no class, as with the
# emptied patterns of tests/cases, on the margin of 1000 ps of tests/cases in every control
# class, and on the control ends that the raised series bar of tests/cases brings under it.
PATHS = DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef SERIES_NAMED=$(SERIES_NAMED) $(LAYOUT) flow/path_classes.tcl
SERIES_NAMED := runs/series_ends_run50.txt
CONTROL_CLASSES := engine loop|maps and commit|crossing|gate enable
paths: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; \
	  for mode in func shift; do \
	    echo "== paths_$$mode"; start=$$(date +%s); \
	    MODE=$$mode REPORT=$(REPORTS)/paths_$$mode.rpt $(PATHS) > $(LOGS)/paths_$$mode.log 2>&1 || status=1; \
	    echo "paths_$$mode $$(( $$(date +%s) - start )) s" | tee $(LOGS)/paths_$$mode.time; \
	    grep -E '^(PASS|FAIL) ' $(LOGS)/paths_$$mode.log; \
	    grep -q '^PATH CLASSES: 0 failed' $(LOGS)/paths_$$mode.log || { tail -5 $(LOGS)/paths_$$mode.log; status=1; }; \
	  done; \
	  if MODE=func REPORT=$(LOGS)/paths_fault.rpt CASE=tests/cases/path_classes_empty.tcl \
	      $(PATHS) > $(LOGS)/paths_fault.log 2>&1; then \
	    echo "paths passed the emptied patterns of tests/cases"; exit 1; \
	  elif ! grep 'with a worst path of no class' $(LOGS)/paths_fault.log; then \
	    tail -20 $(LOGS)/paths_fault.log; echo "paths did not meet a path of no class with the emptied patterns of tests/cases"; exit 1; \
	  else echo "paths failed on the emptied patterns, as it must"; fi; \
	  if MODE=func REPORT=$(LOGS)/paths_margin.rpt CASE=tests/cases/path_classes_margin.tcl \
	      $(PATHS) > $(LOGS)/paths_margin.log 2>&1; then \
	    echo "paths passed the control class margin of tests/cases"; exit 1; \
	  elif [ "$$(grep -c -E '^FAIL ($(CONTROL_CLASSES)) setup at scene slow in mode func: .* margin \+1000\.0 ps$$' $(LOGS)/paths_margin.log)" -ne 4 ]; then \
	    tail -20 $(LOGS)/paths_margin.log; echo "paths did not judge every control class against the margin of tests/cases"; exit 1; \
	  else grep '^FAIL ' $(LOGS)/paths_margin.log; echo "paths failed every control class on the margin of tests/cases, as it must"; fi; \
	  if MODE=func REPORT=$(LOGS)/paths_series.rpt CASE=tests/cases/series_bar_raised.tcl \
	      $(PATHS) > $(LOGS)/paths_series.log 2>&1; then \
	    echo "paths passed the raised series bar of tests/cases"; exit 1; \
	  elif [ "$$(grep -c '^FAIL control end .* is under the series bar and not named in the reference$$' $(LOGS)/paths_series.log)" -eq 0 ] || \
	      [ "$$(grep -c '^FAIL ' $(LOGS)/paths_series.log)" -ne "$$(grep -c '^FAIL control end ' $(LOGS)/paths_series.log)" ]; then \
	    tail -20 $(LOGS)/paths_series.log; echo "paths did not judge the control ends under the raised series bar of tests/cases"; exit 1; \
	  else echo "paths failed $$(grep -c '^FAIL control end ' $(LOGS)/paths_series.log) control ends under the raised series bar of tests/cases, as it must"; fi; \
	  exit $$status

# The cost in series at SS of every spare kind in the flow's extraction, from the library at the
# control units' reach (9.9 um, path OAM's in check_spares on run50), and its bar with the
# stage's setup margin and the gap that the trial's whole sign-off read on new wires (1.3 ps of
# hold, in make eco_trial_pins on the trial from run44; setup read better there). The table
# must equal flow/series_cost.txt, which this target wrote on run50 and which the stage and the
# path check read, and must differ from a copy with one cost changed.
SERIES_REACH := 9.9
SERIES_MARGIN := 10
SERIES_GAP := 1.3
series_cost: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS) $(BUILD)/series
	$(call run_stage,series_wire,python3 flow/series_wire.py $(BUILD)/final/psw.def $(BUILD)/final/psw.spef --out $(BUILD)/series/wire.txt)
	$(call run_stage,series_cost,WORK=$(BUILD)/series REACH=$(SERIES_REACH) SETUP_MARGIN=$(SERIES_MARGIN) SIGNOFF_GAP=$(SERIES_GAP) \
	  WIRE=$(BUILD)/series/wire.txt REPORT=$(REPORTS)/series_cost.rpt TABLE=$(REPORTS)/series_cost.txt $(LAYOUT) flow/series_cost.tcl)
	@if diff flow/series_cost.txt $(REPORTS)/series_cost.txt; then echo "PASS series costs equal flow/series_cost.txt"; \
	  else echo "FAIL series costs differ from flow/series_cost.txt"; exit 1; fi
	@sed 's/^\(XOR2x2_ASAP7_75t_L *term *\)[0-9.]*/\1 1.0/' flow/series_cost.txt > $(BUILD)/series/changed.txt
	@if diff -q $(BUILD)/series/changed.txt $(REPORTS)/series_cost.txt > /dev/null; then \
	  echo "the series cost check passed a table with the XOR2 cost changed"; exit 1; \
	else echo "the series cost check failed a table with the XOR2 cost changed, as it must"; fi

# The worst port slack of each group of the port budgets in each mode, setup at SS and hold at FF,
# in reports/ports_MODE.rpt. It must also fail on the group that names no port of tests/cases.
PORT_SLACK = DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef $(LAYOUT) flow/port_slack.tcl
port_slack: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,port_slack_func,MODE=func REPORT=$(REPORTS)/ports_func.rpt $(PORT_SLACK))
	$(call run_stage,port_slack_shift,MODE=shift REPORT=$(REPORTS)/ports_shift.rpt $(PORT_SLACK))
	@if MODE=func REPORT=$(LOGS)/port_slack_fault.rpt CASE=tests/cases/port_slack_empty.tcl $(PORT_SLACK) \
	    > $(LOGS)/port_slack_fault.log 2>&1; then \
	  echo "port_slack passed the group of tests/cases that names no port"; exit 1; \
	elif ! grep '^FAIL no_port matches no input port' $(LOGS)/port_slack_fault.log; then \
	  tail -20 $(LOGS)/port_slack_fault.log; echo "port_slack did not judge the group of tests/cases"; exit 1; \
	else echo "port_slack failed the group that names no port, as it must"; fi

# UNIT MAP
# Every cell of the final layout by unit, and the tracks that the last global route uses, in
# reports/ with a picture of each. The final database is read, because the clock tree and the
# buffers of the route stage's repair exist only there. The pictures in runs/ are copied by
# hand. The unit map must also fail on the unit patterns of tests/cases, or it proves nothing.
RUN ?= $(notdir $(BUILD))
unit_map: $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,unit_map,DATABASE=$(BUILD)/final.odb OUT=$(BUILD)/units.csv REPORT=$(REPORTS)/units.rpt $(LAYOUT) flow/unit_map.tcl)
	$(call run_stage,route_usage,DATABASE=$(BUILD)/final.odb OUT=$(BUILD)/route_usage.csv REPORT=$(REPORTS)/route_usage.rpt $(LAYOUT) flow/route_usage.tcl)
	python3 flow/unit_picture.py placement $(BUILD)/units.csv "$(RUN) final|cells by unit" $(REPORTS)/psw_placement.png \
	  $(if $(SPARES_TAKEN),$(BUILD)/spares.csv $(SPARES_TAKEN))
	python3 flow/unit_picture.py congestion $(BUILD)/units.csv $(BUILD)/route_usage.csv $(REPORTS)/congestion_repair.rpt \
	  "$(RUN) final|global route" $(REPORTS)/psw_congestion.png
	@if DATABASE=$(BUILD)/final.odb OUT=$(LOGS)/unit_map_fault.csv REPORT=$(LOGS)/unit_map_fault.rpt CASE=tests/cases/unit_map_patterns.tcl \
	    $(LAYOUT) flow/unit_map.tcl > $(LOGS)/unit_map_fault.log 2>&1; then \
	  echo "unit map passed the unit patterns of tests/cases"; exit 1; \
	elif ! grep '^FAIL every cell has a unit' $(LOGS)/unit_map_fault.log; then \
	  tail -20 $(LOGS)/unit_map_fault.log; echo "unit map did not judge the unit patterns of tests/cases"; exit 1; \
	else echo "unit map failed the unit patterns, as it must"; fi

# WORKLOAD POWER
# The sign-off run's workload power by cell kind, unit and table, in reports/power_record.rst.
# POWER_BEFORE names an earlier sign-off run folder, laid out as make signoff leaves it, to
# count the saving by table against; its netlist is found beside it.
POWER_RUN ?= $(BUILD)/../signoff/psw
POWER_NETLIST ?= $(BUILD)/final/psw.v
POWER_BEFORE ?=
POWER_BEFORE_NETLIST ?= $(POWER_BEFORE)/../../psw/final/psw.v
POWER_RECORD = python3 flow/power_record.py
power_record:
	@mkdir -p $(LOGS) $(REPORTS)
	$(call run_stage,power_record,$(POWER_RECORD) $(POWER_RUN) $(POWER_NETLIST) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) $(POWER_BEFORE_NETLIST)) --output $(REPORTS)/power_record.rst)

# The record must fail on each faulty copy of the run from tests/cases: a power row that does
# not parse, a flop without activity, and a table of the run that the earlier run lacks.
POWER_CASES := $(BUILD)/power_record_case
power_record_case:
	@mkdir -p $(LOGS) $(POWER_CASES)
	sh tests/cases/power_faults.sh $(POWER_RUN) $(POWER_NETLIST) $(POWER_CASES)
	@for fault in broken_line:'cannot parse' no_activity:'has no activity' renamed_table:'without a counterpart'; do \
	  name=$${fault%%:*}; message=$${fault#*:}; status=0; \
	  arguments="$(POWER_CASES)/$$name $(POWER_NETLIST)"; \
	  if [ $$name = renamed_table ]; then \
	    arguments="$(POWER_RUN) $(POWER_NETLIST) --before $(POWER_CASES)/$$name $(POWER_CASES)/$$name/psw.v"; \
	  fi; \
	  $(POWER_RECORD) $$arguments > $(LOGS)/power_record_$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "power_record passed the case $$name of tests/cases"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep "^power_record: FAIL .*$$message" $(LOGS)/power_record_$$name.log; then \
	    tail -20 $(LOGS)/power_record_$$name.log; echo "power_record did not judge the case $$name of tests/cases"; exit 1; \
	  fi; \
	done; echo "power_record failed the three cases of tests/cases, as it must"

# GATE-LEVEL CHECKS
# Both simulate the final netlist as it stands, so make final comes first. Each must also fail
# on its faulty copy of the netlist from tests/cases, or it proves nothing.
GATE_NETLIST = $(BUILD)/final/psw.v

# A scan shift through every chain, with each chain's length and inversion traced from the netlist.
scan_flush:
	@mkdir -p $(LOGS)
	$(call run_stage,scan_flush,sh tb/gate/scan_flush.sh $(GATE_NETLIST) $(BUILD)/scan_flush)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/scan_flush.log
	@mkdir -p $(BUILD)/scan_flush_fault
	sh tests/cases/scan_chain_break.sh $(GATE_NETLIST) $(BUILD)/scan_flush_fault/psw.v
	@status=0; sh tb/gate/scan_flush.sh $(BUILD)/scan_flush_fault/psw.v $(BUILD)/scan_flush_fault \
	    > $(LOGS)/scan_flush_fault.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "scan_flush passed the broken chain of tests/cases"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep '^FAIL chain' $(LOGS)/scan_flush_fault.log; then \
	    tail -20 $(LOGS)/scan_flush_fault.log; echo "scan_flush did not judge the broken chain of tests/cases"; exit 1; \
	  else echo "scan_flush failed the broken chain, as it must"; fi

# From all-X through both resets, with each pin released first: no control output may be
# unknown after reset.
four_state_reset:
	@mkdir -p $(LOGS)
	$(call run_stage,four_state_reset,sh tb/gate/four_state_reset.sh $(GATE_NETLIST) $(BUILD)/four_state_reset)
	@grep -E '^(PASS|FAIL|NOTE) ' $(LOGS)/four_state_reset.log
	@mkdir -p $(BUILD)/four_state_reset_fault
	python3 tests/cases/reset_loss.py $(GATE_NETLIST) $(BUILD)/four_state_reset_fault/psw.v
	@status=0; sh tb/gate/four_state_reset.sh $(BUILD)/four_state_reset_fault/psw.v $(BUILD)/four_state_reset_fault \
	    > $(LOGS)/four_state_reset_fault.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "four_state_reset passed the lost reset of tests/cases"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep '^FAIL ahb_hreadyout' $(LOGS)/four_state_reset_fault.log; then \
	    tail -20 $(LOGS)/four_state_reset_fault.log; echo "four_state_reset did not judge the lost reset of tests/cases"; exit 1; \
	  else echo "four_state_reset failed the lost reset, as it must"; fi

# The bump feed points for static IR, from the M9 straps of the final layout.
bumps: $(BUILD)/final/psw.def
	python3 flow/bumps.py $< signoff/psw_bumps.toml

# HAND-OFF VIEWS
# One folder holds every view, with a MANIFEST of their sizes and sums, the commit and the flow
# run. Both modes' constraints must read back on the netlist alone, with the cells at TT, which
# the session that wrote them did not read. The check must also fail on the faulty constraints
# of tests/cases, or it proves nothing.
VIEWS := $(BUILD)/views
VIEW_FILES := psw.gds psw.lef psw_slow.lib psw_typ.lib psw_fast.lib psw.v psw.spef psw_func.sdc psw_shift.sdc \
  psw_slow.latency.rpt psw_typ.latency.rpt psw_fast.latency.rpt
CHECK_SDC = CORNERS=typ $(LAYOUT) flow/check_sdc.tcl
views: $(VIEWS)/MANIFEST
	$(call run_stage,views_check_func,NETLIST=$(VIEWS)/psw.v SDC=$(VIEWS)/psw_func.sdc $(CHECK_SDC))
	$(call run_stage,views_check_shift,NETLIST=$(VIEWS)/psw.v SDC=$(VIEWS)/psw_shift.sdc $(CHECK_SDC))
	@grep -h -E '^(PASS|FAIL) ' $(LOGS)/views_check_func.log $(LOGS)/views_check_shift.log
	@if NETLIST=$(VIEWS)/psw.v SDC=tests/cases/views_sdc_faults.sdc $(CHECK_SDC) > $(LOGS)/views_check_fault.log 2>&1; then \
	  echo "the constraints check passed the faulty constraints of tests/cases"; exit 1; \
	elif [ "$$(grep -c '^FAIL ' $(LOGS)/views_check_fault.log)" -ne 3 ]; then \
	  tail -20 $(LOGS)/views_check_fault.log; echo "the constraints check did not judge the faulty constraints of tests/cases"; exit 1; \
	else echo "the constraints check failed the faulty constraints, as it must"; fi

# The manifest says which views differ from those of release 1.2.1, whose manifest is kept in runs/.
$(VIEWS)/MANIFEST: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/manifest.py runs/views_1.2.1.manifest
	python3 flow/manifest.py $(VIEWS) $(BUILD) $(VIEW_FILES) --against runs/views_1.2.1.manifest

$(VIEWS)/psw.gds: $(BUILD)/final/psw.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/psw.v $(VIEWS)/psw.spef: $(VIEWS)/%: $(BUILD)/final/psw.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/$* $@

$(VIEWS)/psw.lef: $(BUILD)/final/psw.def flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run_stage,views_abstract,VIEW=abstract VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb $(LAYOUT) flow/views.tcl)

# Each mode's constraints as the final stage applies them, written out with every sourced file
# resolved. The writer ties the input driver to the slow library that it read, which a session
# at one other corner lacks, so the library is taken out as in the constraints themselves.
$(VIEWS)/psw_%.sdc: $(BUILD)/final/psw.def $(SETUP) flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run_stage,views_$*_sdc,VIEW=$* VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb $(LAYOUT) flow/views.tcl)
	sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $@

# The timing models are written from the functional constraints with the sourced files read
# in line and every set_driving_cell taken out, since a driver on the clock port would be
# counted into every arc. Each corner gets its own session, with the clock latency beside it.
$(BUILD)/views_func.sdc: $(SDC)
	@mkdir -p $(@D)
	awk '/^source constraints\// { file = $$2; while ((getline line < file) > 0) if (line !~ /set_driving_cell/) print line; close(file); next } \
	  !/set_driving_cell/' constraints/psw_func.sdc > $@
	@! grep -n -e set_driving_cell -e '^source constraints/' $@

$(VIEWS)/psw_%.lib $(VIEWS)/psw_%.latency.rpt: $(BUILD)/final/psw.def $(BUILD)/views_func.sdc flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call run_stage,views_$*,VIEW=$* VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef SDC=$(BUILD)/views_func.sdc $(LAYOUT) flow/views.tcl)

# The timing model of each corner against the flat block, port group by port group, with the
# budgets of the functional constraints. Both corners run whatever the first gives, and the check
# must also fail on the faulty model of tests/cases, or it proves nothing.
ABSTRACT_CHECK = VIEWS=$(VIEWS) DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final/psw.spef $(LAYOUT) flow/abstract_check.tcl
abstract_check: $(addprefix $(VIEWS)/,psw.lef psw_slow.lib psw_fast.lib)
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; \
	  for corner in slow fast; do \
	    echo "== abstract_check_$$corner"; start=$$(date +%s); \
	    CORNER=$$corner REPORT=$(REPORTS)/abstract_$$corner.rpt $(ABSTRACT_CHECK) > $(LOGS)/abstract_check_$$corner.log 2>&1 || status=1; \
	    echo "abstract_check_$$corner $$(( $$(date +%s) - start )) s" | tee $(LOGS)/abstract_check_$$corner.time; \
	    grep -E '^(PASS|FAIL) ' $(LOGS)/abstract_check_$$corner.log || { tail -20 $(LOGS)/abstract_check_$$corner.log; status=1; }; \
	  done; \
	  if CORNER=slow REPORT=$(LOGS)/abstract_fault.rpt CASE=tests/cases/abstract_faults.tcl \
	      $(ABSTRACT_CHECK) > $(LOGS)/abstract_fault.log 2>&1; then \
	    echo "abstract check passed the faulty model of tests/cases"; exit 1; \
	  elif [ "$$(grep -c -E '^FAIL (mf_strobe|clk_core) ' $(LOGS)/abstract_fault.log)" -ne 4 ]; then \
	    tail -20 $(LOGS)/abstract_fault.log; echo "abstract check did not judge both faults of tests/cases"; exit 1; \
	  else echo "abstract check failed the faulty model, as it must"; fi; \
	  exit $$status

# The abstract's outline and pins, and the die, rows and memory places of the final DEF, against
# those of release 1.2, which chip integration holds. flow/footprint_1.2.txt was written from that
# release's views by flow/footprint.py. It must also fail on the moved pin and memory of tests/cases.
FOOTPRINT = python3 flow/footprint.py check flow/footprint_1.2.txt
FOOTPRINT_CASE := $(BUILD)/footprint_case
footprint: $(VIEWS)/psw.lef $(BUILD)/final/psw.def
	@mkdir -p $(LOGS) $(FOOTPRINT_CASE)
	$(call run_stage,footprint,$(FOOTPRINT) $(VIEWS)/psw.lef $(BUILD)/final/psw.def)
	@grep -E '^(PASS|FAIL) ' $(LOGS)/footprint.log
	sh tests/cases/footprint_moved.sh $(VIEWS)/psw.lef $(BUILD)/final/psw.def $(FOOTPRINT_CASE)
	@if $(FOOTPRINT) $(FOOTPRINT_CASE)/psw.lef $(FOOTPRINT_CASE)/psw.def > $(LOGS)/footprint_fault.log 2>&1; then \
	  echo "footprint passed the moved pin and memory of tests/cases"; exit 1; \
	elif [ "$$(grep -c '^FAIL ' $(LOGS)/footprint_fault.log)" -ne 2 ] || \
	    ! grep '^FAIL pin ahb_haddr\[0\]: ' $(LOGS)/footprint_fault.log || \
	    ! grep '^FAIL memory u_engine.u_request_ram.u_macro: ' $(LOGS)/footprint_fault.log; then \
	  tail -20 $(LOGS)/footprint_fault.log; echo "footprint did not judge the moved pin and memory of tests/cases"; exit 1; \
	else echo "footprint failed the moved pin and memory, as it must"; fi
	@rm -f $(FOOTPRINT_CASE)/psw.def

# SIGN-OFF
# Once the rebuild has passed, every part runs whatever the others give, and the summary lists
# each. Only a verdict of SIGNOFF PASS passes, since OPEN and PARTIAL leave checks failed or not run.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run, to be committed.
SIGNOFF_FLAGS ?=
signoff:
	@$(MAKE) --no-print-directory final
	@status=0; summary=""; \
	  for part in full_signoff cross measure clock_report check_gating check_gating_case check_spares check_spares_case equiv equiv_fault \
	      scan_flush four_state_reset views abstract_check footprint series_cost paths port_slack clock_slew unit_map power_record power_record_case eco_trial metal_eco_case; do \
	    if $(MAKE) --no-print-directory $$part; then summary="$$summary PASS:$$part"; else summary="$$summary FAIL:$$part"; status=1; fi; \
	  done; \
	  echo "== signoff summary"; for line in $$summary; do echo "$$line" | tr ':' ' '; done; \
	  exit $$status

# The release: the same whole run with the release bars, on the build that make signoff used.
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

full_signoff:
	@echo "== signoff"
	@mkdir -p $(LOGS)
	@start=$$(date +%s); status=0; \
	  signoff run signoff/psw.toml -j $(SIGNOFF_JOBS) -D out=$(BUILD) --out build/signoff/psw $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=$$?; \
	  verdict=$$(tail -n 1 $(LOGS)/signoff.log); \
	  echo "signoff $$(( $$(date +%s) - start )) s, exit $$status, $$verdict" | tee $(LOGS)/signoff.time; \
	  case "$$status $$verdict" in \
	    "0 SIGNOFF PASS"*) ;; \
	    *) tail -n 40 $(LOGS)/signoff.log; exit 1 ;; \
	  esac

clean:
	rm -rf $(BUILD)
