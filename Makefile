SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

.DEFAULT_GOAL := all

TOP := churubusco
CONFIG := signoff/churubusco.toml
LIMITS := signoff/churubusco.limits.toml
SIGNOFF_JOBS := -j $(THREADS)

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_list,["files"])
BENCH_INPUTS := $(shell find tb tests -type f 2>/dev/null | sort)
SDC_FILES := constraints/func.sdc constraints/shift.sdc

# One layout serves both grades, and synthesis and the layout flow close against the faster one's
# constraints; sign-off judges the result under each grade's own.
FLOW_SDC := constraints/func_150.sdc
FLOW_SHIFT_SDC := constraints/shift_150.sdc

# the grade that a check, the views or the bench runs take (GRADE=150)
# The 137.5 MHz grade has the base names, any other grade G appends _G to each of them.
GRADES := 137.5 150
GRADE ?= 137.5
grade_suffix = $(if $(filter 137.5,$(1)),,_$(1))
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
GRADE_DESIGN := design$(GRADE_SUFFIX).json
GRADE_SDC := constraints/func$(GRADE_SUFFIX).sdc
GRADE_SHIFT_SDC := constraints/shift$(GRADE_SUFFIX).sdc
GRADE_CONFIG := signoff/$(TOP)$(GRADE_SUFFIX).toml
GRADE_SIGNOFF := build/signoff/$(TOP)$(GRADE_SUFFIX)
GRADE_FILES := $(GRADE_DESIGN) $(GRADE_SDC) $(GRADE_SHIFT_SDC) $(GRADE_CONFIG)

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
NETLIST_STAMP := $(SYNTH_DIR)/netlist.sha256

LAYOUT_DIR ?= build/layout
PLACED_DEF := $(LAYOUT_DIR)/3_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/3_place.v
ROUTED_DEF := $(LAYOUT_DIR)/6_final.def

# the layout flow's own targets (floorplan, place-global, place and later stages)
-include flow/flow.mk

.PHONY: all synth equiv bench bench-150 early early-150 documents floorplan-check floorplan-check-fault scan-shift-placed ci ci-steps grade-files grade-fault signoff checks xcheck scan-shift gated-share power-ratio power-stage current-density power-report mutant-proofs model test wake-compare random-starts netlist-benches clean FORCE
all: synth

# a stamp is rewritten only when the hash of its inputs changes, so stages follow content, not dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SDC) FORCE
	$(call stamp,$(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_SDC=$(FLOW_SDC) $(SYNTH_RUN) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

# the layout follows the netlist's content, so a synthesis run that writes the same netlist moves nothing
$(NETLIST_STAMP): $(NETLIST)
	$(call stamp,)

# the last netlist and layout of the CI flow, or the synthesized netlist before the flow exists
ifneq ($(wildcard flow/flow.mk),)
EQUIV_NETLIST := $(PLACED_NETLIST)
EARLY_INPUT := $(PLACED_DEF)
else
EQUIV_NETLIST := $(NETLIST)
EARLY_INPUT := $(NETLIST)
endif

# equivalence
EQUIV_DIR := $(SYNTH_DIR)/equiv

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_RUN) FORCE
	$(call stamp,$(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(RTL_FILES) > $(EQUIV_DIR)/equiv.log 2>&1 || { tail -5 $(EQUIV_DIR)/equiv.log; exit 1; }
	tail -1 $(EQUIV_DIR)/equiv.log | tee $@

equiv: $(EQUIV_DIR)/passed

# sign-off on the sources: lock, design, bench, coverage and mutants
# The mutants repeat the bench many times, so this step takes more jobs than the others.
BENCH_OUT := build/signoff/bench
BENCH_JOBS := -j 8

$(BENCH_OUT).sha256: $(CONFIG) $(LIMITS) design.json $(RTL_FILES) $(BENCH_INPUTS) FORCE
	$(call stamp,$(shell signoff --version))

$(BENCH_OUT).passed: $(BENCH_OUT).sha256
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BENCH_OUT) $(BENCH_JOBS)
	touch $@

bench: $(BENCH_OUT).passed

# early sign-off of the constraints and taps
EARLY_OUT := build/signoff/early

$(EARLY_OUT).sha256: $(EARLY_INPUT) $(CONFIG) $(LIMITS) design.json $(SDC_FILES) FORCE
	$(call stamp,$(shell signoff --version))

$(EARLY_OUT).passed: $(EARLY_OUT).sha256
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(EARLY_OUT) $(SIGNOFF_JOBS)
	touch $@

early: $(EARLY_OUT).passed

# the 150 MHz grade's configuration on the sources (lock, design and bench) and on the placed layout
CONFIG_150 := signoff/$(TOP)_150.toml
LIMITS_150 := signoff/$(TOP)_150.limits.toml
SDC_FILES_150 := constraints/func_150.sdc constraints/shift_150.sdc
BENCH_150_OUT := build/signoff/bench_150
EARLY_150_OUT := build/signoff/early_150

$(BENCH_150_OUT).sha256: $(CONFIG_150) $(LIMITS_150) design_150.json $(RTL_FILES) $(BENCH_INPUTS) FORCE
	$(call stamp,$(shell signoff --version))

$(BENCH_150_OUT).passed: $(BENCH_150_OUT).sha256
	signoff run $(CONFIG_150) --only lock,design,bench --out $(BENCH_150_OUT) $(BENCH_JOBS)
	touch $@

bench-150: $(BENCH_150_OUT).passed

$(EARLY_150_OUT).sha256: $(EARLY_INPUT) $(CONFIG_150) $(LIMITS_150) design_150.json $(SDC_FILES_150) FORCE
	$(call stamp,$(shell signoff --version))

$(EARLY_150_OUT).passed: $(EARLY_150_OUT).sha256
	signoff run $(CONFIG_150) --early $(EARLY_INPUT) --out $(EARLY_150_OUT) $(SIGNOFF_JOBS)
	touch $@

early-150: $(EARLY_150_OUT).passed

# floorplan and scan targets on the placed layout
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# the same check on a copy of the placed layout without one spare island, which it must fail and name,
FAULT_REGION := channel_y
FAULT_ISLAND := 3
FAULT_DEF := build/checks/3_place_without_$(FAULT_REGION)_$(FAULT_ISLAND).def
# and on a copy with one capture register moved 60 um into the core, away from its pad
CAPTURE_FAULT_CELL := u_core.u_capture_ref.sample\[3\]$$_DFF_PN0_
CAPTURE_FAULT_DEF := build/checks/3_place_capture_moved.def

floorplan-check-fault: $(PLACED_DEF)
	@mkdir -p $(dir $(FAULT_DEF))
	python3 scripts/remove_island.py $(PLACED_DEF) $(FAULT_DEF) $(FAULT_REGION) $(FAULT_ISLAND)
	@if python3 scripts/check_floorplan.py $(FAULT_DEF) > $(FAULT_DEF:.def=.log); then \
		echo "floorplan-check-fault: the check passed without island $(FAULT_REGION) $(FAULT_ISLAND)"; exit 1; fi
	@grep 'FAIL: spares' $(FAULT_DEF:.def=.log) || { echo "floorplan-check-fault: no spare check failed"; exit 1; }
	@grep -q 'FAIL: spares: $(FAULT_REGION) has' $(FAULT_DEF:.def=.log) \
		|| { echo "floorplan-check-fault: the failure does not name region $(FAULT_REGION)"; exit 1; }
	python3 scripts/move_cell.py $(PLACED_DEF) $(CAPTURE_FAULT_DEF) '$(CAPTURE_FAULT_CELL)' 0 60
	@if python3 scripts/check_floorplan.py $(CAPTURE_FAULT_DEF) > $(CAPTURE_FAULT_DEF:.def=.log); then \
		echo "floorplan-check-fault: the check passed with a capture register 60 um from its place"; exit 1; fi
	@grep -F 'FAIL: captures: $(CAPTURE_FAULT_CELL)' $(CAPTURE_FAULT_DEF:.def=.log) \
		|| { echo "floorplan-check-fault: the failure does not name the moved capture register"; exit 1; }

# a grade's own files, which every check of the grade needs
grade-files:
	@missing=""; for file in $(GRADE_FILES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "grade $(GRADE): missing$$missing"; exit 1; fi

# the grade's checks asked for a grade without files, which each must refuse and name, and the power
# check given one grade's design file with the other grade's constraints
FAULT_GRADE := 160
FAULT_GRADE_TARGETS := power-ratio power-stage power-report current-density netlist-benches views test random-starts
FAULT_GRADE_DIR := build/checks/grade_$(FAULT_GRADE)

grade-fault:
	@mkdir -p $(FAULT_GRADE_DIR)
	@for target in $(FAULT_GRADE_TARGETS); do \
		log=$(FAULT_GRADE_DIR)/$$target.log; \
		if $(MAKE) --no-print-directory $$target GRADE=$(FAULT_GRADE) STAGE=4_cts LAYOUT_RUN=fault > $$log 2>&1; then \
			echo "grade-fault: make $$target GRADE=$(FAULT_GRADE) passed"; exit 1; fi; \
		grep -q '^grade $(FAULT_GRADE): missing design_$(FAULT_GRADE).json' $$log \
			|| { echo "grade-fault: make $$target GRADE=$(FAULT_GRADE) did not name design_$(FAULT_GRADE).json ($$log)"; exit 1; }; \
		echo "make $$target GRADE=$(FAULT_GRADE): $$(grep -m1 '^grade $(FAULT_GRADE): missing' $$log)"; \
	done
	@if python3 scripts/power_ratio.py $(FINAL_NETLIST) --design design.json --sdc constraints/func_150.sdc \
		--def $(ROUTED_DEF) --no-signoff --out $(FAULT_GRADE_DIR)/power > $(FAULT_GRADE_DIR)/mixed.log 2>&1; then \
		echo "grade-fault: the power check passed with design.json and constraints/func_150.sdc"; exit 1; fi
	@grep 'not one grade' $(FAULT_GRADE_DIR)/mixed.log \
		|| { echo "grade-fault: the power check failed for another reason ($(FAULT_GRADE_DIR)/mixed.log)"; exit 1; }

# documents name files relative to the checkout
documents:
	python3 scripts/check_documents.py

# scan shift through the chains that placement stitched
scan-shift-placed: $(PLACED_NETLIST)
	python3 scripts/scan_shift.py $(PLACED_NETLIST)

# continuous integration, one step at a time
CI_STEPS := documents synth bench bench-150 place equiv early early-150 floorplan-check floorplan-check-fault grade-fault \
	scan-shift-placed xcheck

ci-steps:
	@echo $(CI_STEPS)

# each step is its own make, so a step sees what the one before it built
ci:
	for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step; done

# the routed layout, from the flow's back end where it is there
ifeq ($(filter flow/backend.mk,$(MAKEFILE_LIST)),)
-include flow/backend.mk
endif
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
FINAL_GDS ?= $(LAYOUT_DIR)/6_final.gds

# hand-off views and the pinout
-include flow/views.mk

# full sign-off of every grade on the one layout, and the project's own checks and views of each
# SIGNOFF_ARGS=--record renews runs/signoff.csv, and SIGNOFF_ARGS=--release judges the release bars.
SIGNOFF_ARGS ?=
signoff:
	@if [ ! -f flow/backend.mk ]; then echo "signoff: the layout flow has no routing yet, so there is nothing to sign off"; exit 1; fi
	$(MAKE) --no-print-directory $(ROUTED_DEF) $(FINAL_GDS)
	status=0; $(MAKE) --no-print-directory -k $(SIGNOFF_GRADES) $(addprefix signoff-run-,$(GRADES)) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory views GRADE=$$grade || status=1; done; exit $$status

# The grades' runs go side by side, each with its share of SIGNOFF_JOBS. With --record each run reads
# runs/signoff.csv when it writes its own rows at the end, and keeps the other configuration's rows.
signoff_threads = $(patsubst -j%,%,$(lastword $(SIGNOFF_JOBS)))
signoff_share = $(shell echo $$(( ($(signoff_threads) + $(words $(GRADES)) - 1) / $(words $(GRADES)) )))
SIGNOFF_GRADES = -j $(words $(GRADES)) --output-sync=target SIGNOFF_RUN_JOBS="-j $(signoff_share)"

# one grade's whole sign-off into its default folder (make signoff-run-150)
SIGNOFF_RUN_JOBS ?= $(SIGNOFF_JOBS)
signoff-run-%:
	signoff run signoff/$(TOP)$(call grade_suffix,$*).toml $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

COMMON_CHECKS := xcheck scan-shift gated-share
GRADE_CHECKS := power-ratio current-density netlist-benches
export SIM_RUN SIM_RUN_ONE SIM_RANDOM_START

# the checks that no grade changes once, the others once per grade (GRADES=150 for one)
checks:
	@failed=0; for check in $(COMMON_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then echo "passed $$check"; else echo "failed $$check"; failed=$$((failed + 1)); fi; \
	done; \
	for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
		if $(MAKE) --no-print-directory $$check GRADE=$$grade; then echo "passed $$check (grade $$grade)"; \
		else echo "failed $$check (grade $$grade)"; failed=$$((failed + 1)); fi; \
	done; done; [ $$failed -eq 0 ]

xcheck:
	scripts/xcheck.sh

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NETLIST)

gated-share:
	python3 scripts/gated_share.py $(FINAL_NETLIST)

# the grade's design file and constraints, and its sign-off run's extraction, report and currents
GRADE_ARGS = --design $(GRADE_DESIGN) --sdc $(GRADE_SDC) --grade $(GRADE)

power-ratio: grade-files
	python3 scripts/power_ratio.py $(FINAL_NETLIST) $(GRADE_ARGS) --def $(ROUTED_DEF) --parasitics $(GRADE_SIGNOFF)/parasitics \
		--signoff $(GRADE_SIGNOFF)/report.json --jobs $(THREADS) --out build/checks/power$(GRADE_SUFFIX)

current-density: grade-files
	python3 scripts/current_density.py --run $(GRADE_SIGNOFF) --def $(ROUTED_DEF) --design $(GRADE_DESIGN) --grade $(GRADE)

# every extra bench of the grade's sign-off configuration on the synthesized and the final netlist
netlist-benches: grade-files
	python3 scripts/netlist_benches.py --synth $(NETLIST) --final $(FINAL_NETLIST) --design $(GRADE_DESIGN) \
		--config $(GRADE_CONFIG) --grade $(GRADE) --out build/netlist_benches$(GRADE_SUFFIX)

# power ratios of an unfinished stage, with wires estimated from its placement (STAGE=4_cts, 5_1_grt)
power-stage: grade-files
	@if [ -z "$(STAGE)" ]; then echo "power-stage: give the layout stage as STAGE"; exit 1; fi
	LAYOUT_DIR=$(LAYOUT_DIR) SDC_FILE=$(GRADE_SDC) STAGE=$(STAGE) $(PNR_RUN) flow/stage_netlist.tcl > $(LAYOUT_DIR)/$(STAGE)_netlist.log 2>&1
	python3 scripts/power_ratio.py $(LAYOUT_DIR)/$(STAGE).v $(GRADE_ARGS) --def $(LAYOUT_DIR)/$(STAGE).def --no-signoff \
		--jobs $(THREADS) --out $(LAYOUT_DIR)/power_$(STAGE)$(GRADE_SUFFIX)

# power report of the final layout, named after its run (LAYOUT_RUN=name)
power-report: grade-files
	@if [ -z "$(LAYOUT_RUN)" ]; then echo "power-report: give the layout's run name as LAYOUT_RUN"; exit 1; fi
	python3 scripts/power_report.py $(LAYOUT_DIR) $(GRADE_SIGNOFF) $(LAYOUT_RUN) $(GRADE_ARGS) \
		--doc doc/power$(GRADE_SUFFIX).rst --out build/power_report$(GRADE_SUFFIX)

# equivalence proofs of the surviving mutants against the RTL, each mutated copy synthesized
# against the layout flow's constraints as the netlist is
mutant-proofs:
	SYNTH_SDC=$(FLOW_SDC) scripts/mutant_proofs.sh build/mutant_proofs

model:
	python3 model/test_model.py

# every bench run in the simulator, from four-state start, at the grade's clk period
# The grade's files are read only where they are there, so that grade-files names what is missing.
SIM_DIR := build/synth/sim$(GRADE_SUFFIX)
grade_design = $(if $(wildcard $(GRADE_DESIGN)),$(shell python3 -c 'import json; design = json.load(open("$(GRADE_DESIGN)")); print($(1))'))
GRADE_RTL_FILES := $(call grade_design," ".join(design["files"]))
BENCH_TOP := $(call grade_design,design["bench"]["top"])
BENCH_FILES := $(call grade_design," ".join(design["bench"]["files"]))
BENCH_RUNS := $(if $(wildcard $(GRADE_DESIGN)),$(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"]))'))
CLK_PERIOD := $(call grade_design,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0])

# the activity gating bench, registered as an extra bench in the sign-off configuration
# Its RTL runs define GATING_PROBE, which also reads the channels' gate enables through the hierarchy.
GATING_TOP := gating_tb
gating_list = $(if $(wildcard $(GRADE_CONFIG)),$(shell python3 -c 'import tomllib; bench = [b for b in tomllib.load(open("$(GRADE_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(GATING_TOP)"][0]; print(" ".join(a.replace(" ", ",") for a in bench["$(1)"]))'))
GATING_FILES := $(call gating_list,files)
GATING_RUNS := $(call gating_list,plusargs)

# the reset bench, another extra bench of the same top; its runs with the RTL probe and random
# starts are in make random-starts
extra_bench_list = $(if $(wildcard $(GRADE_CONFIG)),$(shell python3 -c 'import tomllib; bench = [b for b in tomllib.load(open("$(GRADE_CONFIG)", "rb"))["extra_bench"] if b["top"] == "$(1)"][0]; print(" ".join(a.replace(" ", ",") for a in bench["$(2)"]))'))
RESET_TOP := reset_tb
RESET_FILES := $(call extra_bench_list,$(RESET_TOP),files)
RESET_RUNS := $(call extra_bench_list,$(RESET_TOP),plusargs)

# the flush and arming tests again with the core at M = 2 and 3
# The bench sets the core's M by a defparam under CORE_BASES, which the simulator takes and Verilator
# refuses (a defparam path through two instances), so these runs stay out of the sign-off bench.
CORE_BASES := 2 3
CORE_BASES_RUNS := +test=fit_zero +test=arm_marker

# The wake comparison with release 1.0's channel keeps its own bench's clk period in every grade.
test: grade-files model
	@mkdir -p $(SIM_DIR)
	@echo "clk period $(CLK_PERIOD) ns (grade $(GRADE))"
	@failed=0; for run in $(BENCH_RUNS); do \
		log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
		if $(SIM_RUN) $(GRADE_RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $${run//,/ } +period_ns=$(CLK_PERIOD) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "passed $$run"; \
		else echo "failed $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	for bases in $(CORE_BASES); do for run in $(CORE_BASES_RUNS); do \
		log=$(SIM_DIR)/m$${bases}_$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
		if $(SIM_RUN) -DCORE_BASES=$$bases $(GRADE_RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$run +period_ns=$(CLK_PERIOD) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "passed $$run at M = $$bases"; \
		else echo "failed $$run at M = $$bases ($$log)"; failed=$$((failed + 1)); fi; \
	done; done; \
	log=$(SIM_DIR)/channel.log; \
	if $(SIM_RUN) $(GRADE_RTL_FILES) tb/channel_tb.sv --top channel_tb +period_ns=$(CLK_PERIOD) > $$log 2>&1 && grep -q 'phasor_latency_cycles' $$log; then \
		echo "passed channel bench: $$(grep -m1 'phasor_latency_cycles' $$log)"; \
	else echo "failed channel bench ($$log)"; failed=$$((failed + 1)); fi; \
	for run in $(GATING_RUNS); do \
		log=$(SIM_DIR)/gating_$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
		if $(SIM_RUN) -DGATING_PROBE $(GRADE_RTL_FILES) $(GATING_FILES) --top $(GATING_TOP) $${run//,/ } +period_ns=$(CLK_PERIOD) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "passed gating $$run"; \
		else echo "failed gating $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	for run in $(RESET_RUNS); do \
		log=$(SIM_DIR)/reset_$$(echo $$run | tr -c 'a-zA-Z0-9_\n' '_').log; \
		if $(SIM_RUN) $(GRADE_RTL_FILES) $(RESET_FILES) --top $(RESET_TOP) $${run//,/ } +period_ns=$(CLK_PERIOD) > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "passed reset $$run"; \
		else echo "failed reset $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	if WAKE_OUT=$(SIM_DIR)/wake_compare scripts/wake_compare.sh > $(SIM_DIR)/wake_compare.log 2>&1; then \
		echo "passed wake comparison: $$(tail -1 $(SIM_DIR)/wake_compare.log)"; \
	else echo "failed wake comparison ($(SIM_DIR)/wake_compare.log)"; failed=$$((failed + 1)); fi; \
	if python3 scripts/random_starts.py $(RANDOM_START_ARGS) > $(SIM_DIR)/random_starts.log 2>&1; then \
		echo "passed random starts: $$(tail -1 $(SIM_DIR)/random_starts.log)"; \
	else echo "failed random starts ($(SIM_DIR)/random_starts.log)"; failed=$$((failed + 1)); fi; \
	[ $$failed -eq 0 ]

# the released and gating benches from random start states, with the listed misses of tb/pending
RANDOM_START_ARGS = --design $(GRADE_DESIGN) --config $(GRADE_CONFIG) --grade $(GRADE) --out build/checks/random_starts$(GRADE_SUFFIX)

random-starts: grade-files
	python3 scripts/random_starts.py $(RANDOM_START_ARGS)

# the channel against release 1.0's channel around quiet gaps, with synchronizers as built and late
wake-compare:
	scripts/wake_compare.sh

clean:
	rm -rf $(SYNTH_DIR) build/signoff $(LAYOUT_DIR)

FORCE:
