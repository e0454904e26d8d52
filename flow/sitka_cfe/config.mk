CFE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CFE_FLOW_DIR)/common.mk

export DESIGN_NAME = sitka_cfe
export DESIGN_NICKNAME = sitka_cfe

# SOURCES
# cfe_quad is a hard block here, known to synthesis only by its Liberty model,
# so its own modules and the SRAM model stay out of the file list.
CFE_QUAD_MODULES = cfe_quad cfe_quad_arb cfe_quad_csr cfe_lane cfe_comma_align cfe_dec8b10b \
  cfe_classify cfe_rate_adapt cfe_elastic_buf cfe_block_asm fakeregfile_128x64
export VERILOG_FILES = $(filter-out $(addprefix %/,$(addsuffix .sv,$(CFE_QUAD_MODULES))),$(sort $(wildcard $(CFE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(CFE_ROOT)/flow/constraints/sitka_cfe.sdc

# MACROS
CFE_BUILD ?= $(CFE_ROOT)/build/flow
CFE_QUAD = $(CFE_BUILD)/cfe_quad/results/asap7/cfe_quad/base
CFE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CFE_QUAD)/cfe_quad.lef
export ADDITIONAL_LIBS = $(CFE_SRAM_LIB) $(CFE_QUAD)/cfe_quad_slow.lib
export CFE_SLOW_MACRO_LIBS = $(CFE_SRAM_LIB) $(CFE_QUAD)/cfe_quad_slow.lib
export CFE_FAST_MACRO_LIBS = $(CFE_SRAM_LIB) $(CFE_QUAD)/cfe_quad_fast.lib
export CFE_TYP_MACRO_LIBS = $(CFE_SRAM_LIB) $(CFE_QUAD)/cfe_quad_typ.lib
export CFE_BLOCK_LATENCY = $(CFE_QUAD)/cfe_quad_slow.latency $(CFE_QUAD)/cfe_quad_fast.latency
export ADDITIONAL_GDS = $(CFE_QUAD)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile_.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(CFE_SCRIPTS)/top_die.tcl
export FOOTPRINT_TCL = $(CFE_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(CFE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(CFE_SCRIPTS)/top_pdn.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(CFE_SCRIPTS)/top_post_gpl.tcl
export CFE_SCAN_STITCH = $(CFE_SCRIPTS)/scan_stitch.tcl
export CFE_SCAN_CHAINS = core_clk core_clk core_clk core_clk

# CLOCK TREE
# SLVT buffers keep the top's tree and the quads' branches inside the
# insertion limit, on top of the quads' own latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(CFE_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(CFE_SCRIPTS)/top_post_cts.tcl
# The top's registers are set this much later than the quads' registers on the
# placement estimate, at SS and FF in ps. Routing brought the top's tree 25 ps
# earlier at SS and 18 ps at FF in runs R4 and R5, and in R5 an allowance of
# 35 and 27 ps left the top's registers 16 ps ahead of the quads' mean at SS
# and 4 ps behind it at FF, since flat the quads' registers sit 5 to 11 ps
# further behind their pin than the quad's timing view says.
export CFE_TOP_CLOCK_ALLOWANCE = 41 33

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CFE_SCRIPTS)/pre_final_report.tcl

# GLOBAL ROUTE
# The top's own late repair. Sizing drivers up (post_grt.tcl) made the slew of
# its long bus nets worse and left the estimate in a state that stopped
# repair_timing (EST-0104).
export POST_GLOBAL_ROUTE_TCL = $(CFE_SCRIPTS)/top_post_grt.tcl

# TIMING REPAIR
# Run R3's sign-off read up to 14 ps less hold than the flow at FF (SRAM write
# data, and register-link inputs in shift) and up to 40% more slew on the rx
# port buffers' 90 um nets over the quads. In R7, with a margin of 25 ps, it
# read a miss of 2.9 ps from scan_in_3 in shift at FF.
export HOLD_SLACK_MARGIN = 35
export SLEW_MARGIN = 40
