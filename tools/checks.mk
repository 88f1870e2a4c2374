# SETTINGS
BUILD ?= $(abspath build)
PLATFORM_DIR ?= $(BUILD)/platform/ihp-sg13g2
ROUTER ?= /usr/local/bin/laypnr
SRAM_NAMES ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

CHECK_DIR ?= $(or $(realpath $(BUILD)),$(BUILD))/netcheck
CHECK_CPUS ?= 4-7
CHECK_THREADS ?= 4

BAND_FINAL ?= $(BUILD)/band_beamformer/results/ihp-sg13g2/band_beamformer/base
TOP_FINAL ?= $(BUILD)/hengelo_bf/results/ihp-sg13g2/hengelo_bf/base
BAND_FINAL_NETLIST ?= $(BAND_FINAL)/6_final.v
BAND_FINAL_SPEF ?= $(BAND_FINAL)/6_final.spef
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_FINAL_SPEF ?= $(TOP_FINAL)/6_final.spef

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_NAMES="$(SRAM_NAMES)"
SCAN_SHIFT = $(CHECK_ENV) tools/scan/scan_shift.sh --cpus $(CHECK_CPUS) --threads $(CHECK_THREADS)
EQUIVALENCE = $(CHECK_ENV) tools/eqcheck/eqcheck.sh --cpus $(CHECK_CPUS) --threads $(CHECK_THREADS)
EQCHECK_BUDGET ?= 1200

.PHONY: scan-check-band scan-check-top equiv-band equiv-top flat-timing flat-timing-band checks-plant four-state \
        check-views-timing views-timing-probe

# SCAN SHIFT
scan-check-band:
	$(SCAN_SHIFT) --top band_beamformer --work $(CHECK_DIR)/scan_band \
	  --netlist $(BAND_FINAL_NETLIST) --clock clk --reset rst_n

scan-check-top:
	$(SCAN_SHIFT) --top hengelo_bf --work $(CHECK_DIR)/scan_top \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(BAND_FINAL_NETLIST) \
	  --clock clk --clock pclk --reset rst_n --reset presetn

# EQUIVALENCE
equiv-band:
	$(EQUIVALENCE) --top band_beamformer --design designs/band_beamformer.json --work $(CHECK_DIR)/eq_band \
	  --netlist $(BAND_FINAL_NETLIST) --clock clk --budget $(EQCHECK_BUDGET)

equiv-top:
	$(EQUIVALENCE) --top hengelo_bf --design designs/hengelo_bf.json --work $(CHECK_DIR)/eq_top \
	  --netlist $(TOP_FINAL_NETLIST) --blackbox band_beamformer --clock clk --clock pclk \
	  --budget $(EQCHECK_BUDGET)

# FLAT TIMING
# Every input is copied first, because the flow may write new results while
# the corners run.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_ENV = $(CHECK_ENV) FLAT_TOP=hengelo_bf FLAT_PARTITION=band_beamformer FLAT_OUT=$(FLAT_DIR) \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/inputs/top.v FLAT_TOP_SPEF=$(FLAT_DIR)/inputs/top.spef \
  FLAT_PARTITION_NETLIST=$(FLAT_DIR)/inputs/band.v FLAT_PARTITION_SPEF=$(FLAT_DIR)/inputs/band.spef \
  FLAT_SDC=constraints/hengelo_bf.sdc

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/inputs
	cp $(TOP_FINAL_NETLIST) $(FLAT_DIR)/inputs/top.v
	cp $(TOP_FINAL_SPEF) $(FLAT_DIR)/inputs/top.spef
	cp $(BAND_FINAL_NETLIST) $(FLAT_DIR)/inputs/band.v
	cp $(BAND_FINAL_SPEF) $(FLAT_DIR)/inputs/band.spef
	for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_ENV) MODE=$$mode CORNER=$$corner taskset -c $(CHECK_CPUS) $(ROUTER) -threads $(CHECK_THREADS) \
	    -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(FLAT_DIR)/flat_$${mode}_$$corner.log; exit 1; }; \
	  grep -q '^hold reset_assertion' $(FLAT_DIR)/summary_$${mode}_$$corner.txt || exit 1; \
	done; done
	cat $(FLAT_DIR)/summary_*.txt

# The partition alone, with its own constraints, shows the script without the top.
flat-timing-band:
	mkdir -p $(CHECK_DIR)/flat_band
	for mode in func shift; do for corner in slow fast; do \
	  $(CHECK_ENV) FLAT_TOP=band_beamformer FLAT_OUT=$(CHECK_DIR)/flat_band MODE=$$mode CORNER=$$corner \
	    FLAT_TOP_NETLIST=$(BAND_FINAL_NETLIST) FLAT_TOP_SPEF=$(BAND_FINAL_SPEF) \
	    FLAT_SDC=constraints/band_beamformer_$$mode.sdc \
	    taskset -c $(CHECK_CPUS) $(ROUTER) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/flat_band/flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/flat_band/flat_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(CHECK_DIR)/flat_band/summary_*.txt

# TOP VIEWS AGAINST FLAT TIMING
# One session a side, mode and corner: the flat netlists with the hand-off SPEF of
# that corner, and the top's Liberty view in a wrapper. Both read the constraints
# that the views were written from.
VIEWS_TIMING_DIR ?= $(or $(realpath $(BUILD)),$(BUILD))/views_timing
VIEWS_TIMING_CPUS ?= 14
VIEWS_TIMING_THREADS ?= 1
VIEWS_TIMING_CORNERS ?= slow typ fast
VIEWS_TIMING_MODES ?= func shift
VIEWS_TIMING_ENV = $(CHECK_ENV) VIEW_TIMING_TOP=$(TOP) VIEW_TIMING_PARTITION=$(BAND) \
  VIEW_TIMING_SDC=$(TOP_HANDOFF)/$(TOP)_views.sdc \
  VIEW_TIMING_TOP_NETLIST=$(TOP_FINAL_NETLIST) VIEW_TIMING_PARTITION_NETLIST=$(BAND_FINAL_NETLIST)
VIEWS_TIMING = taskset -c $(VIEWS_TIMING_CPUS) $(ROUTER) -threads $(VIEWS_TIMING_THREADS) -exit scripts/view_timing.tcl

# $(1) side, $(2) mode, $(3) corner, $(4) output folder, $(5) view Liberty
view_timing_session = $(VIEWS_TIMING_ENV) VIEW_TIMING_SIDE=$(1) MODE=$(2) CORNER=$(3) VIEW_TIMING_OUT=$(4) \
  VIEW_TIMING_TOP_SPEF=$(TOP_HANDOFF)/$(TOP)_$(3).spef VIEW_TIMING_PARTITION_SPEF=$(BAND_HANDOFF)/$(BAND)_$(3).spef \
  VIEW_TIMING_LIB=$(5) $(VIEWS_TIMING) > $(4)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -n 5 $(4)/$(1)_$(2)_$(3).log; exit 1; }

check-views-timing:
	rm -rf $(VIEWS_TIMING_DIR)/run
	mkdir -p $(VIEWS_TIMING_DIR)/run
	for corner in $(VIEWS_TIMING_CORNERS); do for mode in $(VIEWS_TIMING_MODES); do \
	  for side in flat view; do \
	    $(call view_timing_session,$${side},$${mode},$${corner},$(VIEWS_TIMING_DIR)/run,$(TOP_HANDOFF)/$(TOP)_$${corner}.lib); \
	  done; \
	done; done
	$(PYTHON) scripts/compare_view_timing.py --dir $(VIEWS_TIMING_DIR)/run --modes $(VIEWS_TIMING_MODES) \
	  --corners $(VIEWS_TIMING_CORNERS) --out $(VIEWS_TIMING_DIR)/summary.txt \
	  --title "make check-views-timing (scripts/view_timing.tcl, scripts/compare_view_timing.py), from the views of run r21's layout, flat with the partition's layout of run r19"

# The comparison must fail on a view with the late rise and fall of the pix_valid
# arc raised by 0.5 ns, and on a port report cut short.
VIEWS_PROBE_DIR := $(VIEWS_TIMING_DIR)/probe
views-timing-probe:
	rm -rf $(VIEWS_PROBE_DIR)
	mkdir -p $(VIEWS_PROBE_DIR)
	$(PYTHON) scripts/raise_view_arc.py --lib $(TOP_HANDOFF)/$(TOP)_slow.lib --pin pix_valid --delay 0.5 \
	  --out $(VIEWS_PROBE_DIR)/$(TOP)_slow.lib
	$(call view_timing_session,flat,func,slow,$(VIEWS_PROBE_DIR),)
	$(call view_timing_session,view,func,slow,$(VIEWS_PROBE_DIR),$(VIEWS_PROBE_DIR)/$(TOP)_slow.lib)
	if $(PYTHON) scripts/compare_view_timing.py --dir $(VIEWS_PROBE_DIR) --modes func --corners slow \
	  --title "raised arc" --out $(VIEWS_PROBE_DIR)/summary_raised.txt; then \
	  echo "raised pix_valid arc was not caught"; exit 1; fi
	grep -Eq '^slow +func +pix_valid .* FAIL$$' $(VIEWS_PROBE_DIR)/summary_raised.txt \
	  || { echo "raised pix_valid arc was not the failing group"; exit 1; }
	mkdir -p $(VIEWS_PROBE_DIR)/cut
	cp $(VIEWS_PROBE_DIR)/ports_flat_func_slow.txt $(VIEWS_PROBE_DIR)/cut/
	head -n 60 $(VIEWS_PROBE_DIR)/ports_view_func_slow.txt > $(VIEWS_PROBE_DIR)/cut/ports_view_func_slow.txt
	if $(PYTHON) scripts/compare_view_timing.py --dir $(VIEWS_PROBE_DIR)/cut --modes func --corners slow \
	  --title "cut report" --out $(VIEWS_PROBE_DIR)/summary_cut.txt; then \
	  echo "cut port report was not caught"; exit 1; fi
	@echo "raised arc and cut report were both caught"

# PLANTED FAULTS
# Each check runs once on a netlist with a known fault and must fail on it:
# a cut chain, a chain flop held unknown, and one gate changed, at each level.
checks-plant:
	if $(SCAN_SHIFT) --top band_beamformer --work $(CHECK_DIR)/plant_cut --netlist $(BAND_FINAL_NETLIST) \
	  --clock clk --reset rst_n --plant cut; then echo "planted cut chain was not caught"; exit 1; fi
	if $(SCAN_SHIFT) --top band_beamformer --work $(CHECK_DIR)/plant_unknown --netlist $(BAND_FINAL_NETLIST) \
	  --clock clk --reset rst_n --plant unknown; then echo "planted unknown flop was not caught"; exit 1; fi
	if $(EQUIVALENCE) --top band_beamformer --design designs/band_beamformer.json --work $(CHECK_DIR)/plant_gate \
	  --netlist $(BAND_FINAL_NETLIST) --clock clk --budget $(EQCHECK_BUDGET) --plant gate; then \
	  echo "planted gate change was not caught"; exit 1; fi
	if $(SCAN_SHIFT) --top hengelo_bf --work $(CHECK_DIR)/plant_top_cut --netlist $(TOP_FINAL_NETLIST) \
	  --netlist $(BAND_FINAL_NETLIST) --clock clk --clock pclk --reset rst_n --reset presetn --plant cut; then \
	  echo "planted cut chain at the top was not caught"; exit 1; fi
	if $(EQUIVALENCE) --top hengelo_bf --design designs/hengelo_bf.json --work $(CHECK_DIR)/plant_top_gate \
	  --netlist $(TOP_FINAL_NETLIST) --blackbox band_beamformer --clock clk --clock pclk \
	  --budget $(EQCHECK_BUDGET) --plant gate; then echo "planted gate change at the top was not caught"; exit 1; fi
	@echo "every planted fault was caught"

# FOUR-STATE CHECK
# A short simulation from an unknown start: no control output may be unknown
# after reset, and a run with an X planted on a partition port must fail.
four-state:
	FOUR_STATE_CPUS=$(firstword $(subst -, ,$(CHECK_CPUS))) tools/four_state_check.sh
