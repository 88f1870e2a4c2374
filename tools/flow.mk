# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(abspath build)
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
FLOW_THREADS ?= 6
BAND_CPUS ?= 8-13
SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
PYTHON ?= python3

SRAM_NAMES := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: platform band-synth band-floorplan band-place band-cts band-grt band-route band-final band-gds \
        band-abstract band-handoff band-timing band-check band-correlation band-margins hengelo-synth

# RERUNS BY CONTENT
# Each step keeps a hash of its inputs beside its result and runs again only when that
# hash changes, so that a checkout or a copy that only moves dates reruns nothing. A rule
# of ours depends on its record (--stamp), which is rewritten only on a change. A stage
# of the flow is checked before the flow is called (--flow), and on a change its result
# and every later one are removed. The flow is told that its own file prerequisites are
# old (-o), so that their dates alone never restart it. Its GDS merge also depends on the
# phony check-klayout, which is marked old too, or every call merges the GDS again.
STAGE_INPUTS = $(PYTHON) scripts/stage_inputs.py
assume_old = $(foreach file,$(abspath $(1)),-o $(file))
FLOW_FILES = $(wildcard $(PLATFORM_DIR)/*.* $(PLATFORM_DIR)/*/*) $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json

.PHONY: FORCE
FORCE:

# PLATFORM
$(PLATFORM_DIR).inputs: FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(PLATFORM_DIR)/config.mk -- \
	  flow/platform/make_platform.py flow/platform/layer_rc.csv tools/hooks/stage.tcl

$(PLATFORM_DIR)/config.mk: $(PLATFORM_DIR).inputs
	$(PYTHON) flow/platform/make_platform.py --out $(PLATFORM_DIR) --stage-hook tools/hooks/stage.tcl

platform: $(PLATFORM_DIR)/config.mk

# PARTITION SYNTHESIS
BAND := band_beamformer
BAND_DIR := $(BUILD)/$(BAND)
BAND_UNITS := band_beamformer band_config band_input element_queue lane_sequencer kernel_feed cmac_lane \
              beam_detector sram_1p_256x32 sram_1p_64x64 sram_2p_256x32 clock_gate reset_sync sync_2ff
BAND_RTL := $(BAND_UNITS:%=rtl/%.sv)
BAND_NETLIST := $(BAND_DIR)/synth/$(BAND).v

$(BAND_NETLIST).inputs: $(PLATFORM_DIR)/config.mk FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(BAND_NETLIST) -- $(BAND_RTL) constraints/$(BAND).sdc tools/synth.tcl \
	  $(PLATFORM_DIR)

$(BAND_NETLIST): $(BAND_NETLIST).inputs
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) MACRO_NAMES="$(SRAM_NAMES)" \
	  taskset -c $(BAND_CPUS) $(SYNTHESIS) tools/synth.tcl $(BAND) constraints/$(BAND).sdc $@ $(BAND_DIR)/synth/reports -- $(BAND_RTL) \
	  > $(BAND_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(BAND_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(BAND_DIR)/synth/synth.log

band-synth: $(BAND_NETLIST)

# PARTITION LAYOUT
# The flow takes the netlist as given, and -o keeps it from synthesizing again.

# laypnr's tree builder spends skew on timing unless -max_skew bounds it; 800 ps
# of skew came out without it. CTS_ARGS replaces the flow's own tree options,
# so the leaf size and the cells are repeated here. With sg13g2_buf_16 in the
# list the builder sized 17 to 55 of them into the tree from layout to layout,
# and the tree drew 4.0 to 5.3 mW on the workload; with buf_4 and buf_8 alone it
# drew 3.65 mW, with the same skew bound and more setup slack.
BAND_RESULTS := $(BAND_DIR)/results/ihp-sg13g2/$(BAND)/base
BAND_CTS_ARGS := -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -max_skew 0.2
BAND_FLOW = taskset -c $(BAND_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(BAND)/config.mk) WORK_HOME=$(BAND_DIR) FLOW_VARIANT=base \
  PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) CTS_ARGS="$(BAND_CTS_ARGS)" \
  -o $(BAND_RESULTS)/1_2_yosys.v -o $(BAND_RESULTS)/1_2_yosys.sdc \
  -o check-klayout $(call assume_old,$(FLOW_FILES) $(BAND_NETLIST) constraints/$(BAND).sdc $(BAND_PLAN)/macros.tcl \
    $(BAND_PLAN)/pins.tcl flow/$(BAND)/pdn.tcl)
BAND_PLAN := $(BAND_DIR)/floorplan
BAND_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)

$(BAND_PLAN)/macros.tcl.inputs: $(BAND_NETLIST) FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(BAND_PLAN)/macros.tcl -- $(BAND_NETLIST) constraints/$(BAND).sdc \
	  flow/$(BAND)/floorplan.py flow/$(BAND)/config.mk $(BAND_LEFS)

$(BAND_PLAN)/macros.tcl: $(BAND_PLAN)/macros.tcl.inputs
	mkdir -p $(BAND_PLAN) $(BAND_RESULTS)
	cp $(BAND_NETLIST) $(BAND_RESULTS)/1_2_yosys.v
	cp constraints/$(BAND).sdc $(BAND_RESULTS)/1_2_yosys.sdc
	openroad -python -exit flow/$(BAND)/floorplan.py --netlist $(BAND_NETLIST) --top $(BAND) \
	  $(BAND_LEFS:%=--lef %) --outline $(BAND_PLAN) \
	  --macros $(BAND_PLAN)/macros.tcl --pins $(BAND_PLAN)/pins.tcl > $(BAND_PLAN)/floorplan.txt
	cat $(BAND_PLAN)/floorplan.txt

# A change to the platform also clears the flow's own copies of its files.
band_stage = $(STAGE_INPUTS) --flow $(BAND_RESULTS) $(1) $(3) -- $(2)
BAND_OBJECTS := $(BAND_DIR)/objects/ihp-sg13g2/$(BAND)/base

band-floorplan: $(BAND_PLAN)/macros.tcl
	$(call band_stage,1_synth,$(BAND_RESULTS)/1_2_yosys.v $(BAND_RESULTS)/1_2_yosys.sdc $(PLATFORM_DIR),--also $(BAND_OBJECTS))
	$(call band_stage,2_1_floorplan,flow/$(BAND)/config.mk flow/$(BAND)/post_floorplan.tcl flow/$(BAND)/scan_swap.tcl \
	  tools/hooks/stage.tcl $(BAND_PLAN)/pins.tcl)
	$(call band_stage,2_2_floorplan_macro,$(BAND_PLAN)/macros.tcl)
	$(call band_stage,2_4_floorplan_pdn,flow/$(BAND)/pdn.tcl)
	$(BAND_FLOW) floorplan

# The early sign-off run takes the placed layout as DEF.
band-place: band-floorplan
	$(call band_stage,3_3_place_gp,flow/$(BAND)/scan_stitch.tcl)
	$(BAND_FLOW) place
	echo 'read_db $(BAND_RESULTS)/3_place.odb; write_def $(BAND_RESULTS)/3_place.def' > $(BAND_DIR)/write_def.tcl
	$(ROUTER) -exit $(BAND_DIR)/write_def.tcl > $(BAND_DIR)/write_def.log 2>&1

band-cts: band-place
	$(call band_stage,4_1_cts,flow/$(BAND)/post_cts.tcl constraints/$(BAND).sdc,--value "CTS_ARGS $(BAND_CTS_ARGS)")
	$(BAND_FLOW) cts

# Global route and its repair run with the slow corner alone: with two corners
# loaded the router prices global routes from the gcell centres whatever it is
# told, which read up to 0.59 ns of setup below sign-off at the top. Fast-corner
# hold is repaired after the tree and judged at sign-off. The top uses it too.
GRT_CORNERS := slow

band-grt: band-cts
	$(call band_stage,5_1_grt,constraints/$(BAND).sdc flow/$(BAND)/pre_global_route.tcl,--value "CORNERS $(GRT_CORNERS)")
	$(BAND_FLOW) CORNERS="$(GRT_CORNERS)" grt

band-route: band-grt
	$(BAND_FLOW) route

# The fill rules are written from the kit's rule values each time; the stage reruns only
# when their content changes.
# The rules are written beside and moved in only when their content changes: the flow's fill
# stage follows the file's date, and a new date would fill and stream the GDS again.
fill_rules = mkdir -p $(dir $(2)) && $(PYTHON) flow/platform/fill_rules.py --level $(1) --platform-rules $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(2).new > $(2).log || { cat $(2).log; exit 1; }; \
  if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
FILL_HOOKS := flow/platform/pre_fill.tcl flow/platform/post_fill.tcl

band-final: band-route
	$(call fill_rules,partition,$(BAND_DIR)/fill/fill_rules.json)
	$(call band_stage,6_1_fill,$(BAND_DIR)/fill/fill_rules.json $(FILL_HOOKS))
	$(BAND_FLOW) finish

band-gds: band-final
	$(BAND_FLOW) gds

# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, from constraints
# without driving cells, so that the fast view keeps its own clock-to-output.
BAND_HANDOFF := $(BAND_DIR)/handoff

# Sign-off extracts a level once with the kit's OpenRCX rules and scales only the
# capacitance by corner (C_UNIT 1.12 at slow with max RC, 0.88 at fast with min RC),
# leaving resistance nominal. Each level's SPEF per corner is the flow's extraction
# scaled the same way, and each timing view is written with its own corner's SPEF.
CORNER_CAPACITANCE := slow:1.12 typ:1 fast:0.88
corner_spef = grep -q '^\*C_UNIT 1 PF$$' $(1) || { echo "$(1): no C_UNIT of 1 PF to scale"; exit 1; }; \
  $(foreach entry,$(CORNER_CAPACITANCE),sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(lastword $(subst :, ,$(entry))) PF/' \
    $(1) > $(2)_$(firstword $(subst :, ,$(entry))).spef || exit 1;)

band-abstract: band-final
	mkdir -p $(BAND_HANDOFF)
	$(PYTHON) scripts/pin_strip_check.py --def $(BAND_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --out $(BAND_HANDOFF)/pin_strip.txt
	$(call corner_spef,$(BAND_RESULTS)/6_final.spef,$(BAND_HANDOFF)/$(BAND))
	sed -e '/set_driving_cell/d' -e '/set_max_transition/d' -e '/set_max_fanout/d' constraints/$(BAND).sdc > $(BAND_HANDOFF)/$(BAND)_views.sdc
	for corner in slow fast typ; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BAND_RESULTS) HANDOFF_DIR=$(BAND_HANDOFF) CORNER=$$corner \
	  SRAM_NAMES="$(SRAM_NAMES)" DESIGN_NAME=$(BAND) VIEWS_SDC=$(BAND_HANDOFF)/$(BAND)_views.sdc \
	  VIEWS_SPEF=$(BAND_HANDOFF)/$(BAND)_$$corner.spef \
	  taskset -c $(BAND_CPUS) $(ROUTER) -exit flow/$(BAND)/views.tcl > $(BAND_HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
	done

band-handoff: band-gds band-abstract
	cp $(BAND_RESULTS)/6_final.def $(BAND_HANDOFF)/$(BAND).def
	cp $(BAND_RESULTS)/6_final.gds $(BAND_HANDOFF)/$(BAND).gds
	cp $(BAND_RESULTS)/6_final.v $(BAND_HANDOFF)/$(BAND).v
	cp $(BAND_RESULTS)/6_final.odb $(BAND_HANDOFF)/$(BAND).odb
	cp constraints/$(BAND)*.sdc $(BAND_HANDOFF)/

# PARTITION CHECKS
# The flow's own limits and margins come first, since sign-off does not judge them.
band-check:
	$(PYTHON) scripts/check_flow_settings.py --level partition
	$(PYTHON) scripts/check_floorplan.py --def $(BAND_RESULTS)/6_final.def --config flow/$(BAND)/config.mk \
	  --outline $(BAND_PLAN)/floorplan.mk --platform $(PLATFORM_DIR)

band-correlation:
	$(PYTHON) scripts/rc_correlation.py --def $(BAND_RESULTS)/6_final.def --platform $(PLATFORM_DIR) \
	  --layers "Metal1 Metal2 Metal3 Metal4 Metal5" \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_NAMES:%=--lef $(PLATFORM_DIR)/lef/%.lef) --out $(BAND_DIR)/correlation

# Global-route slack against the sign-off run's own endpoint slacks, in each mode.
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(BAND)
band-margins:
	$(PYTHON) scripts/stage_margins.py --level partition --early $(BAND_DIR)/timing/global_route \
	  --signoff $(SIGNOFF_TIMING) --extracted $(BAND_DIR)/timing/final --out $(BAND_DIR)/margins

# PARTITION TIMING BY STAGE
# One session a mode and corner, as sign-off times them. The routed stage reads each corner's
# hand-off SPEF, scaled as sign-off scales its extraction.
BAND_STAGES := place:3_place:0:placement cts:4_cts:1:placement global_route:5_1_grt:1:global_route \
               final:6_final:1:$(BAND_HANDOFF)/$(BAND)_CORNER.spef
BAND_MODES := func shift

band-timing: band-abstract
	for stage in $(BAND_STAGES); do \
	  set -- $$(echo $$stage | tr : ' '); name=$$1; odb=$$2; tree=$$3; parasitics=$$4; \
	  for mode in $(BAND_MODES); do \
	    mkdir -p $(BAND_DIR)/timing/$$name/$$mode; \
	    for corner in slow fast; do \
	      PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SRAM_NAMES="$(SRAM_NAMES)" STAGE_MODE=$$mode \
	      STAGE_ODB=$(BAND_RESULTS)/$$odb.odb STAGE_TREE=$$tree STAGE_SDC=constraints/$(BAND)_$$mode.sdc \
	      STAGE_PARASITICS=$${parasitics//CORNER/$$corner} STAGE_OUT=$(BAND_DIR)/timing/$$name/$$mode \
	      taskset -c $(BAND_CPUS) $(ROUTER) -exit scripts/stage_timing.tcl \
	        > $(BAND_DIR)/timing/$$name/$$mode/timing_$$corner.log 2>&1 || exit 1; \
	      echo "$$name $$mode $$corner $$(tr '\n' ' ' < $(BAND_DIR)/timing/$$name/$$mode/summary_$$corner.txt)"; \
	    done; \
	  done; \
	done

# TOP SYNTHESIS
# The partition is a black box here, timed by its slow view once that exists.
TOP := hengelo_bf
TOP_DIR := $(BUILD)/$(TOP)
TOP_UNITS := hengelo_bf sample_distributor compounder window_statistics pixel_divider apb_slave config_bridge \
             top_registers sram_1p_256x32 clock_gate reset_sync sync_2ff band_beamformer
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

$(TOP_NETLIST).inputs: $(PLATFORM_DIR)/config.mk $(BAND_HANDOFF)/$(BAND)_slow.lib FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(TOP_NETLIST) -- $(TOP_UNITS:%=rtl/%.sv) constraints/$(TOP).sdc \
	  tools/synth.tcl $(PLATFORM_DIR) $(BAND_HANDOFF)/$(BAND)_slow.lib

$(TOP_NETLIST): $(TOP_NETLIST).inputs
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) MACRO_NAMES="$(SRAM_NAMES)" \
	  BLOCK_LIBS=$(BAND_HANDOFF)/$(BAND)_slow.lib \
	  $(SYNTHESIS) tools/synth.tcl $(TOP) constraints/$(TOP).sdc $@ $(TOP_DIR)/synth/reports $(BAND) \
	  -- $(TOP_UNITS:%=rtl/%.sv) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(TOP_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(TOP_DIR)/synth/synth.log

hengelo-synth: $(TOP_NETLIST)

# CELLS BY UNIT
# Each unit is synthesized alone against a bare clock, as the specification's
# sizing table counts it; the level's own synthesis gives the total.
UNIT_DIR := $(BUILD)/unit_sizes
LANE_COUNT = $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/$(BAND).sv)
BAND_UNIT_COUNTS = band_input:1 element_queue:1 lane_sequencer:1 kernel_feed:1 cmac_lane:$(LANE_COUNT) \
                   beam_detector:1 band_config:1 reset_sync:1
TOP_UNIT_COUNTS := sample_distributor:1 compounder:1 window_statistics:4:compounder pixel_divider:1:compounder \
                   apb_slave:1 config_bridge:1 top_registers:1 reset_sync:2

unit-sizes: $(BAND_NETLIST) $(TOP_NETLIST)
	mkdir -p $(UNIT_DIR)
	echo 'create_clock -name clk -period 6.666 [get_ports clk]' > $(UNIT_DIR)/clock.sdc
	for item in $(BAND_UNIT_COUNTS) $(TOP_UNIT_COUNTS); do \
	  unit=$${item%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=2 MACRO_NAMES="$(SRAM_NAMES)" \
	  taskset -c $(BAND_CPUS) $(SYNTHESIS) tools/synth.tcl $$unit $(UNIT_DIR)/clock.sdc $(UNIT_DIR)/$$unit/$$unit.v \
	    $(UNIT_DIR)/$$unit -- $(sort $(BAND_RTL) $(TOP_UNITS:%=rtl/%.sv)) > $(UNIT_DIR)/$$unit.log 2>&1 || exit 1; \
	done
	$(PYTHON) scripts/unit_sizes.py --level $(BAND_DIR)/synth/reports --units $(UNIT_DIR) \
	  --count $(BAND_UNIT_COUNTS) --out $(UNIT_DIR)/$(BAND).csv
	$(PYTHON) scripts/unit_sizes.py --level $(TOP_DIR)/synth/reports --units $(UNIT_DIR) \
	  --count $(TOP_UNIT_COUNTS) --out $(UNIT_DIR)/$(TOP).csv
