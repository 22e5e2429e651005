# SIMULATION
POPPY ?= poppy
SIM_PNR = $(or $(PNR_EXE),laypnr)
SIM_DIR ?= build/v3
SIM_OPTIONS := -nospecify --seed 1 --threads 4 --build-threads 4

# The RTL instantiates kit cells (clock gates, the clock mux), so every file list has the
# kit's models.
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SIM_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Run $(1), print its elapsed time, and keep its exit status.
timed = start=$$(date +%s%N); $(1); status=$$?; \
	echo "elapsed $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; [ $$status -eq 0 ]

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad xcheck-layout SIM_FORCE

# LAYOUT NETLIST
# The DEF is copied first, since the flow may rewrite it during a run. There is no fallback:
# a missing DEF fails.
SCAN_DEF ?= build/flow/final/gavelo_bin.def
SCAN_WORK := $(SIM_DIR)/scan
SCAN_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SCAN_LEFS := $(SCAN_LEF_DIR)/sg13g2_tech.lef $(SCAN_LEF_DIR)/sg13g2_stdcell.lef \
    $(SCAN_LEF_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SCAN_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Spare cells wait for an ECO with their inputs tied, so their flops stay off the chains.
SCAN_OFF_CHAIN ?= ^spare_

$(SCAN_WORK)/layout.def: SIM_FORCE
	@mkdir -p $(@D)
	@test -f "$(SCAN_DEF)" || { echo "no layout at $(SCAN_DEF)"; exit 1; }
	@cmp -s "$(SCAN_DEF)" $@ || cp "$(SCAN_DEF)" $@
	@echo "layout: $(SCAN_DEF), sha256 $$(sha256sum $@ | cut -c1-16)"

$(SCAN_WORK)/layout.v: $(SCAN_WORK)/layout.def scripts/scan_netlist.tcl
	SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$< SCAN_NETLIST=$@ $(SIM_PNR) -no_init -threads 4 -exit \
	    scripts/scan_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 || (tail -20 $(SCAN_WORK)/netlist.log; rm -f $@; exit 1)

$(SCAN_WORK)/chains.f: $(SCAN_WORK)/layout.v scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $< --models $(KIT_CELL_MODELS) $(SRAM_MODELS) \
	    --allow-outside '$(SCAN_OFF_CHAIN)' --plusargs $@ --report $(SCAN_WORK)/chains.txt \
	    || (rm -f $@; exit 1)

# SCAN SHIFT
# test_mode and scan_en high, 25 MHz, every chain at once. The checks and their figures are
# in the testbench's log.
scan_shift = \
	printf '%s\n' $(KIT_CELL_MODELS) $(SRAM_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2).f; \
	$(call timed,$(POPPY) sim -f $(2).f -f $(SCAN_WORK)/chains.f --top scan_shift_tb $(SIM_OPTIONS) +sram_scan_shift > $(2).log 2>&1)

scan-sim: $(SCAN_WORK)/chains.f
	@$(call scan_shift,$(SCAN_WORK)/layout.v,$(SCAN_WORK)/shift) || true
	@grep -v "edge [0-9]* scan_out" $(SCAN_WORK)/shift.log | tail -12
	@grep -q "^SCAN SHIFT PASS" $(SCAN_WORK)/shift.log && ! grep -q "^ERROR\|^FATAL" $(SCAN_WORK)/shift.log

# Each bad netlist must fail in the simulation itself, with the chains of the good one. The
# crossed chains are also refused by the chain trace; the cut scan enable is not. A scan_out gate
# that takes test_mode through one inverter must be refused by the trace itself.
SCAN_FAULTS := swap enable

scan-sim-bad: $(SCAN_WORK)/chains.f
	@for fault in $(SCAN_FAULTS); do \
	    python3 tests/scan/break_chain.py --netlist $(SCAN_WORK)/layout.v --chains $(SCAN_WORK)/chains.txt \
	        --fault $$fault --out $(SCAN_WORK)/bad_$$fault.v || exit 1; \
	    python3 scripts/scan_chains.py --netlist $(SCAN_WORK)/bad_$$fault.v --models $(KIT_CELL_MODELS) $(SRAM_MODELS) \
	        --allow-outside '$(SCAN_OFF_CHAIN)' | tail -1 | sed 's/^/trace of the bad netlist: /'; \
	    if ( $(call scan_shift,$(SCAN_WORK)/bad_$$fault.v,$(SCAN_WORK)/bad_$$fault) ); then \
	        tail -12 $(SCAN_WORK)/bad_$$fault.log; echo "scan shift passed a bad netlist ($$fault)"; exit 1; \
	    fi; \
	    grep -q "^SCAN SHIFT FAIL: [0-9]* of [0-9]* chains" $(SCAN_WORK)/bad_$$fault.log \
	        || { tail -20 $(SCAN_WORK)/bad_$$fault.log; echo "scan shift did not run on the bad netlist ($$fault)"; exit 1; }; \
	    grep "length\|^SCAN SHIFT FAIL: [0-9]" $(SCAN_WORK)/bad_$$fault.log; \
	    echo "scan shift failed the bad netlist ($$fault), as it must"; \
	done
	@python3 tests/scan/break_chain.py --netlist $(SCAN_WORK)/layout.v --chains $(SCAN_WORK)/chains.txt \
	    --fault gate --out $(SCAN_WORK)/bad_gate.v
	@if python3 scripts/scan_chains.py --netlist $(SCAN_WORK)/bad_gate.v --models $(KIT_CELL_MODELS) $(SRAM_MODELS) \
	    --allow-outside '$(SCAN_OFF_CHAIN)' > $(SCAN_WORK)/bad_gate.log 2>&1; then \
	    tail -3 $(SCAN_WORK)/bad_gate.log; echo "chain trace passed a scan_out gate on inverted test_mode"; exit 1; fi
	@grep "^SCAN CHAINS FAIL: chain 4: .*scan_out_gate_4" $(SCAN_WORK)/bad_gate.log \
	    && echo "chain trace failed the scan_out gate on inverted test_mode, as it must"

# RESET X CHECK
# Both resets at their minimum length, both clocks running, inputs held. The synthesized
# netlist is copied first, like the DEF.
XCHECK_NETLIST ?= build/synth/gavelo_bin.synth.v
XCHECK_WORK := $(SIM_DIR)/xcheck

reset_xcheck = \
	printf '%s\n' $(KIT_CELL_MODELS) $(1) $(SRAM_MODELS) tests/xcheck/reset_xcheck_tb.sv > $(2).f; \
	$(call timed,$(POPPY) sim -f $(2).f --top reset_xcheck_tb $(SIM_OPTIONS) > $(2).log 2>&1)

xcheck_result = \
	grep -v "samples, known" $(1).log | grep -v "^ *Time:"; \
	grep -q "^XCHECK PASS" $(1).log && ! grep -q "^ERROR\|^FATAL" $(1).log

xcheck:
	@mkdir -p $(XCHECK_WORK)
	@$(call reset_xcheck,$(SIM_RTL_FILES),$(XCHECK_WORK)/rtl) || true
	@echo "rtl: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with local changes')"
	@$(call xcheck_result,$(XCHECK_WORK)/rtl)
	@test -f "$(XCHECK_NETLIST)" || { echo "no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@cp "$(XCHECK_NETLIST)" $(XCHECK_WORK)/netlist.v
	@$(call reset_xcheck,$(XCHECK_WORK)/netlist.v,$(XCHECK_WORK)/netlist) || true
	@echo "netlist: $(XCHECK_NETLIST), sha256 $$(sha256sum $(XCHECK_WORK)/netlist.v | cut -c1-16)"
	@$(call xcheck_result,$(XCHECK_WORK)/netlist)

# The stitched layout, whose chain ends drive scan_out also in functional use.
xcheck-layout: $(SCAN_WORK)/layout.v
	@mkdir -p $(XCHECK_WORK)
	@$(call reset_xcheck,$(SCAN_WORK)/layout.v,$(XCHECK_WORK)/layout) || true
	@$(call xcheck_result,$(XCHECK_WORK)/layout)

# The patch takes the reset off one output flop, in a copy of the RTL.
XCHECK_BAD_PATCH := tests/cases/xcheck_bad/mbist_done_no_reset.patch

xcheck-bad:
	rm -rf $(XCHECK_WORK)/bad && mkdir -p $(XCHECK_WORK)/bad
	cp -r rtl $(XCHECK_WORK)/bad/
	patch -p1 -d $(XCHECK_WORK)/bad < $(XCHECK_BAD_PATCH)
	@if ( $(call reset_xcheck,$(addprefix $(XCHECK_WORK)/bad/,$(SIM_RTL_FILES)),$(XCHECK_WORK)/bad/run) ); then \
	    cat $(XCHECK_WORK)/bad/run.log; echo "X check passed the bad RTL"; exit 1; \
	fi
	@grep -q "XCHECK FAIL: mbist_done" $(XCHECK_WORK)/bad/run.log \
	    || { tail -20 $(XCHECK_WORK)/bad/run.log; echo "X check did not run on the bad RTL"; exit 1; }
	@grep -v "samples, known" $(XCHECK_WORK)/bad/run.log | grep -v "^ *Time:"
	@echo "X check failed the bad RTL, as it must"

# OWN CASE FOR A MUTANT OF THE LOCKED BENCH'S DRAW
# The locked bench's markers run, unchanged, on a case of the project's own: the markers case
# with colour 1's top-right weight at 9 (tests/cases/parked_weight, scripts/make_parked_weight_case.py).
# The bench reads that folder through its GB_CASES_DIR define. It must pass on the RTL, and fail
# on a copy of the RTL with mutant 18's fault (tests/cases/parked_weight/mutant_18.patch), which
# the locked markers case must pass. PARKED_BENCH is the grade's bench without its case folder.
PARKED_WORK := $(SIM_DIR)/parked_weight
PARKED_CASES := tests/cases/parked_weight
PARKED_PATCH := $(PARKED_CASES)/mutant_18.patch
PARKED_BENCH ?=
PARKED_LOCKED_CASES ?=

# $(1) RTL files, $(2) case root, $(3) run name
parked_run = \
	printf '`define GB_CASES_DIR "%s/"\n' $(2) > $(PARKED_WORK)/$(3)_cases.sv; \
	printf '%s\n' $(KIT_CELL_MODELS) $(PARKED_WORK)/$(3)_cases.sv $(PARKED_BENCH) $(1) > $(PARKED_WORK)/$(3).f; \
	$(call timed,$(POPPY) sim -f $(PARKED_WORK)/$(3).f --top gavelo_bin_tb -D GB_MACRO_PINS --timescale 1ns/1ps \
	    $(SIM_OPTIONS) +test=markers > $(PARKED_WORK)/$(3).log 2>&1)

parked_result = grep "^beats checked\|^BENCH\|^ERROR" $(PARKED_WORK)/$(1).log | head -6

.PHONY: parked-weight-sim

parked-weight-sim:
	@test -n "$(PARKED_BENCH)" -a -n "$(PARKED_LOCKED_CASES)" || { echo "PARKED_BENCH and PARKED_LOCKED_CASES must be given"; exit 1; }
	rm -rf $(PARKED_WORK) && mkdir -p $(PARKED_WORK)/mutant
	cp --parents $(SIM_RTL_FILES) $(PARKED_WORK)/mutant/
	patch -p1 --batch --forward --fuzz=0 -d $(PARKED_WORK)/mutant/$(dir $(filter %/gb_ingress.sv,$(SIM_RTL_FILES)))/.. \
	    < $(PARKED_PATCH)
	@$(call parked_run,$(SIM_RTL_FILES),$(PARKED_CASES),rtl_own) || true
	@echo "RTL, own case:"; $(call parked_result,rtl_own)
	@grep -q "^BENCH PASS" $(PARKED_WORK)/rtl_own.log && ! grep -q "^ERROR\|^FATAL" $(PARKED_WORK)/rtl_own.log \
	    || { tail -20 $(PARKED_WORK)/rtl_own.log; echo "the RTL fails the own case"; exit 1; }
	@$(call parked_run,$(addprefix $(PARKED_WORK)/mutant/,$(SIM_RTL_FILES)),$(PARKED_LOCKED_CASES),mutant_locked) || true
	@echo "mutant 18, locked case:"; $(call parked_result,mutant_locked)
	@grep -q "^BENCH PASS" $(PARKED_WORK)/mutant_locked.log && ! grep -q "^ERROR\|^FATAL" $(PARKED_WORK)/mutant_locked.log \
	    || { tail -20 $(PARKED_WORK)/mutant_locked.log; echo "the locked case no longer passes mutant 18"; exit 1; }
	@$(call parked_run,$(addprefix $(PARKED_WORK)/mutant/,$(SIM_RTL_FILES)),$(PARKED_CASES),mutant_own) || true
	@echo "mutant 18, own case:"; $(call parked_result,mutant_own)
	@grep -q "^BENCH FAIL" $(PARKED_WORK)/mutant_own.log && grep -q "^ERROR at" $(PARKED_WORK)/mutant_own.log \
	    || { tail -20 $(PARKED_WORK)/mutant_own.log; echo "the own case did not fail mutant 18 by the bench's own verdict"; exit 1; }
	@echo "the own case fails mutant 18, which the locked case passes"

# BIST EXIT BEFORE DONE
# The bist_late_exit test of release 2.2's bench, with a stuck bit in every macro model, on
# release 2.2's RTL, where it must pass, and on release 2.1's RTL, whose results outlive an exit
# in the last cycles before mbist_done: there the bench's own verdict must fail it on those exits.
LATE_EXIT_WORK := $(SIM_DIR)/late_exit
LATE_EXIT_BENCH ?=
LATE_EXIT_CASES ?=
LATE_EXIT_GOOD_RTL ?=
LATE_EXIT_BAD_RTL ?=

# $(1) RTL files, $(2) run name
late_exit_run = \
	printf '`define GB_CASES_DIR "%s/"\n' $(LATE_EXIT_CASES) > $(LATE_EXIT_WORK)/cases.sv; \
	printf '%s\n' $(KIT_CELL_MODELS) $(LATE_EXIT_WORK)/cases.sv $(LATE_EXIT_BENCH) $(1) > $(LATE_EXIT_WORK)/$(2).f; \
	$(call timed,$(POPPY) sim -f $(LATE_EXIT_WORK)/$(2).f --top gavelo_bin_tb -D GB_MACRO_PINS --timescale 1ns/1ps \
	    $(SIM_OPTIONS) +test=bist_late_exit +sram_fault=all +period_ns=6.25 > $(LATE_EXIT_WORK)/$(2).log 2>&1)

.PHONY: late-exit-sim

late-exit-sim:
	@test -n "$(LATE_EXIT_BENCH)" -a -n "$(LATE_EXIT_CASES)" -a -n "$(LATE_EXIT_GOOD_RTL)" -a -n "$(LATE_EXIT_BAD_RTL)" \
	    || { echo "LATE_EXIT_BENCH, LATE_EXIT_CASES, LATE_EXIT_GOOD_RTL and LATE_EXIT_BAD_RTL must be given"; exit 1; }
	rm -rf $(LATE_EXIT_WORK) && mkdir -p $(LATE_EXIT_WORK)
	@$(call late_exit_run,$(LATE_EXIT_GOOD_RTL),mended) || true
	@echo "mended RTL:"; grep "^bist_late_exit\|^BENCH\|^ERROR" $(LATE_EXIT_WORK)/mended.log | head -20
	@grep -q "^BENCH PASS" $(LATE_EXIT_WORK)/mended.log && ! grep -q "^ERROR\|^FATAL" $(LATE_EXIT_WORK)/mended.log \
	    || { tail -20 $(LATE_EXIT_WORK)/mended.log; echo "the test fails the mended RTL"; exit 1; }
	@$(call late_exit_run,$(LATE_EXIT_BAD_RTL),unmended) || true
	@echo "unmended RTL:"; grep "^bist_late_exit\|^BENCH\|^ERROR" $(LATE_EXIT_WORK)/unmended.log | head -20
	@grep -q "^BENCH FAIL" $(LATE_EXIT_WORK)/unmended.log && grep -q "^ERROR at .*: exit 5 cycles before mbist_done: " \
	    $(LATE_EXIT_WORK)/unmended.log || { tail -20 $(LATE_EXIT_WORK)/unmended.log; \
	    echo "the test did not fail the unmended RTL at the exit 5 cycles before mbist_done"; exit 1; }
	@echo "the test fails the unmended RTL and passes the mended one"

# CLOCK GATES CLOSE
# Every run of the bench that a design description lists, in the simulator with four states,
# with tests/gating/gate_monitor.sv bound into each gb_clock_gate; scripts/check_gate_closing.py
# then wants each gate closed at some edge and open at some other. GATE_DESIGN is the design
# description, GATE_COUNT its number of gates, GATE_RTL_ROOT a folder with a copy of its RTL.
GATE_DESIGN ?= design.json
GATE_COUNT ?= 12
GATE_RTL_ROOT ?=
GATE_WORK ?= $(SIM_DIR)/gate_closing

gate_closing = \
	python3 scripts/bench_runs.py --design $(GATE_DESIGN) --files $(GATE_WORK)/design.f --runs $(GATE_WORK)/runs.txt \
	    --defines $(GATE_WORK)/defines.txt $(if $(GATE_RTL_ROOT),--rtl-root $(GATE_RTL_ROOT)) && \
	printf '%s\n' $(KIT_CELL_MODELS) > $(GATE_WORK)/kit.f && \
	defines=$$(sed 's/^/-D /' $(GATE_WORK)/defines.txt | tr '\n' ' ') && \
	while IFS='|' read -r name plusargs; do \
	    $(POPPY) sim -f $(GATE_WORK)/kit.f -f $(GATE_WORK)/design.f tests/gating/gate_monitor.sv --top gavelo_bin_tb \
	        $$defines --timescale 1ns/1ps $(SIM_OPTIONS) $$plusargs < /dev/null > $(GATE_WORK)/$$name.log 2>&1; \
	    echo "$$name: exit $$?, $$(grep -c '^GATE' $(GATE_WORK)/$$name.log) gates, $$(grep '^BENCH' $(GATE_WORK)/$$name.log)"; \
	done < $(GATE_WORK)/runs.txt && \
	python3 scripts/check_gate_closing.py --runs $(GATE_WORK)/runs.txt --logs $(GATE_WORK) --gates $(GATE_COUNT) \
	    --report $(GATE_WORK)/gate_closing.txt

.PHONY: gate-closing gate-closing-bad

gate-closing:
	rm -rf $(GATE_WORK) && mkdir -p $(GATE_WORK)
	@$(gate_closing)

# Mutant 99 of release 1.0's control draw, the full-resolution gate held open, in a copy of the
# RTL: the check must fail on that gate alone.
GATE_BAD_PATCH := tests/cases/gate_closing_bad/full_gate_on.patch

gate-closing-bad:
	rm -rf $(SIM_DIR)/gate_closing_bad && mkdir -p $(SIM_DIR)/gate_closing_bad/src
	cp -r rtl $(SIM_DIR)/gate_closing_bad/src/
	patch -p1 --batch --forward --fuzz=0 -d $(SIM_DIR)/gate_closing_bad/src < $(GATE_BAD_PATCH)
	@if ( $(MAKE) --no-print-directory gate-closing GATE_WORK=$(SIM_DIR)/gate_closing_bad/run \
	    GATE_RTL_ROOT=$(SIM_DIR)/gate_closing_bad/src > $(SIM_DIR)/gate_closing_bad/check.log 2>&1 ); then \
	    tail -5 $(SIM_DIR)/gate_closing_bad/check.log; echo "the gate check passed the bad RTL"; exit 1; fi
	@grep "GATE CLOSING FAIL" $(SIM_DIR)/gate_closing_bad/check.log
	@test "$$(grep -c 'GATE CLOSING FAIL' $(SIM_DIR)/gate_closing_bad/check.log)" -eq 1 \
	    && grep -q "GATE CLOSING FAIL: u_packer.u_full_gate never closes" $(SIM_DIR)/gate_closing_bad/check.log \
	    || { tail -20 $(SIM_DIR)/gate_closing_bad/check.log; echo "the gate check did not fail on the held gate alone"; exit 1; }
	@echo "the gate check failed the held full-resolution gate, as it must"

SIM_FORCE:
