FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)
BUILD := $(ROOT)/build

export DESIGN_NAME = band_beamformer
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD)/band_beamformer/synth/band_beamformer.v
export SDC_FILE = $(ROOT)/constraints/band_beamformer.sdc
export BAND_SDC = $(SDC_FILE)

# MACROS AND CORNERS
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)
export ADDITIONAL_GDS = $(SRAMS:%=$(PLATFORM_DIR)/gds/%.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAMS:%=$(PLATFORM_DIR)/lib/%_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(SRAMS:%=$(PLATFORM_DIR)/lib/%_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(SRAMS:%=$(PLATFORM_DIR)/lib/%_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# The outline is derived from the synthesized netlist by floorplan.py.
-include $(BUILD)/band_beamformer/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(BUILD)/band_beamformer/floorplan/macros.tcl
export IO_CONSTRAINTS = $(BUILD)/band_beamformer/floorplan/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Cells keep off the SRAMs only by the keep-outs of the floorplan script, so
# that the read registers can sit at the pin edges.
export MACRO_PLACE_HALO = 0 0

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export SCAN_EXCLUDE = u_reset.*
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# REPAIR
# Repair aims 20% under the constraints' transition limit, so that a stage priced light
# before routing still meets it once extracted.
export SLEW_MARGIN = 20

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold into the kit's SRAMs needed 0.1 ns in hand, and more in post_cts.tcl.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
# The per-layer adjustments are set again before global route because the global
# router does not keep those of the floorplan step. The pin strip's blockages are
# made there too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# FILL
# Metal1 to Metal5 are filled after routing, with rules written from the kit's own
# (flow/platform/fill_rules.py); TopMetal1 and TopMetal2 are the top's. The platform
# sets FILL_CONFIG to its own file, which is overridden here.
export USE_FILL = 1
override export FILL_CONFIG = $(BUILD)/band_beamformer/fill/fill_rules.json
export PRE_DENSITY_FILL_TCL = $(ROOT)/flow/platform/pre_fill.tcl
export POST_DENSITY_FILL_TCL = $(ROOT)/flow/platform/post_fill.tcl
