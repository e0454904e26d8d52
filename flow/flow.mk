FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow

# Every tool run is pinned to eight cores and eight threads, because the
# router's result depends on its thread count.
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend
# it. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Stage the quad's views are written from: 6_final for sign-off, 3_place or
# 5_1_grt to start the top early (its figures on quad paths are then estimates).
QUAD_VIEW_STAGE ?= 6_final

# ORFS's own targets of one stage must run in order, so its make never takes
# jobs from a parallel make above it.
orfs = cd $(FLOW_ROOT) && taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -j1 \
  -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  CFE_STAMP_DIR=$(FLOW_BUILD)/$(1)/stamps CFE_BUILD=$(FLOW_BUILD)

# STAGES
# Each stage reruns when stage_stamps.py finds a change in its settings or in
# the content of a file that they name, or when the stage before it reran.
# $(1) design, $(2) target prefix, $(3) stage, $(4) stage before, $(5) ORFS targets
define flow_stage
$(FLOW_BUILD)/$(1)/stamps/$(3).done: $(FLOW_BUILD)/$(1)/stamps/$(3).inputs $(if $(4),$(FLOW_BUILD)/$(1)/stamps/$(4).done)
	$$(call orfs,$(1)) $(5)
	touch $$@

.PHONY: $(2)-$(3)
$(2)-$(3): $(FLOW_BUILD)/$(1)/stamps/$(3).done
endef

# $(1) design, $(2) target prefix
define flow_level
$(FLOW_BUILD)/$(1)/stamps/%.inputs: $(1)-stamps ;

.PHONY: $(1)-stamps
$(1)-stamps:
	@$$(call orfs,$(1)) cfe-stamps

$(eval $(call flow_stage,$(1),$(2),synth,,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call flow_stage,$(1),$(2),floorplan,synth,do-floorplan))
$(eval $(call flow_stage,$(1),$(2),place,floorplan,do-place))
$(eval $(call flow_stage,$(1),$(2),cts,place,do-cts))
$(eval $(call flow_stage,$(1),$(2),grt,cts,do-5_1_grt))
$(eval $(call flow_stage,$(1),$(2),route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,$(1),$(2),final,route,do-finish do-gds))

# Timing at both corners, utilization and a picture of each placed or later database.
.PHONY: $(2)-report-%
$(2)-report-%: $(FLOW_BUILD)/$(1)/stamps/%.done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$$* CFE_REPORT_STAGE=$$*
	$$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/save_image.tcl \
	  RUN_LOG_NAME_STEM=image_$$* CFE_REPORT_STAGE=$$* OR_ARGS=-gui
endef

$(eval $(call flow_level,cfe_quad,quad))
$(eval $(call flow_level,sitka_cfe,top))

# QUAD VIEWS
# One session per corner and mode: with both corners loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top. Each
# corner's shift session adds the scan ports' arcs to the view that its func
# session has just written.
QUAD_VIEWS = $(FLOW_BUILD)/cfe_quad/stamps/views.done
QUAD_VIEW_DONE = $(if $(filter 6_final,$(QUAD_VIEW_STAGE)),final,$(if $(filter 5_1_grt,$(QUAD_VIEW_STAGE)),grt,place))

# $(1) design, $(2) stage, $(3) corner
define write_view
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(3) ABSTRACT_SOURCE=$(2) CORNERS=$(3)
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(3)_shift ABSTRACT_SOURCE=$(2) CORNERS=$(3) \
	  SHIFT_SDC=$(FLOW_DIR)/constraints/$(1)_shift.sdc
endef

# The views also rerun when a file that writes them changes content. The
# stamp is rewritten only then, so its date moves only then.
# $(1) stamp, $(2) files under flow/
view_stamp = mkdir -p $(dir $(1)) && cd $(FLOW_DIR) && sha256sum $(2) > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: view-stamps
view-stamps: ;

$(FLOW_BUILD)/cfe_quad/stamps/views.inputs: view-stamps
	@$(call view_stamp,$@,scripts/write_views.tcl scripts/merge_scan_arcs.py constraints/cfe_quad_shift.sdc)

$(QUAD_VIEWS): $(FLOW_BUILD)/cfe_quad/stamps/generate_abstract.inputs $(FLOW_BUILD)/cfe_quad/stamps/views.inputs \
  $(FLOW_BUILD)/cfe_quad/stamps/$(QUAD_VIEW_DONE).done
	$(call write_view,cfe_quad,$(QUAD_VIEW_STAGE),slow)
	$(call write_view,cfe_quad,$(QUAD_VIEW_STAGE),fast)
	$(call write_view,cfe_quad,$(QUAD_VIEW_STAGE),typ)
	touch $@

.PHONY: quad-views
quad-views: $(QUAD_VIEWS)

# TOP VIEWS
# The top's own hand-off views, written the same way from its routed layout.
TOP_VIEWS = $(FLOW_BUILD)/sitka_cfe/stamps/views.done

$(FLOW_BUILD)/sitka_cfe/stamps/views.inputs: view-stamps
	@$(call view_stamp,$@,scripts/write_views.tcl scripts/merge_scan_arcs.py constraints/sitka_cfe_shift.sdc \
	  scripts/tree_latency.tcl scripts/patch_tree_paths.py)

# write_timing_model counts no hardened block's own latency into a tree path,
# and gives none to a clock that reaches only blocks (the rx clocks here). At
# the top, each clock's tree-path arcs are written again from the arrival at
# every sink plus the quad's own tree path, in a session of the same corner
# and mode as the view's.
# $(1) design, $(2) stage, $(3) corner
define write_tree
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_latency.tcl \
	  RUN_LOG_NAME_STEM=tree_$(3) ABSTRACT_SOURCE=$(2) CORNERS=$(3) \
	  CFE_TREE_FILE=$(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/$(1)_$(3).tree
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/scripts/tree_latency.tcl \
	  RUN_LOG_NAME_STEM=tree_$(3)_shift ABSTRACT_SOURCE=$(2) CORNERS=$(3) \
	  SHIFT_SDC=$(FLOW_DIR)/constraints/$(1)_shift.sdc \
	  CFE_TREE_FILE=$(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/$(1)_$(3)_shift.tree
	$(PYTHON) $(FLOW_DIR)/scripts/patch_tree_paths.py $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/$(1)_$(3).lib \
	  --cell $(1) --tree $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/$(1)_$(3).tree \
	  --tree $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/$(1)_$(3)_shift.tree \
	  --block cfe_quad=$(FLOW_BUILD)/cfe_quad/results/asap7/cfe_quad/base/cfe_quad_$(3).lib
endef

$(TOP_VIEWS): $(FLOW_BUILD)/sitka_cfe/stamps/generate_abstract.inputs $(FLOW_BUILD)/sitka_cfe/stamps/views.inputs \
  $(FLOW_BUILD)/sitka_cfe/stamps/final.done
	$(call write_view,sitka_cfe,6_final,slow)
	$(call write_view,sitka_cfe,6_final,fast)
	$(call write_view,sitka_cfe,6_final,typ)
	$(call write_tree,sitka_cfe,6_final,slow)
	$(call write_tree,sitka_cfe,6_final,fast)
	$(call write_tree,sitka_cfe,6_final,typ)
	touch $@

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(FLOW_BUILD)/sitka_cfe/stamps/synth.done: $(QUAD_VIEWS)

# The top's stamps hash the quad's views, so they are taken only once the views
# exist. Taken before, they miss the views, and the next make reruns every stage.
sitka_cfe-stamps: $(QUAD_VIEWS)

# BUMPS
# Feed points of the top's supply nets for sign-off's drop analysis, taken from
# the M9 straps of the floorplan.
.PHONY: top-bumps
top-bumps: $(FLOW_BUILD)/sitka_cfe/stamps/floorplan.done
	$(call orfs,sitka_cfe) run RUN_SCRIPT=$(FLOW_DIR)/scripts/bump_sources.tcl \
	  RUN_LOG_NAME_STEM=bumps CFE_REPORT_STAGE=floorplan CFE_BUMP_FILE=$(FLOW_DIR)/sitka_cfe/power_sources.toml
