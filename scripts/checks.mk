# OWN CHECKS
# Each check prints one PASS or FAIL line and also fails on a missing input, a
# crash or a time-out. This file must be included after flow/flow.mk.
CHECKS_BUILD = $(abspath $(BUILD))/checks
CHECK_LEVELS = cfe_quad sitka_cfe
CHECK_OPENROAD = taskset -c $(FLOW_CPUS) timeout 1800 openroad -no_init -exit -threads 4
CHECK_SIM = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/gate_sim.py --timeout 3600

check_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
check_stitch_log = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base/3_3_place_gp.log
check_latest = $(firstword $(wildcard $(addprefix $(call check_results,$(1))/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
check_need = test -f "$(1)" || { echo "FAIL $(2): $(or $(1),the database) is missing"; exit 1; }

PLACED_QUAD ?= $(call check_results,cfe_quad)/3_place.odb
PLACED_TOP ?=
TOP_PLACE_DB = $(call check_results,sitka_cfe)/3_place.odb

.PHONY: checks check-placed check-placed-top check-placed-selftest check-slvt $(addprefix check-slvt-,$(CHECK_LEVELS)) \
  check-four-state check-four-state-selftest check-scan $(addprefix check-scan-,$(CHECK_LEVELS)) check-scan-selftest \
  check-scan-hold-selftest \
  check-views $(addprefix check-views-,$(CHECK_LEVELS)) check-views-selftest \
  check-handoff-sdc $(addprefix check-handoff-sdc-,$(CHECK_LEVELS)) check-handoff-sdc-selftest
checks: check-placed check-placed-selftest check-slvt check-four-state check-four-state-selftest \
  check-scan check-scan-selftest check-scan-hold-selftest check-views check-views-selftest \
  check-handoff-sdc check-handoff-sdc-selftest

# FLOORPLAN AND SCAN TARGETS
# The routing layers and chain clocks are read as the ORFS makefile sets them.
# $(1) level
check_settings = mkdir -p $(CHECKS_BUILD)/placed && $(call orfs,$(1)) \
  print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-CFE_SCAN_CHAINS > $(CHECKS_BUILD)/placed/$(1).settings

# $(1) level, $(2) placed database, $(3) log
run_check_placed = CHECK_DB=$(2) CHECK_FLOORPLAN=$(call check_results,$(1))/2_1_floorplan.odb \
  CHECK_SETTINGS=$(CHECKS_BUILD)/placed/$(1).settings $(CHECK_OPENROAD) scripts/check_placed.tcl > $(3) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|Error)' $(3); exit $$status

check-placed: quad-place $(if $(PLACED_TOP),check-placed-top)
	$(call check_need,$(PLACED_QUAD),check-placed cfe_quad)
	$(call check_settings,cfe_quad)
	$(call run_check_placed,cfe_quad,$(PLACED_QUAD),$(CHECKS_BUILD)/placed/cfe_quad.log)
	grep -q '^PASS check-placed cfe_quad' $(CHECKS_BUILD)/placed/cfe_quad.log

check-placed-top:
	$(call check_need,$(or $(PLACED_TOP),$(TOP_PLACE_DB)),check-placed sitka_cfe)
	$(call check_settings,sitka_cfe)
	$(call run_check_placed,sitka_cfe,$(or $(PLACED_TOP),$(TOP_PLACE_DB)),$(CHECKS_BUILD)/placed/sitka_cfe.log)
	grep -q '^PASS check-placed sitka_cfe' $(CHECKS_BUILD)/placed/sitka_cfe.log

# A copy of the quad with rx_clk_2 on the north edge and one SI pin open must
# fail with both faults named.
SELFTEST = $(CHECKS_BUILD)/selftest
DAMAGED_QUAD = $(SELFTEST)/damaged_place.odb

$(DAMAGED_QUAD): $(FLOW_BUILD)/cfe_quad/stamps/place.done tests/cases/damage_placed.tcl
	mkdir -p $(SELFTEST)
	CHECK_DB=$(PLACED_QUAD) CHECK_DAMAGED=$@ $(CHECK_OPENROAD) tests/cases/damage_placed.tcl > $(SELFTEST)/damage.log 2>&1
	grep '^Damaged' $(SELFTEST)/damage.log

check-placed-selftest: quad-place $(DAMAGED_QUAD)
	$(call check_settings,cfe_quad)
	! ( $(call run_check_placed,cfe_quad,$(DAMAGED_QUAD),$(SELFTEST)/placed.log) )
	grep -q '^FAIL port rx_clk_2 is on the north edge' $(SELFTEST)/placed.log
	grep -q '^FAIL chain [0-9]* stops after' $(SELFTEST)/placed.log
	grep -q '^FAIL [0-9]* scan flops are on no chain' $(SELFTEST)/placed.log
	grep -q '^FAIL check-placed cfe_quad' $(SELFTEST)/placed.log
	@echo "PASS check-placed-selftest: the damaged quad fails on the moved pin and the open chain"

# SLVT SHARE
# On the latest database of each level, taps and fill excluded.
check-slvt: $(addprefix check-slvt-,$(CHECK_LEVELS))

$(addprefix check-slvt-,$(CHECK_LEVELS)): check-slvt-%:
	$(call check_need,$(call check_latest,$*),check-slvt $*)
	mkdir -p $(CHECKS_BUILD)/slvt
	CHECK_DB=$(call check_latest,$*) $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_BUILD)/slvt/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)' $(CHECKS_BUILD)/slvt/$*.log; exit $$status
	grep -q '^PASS check-slvt $*' $(CHECKS_BUILD)/slvt/$*.log

# FOUR-STATE SIMULATION
# Icarus stops on the RTL (an internal assertion at rtl/cfe_rate_adapt.sv:80),
# so the check runs on the synthesized netlists of both levels.
FOUR_STATE_NETLISTS = --netlist $(call check_results,sitka_cfe)/1_2_yosys.v --netlist $(call check_results,cfe_quad)/1_2_yosys.v

check-four-state:
	$(CHECK_SIM) --name check-four-state --top sitka_cfe $(FOUR_STATE_NETLISTS) \
	  --bench tests/cases/four_state_tb.sv --work $(CHECKS_BUILD)/four_state

# Without core_rst_n every output must stay unknown.
check-four-state-selftest:
	! $(CHECK_SIM) --name check-four-state --top sitka_cfe $(FOUR_STATE_NETLISTS) \
	  --bench tests/cases/four_state_tb.sv --work $(SELFTEST)/four_state --plusarg +skip_reset=core_rst_n \
	  > $(SELFTEST)/four_state.log
	cat $(SELFTEST)/four_state.log
	grep -q '^FAIL check-four-state sitka_cfe: [0-9]* errors .* core_rst_n left unapplied' $(SELFTEST)/four_state.log
	@echo "PASS check-four-state-selftest: the run without core_rst_n fails"

# SCAN SHIFT
# Netlists are written from the latest database of each level, and chain
# lengths come from the scan stitch line of each level's placement log. At the
# top, chain 4 + 8q + c runs through quad q's chain c. The flops whose D pins
# the quad's shift SDC takes out of hold timing are listed beside the quad's
# netlist, and the bench watches them at every edge in every quad.
QUAD_SHIFT_SDC = flow/constraints/cfe_quad_shift.sdc
# $(1) level, $(2) netlist, $(3) shift SDC whose hold-excepted pins are listed in $(2).hold
write_scan_netlist = $(call check_need,$(call check_latest,$(1)),check-scan $(1)) && \
  CHECK_DB=$(call check_latest,$(1)) CHECK_NETLIST=$(2) $(if $(3),CHECK_HOLD_SDC=$(3)) \
  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(2).log 2>&1 \
  || { echo "FAIL check-scan: write_verilog failed, see $(2).log"; exit 1; }

# $(1) quad netlist
quad_hold = --hold $(QUAD_SHIFT_SDC) cfe_quad $(1).hold

check-scan: check-scan-cfe_quad check-scan-sitka_cfe

check-scan-cfe_quad:
	mkdir -p $(CHECKS_BUILD)/scan/cfe_quad
	$(call write_scan_netlist,cfe_quad,$(CHECKS_BUILD)/scan/cfe_quad/cfe_quad.v,$(QUAD_SHIFT_SDC))
	$(CHECK_SIM) --name check-scan --top cfe_quad --netlist $(CHECKS_BUILD)/scan/cfe_quad/cfe_quad.v \
	  --bench tests/cases/scan_shift_tb.sv --work $(CHECKS_BUILD)/scan/cfe_quad \
	  --chains $(call check_stitch_log,cfe_quad) $(call quad_hold,$(CHECKS_BUILD)/scan/cfe_quad/cfe_quad.v)

check-scan-sitka_cfe:
	mkdir -p $(CHECKS_BUILD)/scan/sitka_cfe
	$(call write_scan_netlist,sitka_cfe,$(CHECKS_BUILD)/scan/sitka_cfe/sitka_cfe.v)
	$(call write_scan_netlist,cfe_quad,$(CHECKS_BUILD)/scan/sitka_cfe/cfe_quad.v,$(QUAD_SHIFT_SDC))
	$(CHECK_SIM) --name check-scan --top sitka_cfe --define SCAN_TOP \
	  --netlist $(CHECKS_BUILD)/scan/sitka_cfe/sitka_cfe.v --netlist $(CHECKS_BUILD)/scan/sitka_cfe/cfe_quad.v \
	  --bench tests/cases/scan_shift_tb.sv --work $(CHECKS_BUILD)/scan/sitka_cfe \
	  --chains $(call check_stitch_log,sitka_cfe) --chains '$(call check_stitch_log,cfe_quad)*4' \
	  $(call quad_hold,$(CHECKS_BUILD)/scan/sitka_cfe/cfe_quad.v)

# The damaged quad's open SI pin must break its chain.
check-scan-selftest: $(DAMAGED_QUAD)
	CHECK_DB=$(DAMAGED_QUAD) CHECK_NETLIST=$(SELFTEST)/damaged_place.v CHECK_HOLD_SDC=$(QUAD_SHIFT_SDC) \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(SELFTEST)/damaged_place.v.log 2>&1
	! $(CHECK_SIM) --name check-scan --top cfe_quad --netlist $(SELFTEST)/damaged_place.v \
	  --bench tests/cases/scan_shift_tb.sv --work $(SELFTEST)/scan --chains $(call check_stitch_log,cfe_quad) \
	  $(call quad_hold,$(SELFTEST)/damaged_place.v) > $(SELFTEST)/scan.log
	cat $(SELFTEST)/scan.log
	grep -q '^ERROR chain [0-9]* of [0-9]* flops' $(SELFTEST)/scan.log
	grep -q '^FAIL check-scan cfe_quad: 1 of 8 chains broken' $(SELFTEST)/scan.log
	@echo "PASS check-scan-selftest: the damaged quad fails with one broken chain"

# A copy of the quad's netlist with SE of one hold-excepted flop tied low must
# fail on that flop.
SE_TIED_FLOP = gen_lane[2].u_lane.u_rx_down_sync.stage_1$$_DFF_P_

check-scan-hold-selftest:
	mkdir -p $(SELFTEST)/scan_hold
	$(call write_scan_netlist,cfe_quad,$(SELFTEST)/scan_hold/cfe_quad.v,$(QUAD_SHIFT_SDC))
	$(PYTHON) tests/cases/tie_scan_enable.py $(SELFTEST)/scan_hold/cfe_quad.v '$(SE_TIED_FLOP)' \
	  $(SELFTEST)/scan_hold/se_tied.v
	! $(CHECK_SIM) --name check-scan --top cfe_quad --netlist $(SELFTEST)/scan_hold/se_tied.v \
	  --bench tests/cases/scan_shift_tb.sv --work $(SELFTEST)/scan_hold --chains $(call check_stitch_log,cfe_quad) \
	  $(call quad_hold,$(SELFTEST)/scan_hold/cfe_quad.v) > $(SELFTEST)/scan_hold.log
	cat $(SELFTEST)/scan_hold.log
	grep -qF 'ERROR hold-excepted $(SE_TIED_FLOP) loaded D instead of SI' $(SELFTEST)/scan_hold.log
	grep '^FAIL check-scan cfe_quad: ' $(SELFTEST)/scan_hold.log | grep -qF 'loaded D, first $(SE_TIED_FLOP)'
	@echo 'PASS check-scan-hold-selftest: the quad with SE tied low on $(SE_TIED_FLOP) fails on that flop'

# TIMING VIEWS
# Each corner's view must come from sessions that read that corner's libraries
# alone, every delay must fall from SS to TT to FF, and every clock pin needs
# its tree-path arcs.
check_views = $(PYTHON) scripts/check_views.py --design $(1) --results $(2) --logs $(3) > $(4) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(4); exit $$status

check-views: $(addprefix check-views-,$(CHECK_LEVELS))

check-views-cfe_quad: quad-views
check-views-sitka_cfe: top-views

$(addprefix check-views-,$(CHECK_LEVELS)): check-views-%:
	mkdir -p $(CHECKS_BUILD)/views
	$(call check_views,$*,$(call check_results,$*),$(FLOW_BUILD)/$*/logs/asap7/$*/base,$(CHECKS_BUILD)/views/$*.log)
	grep -q '^PASS check-views $*' $(CHECKS_BUILD)/views/$*.log

# A copy of the quad's views whose fast view holds the slow delays, and whose
# fast session also read a slow library, must fail on both.
check-views-selftest: quad-views
	rm -rf $(SELFTEST)/views && mkdir -p $(SELFTEST)/views/results $(SELFTEST)/views/logs
	cp $(addprefix $(call check_results,cfe_quad)/cfe_quad_,slow.lib typ.lib slow.latency typ.latency fast.latency) \
	  $(SELFTEST)/views/results/
	sed 's/^library (cfe_quad_slow)/library (cfe_quad_fast)/' $(call check_results,cfe_quad)/cfe_quad_slow.lib \
	  > $(SELFTEST)/views/results/cfe_quad_fast.lib
	cp $(FLOW_BUILD)/cfe_quad/logs/asap7/cfe_quad/base/views_*.log $(SELFTEST)/views/logs/
	grep -m1 '^read_liberty -corner slow' $(SELFTEST)/views/logs/views_slow.log >> $(SELFTEST)/views/logs/views_fast.log
	! ( $(call check_views,cfe_quad,$(SELFTEST)/views/results,$(SELFTEST)/views/logs,$(SELFTEST)/views.log) )
	grep -q '^FAIL views_fast reads libraries of other corners (slow)' $(SELFTEST)/views.log
	grep -q '^FAIL .* does not fall from SS to TT to FF' $(SELFTEST)/views.log
	grep -q '^FAIL check-views cfe_quad' $(SELFTEST)/views.log
	@echo "PASS check-views-selftest: the fast view with slow delays and a slow library fails"

# HAND-OFF CONSTRAINTS
# Each hand-off SDC is read in a plain sta session with the level's hand-off
# netlist, SPEF and views and the kit's libraries (its sequential ones as
# sign-off reads them), at SS and FF in both modes. It must load without a
# warning, keep sign-off's reference registers and the constraints that
# sign-off's timer held, and give sign-off's worst setup and hold slack within
# 1 ps. Both sessions time the same netlist, parasitics and libraries, so only
# rounding should remain, while a reference register one place off in the tree
# moves a port slack by several ps.
HANDOFF_TOLERANCE_PS = 1

# $(1) level, $(2) work folder, $(3) extra options, $(4) log
check_handoff_sdc = $(PYTHON) scripts/check_handoff_sdc.py --design $(1) --handoff $(HANDOFF)/$(1) \
  --signoff $(SIGNOFF_RUNS)/$(1) --seq-liberty $(abspath $(HANDOFF_LIBERTY)) $(if $(filter sitka_cfe,$(1)),--quad-views $(HANDOFF)/cfe_quad) \
  --work $(2) --cpus $(FLOW_CPUS) --threads $(HANDOFF_THREADS) --tolerance-ps $(HANDOFF_TOLERANCE_PS) $(3) \
  > $(4) 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(4); exit $$status

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(CHECK_LEVELS))

check-handoff-sdc-cfe_quad: handoff-cfe_quad
check-handoff-sdc-sitka_cfe: handoff-cfe_quad handoff-sitka_cfe

$(addprefix check-handoff-sdc-,$(CHECK_LEVELS)): check-handoff-sdc-%:
	mkdir -p $(CHECKS_BUILD)/handoff
	$(call check_handoff_sdc,$*,$(CHECKS_BUILD)/handoff/$*,,$(CHECKS_BUILD)/handoff/$*.log)
	grep -q '^PASS check-handoff-sdc $*' $(CHECKS_BUILD)/handoff/$*.log

# A copy of the quad's func SDC at SS with core_clk at 900 ps must fail on setup.
check-handoff-sdc-selftest: handoff-cfe_quad
	rm -rf $(SELFTEST)/handoff && mkdir -p $(SELFTEST)/handoff
	sed 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 900 /' \
	  $(HANDOFF)/cfe_quad/cfe_quad_slow.sdc > $(SELFTEST)/handoff/cfe_quad_slow.sdc
	! cmp -s $(HANDOFF)/cfe_quad/cfe_quad_slow.sdc $(SELFTEST)/handoff/cfe_quad_slow.sdc
	! ( $(call check_handoff_sdc,cfe_quad,$(SELFTEST)/handoff/work,--modes func --corners SS \
	  --sdc func:SS=$(SELFTEST)/handoff/cfe_quad_slow.sdc,$(SELFTEST)/handoff.log) )
	grep -q '^FAIL func SS (cfe_quad_slow.sdc): setup WNS' $(SELFTEST)/handoff.log
	grep -q '^FAIL check-handoff-sdc cfe_quad' $(SELFTEST)/handoff.log
	@echo "PASS check-handoff-sdc-selftest: the quad's SDC with a 900 ps core_clk fails on setup"

