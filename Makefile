SHELL := /bin/bash
.DEFAULT_GOAL := ci

ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4

include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk

# UNIT TESTS
# Each unit test is a self-checking Verilator bench that ends with PASS or a
# non-zero exit.
UNIT_TESTS = cfe_dec8b10b cfe_comma_align cfe_classify cfe_rate_adapt cfe_elastic_buf cfe_quad

unit_files_cfe_dec8b10b    = tests/unit/tb_8b10b_pkg.sv rtl/cfe_dec8b10b.sv
unit_files_cfe_comma_align = tests/unit/tb_8b10b_pkg.sv rtl/cfe_comma_align.sv rtl/cfe_dec8b10b.sv
unit_files_cfe_classify    = rtl/cfe_sync.sv rtl/cfe_classify.sv
unit_files_cfe_rate_adapt  = rtl/cfe_rate_adapt.sv
unit_files_cfe_elastic_buf = rtl/cfe_sync.sv rtl/cfe_elastic_buf.sv
unit_files_cfe_quad        = $(filter-out rtl/sitka_cfe.sv rtl/cfe_qbuf.sv rtl/cfe_pipe.sv rtl/cfe_calendar.sv rtl/cfe_egress.sv rtl/cfe_csr.sv rtl/cfe_sram_128x64.sv rtl/fakeregfile_128x64.sv,$(wildcard rtl/*.sv)) tests/models/kit_cells.sv

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))
unit: $(addprefix unit-,$(UNIT_TESTS))

# $(1) unit, $(2) build folder, $(3) extra Verilator options
define unit_run
	mkdir -p $(2)
	verilator $(VERILATOR_FLAGS) -Wno-ZERODLY $(3) --top-module $(1)_tb -Mdir $(2) -o sim \
	  $(unit_files_$(1)) tests/unit/$(1)_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	$(2)/sim | tee $(2)/run.log | tail -3
	grep -q -E 'PASS|[1-9][0-9]* passed, 0 failed' $(2)/run.log
	! grep -q -E 'FAIL|%Error' $(2)/run.log
endef

$(addprefix unit-,$(filter-out cfe_elastic_buf,$(UNIT_TESTS))): unit-%:
	$(call unit_run,$*,$(BUILD)/unit/$*,)

# The EB at the depths where its pointer coding changes: the chosen depth, the
# first odd one, the plain 6-bit code, the first 7-bit one and the largest.
EB_TEST_DEPTHS ?= 24 25 32 33 40

unit-cfe_elastic_buf: $(addprefix unit-eb-,$(EB_TEST_DEPTHS))

.PHONY: $(addprefix unit-eb-,$(EB_TEST_DEPTHS))
$(addprefix unit-eb-,$(EB_TEST_DEPTHS)): unit-eb-%:
	$(call unit_run,cfe_elastic_buf,$(BUILD)/unit/cfe_elastic_buf_$*,-GEB_DEPTH=$*)

# FORMAL
# The EB's Gray cycle, one task per depth from 24 to 40.
.PHONY: formal
formal:
	mkdir -p $(BUILD)/formal
	cd tests/formal && sby -f -j 4 --prefix $(ROOT)/$(BUILD)/formal/eb cfe_eb_gray.sby

# MUTANT PROOFS
# Miters of the RTL against sign-off mutants that survived the bench, run as
# FILE:TASKS. formal-mutants needs every listed proof to pass, and
# formal-mutants-damaged needs every damaged input and bounded difference to
# fail.
MUTANT_SBY_JOBS ?= 2
MUTANT_PROOFS = mutant_classify:proof,oneclock mutant_arb:rtl,top_9,seed3_11 \
  mutant_lane:control_110 mutant_eb_filled:filled_27
MUTANT_FAILS = mutant_classify:damaged mutant_arb:damaged,damaged_seed3_11 \
  mutant_lane:control_110_damaged,seed3_3_bounded mutant_eb_filled:filled_27_damaged

.PHONY: formal-mutants formal-mutants-damaged
formal-mutants:
	mkdir -p $(BUILD)/formal_mutants
	cd tests/formal && for run in $(MUTANT_PROOFS); do \
	  sby -f -j $(MUTANT_SBY_JOBS) --prefix $(ROOT)/$(BUILD)/formal_mutants/$${run%%:*} $${run%%:*}.sby $$(echo $${run#*:} | tr , ' ') || exit 1; \
	done

formal-mutants-damaged:
	mkdir -p $(BUILD)/formal_mutants
	cd tests/formal && for run in $(MUTANT_FAILS); do \
	  sby -f -j $(MUTANT_SBY_JOBS) --prefix $(ROOT)/$(BUILD)/formal_mutants/$${run%%:*} $${run%%:*}.sby $$(echo $${run#*:} | tr , ' '); \
	  for task in $$(echo $${run#*:} | tr , ' '); do \
	    grep -q '^FAIL' $(ROOT)/$(BUILD)/formal_mutants/$${run%%:*}_$$task/status || { echo "$$task did not fail"; exit 1; }; \
	  done; \
	done

# BENCH
# The top-level bench on RTL outside signoff, for quick runs while working,
# built with signoff's X handling so that a seed repeats its runs.
BENCH_SEED ?= 1
BENCH_RTL = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS = $(shell $(PYTHON) -c "import json;print(' '.join(a.replace('+', '').replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

# Each run is named as signoff names it (test=rate_adapt,seed=2), and the
# target fails unless every run ends with BENCH PASS.
.PHONY: bench
bench: $(BUILD)/bench/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BUILD)/bench/sim +verilator+seed+$(BENCH_SEED) +$${run//,/ +} +period_ns=1 > $(BUILD)/bench/$$run.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$run.log | tail -1); \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	  printf '%-30s %s\n' $$run "$${result:-no BENCH line}"; \
	done; \
	exit $$status

$(BUILD)/bench/sim: $(BENCH_RTL) $(BENCH_TB) rtl/fakeregfile_128x64.sv tests/models/kit_cells.sv
	mkdir -p $(BUILD)/bench
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module sitka_cfe_tb -Mdir $(BUILD)/bench/obj -o ../sim \
	  $(BENCH_RTL) rtl/fakeregfile_128x64.sv tests/models/kit_cells.sv $(BENCH_TB)

# SIGN-OFF FUNCTION CHECKS
# CI's share of signoff: lock, design, bench, coverage and mutants at both
# levels, each with its own output folder because a run empties its folder.
.PHONY: function-quad function-top
function-quad:
	signoff run signoff/cfe_quad.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/cfe_quad

function-top:
	signoff run signoff/sitka_cfe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/sitka_cfe

# EARLY CHECKS
# The quad on its placed database, the top on its synthesized netlist.
QUAD_RESULTS = $(FLOW_BUILD)/cfe_quad/results/asap7/cfe_quad/base
TOP_RESULTS = $(FLOW_BUILD)/sitka_cfe/results/asap7/sitka_cfe/base

.PHONY: early-quad early-top
early-quad: quad-place
	signoff run signoff/cfe_quad.toml --early $(QUAD_RESULTS)/3_place.odb --out $(BUILD)/ci/cfe_quad.early

# The top's synthesis needs only the quad's placement views here. The stage
# is given on a sub-make's command line because the view rule's prerequisites
# are fixed when the makefile is read.
early-top: quad-place
	$(MAKE) top-synth QUAD_VIEW_STAGE=3_place
	signoff run signoff/sitka_cfe.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/ci/sitka_cfe.early

# CI
.PHONY: ci
ci: unit function-quad function-top early-quad early-top check-placed check-placed-selftest

# SIGN-OFF
# Both levels from a clean checkout to GDS, the signoff command on each, then
# our own checks. The top's levels check needs the quad's whole run, so the
# quad goes first; a failing level does not stop the other from being judged,
# but the target fails at the end.
.PHONY: signoff signoff-quad signoff-top
signoff:
	status=0; \
	$(MAKE) signoff-quad || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks timing-reports || status=1; \
	exit $$status

signoff-quad: quad-final
	signoff run signoff/cfe_quad.toml

signoff-top: top-final
	signoff run signoff/sitka_cfe.toml

# HAND-OFF VIEWS
HANDOFF = $(BUILD)/handoff

.PHONY: handoff $(addprefix handoff-,cfe_quad sitka_cfe)
handoff: handoff-cfe_quad handoff-sitka_cfe

handoff-cfe_quad: quad-final quad-views
handoff-sitka_cfe: top-final top-views

$(addprefix handoff-,cfe_quad sitka_cfe): handoff-%:
	mkdir -p $(HANDOFF)/$*
	HANDOFF_DB=$(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.odb HANDOFF_PINS=$(HANDOFF)/$*/$*.pins.csv \
	  openroad -exit -no_init -threads 4 scripts/write_pin_order.tcl
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.v $(HANDOFF)/$*/$*.v
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/$*.lef $(HANDOFF)/$*/$*.lef
	for corner in slow typ fast; do \
	  cp $(FLOW_BUILD)/$*/results/asap7/$*/base/$*_$$corner.lib $(HANDOFF)/$*/$*_$$corner.lib; \
	done
	cp flow/constraints/$*.sdc flow/constraints/$*_shift.sdc $(HANDOFF)/$*/
