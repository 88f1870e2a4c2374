# TOP SETTINGS
# Included beside tools/flow.mk, which gives BUILD, PLATFORM_DIR, ROUTER, FLOW_HOME, PYTHON,
# the top's netlist (TOP_NETLIST) and the partition's hand-off folder (BAND_HANDOFF).
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3
TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/$(TOP)/base
TOP_PLAN := $(TOP_DIR)/floorplan
PARTITION_DIR ?= $(BAND_HANDOFF)
TOP_PARTITION_LEF := $(PARTITION_DIR)/$(BAND).lef
TOP_LINE_BUFFER_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(TOP)/config.mk) WORK_HOME=$(TOP_DIR) FLOW_VARIANT=base \
  PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TOP_THREADS) \
  PARTITION_DIR=$(PARTITION_DIR) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
  -o check-klayout $(call assume_old,$(FLOW_FILES) $(TOP_NETLIST) constraints/$(TOP).sdc $(TOP_PARTITION_VIEWS) $(TOP_LINE_BUFFER_GDS) \
    $(TOP_HOOKS:%=flow/$(TOP)/%))
TOP_PARTITION_VIEWS = $(TOP_PARTITION_LEF) $(PARTITION_DIR)/$(BAND).gds $(CORNER_NAMES:%=$(PARTITION_DIR)/$(BAND)_%.lib)
TOP_LINE_BUFFER_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
TOP_HOOKS := pins.tcl scan_replace.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_stitch.tcl post_detail_place.tcl \
             post_cts.tcl pre_global_route.tcl reset_branches.tcl post_global_route.tcl pre_detail_route.tcl
CORNER_NAMES := slow fast typ

.PHONY: hengelo-plan hengelo-floorplan hengelo-place hengelo-cts hengelo-grt hengelo-route \
        hengelo-final hengelo-gds hengelo-def hengelo-check hengelo-timing hengelo-timing-extracted hengelo-margins \
        hengelo-path-split hengelo-correlation \
        hengelo-abstract hengelo-handoff

# TOP FLOORPLAN
# The outline follows the partition's abstract and the top's synthesized cells.
$(TOP_PLAN)/floorplan.tcl.inputs: $(TOP_NETLIST) $(TOP_PARTITION_LEF) FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(TOP_PLAN)/floorplan.tcl -- $(TOP_NETLIST) constraints/$(TOP).sdc \
	  $(TOP_PARTITION_LEF) $(TOP_LINE_BUFFER_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef flow/$(TOP)/floorplan.py

$(TOP_PLAN)/floorplan.tcl: $(TOP_PLAN)/floorplan.tcl.inputs
	mkdir -p $(TOP_PLAN) $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP).sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(PYTHON) flow/$(TOP)/floorplan.py --partition-lef $(TOP_PARTITION_LEF) \
	  --macro-lef $(TOP_LINE_BUFFER_LEF) --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --netlist $(TOP_NETLIST) --top $(TOP) --out $(TOP_PLAN) > $(TOP_PLAN)/floorplan.txt
	cat $(TOP_PLAN)/floorplan.txt

hengelo-plan: $(TOP_PLAN)/floorplan.tcl

top_stage = $(STAGE_INPUTS) --flow $(TOP_RESULTS) $(1) $(3) -- $(2)
TOP_OBJECTS := $(TOP_DIR)/objects/ihp-sg13g2/$(TOP)/base

hengelo-floorplan: hengelo-plan
	$(call top_stage,1_synth,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(PLATFORM_DIR) \
	  $(TOP_PARTITION_LEF) $(PARTITION_DIR)/$(BAND)_slow.lib,--also $(TOP_OBJECTS))
	$(call top_stage,2_1_floorplan,flow/$(TOP)/config.mk flow/$(TOP)/scan_replace.tcl flow/$(TOP)/pins.tcl \
	  tools/hooks/stage.tcl $(TOP_PLAN)/floorplan.tcl $(TOP_PLAN)/floorplan.mk $(PARTITION_DIR)/$(BAND)_fast.lib \
	  $(PARTITION_DIR)/$(BAND)_typ.lib)
	$(call top_stage,2_2_floorplan_macro,flow/$(TOP)/macro_place.tcl)
	$(call top_stage,2_3_floorplan_tapcell,flow/$(TOP)/tapcell.tcl)
	$(call top_stage,2_4_floorplan_pdn,flow/$(TOP)/pdn.tcl)
	$(TOP_FLOW) floorplan

hengelo-place: hengelo-floorplan
	$(call top_stage,3_3_place_gp,flow/$(TOP)/scan_stitch.tcl)
	$(call top_stage,3_5_place_dp,flow/$(TOP)/post_detail_place.tcl)
	$(TOP_FLOW) place

hengelo-cts: hengelo-place
	$(call top_stage,4_1_cts,flow/$(TOP)/post_cts.tcl constraints/$(TOP).sdc)
	$(TOP_FLOW) cts

# Global route runs with the slow corner alone, as in the partition, so that its
# estimate takes taut routes. The noise cures are off in that stage (hooks/top_grt.tcl):
# judged at slow-corner edges they buffered 12,446 nets into or over the partitions.
hengelo-grt: hengelo-cts
	$(call top_stage,5_1_grt,flow/$(TOP)/pre_global_route.tcl flow/$(TOP)/reset_branches.tcl flow/$(TOP)/post_global_route.tcl \
	  tools/hooks/top_grt.tcl,--value "CORNERS $(GRT_CORNERS)")
	$(TOP_FLOW) CORNERS="$(GRT_CORNERS)" GRT_HOOK=$(abspath tools/hooks/top_grt.tcl) grt

hengelo-route: hengelo-grt
	$(call top_stage,5_2_route,flow/$(TOP)/pre_detail_route.tcl)
	$(TOP_FLOW) route

# The GDS merge, which the flow's finish includes, is the only stage that reads the
# partition's GDS.
hengelo-final: hengelo-route
	$(call fill_rules,top,$(TOP_DIR)/fill/fill_rules.json)
	$(call top_stage,6_1_fill,$(TOP_DIR)/fill/fill_rules.json $(FILL_HOOKS))
	$(STAGE_INPUTS) --stamp $(TOP_RESULTS)/6_1_merged.gds.inputs --result $(TOP_RESULTS)/6_1_merged.gds -- \
	  $(PARTITION_DIR)/$(BAND).gds $(TOP_LINE_BUFFER_GDS)
	if [ $(TOP_RESULTS)/6_1_merged.gds.inputs -nt $(TOP_RESULTS)/6_1_merged.gds ]; then \
	  rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds; fi
	$(TOP_FLOW) finish

hengelo-gds: hengelo-final
	$(TOP_FLOW) gds

# The early sign-off run and CI take the placed layout as DEF.
hengelo-def: hengelo-place
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_RESULTS)/3_place.def' > $(TOP_DIR)/write_def.tcl
	$(ROUTER) -exit $(TOP_DIR)/write_def.tcl > $(TOP_DIR)/write_def.log 2>&1

# TOP VIEWS
# As the partition's: one session a corner, from constraints without driving cells, with
# the partition's view and the SPEF of that corner. The SDC of each mode is written from
# the routed layout, so that its port budgets name their reference pins.
TOP_HANDOFF := $(TOP_DIR)/handoff
TOP_VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_RESULTS) HANDOFF_DIR=$(TOP_HANDOFF) \
  SRAM_NAMES="$(SRAM_NAMES)" PARTITION_VIEWS=$(PARTITION_DIR)/$(BAND) DESIGN_NAME=$(TOP)

hengelo-abstract: hengelo-final
	mkdir -p $(TOP_HANDOFF)
	$(call corner_spef,$(TOP_RESULTS)/6_final.spef,$(TOP_HANDOFF)/$(TOP))
	sed -e '/set_driving_cell/d' -e '/set_max_transition/d' -e '/set_max_fanout/d' constraints/$(TOP).sdc > $(TOP_HANDOFF)/$(TOP)_views.sdc
	for corner in slow fast typ; do \
	  $(TOP_VIEWS_ENV) CORNER=$$corner VIEWS_SDC=$(TOP_HANDOFF)/$(TOP)_views.sdc \
	  VIEWS_SPEF=$(TOP_HANDOFF)/$(TOP)_$$corner.spef \
	  taskset -c $(TOP_CPUS) $(ROUTER) -exit flow/$(TOP)/views.tcl > $(TOP_HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  $(TOP_VIEWS_ENV) MODE=$$mode MODE_SDC=constraints/$(TOP).sdc MODE_SPEF=$(TOP_HANDOFF)/$(TOP)_slow.spef \
	  taskset -c $(TOP_CPUS) $(ROUTER) -exit flow/$(TOP)/mode_sdc.tcl > $(TOP_HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; \
	done

hengelo-handoff: hengelo-gds hengelo-abstract
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/$(TOP).gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/$(TOP).v

# TOP CHECKS
# The flow's own limits and margins, then the routed layout against the floorplan: utilization,
# macros, channels, pin sides, layers and the top's four scan chains.
hengelo-check:
	$(PYTHON) scripts/check_flow_settings.py --level top
	$(PYTHON) flow/$(TOP)/check_floorplan.py --def $(TOP_RESULTS)/6_final.def \
	  --floorplan $(TOP_PLAN)/floorplan.json --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/passage_usage.py --def $(TOP_RESULTS)/6_final.def --floorplan $(TOP_PLAN)/floorplan.json \
	  --out $(TOP_DIR)/passages.json

# TOP TIMING BY STAGE
# One session a mode and corner, with the partitions' views of that corner. The routed stage
# reads each corner's hand-off SPEF, scaled as sign-off scales its extraction.
TOP_STAGES := place:3_place:0:placement cts:4_cts:1:placement global_route:5_1_grt:1:global_route \
              final:6_final:1:$(TOP_HANDOFF)/$(TOP)_CORNER.spef
TOP_MODES := func shift

hengelo-timing: hengelo-abstract
	for stage in $(TOP_STAGES); do \
	  set -- $$(echo $$stage | tr : ' '); name=$$1; odb=$$2; tree=$$3; parasitics=$$4; \
	  for mode in $(TOP_MODES); do \
	    mkdir -p $(TOP_DIR)/timing/$$name/$$mode; \
	    for corner in slow fast; do \
	      PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SRAM_NAMES="$(SRAM_NAMES)" \
	      BLOCK_VIEWS=$(PARTITION_DIR)/$(BAND) STAGE_MODE=$$mode LAYER_RC=top \
	      STAGE_ODB=$(TOP_RESULTS)/$$odb.odb STAGE_TREE=$$tree STAGE_SDC=constraints/$(TOP).sdc \
	      STAGE_PARASITICS=$${parasitics//CORNER/$$corner} STAGE_OUT=$(TOP_DIR)/timing/$$name/$$mode \
	      taskset -c $(TOP_CPUS) $(ROUTER) -exit scripts/stage_timing.tcl \
	        > $(TOP_DIR)/timing/$$name/$$mode/timing_$$corner.log 2>&1 || exit 1; \
	      echo "$$name $$mode $$corner $$(tr '\n' ' ' < $(TOP_DIR)/timing/$$name/$$mode/summary_$$corner.txt)"; \
	    done; \
	  done; \
	done

# Global-route slack against the sign-off run's own endpoint slacks, in each mode. Given the
# router's timing on the extraction (hengelo-timing-extracted), each difference is split into
# the estimate's part and the part between the two timers and their extractions.
TOP_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)
TOP_EXTRACTED_TIMING ?= $(TOP_DIR)/timing/final
hengelo-margins:
	$(PYTHON) scripts/stage_margins.py --level top --early $(TOP_DIR)/timing/global_route \
	  --signoff $(TOP_SIGNOFF_TIMING) $(if $(TOP_EXTRACTED_TIMING),--extracted $(TOP_EXTRACTED_TIMING)) \
	  --out $(TOP_DIR)/margins

# The routed top on each corner's hand-off SPEF, which carries sign-off's capacitance factor, in
# the router's timer with the partitions' views of that corner.
hengelo-timing-extracted:
	for mode in $(TOP_MODES); do \
	  mkdir -p $(TOP_DIR)/timing/extracted/$$mode; \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner SRAM_NAMES="$(SRAM_NAMES)" \
	    BLOCK_VIEWS=$(PARTITION_DIR)/$(BAND) STAGE_MODE=$$mode LAYER_RC=top \
	    STAGE_ODB=$(TOP_RESULTS)/6_final.odb STAGE_TREE=1 STAGE_SDC=constraints/$(TOP).sdc \
	    STAGE_PARASITICS=$(TOP_HANDOFF)/$(TOP)_$$corner.spef STAGE_OUT=$(TOP_DIR)/timing/extracted/$$mode \
	    taskset -c $(TOP_CPUS) $(ROUTER) -exit scripts/stage_timing.tcl \
	      > $(TOP_DIR)/timing/extracted/$$mode/timing_$$corner.log 2>&1 || exit 1; \
	    echo "extracted $$mode $$corner $$(tr '\n' ' ' < $(TOP_DIR)/timing/extracted/$$mode/summary_$$corner.txt)"; \
	  done; \
	done

# SLACK SPLIT AT NAMED ENDPOINTS
# The endpoints that read furthest below sign-off at global route, timed again at global
# route and on the flow's final extraction, and split by component beside sign-off's path.
TOP_SPLIT_PATHS ?= scan_out[18] scan_out[14]
TOP_SPLIT_MODE ?= shift
TOP_SPLIT = $(TOP_DIR)/path_split

hengelo-path-split:
	for stage in global_route:5_1_grt:global_route final:6_final:$(TOP_RESULTS)/6_final.spef; do \
	  set -- $$(echo $$stage | tr : ' '); name=$$1; odb=$$2; parasitics=$$3; \
	  mkdir -p $(TOP_SPLIT)/$$name; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=slow SRAM_NAMES="$(SRAM_NAMES)" \
	    BLOCK_VIEWS=$(PARTITION_DIR)/$(BAND) STAGE_MODE=$(TOP_SPLIT_MODE) LAYER_RC=top \
	    STAGE_ODB=$(TOP_RESULTS)/$$odb.odb STAGE_TREE=1 STAGE_SDC=constraints/$(TOP).sdc \
	    STAGE_PARASITICS=$$parasitics STAGE_OUT=$(TOP_SPLIT)/$$name STAGE_PATHS="$(TOP_SPLIT_PATHS)" \
	    taskset -c $(TOP_CPUS) $(ROUTER) -exit scripts/stage_timing.tcl > $(TOP_SPLIT)/$$name/timing_slow.log 2>&1 \
	    || { tail -n 5 $(TOP_SPLIT)/$$name/timing_slow.log; exit 1; }; \
	done
	$(PYTHON) scripts/path_split.py --report global_route=$(TOP_SPLIT)/global_route/paths_slow.rpt \
	  --report final=$(TOP_SPLIT)/final/paths_slow.rpt \
	  --report signoff=$(TOP_SIGNOFF_TIMING)/timing/$(TOP_SPLIT_MODE)/slow_1p08V_125C/setup.rpt \
	  $(foreach endpoint,$(TOP_SPLIT_PATHS),--endpoint '$(endpoint)') --out $(TOP_SPLIT)/summary.txt

hengelo-correlation:
	$(PYTHON) scripts/rc_correlation.py --def $(TOP_RESULTS)/6_final.def --platform $(PLATFORM_DIR) --level top \
	  --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(TOP_LINE_BUFFER_LEF) --lef $(TOP_PARTITION_LEF) --out $(TOP_DIR)/correlation
