# RELEASE 1.4: FUNCTIONAL ECO ON THE RELEASE 1.3 LAYOUTS
# Release 1.3's sources and flow stay as they are and still build its databases. The ECO's
# RTL, model and bench are a patched copy under the build folder, and its layout stage
# starts from the routed and filled 1.3 partition.
ECO_PATCH := eco/release_1_4.patch
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/sources
ECO_COPIED := rtl tb model tests
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort)

$(ECO_SOURCES).inputs: FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(ECO_SOURCES)/patched.txt -- $(ECO_PATCH) $(ECO_COPIED_FILES)

$(ECO_SOURCES)/patched.txt: $(ECO_SOURCES).inputs
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r --parents $(ECO_COPIED_FILES) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	cd $(ECO_SOURCES) && find $(ECO_COPIED) -type f | sort | xargs sha256sum > patched.txt

eco-sources: $(ECO_SOURCES)/patched.txt

eco-model-test: eco-sources
	$(PYTHON) $(ECO_SOURCES)/tests/test_model.py

# ECO SYNTHESIS
# The release's synthesis script and settings on the patched partition RTL.
ECO_BAND_DIR := $(ECO_DIR)/$(BAND)
ECO_BAND_NETLIST := $(ECO_BAND_DIR)/synth/$(BAND).v

$(ECO_BAND_NETLIST).inputs: $(ECO_SOURCES)/patched.txt $(PLATFORM_DIR)/config.mk FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(ECO_BAND_NETLIST) -- $(BAND_RTL:%=$(ECO_SOURCES)/%) \
	  constraints/$(BAND).sdc tools/synth.tcl $(PLATFORM_DIR)

$(ECO_BAND_NETLIST): $(ECO_BAND_NETLIST).inputs
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(FLOW_THREADS) MACRO_NAMES="$(SRAM_NAMES)" \
	  taskset -c $(BAND_CPUS) $(SYNTHESIS) tools/synth.tcl $(BAND) constraints/$(BAND).sdc $@ $(ECO_BAND_DIR)/synth/reports \
	  -- $(BAND_RTL:%=$(ECO_SOURCES)/%) > $(ECO_BAND_DIR)/synth/synth.log 2>&1 || { tail -n 30 $(ECO_BAND_DIR)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(ECO_BAND_DIR)/synth/synth.log

eco-band-synth: $(ECO_BAND_NETLIST)

# ECO NETLIST WITH THE LAYOUT'S SCAN CHAINS
# Each new flop joins the chain of a flop of its own unit, right behind it.
ECO_TARGET := $(ECO_BAND_DIR)/target.v
ECO_SCAN_ANCHORS := u_queue.carried_first=u_queue.write_slot[1] u_queue.dropping=u_queue.write_slot[1] \
                    u_queue.used=u_queue.write_slot[1] u_sequencer.slot_release=u_sequencer.read_enable \
                    u_config.dropped=u_config.overflow

$(ECO_TARGET).inputs: $(ECO_BAND_NETLIST) band-final FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(ECO_TARGET) --value "$(ECO_SCAN_ANCHORS)" -- $(ECO_BAND_NETLIST) \
	  $(BAND_RESULTS)/6_final.v eco/scan_netlist.py

$(ECO_TARGET): $(ECO_TARGET).inputs
	$(PYTHON) eco/scan_netlist.py --synthesis $(ECO_BAND_NETLIST) --layout $(BAND_RESULTS)/6_final.v \
	  $(ECO_SCAN_ANCHORS:%=--after %) --input-buffer sg13g2_buf_2 --output-buffer sg13g2_buf_4 --out $@ \
	  > $(ECO_BAND_DIR)/target.log || { cat $(ECO_BAND_DIR)/target.log; exit 1; }
	cat $(ECO_BAND_DIR)/target.log

# ECO LAYOUT STAGE
# The routed and filled 1.3 partition takes on the new netlist, the new cells are placed
# with every start cell held, and the changed nets are routed again. The result is the
# routed stage of the flow variant eco, whose fill, final report and GDS are the release's.
ECO_BAND_RESULTS := $(BAND_DIR)/results/ihp-sg13g2/$(BAND)/eco
ECO_BAND_LOGS := $(BAND_DIR)/logs/ihp-sg13g2/$(BAND)/eco
ECO_BAND_FLOW = taskset -c $(BAND_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(BAND)/config.mk) WORK_HOME=$(BAND_DIR) FLOW_VARIANT=eco \
  PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) \
  -o $(ECO_BAND_RESULTS)/5_route.odb -o $(ECO_BAND_RESULTS)/5_route.sdc \
  -o check-klayout $(call assume_old,$(FLOW_FILES) $(BAND_DIR)/fill/fill_rules.json $(FILL_HOOKS))

$(ECO_BAND_RESULTS)/5_route.odb.inputs: $(ECO_TARGET) band-final FORCE
	$(STAGE_INPUTS) --stamp $@ --result $(ECO_BAND_RESULTS)/5_route.odb -- $(ECO_TARGET) $(BAND_RESULTS)/6_final.odb \
	  eco/band_beamformer_eco.tcl tools/hooks/eco_netlist.tcl constraints/$(BAND).sdc $(PLATFORM_DIR)

$(ECO_BAND_RESULTS)/5_route.odb: $(ECO_BAND_RESULTS)/5_route.odb.inputs
	rm -rf $(ECO_BAND_RESULTS) $(ECO_BAND_LOGS)
	mkdir -p $(ECO_BAND_RESULTS) $(ECO_BAND_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAMES="$(SRAM_NAMES)" ECO_START=$(BAND_RESULTS)/6_final.odb \
	  ECO_NETLIST=$(ECO_TARGET) ECO_NETLIST_HOOK=tools/hooks/eco_netlist.tcl ECO_SDC=constraints/$(BAND).sdc \
	  ECO_RESULTS=$(ECO_BAND_RESULTS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  taskset -c $(BAND_CPUS) $(ROUTER) -threads $(FLOW_THREADS) -exit eco/band_beamformer_eco.tcl \
	  > $(ECO_BAND_LOGS)/5_eco.log 2>&1 || { tail -n 30 $(ECO_BAND_LOGS)/5_eco.log; exit 1; }
	cp $(BAND_RESULTS)/5_route.sdc $(ECO_BAND_RESULTS)/5_route.sdc
	grep -E "^eco:|ECO-00|GRT-1347" $(ECO_BAND_LOGS)/5_eco.log

eco-band-route: $(ECO_BAND_RESULTS)/5_route.odb

# The release's fill stage with its rules and checks, then its final report and GDS.
eco-band-final: eco-band-route
	$(call fill_rules,partition,$(BAND_DIR)/fill/fill_rules.json)
	$(STAGE_INPUTS) --flow $(ECO_BAND_RESULTS) 6_1_fill $(ECO_BAND_RESULTS)/5_route.odb $(BAND_DIR)/fill/fill_rules.json \
	  $(FILL_HOOKS)
	$(ECO_BAND_FLOW) finish
	$(ECO_BAND_FLOW) gds

# ECO PARTITION VIEWS
# As the release's: each corner's timing view in a session of its own.
ECO_BAND_HANDOFF := $(ECO_BAND_DIR)/handoff

eco-band-abstract: eco-band-final
	mkdir -p $(ECO_BAND_HANDOFF)
	$(PYTHON) scripts/pin_strip_check.py --def $(ECO_BAND_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --out $(ECO_BAND_HANDOFF)/pin_strip.txt
	$(call corner_spef,$(ECO_BAND_RESULTS)/6_final.spef,$(ECO_BAND_HANDOFF)/$(BAND))
	sed -e '/set_driving_cell/d' -e '/set_max_transition/d' -e '/set_max_fanout/d' constraints/$(BAND).sdc > $(ECO_BAND_HANDOFF)/$(BAND)_views.sdc
	for corner in slow fast typ; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_BAND_RESULTS) HANDOFF_DIR=$(ECO_BAND_HANDOFF) CORNER=$$corner \
	  SRAM_NAMES="$(SRAM_NAMES)" DESIGN_NAME=$(BAND) VIEWS_SDC=$(ECO_BAND_HANDOFF)/$(BAND)_views.sdc \
	  VIEWS_SPEF=$(ECO_BAND_HANDOFF)/$(BAND)_$$corner.spef \
	  taskset -c $(BAND_CPUS) $(ROUTER) -exit flow/$(BAND)/views.tcl > $(ECO_BAND_HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
	done

eco-band-handoff: eco-band-final eco-band-abstract
	cp $(ECO_BAND_RESULTS)/6_final.def $(ECO_BAND_HANDOFF)/$(BAND).def
	cp $(ECO_BAND_RESULTS)/6_final.gds $(ECO_BAND_HANDOFF)/$(BAND).gds
	cp $(ECO_BAND_RESULTS)/6_final.v $(ECO_BAND_HANDOFF)/$(BAND).v
	cp $(ECO_BAND_RESULTS)/6_final.odb $(ECO_BAND_HANDOFF)/$(BAND).odb
	cp constraints/$(BAND)*.sdc $(ECO_BAND_HANDOFF)/

# ECO TOP
# The top's database stays as release 1.3 left it. Its final stage is copied to the flow
# variant eco, whose GDS is merged again with the ECO partition's, and whose views are
# written again against the ECO partition's.
ECO_TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/$(TOP)/eco
ECO_TOP_HANDOFF := $(ECO_DIR)/$(TOP)/handoff
ECO_TOP_FILES := 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
ECO_TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(TOP)/config.mk) WORK_HOME=$(TOP_DIR) FLOW_VARIANT=eco \
  PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(TOP_THREADS) PARTITION_DIR=$(ECO_BAND_HANDOFF) \
  $(ECO_TOP_FILES:%=-o $(ECO_TOP_RESULTS)/%) -o check-klayout $(call assume_old,$(FLOW_FILES))

eco-top-gds: eco-band-handoff hengelo-final
	mkdir -p $(ECO_TOP_RESULTS) $(TOP_DIR)/logs/ihp-sg13g2/$(TOP)/eco
	for file in $(ECO_TOP_FILES); do \
	  cmp -s $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || cp $(TOP_RESULTS)/$$file $(ECO_TOP_RESULTS)/$$file || exit 1; \
	done
	$(STAGE_INPUTS) --stamp $(ECO_TOP_RESULTS)/6_1_merged.gds.inputs --result $(ECO_TOP_RESULTS)/6_1_merged.gds -- \
	  $(ECO_BAND_HANDOFF)/$(BAND).gds $(TOP_LINE_BUFFER_GDS) $(ECO_TOP_RESULTS)/6_final.def
	if [ $(ECO_TOP_RESULTS)/6_1_merged.gds.inputs -nt $(ECO_TOP_RESULTS)/6_1_merged.gds ]; then \
	  rm -f $(ECO_TOP_RESULTS)/6_1_merged.gds $(ECO_TOP_RESULTS)/6_final.gds; fi
	$(ECO_TOP_FLOW) gds
	$(STAGE_INPUTS) --stamp $(ECO_TOP_RESULTS)/5_route.def.inputs --result $(ECO_TOP_RESULTS)/5_route.def -- \
	  $(TOP_RESULTS)/5_route.odb
	if [ $(ECO_TOP_RESULTS)/5_route.def.inputs -nt $(ECO_TOP_RESULTS)/5_route.def ]; then \
	  echo 'read_db $(TOP_RESULTS)/5_route.odb; write_def $(ECO_TOP_RESULTS)/5_route.def' > $(ECO_TOP_RESULTS)/write_def.tcl; \
	  $(ROUTER) -exit $(ECO_TOP_RESULTS)/write_def.tcl > $(ECO_TOP_RESULTS)/write_def.log 2>&1 || exit 1; fi

eco-top-abstract: eco-top-gds
	mkdir -p $(ECO_TOP_HANDOFF)
	$(call corner_spef,$(ECO_TOP_RESULTS)/6_final.spef,$(ECO_TOP_HANDOFF)/$(TOP))
	sed -e '/set_driving_cell/d' -e '/set_max_transition/d' -e '/set_max_fanout/d' constraints/$(TOP).sdc > $(ECO_TOP_HANDOFF)/$(TOP)_views.sdc
	for corner in slow fast typ; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_TOP_RESULTS) HANDOFF_DIR=$(ECO_TOP_HANDOFF) \
	  SRAM_NAMES="$(SRAM_NAMES)" PARTITION_VIEWS=$(ECO_BAND_HANDOFF)/$(BAND) DESIGN_NAME=$(TOP) \
	  CORNER=$$corner VIEWS_SDC=$(ECO_TOP_HANDOFF)/$(TOP)_views.sdc VIEWS_SPEF=$(ECO_TOP_HANDOFF)/$(TOP)_$$corner.spef \
	  taskset -c $(TOP_CPUS) $(ROUTER) -exit flow/$(TOP)/views.tcl > $(ECO_TOP_HANDOFF)/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_TOP_RESULTS) HANDOFF_DIR=$(ECO_TOP_HANDOFF) \
	  SRAM_NAMES="$(SRAM_NAMES)" PARTITION_VIEWS=$(ECO_BAND_HANDOFF)/$(BAND) DESIGN_NAME=$(TOP) \
	  MODE=$$mode MODE_SDC=constraints/$(TOP).sdc MODE_SPEF=$(ECO_TOP_HANDOFF)/$(TOP)_slow.spef \
	  taskset -c $(TOP_CPUS) $(ROUTER) -exit flow/$(TOP)/mode_sdc.tcl > $(ECO_TOP_HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; \
	done

eco-top-handoff: eco-top-gds eco-top-abstract
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_HANDOFF)/$(TOP).gds
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_HANDOFF)/$(TOP).v

eco: eco-band-handoff eco-top-handoff

# ECO CHECKS
# The project's own checks on the ECO layouts: scan shift through every chain, the
# equivalence of the ECO netlist with the patched RTL, flat timing with the ECO partition,
# the patched rate-rule bench on the ECO netlist and the four-state run on the patched RTL.
ECO_CHECK_DIR := $(CHECK_DIR)/eco
ECO_BAND_FINAL := $(ECO_BAND_RESULTS)
ECO_TOP_FINAL := $(ECO_TOP_RESULTS)

eco-scan-check-band:
	$(SCAN_SHIFT) --top band_beamformer --work $(ECO_CHECK_DIR)/scan_band \
	  --netlist $(ECO_BAND_FINAL)/6_final.v --clock clk --reset rst_n

eco-scan-check-top:
	$(SCAN_SHIFT) --top hengelo_bf --work $(ECO_CHECK_DIR)/scan_top \
	  --netlist $(ECO_TOP_FINAL)/6_final.v --netlist $(ECO_BAND_FINAL)/6_final.v \
	  --clock clk --clock pclk --reset rst_n --reset presetn

eco-equiv-band: eco-sources
	$(EQUIVALENCE) --top band_beamformer --design designs/band_beamformer_eco.json --work $(ECO_CHECK_DIR)/eq_band \
	  --netlist $(ECO_BAND_FINAL)/6_final.v --clock clk --budget $(EQCHECK_BUDGET)

eco-equiv-top: eco-sources
	$(EQUIVALENCE) --top hengelo_bf --design designs/hengelo_bf_eco.json --work $(ECO_CHECK_DIR)/eq_top \
	  --netlist $(ECO_TOP_FINAL)/6_final.v --blackbox band_beamformer --clock clk --clock pclk \
	  --budget $(EQCHECK_BUDGET)

eco-flat-timing:
	$(MAKE) flat-timing TOP_FINAL_NETLIST=$(ECO_TOP_FINAL)/6_final.v TOP_FINAL_SPEF=$(ECO_TOP_FINAL)/6_final.spef \
	  BAND_FINAL_NETLIST=$(ECO_BAND_FINAL)/6_final.v BAND_FINAL_SPEF=$(ECO_BAND_FINAL)/6_final.spef \
	  CHECK_DIR=$(ECO_CHECK_DIR)

# RUN set again at the rule's spacing, 4,095 cycles and 1 cycle after each clear.
ECO_RISES := 0 1 4095

eco-rate-rule-netlist: eco-sources
	for early in $(ECO_RISES); do \
	  $(CHECK_ENV) tools/rate_rule_netlist.sh --netlist $(ECO_BAND_FINAL)/6_final.v --work $(ECO_CHECK_DIR)/rate_rule_$$early \
	    --sources $(ECO_SOURCES) --cpus $(CHECK_CPUS) --threads $(CHECK_THREADS) +rise_early=$$early || exit 1; \
	done

eco-four-state: eco-sources
	FOUR_STATE_CPUS=$(firstword $(subst -, ,$(CHECK_CPUS))) FOUR_STATE_SOURCES=$(ECO_SOURCES) \
	  FOUR_STATE_BUILD=$(ECO_CHECK_DIR)/four_state tools/four_state_check.sh

# The guard's tests of the patched bench on the release 1.3 RTL, where each must fail.
eco-guard-tests-base: eco-sources
	GUARD_WORK=$(ECO_CHECK_DIR)/guard_base GUARD_CPUS=$(firstword $(subst -, ,$(CHECK_CPUS))) tools/guard_tests_base.sh

# Hand-made mutants of the guard, each of which the guard's tests must catch.
eco-guard-mutants: eco-sources
	GUARD_SOURCES=$(ECO_SOURCES) GUARD_WORK=$(ECO_CHECK_DIR)/guard_mutants GUARD_CPUS=$(CHECK_CPUS) tools/guard_mutants.sh

eco-checks: eco-scan-check-band eco-scan-check-top eco-equiv-band eco-equiv-top eco-flat-timing eco-rate-rule-netlist \
            eco-four-state equiv-band eco-guard-tests-base eco-guard-mutants

.PHONY: eco-scan-check-band eco-scan-check-top eco-equiv-band eco-equiv-top eco-flat-timing eco-rate-rule-netlist \
        eco-four-state eco-checks eco-guard-tests-base eco-guard-mutants
.PHONY: eco eco-sources eco-model-test eco-band-synth eco-band-route eco-band-final eco-band-abstract eco-band-handoff eco-top-gds \
        eco-top-abstract eco-top-handoff
