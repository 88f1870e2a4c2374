HENGELO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(HENGELO_ROOT)/flow/hengelo_bf
TOP_BUILD := $(HENGELO_ROOT)/build/hengelo_bf

export DESIGN_NAME = hengelo_bf
export DESIGN_NICKNAME = hengelo_bf
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(HENGELO_ROOT)/build/platform/ihp-sg13g2

# Wires at the top run in crowded channels, so its estimates take the wire
# values measured on the routed top level, not the partition's.
export LAYER_RC = top

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/hengelo_bf.v
export SDC_FILE = $(HENGELO_ROOT)/constraints/hengelo_bf.sdc
export TOP_SDC = $(SDC_FILE)

# MACROS
# The partition's views come from its hand-off folder, which PARTITION_DIR can move.
PARTITION_DIR ?= $(HENGELO_ROOT)/build/band_beamformer/handoff
PARTITION_LEF ?= $(PARTITION_DIR)/band_beamformer.lef
PARTITION_GDS ?= $(PARTITION_DIR)/band_beamformer.gds
PARTITION_LIB_SLOW ?= $(PARTITION_DIR)/band_beamformer_slow.lib
PARTITION_LIB_FAST ?= $(PARTITION_DIR)/band_beamformer_fast.lib
PARTITION_LIB_TYP ?= $(PARTITION_DIR)/band_beamformer_typ.lib
LINE_BUFFER = RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(PARTITION_LEF) $(PLATFORM_DIR)/lef/$(LINE_BUFFER).lef
export ADDITIONAL_GDS = $(PARTITION_GDS) \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(LINE_BUFFER).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(LINE_BUFFER)_slow_1p08V_125C.lib $(PARTITION_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(LINE_BUFFER)_fast_1p32V_m55C.lib $(PARTITION_LIB_FAST)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(LINE_BUFFER)_typ_1p20V_25C.lib $(PARTITION_LIB_TYP)
export CORNERS = slow fast

# FLOORPLAN
-include $(TOP_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_VALUES = $(TOP_BUILD)/floorplan/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export SCAN_CHAINS = clk clk clk pclk
export SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* *.u_*_sync.*

# PLACE
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# REPAIR
# Repair aims 20% under the constraints' transition limit, so that a stage priced light
# before routing still meets it once extracted.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# CTS
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Routing took about 0.04 ns of hold from the scan links; with 0.1 ns in hand
# the top ended at +0.056 ns at the fast corner (run r17).
export HOLD_SLACK_MARGIN = 0.15

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# The repairs before routing size for slack on paths that already meet it, and the strip's
# area, held by the outline, is what binds: 64.2% against 62 +/- 2 with 0.56 ns of setup slack
# left (release 1.5). Half of the paths with slack give it back for power and area after global
# route, which left 63.9% and +0.255 ns at sign-off's slow corner.
export RECOVER_POWER = 50

# FILL
# Every layer is filled after routing, TopMetal1 and TopMetal2 over the partitions too,
# with rules written from the kit's own (flow/platform/fill_rules.py). The platform sets
# FILL_CONFIG to its own file, which is overridden here.
export USE_FILL = 1
override export FILL_CONFIG = $(TOP_BUILD)/fill/fill_rules.json
export FILL_PARTITION_MASTER = band_beamformer
export PRE_DENSITY_FILL_TCL = $(HENGELO_ROOT)/flow/platform/pre_fill.tcl
export POST_DENSITY_FILL_TCL = $(HENGELO_ROOT)/flow/platform/post_fill.tcl
