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

# UNIT SIZES
# Each unit synthesized alone with the flow's synthesis settings, and the cells
# of both levels' routed databases counted by unit. The target only reads
# FLOW_BUILD and writes its table to the build folder.
SIZES_CPUS ?= $(FLOW_CPUS)
SIZES_JOBS ?= 2

.PHONY: unit-sizes
unit-sizes:
	mkdir -p $(BUILD)/sizes
	taskset -c $(SIZES_CPUS) $(PYTHON) scripts/unit_sizes.py --flow-home $(FLOW_HOME) --flow-build $(FLOW_BUILD) \
	  --dont-use '$(FLOW_DONT_USE)' --jobs $(SIZES_JOBS) --work $(BUILD)/sizes --table $(BUILD)/unit_sizes.rst \
	  2>&1 | tee $(BUILD)/sizes/unit_sizes.log; test $${PIPESTATUS[0]} -eq 0

# A copy of the flow's results in which 200 of the quad's hold buffers carry an
# unknown name must fail, and the top, untouched, must pass.
SIZES_SELFTEST = $(abspath $(BUILD))/sizes_selftest
SIZES_DAMAGED = $(SIZES_SELFTEST)/flow/cfe_quad/results/asap7/cfe_quad/base/6_final.odb

.PHONY: unit-sizes-selftest
unit-sizes-selftest:
	rm -rf $(SIZES_SELFTEST)
	for level in cfe_quad sitka_cfe; do \
	  mkdir -p $(SIZES_SELFTEST)/flow/$$level/results/asap7/$$level/base; \
	  ln -s $(FLOW_BUILD)/$$level/results/asap7/$$level/base/* $(SIZES_SELFTEST)/flow/$$level/results/asap7/$$level/base/; \
	done
	rm $(SIZES_DAMAGED)
	SIZES_DB=$(FLOW_BUILD)/cfe_quad/results/asap7/cfe_quad/base/6_final.odb SIZES_DAMAGED=$(SIZES_DAMAGED) \
	  taskset -c $(SIZES_CPUS) openroad -no_init -exit tests/cases/damage_sizes.tcl > $(SIZES_SELFTEST)/damage.log 2>&1
	grep '^Damaged' $(SIZES_SELFTEST)/damage.log
	! taskset -c $(SIZES_CPUS) $(PYTHON) scripts/unit_sizes.py --flow-home $(FLOW_HOME) --flow-build $(SIZES_SELFTEST)/flow \
	  --dont-use '$(FLOW_DONT_USE)' --jobs $(SIZES_JOBS) --work $(SIZES_SELFTEST)/sizes --table $(SIZES_SELFTEST)/unit_sizes.rst \
	  > $(SIZES_SELFTEST)/unit_sizes.log 2>&1
	grep -E '^(PASS|FAIL) unit-sizes' $(SIZES_SELFTEST)/unit_sizes.log
	grep -q '^FAIL unit-sizes cfe_quad: 200 of' $(SIZES_SELFTEST)/unit_sizes.log
	grep -q '^PASS unit-sizes sitka_cfe' $(SIZES_SELFTEST)/unit_sizes.log
	@echo "PASS unit-sizes-selftest: the quad with 200 unknown cell names fails"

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
  mutant_lane:handshake,control_110 mutant_eb_filled:filled_27
MUTANT_FAILS = mutant_classify:damaged mutant_arb:damaged,damaged_seed3_11 \
  mutant_lane:handshake_damaged,control_110_no_rule,seed3_3_no_rule \
  mutant_eb_filled:filled_27_damaged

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
# Each level's views of its routed layout for the chip's integration. Run with
# HANDOFF_FLOW= to take the flow's results as they stand, without its stamps.
HANDOFF = $(BUILD)/handoff
HANDOFF_FLOW ?= 1
SIGNOFF_RUNS ?= $(BUILD)/signoff
HANDOFF_LOGS = $(BUILD)/logs/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4

.PHONY: handoff $(addprefix handoff-,cfe_quad sitka_cfe)
handoff: handoff-cfe_quad handoff-sitka_cfe
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --flow $(FLOW_BUILD) --signoff $(SIGNOFF_RUNS) \
	  > $(HANDOFF)/MANIFEST

handoff-cfe_quad: handoff-liberty $(if $(HANDOFF_FLOW),quad-final quad-views)
handoff-sitka_cfe: handoff-liberty $(if $(HANDOFF_FLOW),top-final top-views)

# The kit's sequential libraries as sign-off reads them. With the kit's own
# files, OpenSTA takes the condition on the clock gates' CLK to GCLK fall arc
# for a constant once scan_en is held at 1, and leaves every register behind a
# clock gate unclocked in shift mode. The condition is removed here.
KIT_LIBERTY = /opt/orfs/flow/platforms/asap7/lib/NLDM
HANDOFF_LIBERTY = $(HANDOFF)/liberty

.PHONY: handoff-liberty
handoff-liberty:
	mkdir -p $(HANDOFF_LIBERTY)
	for file in $(KIT_LIBERTY)/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_220123.lib; do \
	  awk -f scripts/clock_gate_liberty.awk $$file > $(HANDOFF_LIBERTY)/$$(basename $$file); \
	done

# The constraints are written plain for each mode and corner from a session that
# reads the committed SDC as sign-off does, because the committed files lean on
# the sign-off helper and on variables of the flow.
# $(1) level
handoff_sdc = for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
  view=$$(case $$corner in SS) echo slow;; TT) echo typ;; FF) echo fast;; esac); \
  name=$(1)$$([ $$mode = func ] || echo _$$mode)_$$view; \
  HANDOFF_SEQ_LIBERTY=$(abspath $(HANDOFF_LIBERTY)) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/$(1)/$$name.sdc \
  HANDOFF_DB=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb \
  HANDOFF_SPEF=$(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/6_final.spef \
  $(if $(filter sitka_cfe,$(1)),HANDOFF_QUAD_LIB=$(FLOW_BUILD)/cfe_quad/results/asap7/cfe_quad/base/cfe_quad_$$view.lib) \
  taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_handoff_sdc.tcl \
  > $(HANDOFF_LOGS)/$$name.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$$name.log; exit 1; }; \
  done; done

$(addprefix handoff-,cfe_quad sitka_cfe): handoff-%:
	mkdir -p $(HANDOFF)/$* $(HANDOFF_LOGS)
	HANDOFF_DB=$(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.odb HANDOFF_PINS=$(HANDOFF)/$*/$*.pins.csv \
	  taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_pin_order.tcl
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.v $(HANDOFF)/$*/$*.v
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $(FLOW_BUILD)/$*/results/asap7/$*/base/$*.lef $(HANDOFF)/$*/$*.lef
	for corner in slow typ fast; do \
	  cp $(FLOW_BUILD)/$*/results/asap7/$*/base/$*_$$corner.lib $(HANDOFF)/$*/$*_$$corner.lib; \
	done
	rm -f $(HANDOFF)/$*/*.sdc
	$(call handoff_sdc,$*)

# LAYOUT PICTURE
# The README's picture of the routed top, drawn from its database.
.PHONY: layout-picture
layout-picture: top-final
	openroad -python -exit scripts/layout_picture.py $(TOP_RESULTS)/6_final.odb $(BUILD)/sitka_cfe_layout.png
