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
        rate-rule-netlist guard-mutants live-write-before timing-triage clock-report clock-report-probe check-views-timing views-timing-probe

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

# The func runs with coupling doubled and removed time the core reset into the
# partitions as the crosstalk report takes it, a clk path.
FLAT_RUNS := func:slow:1 func:fast:1 shift:slow:1 shift:fast:1 func:slow:2 func:slow:0 func:fast:2 func:fast:0

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/inputs
	cp $(TOP_FINAL_NETLIST) $(FLAT_DIR)/inputs/top.v
	cp $(TOP_FINAL_SPEF) $(FLAT_DIR)/inputs/top.spef
	cp $(BAND_FINAL_NETLIST) $(FLAT_DIR)/inputs/band.v
	cp $(BAND_FINAL_SPEF) $(FLAT_DIR)/inputs/band.spef
	for run in $(FLAT_RUNS); do \
	  IFS=: read mode corner coupling <<< "$$run"; tag=$${mode}_$$corner; [ $$coupling = 1 ] || tag=$${tag}_x$$coupling; \
	  $(FLAT_ENV) MODE=$$mode CORNER=$$corner FLAT_COUPLING=$$coupling \
	    taskset -c $(CHECK_CPUS) $(ROUTER) -threads $(CHECK_THREADS) \
	    -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$$tag.log 2>&1 \
	    || { tail -n 5 $(FLAT_DIR)/flat_$$tag.log; exit 1; }; \
	  grep -q '^hold reset_assertion' $(FLAT_DIR)/summary_$$tag.txt || exit 1; \
	  grep -q '^hold pixel_outputs worst ' $(FLAT_DIR)/summary_$$tag.txt || exit 1; \
	  test $$(grep -c '^\(setup\|hold\) reset_into .* slack ' $(FLAT_DIR)/summary_$$tag.txt) -eq 8 || exit 1; \
	done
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

# TIMING TRIAGE
# One session for each level, mode and corner lists the worst setup and hold
# endpoints, and the grouping reads all eight lists or fails. The inputs are
# copied first, as for flat timing.
TRIAGE_DIR := $(or $(realpath $(BUILD)),$(BUILD))/triage
TRIAGE_ENDPOINTS ?= 1000
TRIAGE_LAYOUTS ?= band_beamformer:r65 hengelo_bf:r67
TRIAGE_INPUTS := $(TRIAGE_DIR)/inputs
TRIAGE_SESSION = $(CHECK_ENV) MODE=$$mode CORNER=$$corner TRIAGE_ENDPOINTS=$(TRIAGE_ENDPOINTS) \
  TRIAGE_OUT=$(TRIAGE_DIR)/sessions/$${level}_$${mode}_$$corner.json \
  taskset -c $(CHECK_CPUS) $(ROUTER) -threads $(CHECK_THREADS) -exit scripts/timing_triage.tcl \
  > $(TRIAGE_DIR)/sessions/$${level}_$${mode}_$$corner.log 2>&1 \
  || { tail -n 5 $(TRIAGE_DIR)/sessions/$${level}_$${mode}_$$corner.log; exit 1; }

timing-triage:
	rm -rf $(TRIAGE_DIR)
	mkdir -p $(TRIAGE_INPUTS) $(TRIAGE_DIR)/sessions
	cp $(BAND_FINAL_NETLIST) $(TRIAGE_INPUTS)/band.v
	cp $(BAND_FINAL_SPEF) $(TRIAGE_INPUTS)/band.spef
	cp $(TOP_FINAL_NETLIST) $(TRIAGE_INPUTS)/top.v
	cp $(TOP_FINAL_SPEF) $(TRIAGE_INPUTS)/top.spef
	for mode in func shift; do for corner in slow fast; do \
	  level=band_beamformer; TRIAGE_LEVEL=$$level TRIAGE_SDC=constraints/band_beamformer_$$mode.sdc \
	    TRIAGE_NETLIST=$(TRIAGE_INPUTS)/band.v TRIAGE_SPEF=$(TRIAGE_INPUTS)/band.spef $(TRIAGE_SESSION); \
	  level=hengelo_bf; TRIAGE_LEVEL=$$level TRIAGE_SDC=constraints/hengelo_bf.sdc \
	    TRIAGE_NETLIST=$(TRIAGE_INPUTS)/top.v TRIAGE_SPEF=$(TRIAGE_INPUTS)/top.spef \
	    TRIAGE_PARTITION=band_beamformer TRIAGE_PARTITION_NETLIST=$(TRIAGE_INPUTS)/band.v \
	    TRIAGE_PARTITION_SPEF=$(TRIAGE_INPUTS)/band.spef $(TRIAGE_SESSION); \
	done; done
	taskset -c $(CHECK_CPUS) $(PYTHON) scripts/timing_triage.py --sessions $(TRIAGE_DIR)/sessions \
	  --endpoints $(TRIAGE_ENDPOINTS) --layouts "$(TRIAGE_LAYOUTS)" --out $(TRIAGE_DIR)
	@echo "timing triage: $(TRIAGE_DIR)/summary.txt, endpoints.csv and groups.csv"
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

# Pins of the views without an arc must each be listed with a reason.
VIEWS_WITHOUT_ARCS ?= flow/$(TOP)/views_without_arcs.toml
VIEWS_TIMING_TITLE ?= make check-views-timing (scripts/view_timing.tcl, scripts/compare_view_timing.py), from the views of the layout of run r67, flat with the partition's layout of run r65
compare_views = $(PYTHON) scripts/compare_view_timing.py --cell $(TOP) --without-arcs $(VIEWS_WITHOUT_ARCS)

check-views-timing:
	rm -rf $(VIEWS_TIMING_DIR)/run
	mkdir -p $(VIEWS_TIMING_DIR)/run
	for corner in $(VIEWS_TIMING_CORNERS); do for mode in $(VIEWS_TIMING_MODES); do \
	  for side in flat view; do \
	    $(call view_timing_session,$${side},$${mode},$${corner},$(VIEWS_TIMING_DIR)/run,$(TOP_HANDOFF)/$(TOP)_$${corner}.lib); \
	  done; \
	done; done
	$(compare_views) --dir $(VIEWS_TIMING_DIR)/run --modes $(VIEWS_TIMING_MODES) \
	  --corners $(VIEWS_TIMING_CORNERS) --out $(VIEWS_TIMING_DIR)/summary.txt --views '$(TOP_HANDOFF)/$(TOP)_{corner}.lib' \
	  --title "$(VIEWS_TIMING_TITLE)"

# The comparison must fail on a view with the late rise and fall of the pix_valid
# arc raised by 0.5 ns, on a port report cut short, and on a view whose pix_valid
# has lost its arcs without a listed reason.
VIEWS_PROBE_DIR := $(VIEWS_TIMING_DIR)/probe
views-timing-probe:
	rm -rf $(VIEWS_PROBE_DIR)
	mkdir -p $(VIEWS_PROBE_DIR)/dropped
	$(PYTHON) scripts/raise_view_arc.py --lib $(TOP_HANDOFF)/$(TOP)_slow.lib --pin pix_valid --delay 0.5 \
	  --out $(VIEWS_PROBE_DIR)/$(TOP)_slow.lib
	$(call view_timing_session,flat,func,slow,$(VIEWS_PROBE_DIR),)
	$(call view_timing_session,view,func,slow,$(VIEWS_PROBE_DIR),$(VIEWS_PROBE_DIR)/$(TOP)_slow.lib)
	if $(compare_views) --dir $(VIEWS_PROBE_DIR) --modes func --corners slow --views '$(VIEWS_PROBE_DIR)/$(TOP)_{corner}.lib' \
	  --title "raised arc" --out $(VIEWS_PROBE_DIR)/summary_raised.txt; then \
	  echo "raised pix_valid arc was not caught"; exit 1; fi
	grep -Eq '^slow +func +pix_valid .* FAIL$$' $(VIEWS_PROBE_DIR)/summary_raised.txt \
	  || { echo "raised pix_valid arc was not the failing group"; exit 1; }
	mkdir -p $(VIEWS_PROBE_DIR)/cut
	cp $(VIEWS_PROBE_DIR)/ports_flat_func_slow.txt $(VIEWS_PROBE_DIR)/cut/
	head -n 60 $(VIEWS_PROBE_DIR)/ports_view_func_slow.txt > $(VIEWS_PROBE_DIR)/cut/ports_view_func_slow.txt
	if $(compare_views) --dir $(VIEWS_PROBE_DIR)/cut --modes func --corners slow --views '$(VIEWS_PROBE_DIR)/$(TOP)_{corner}.lib' \
	  --title "cut report" --out $(VIEWS_PROBE_DIR)/summary_cut.txt; then \
	  echo "cut port report was not caught"; exit 1; fi
	$(PYTHON) scripts/raise_view_arc.py --lib $(TOP_HANDOFF)/$(TOP)_slow.lib --pin pix_valid --drop \
	  --out $(VIEWS_PROBE_DIR)/dropped/$(TOP)_slow.lib
	cp $(VIEWS_PROBE_DIR)/ports_flat_func_slow.txt $(VIEWS_PROBE_DIR)/dropped/
	$(call view_timing_session,view,func,slow,$(VIEWS_PROBE_DIR)/dropped,$(VIEWS_PROBE_DIR)/dropped/$(TOP)_slow.lib)
	if $(compare_views) --dir $(VIEWS_PROBE_DIR)/dropped --modes func --corners slow \
	  --views '$(VIEWS_PROBE_DIR)/dropped/$(TOP)_{corner}.lib' --title "dropped arc" \
	  --out $(VIEWS_PROBE_DIR)/summary_dropped.txt; then \
	  echo "pix_valid without an arc was not caught"; exit 1; fi
	grep -Eq '^slow func pix_valid: .*FAIL: no arc in the view and no listed reason$$' $(VIEWS_PROBE_DIR)/summary_dropped.txt \
	  || { echo "pix_valid without an arc was not the failing pin"; exit 1; }
	@echo "raised arc, cut report and a pin without an arc or reason were all caught"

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

# RATE RULE ON THE NETLIST
# The partition bench rate_rule on the final netlist with the kit's cell and
# SRAM models. RATE_RULE_ARGS adds plusargs, such as +rise_early=N to break the rule.
# It runs at the rule's spacing, and with RUN set again 1 cycle and 4,095 cycles after
# each clear, where the element-buffer guard must drop range bins.
RATE_RULE_ARGS ?=
RATE_RULE_RISES := 0 1 4095

rate-rule-netlist:
	for early in $(RATE_RULE_RISES); do \
	  $(CHECK_ENV) tools/rate_rule_netlist.sh --netlist $(BAND_FINAL_NETLIST) --work $(CHECK_DIR)/rate_rule_$$early \
	    --cpus $(CHECK_CPUS) --threads $(CHECK_THREADS) +rise_early=$$early $(RATE_RULE_ARGS) || exit 1; \
	done

# LIVE DET_SHIFT TESTS BEFORE THE REPAIR
# The live-write tests must fail on the detector that shifted by the live DET_SHIFT and pass
# on the RTL as it stands.
live-write-before:
	LIVE_WORK=$(CHECK_DIR)/live_write LIVE_CPU=$(firstword $(subst -, ,$(CHECK_CPUS))) tools/live_write_before.sh

# GUARD MUTANTS
# Hand-made mutants of the element-buffer guard, each of which the guard's tests must catch.
guard-mutants:
	GUARD_SOURCES=. GUARD_WORK=$(CHECK_DIR)/guard_mutants GUARD_CPUS=$(CHECK_CPUS) tools/guard_mutants.sh

# CLOCK TREES
# One session a level and corner in func mode, with each corner's own SPEF from
# the hand-off. The top is read once with the partition's view and once flat.
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_CPUS ?= 10-11
CLOCK_THREADS ?= 2
CLOCK_CORNERS ?= slow typ fast
BAND_RUN ?= r80
TOP_RUN ?= r81
CLOCK_REPORT = $(CHECK_ENV) CLOCK_PARTITION=$(BAND) taskset -c $(CLOCK_CPUS) $(ROUTER) -threads $(CLOCK_THREADS) \
  -exit scripts/clock_report.tcl
CLOCK_BAND_ENV = CLOCK_LEVEL=partition CLOCK_TOP=$(BAND) CLOCK_NAMES=clk CLOCK_NETLIST=$(BAND_FINAL_NETLIST) \
  CLOCK_SDC=constraints/$(BAND)_func.sdc
CLOCK_TOP_ENV = CLOCK_TOP=$(TOP) CLOCK_NAMES="clk pclk" CLOCK_NETLIST=$(TOP_FINAL_NETLIST) \
  CLOCK_SDC=constraints/$(TOP).sdc
CLOCK_TITLE = Made by make clock-report (scripts/clock_report.tcl, scripts/clock_summary.py) from the layouts \
  of runs $(BAND_RUN) ($(BAND)) and $(TOP_RUN) ($(TOP)).
CLOCK_SUMMARY = $(PYTHON) scripts/clock_summary.py --corners $(CLOCK_CORNERS) --partition $(BAND) --top $(TOP) \
  --partition-clocks clk --top-clocks clk pclk

clock-report:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/*.csv $(CLOCK_DIR)/*.log $(CLOCK_DIR)/summary.txt
	for corner in $(CLOCK_CORNERS); do \
	  $(CLOCK_BAND_ENV) CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR) CLOCK_SPEF=$(BAND_HANDOFF)/$(BAND)_$$corner.spef \
	    $(CLOCK_REPORT) > $(CLOCK_DIR)/partition_$$corner.log 2>&1 \
	    || { tail -n 5 $(CLOCK_DIR)/partition_$$corner.log; exit 1; }; \
	  $(CLOCK_TOP_ENV) CLOCK_LEVEL=top CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR) \
	    CLOCK_SPEF=$(TOP_HANDOFF)/$(TOP)_$$corner.spef CLOCK_PARTITION_LIB=$(BAND_HANDOFF)/$(BAND)_$$corner.lib \
	    $(CLOCK_REPORT) > $(CLOCK_DIR)/top_$$corner.log 2>&1 \
	    || { tail -n 5 $(CLOCK_DIR)/top_$$corner.log; exit 1; }; \
	  $(CLOCK_TOP_ENV) CLOCK_LEVEL=flat CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR) \
	    CLOCK_SPEF=$(TOP_HANDOFF)/$(TOP)_$$corner.spef CLOCK_PARTITION_NETLIST=$(BAND_FINAL_NETLIST) \
	    CLOCK_PARTITION_SPEF=$(BAND_HANDOFF)/$(BAND)_$$corner.spef \
	    $(CLOCK_REPORT) > $(CLOCK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -n 5 $(CLOCK_DIR)/flat_$$corner.log; exit 1; }; \
	done
	$(CLOCK_SUMMARY) --dir $(CLOCK_DIR) --summary $(CLOCK_DIR)/summary.txt --csv $(CLOCK_DIR)/clock_report.csv \
	  --title "$(CLOCK_TITLE)"

# Each bad input must stop the report: a clock that the constraints do not
# define, a missing netlist, and a summary fragment cut short.
CLOCK_PROBE_DIR := $(CLOCK_DIR)/probe
clock-report-probe:
	rm -rf $(CLOCK_PROBE_DIR)
	mkdir -p $(CLOCK_PROBE_DIR)
	if $(CLOCK_BAND_ENV) CLOCK_NAMES=clk_core CORNER=typ CLOCK_OUT=$(CLOCK_PROBE_DIR) \
	  CLOCK_SPEF=$(BAND_HANDOFF)/$(BAND)_typ.spef $(CLOCK_REPORT) > $(CLOCK_PROBE_DIR)/clock_name.log 2>&1; then \
	  echo "a clock name that matches nothing was not caught"; exit 1; fi
	grep -H 'clock_report: clock clk_core is not defined' $(CLOCK_PROBE_DIR)/clock_name.log
	if $(CLOCK_BAND_ENV) CLOCK_NETLIST=$(CLOCK_PROBE_DIR)/missing.v CORNER=typ CLOCK_OUT=$(CLOCK_PROBE_DIR) \
	  CLOCK_SPEF=$(BAND_HANDOFF)/$(BAND)_typ.spef $(CLOCK_REPORT) > $(CLOCK_PROBE_DIR)/netlist.log 2>&1; then \
	  echo "a missing netlist was not caught"; exit 1; fi
	grep -H 'clock_report: missing input .*missing.v' $(CLOCK_PROBE_DIR)/netlist.log
	mkdir -p $(CLOCK_PROBE_DIR)/cut
	$(CLOCK_BAND_ENV) CORNER=typ CLOCK_OUT=$(CLOCK_PROBE_DIR)/cut CLOCK_SPEF=$(BAND_HANDOFF)/$(BAND)_typ.spef \
	  $(CLOCK_REPORT) > $(CLOCK_PROBE_DIR)/cut/partition_typ.log 2>&1
	for level in top flat; do head -n 12 $(CLOCK_PROBE_DIR)/cut/partition_typ.csv \
	  | sed "s/^partition,/$$level,/" > $(CLOCK_PROBE_DIR)/cut/$${level}_typ.csv; done
	if $(CLOCK_SUMMARY) --corners typ --dir $(CLOCK_PROBE_DIR)/cut --summary $(CLOCK_PROBE_DIR)/cut/summary.txt \
	  --csv $(CLOCK_PROBE_DIR)/cut/clock_report.csv --title probe 2> $(CLOCK_PROBE_DIR)/cut.log; then \
	  echo "a summary fragment cut short was not caught"; exit 1; fi
	grep -H 'clock_summary: .*no end row' $(CLOCK_PROBE_DIR)/cut.log
	@echo "every bad input stopped the clock report"
# CROSSTALK
# Nets of the top into and over the partitions, from the routed and extracted
# top of run r21. The func timing runs differ in the factor on the coupling
# capacitors: 1 nominal, 2 for the late bound at slow, 0 for the early bound at
# fast. The shift run, with scan_en free, gives the edges of nets that func
# mode holds constant.
XTALK_DIR := $(or $(realpath $(BUILD)),$(BUILD))/crosstalk
XTALK_RUN ?= r81
XTALK_PARTITION_RUN ?= r80
XTALK_CPUS ?= 12-13
XTALK_THREADS ?= 2
TOP_FINAL_DEF ?= $(TOP_FINAL)/6_final.def
BAND_LEF ?= $(BUILD)/band_beamformer/handoff/band_beamformer.lef
XTALK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
XTALK_ENV = $(CHECK_ENV) XTALK_TOP=hengelo_bf XTALK_PARTITION=band_beamformer \
  XTALK_TOP_NETLIST=$(XTALK_DIR)/inputs/top.v XTALK_TOP_SPEF=$(XTALK_DIR)/inputs/top.spef \
  XTALK_PARTITION_NETLIST=$(XTALK_DIR)/inputs/band.v XTALK_PARTITION_SPEF=$(XTALK_DIR)/inputs/band.spef \
  XTALK_SDC=constraints/hengelo_bf.sdc XTALK_NETS=$(XTALK_DIR)/nets.txt XTALK_AGGRESSORS=$(XTALK_DIR)/aggressors.txt
XTALK_REPORT = $(PYTHON) scripts/crosstalk_report.py report --liberty $(XTALK_LIBERTY) \
  --limits signoff/hengelo_bf.limits.toml --run $(XTALK_RUN) --partition-run $(XTALK_PARTITION_RUN) --partition-spef $(XTALK_DIR)/inputs/band.spef \
  --asynchronous-ports rst_n scan_en --clocks clk pclk

.PHONY: crosstalk-report crosstalk-report-probe

crosstalk-report:
	rm -rf $(XTALK_DIR)
	mkdir -p $(XTALK_DIR)/inputs
	cp $(TOP_FINAL_NETLIST) $(XTALK_DIR)/inputs/top.v
	cp $(TOP_FINAL_SPEF) $(XTALK_DIR)/inputs/top.spef
	cp $(TOP_FINAL_DEF) $(XTALK_DIR)/inputs/top.def
	cp $(BAND_FINAL_NETLIST) $(XTALK_DIR)/inputs/band.v
	cp $(BAND_FINAL_SPEF) $(XTALK_DIR)/inputs/band.spef
	taskset -c $(XTALK_CPUS) $(PYTHON) scripts/crosstalk_report.py select --def $(XTALK_DIR)/inputs/top.def \
	  --lef $(BAND_LEF) --partition band_beamformer --out $(XTALK_DIR) \
	  --top-spef $(XTALK_DIR)/inputs/top.spef --partition-spef $(XTALK_DIR)/inputs/band.spef
	for run in func:slow:nominal:1 func:slow:miller:2 func:fast:nominal:1 func:fast:miller:0 shift:slow:shift:1; do \
	  IFS=: read mode corner name factor <<< "$$run"; mkdir -p $(XTALK_DIR)/$${corner}_$$name; \
	  free=; [ $$mode = shift ] && free=scan_en; \
	  $(XTALK_ENV) MODE=$$mode XTALK_FREE_PORTS=$$free CORNER=$$corner XTALK_MILLER=$$factor XTALK_OUT=$(XTALK_DIR)/$${corner}_$$name \
	    taskset -c $(XTALK_CPUS) $(ROUTER) -threads $(XTALK_THREADS) -exit scripts/crosstalk_timing.tcl \
	    > $(XTALK_DIR)/$${corner}_$$name.log 2>&1 \
	    || { tail -n 5 $(XTALK_DIR)/$${corner}_$$name.log; exit 1; }; \
	  grep -q '^crosstalk_timing: ' $(XTALK_DIR)/$${corner}_$$name.log || exit 1; \
	done
	taskset -c $(XTALK_CPUS) $(XTALK_REPORT) --out $(XTALK_DIR) --top-spef $(XTALK_DIR)/inputs/top.spef

# A top SPEF cut short in the middle of its nets must stop the report, and so
# must a neighbour table or a load table that has lost its second half.
XTALK_PROBE_DIR := $(XTALK_DIR)/probe
xtalk_probe_copy = rm -rf $(XTALK_PROBE_DIR)/$(1); mkdir -p $(XTALK_PROBE_DIR)/$(1); \
  cp $(XTALK_DIR)/selected_nets.csv $(XTALK_DIR)/runs_all.csv $(XTALK_DIR)/aggressors.txt $(XTALK_PROBE_DIR)/$(1)/; \
  cp -r $(XTALK_DIR)/slow_nominal $(XTALK_DIR)/slow_miller $(XTALK_DIR)/fast_nominal $(XTALK_DIR)/fast_miller \
    $(XTALK_DIR)/slow_shift $(XTALK_PROBE_DIR)/$(1)/; \
  head -n $$(( $$(wc -l < $(XTALK_DIR)/$(2)) / 2 )) $(XTALK_DIR)/$(2) > $(XTALK_PROBE_DIR)/$(1)/$(2)

crosstalk-report-probe:
	test -s $(XTALK_DIR)/slow_nominal/pins.csv
	mkdir -p $(XTALK_PROBE_DIR)
	head -c $$(( $$(stat -c %s $(XTALK_DIR)/inputs/top.spef) / 2 )) $(XTALK_DIR)/inputs/top.spef \
	  > $(XTALK_PROBE_DIR)/top_cut.spef
	if taskset -c $(XTALK_CPUS) $(XTALK_REPORT) --out $(XTALK_DIR) --top-spef $(XTALK_PROBE_DIR)/top_cut.spef \
	  > $(XTALK_PROBE_DIR)/report.log 2>&1; then \
	  echo "a top SPEF cut short was not caught"; exit 1; fi
	tail -n 1 $(XTALK_PROBE_DIR)/report.log
	grep -Eq '^crosstalk_report: .*(ends inside net|unparsed capacitor line|has no parasitics)' \
	  $(XTALK_PROBE_DIR)/report.log
	$(call xtalk_probe_copy,neighbours,fast_miller/aggressors.csv)
	if taskset -c $(XTALK_CPUS) $(XTALK_REPORT) --out $(XTALK_PROBE_DIR)/neighbours --top-spef $(XTALK_DIR)/inputs/top.spef \
	  > $(XTALK_PROBE_DIR)/neighbours.log 2>&1; then \
	  echo "a neighbour table cut short was not caught"; exit 1; fi
	tail -n 1 $(XTALK_PROBE_DIR)/neighbours.log
	grep -Eq '^crosstalk_report: .*aggressors.csv has no row for [0-9]+ listed neighbours' $(XTALK_PROBE_DIR)/neighbours.log
	$(call xtalk_probe_copy,loads,slow_nominal/loads.csv)
	if taskset -c $(XTALK_CPUS) $(XTALK_REPORT) --out $(XTALK_PROBE_DIR)/loads --top-spef $(XTALK_DIR)/inputs/top.spef \
	  > $(XTALK_PROBE_DIR)/loads.log 2>&1; then \
	  echo "a load table cut short was not caught"; exit 1; fi
	tail -n 1 $(XTALK_PROBE_DIR)/loads.log
	grep -Eq '^crosstalk_report: net .* has no row in the load table' $(XTALK_PROBE_DIR)/loads.log
	@echo "the cut SPEF, neighbour table and load table each stopped the report"

# PORT HOLD
# One session a mode and corner on the routed top, with the partition's views and the hand-off
# SPEF of that corner, reports each port's worst hold and setup path. The summary lists them by
# port group and fails where a port keeps less than the hold tolerance against a 0.0 ns budget.
PORT_HOLD_DIR ?= $(or $(realpath $(BUILD)),$(BUILD))/port_hold
PORT_HOLD_CPUS ?= 10-11
PORT_HOLD_MODES ?= func shift
PORT_HOLD_CORNERS ?= fast slow
PORT_HOLD_TOLERANCE ?= 0.2
PORT_HOLD_RUN ?= r81
PORT_HOLD_ODB ?= $(TOP_FINAL)/6_final.odb
PORT_HOLD_SPEF ?= $(TOP_HANDOFF)/$(TOP)
PORT_HOLD_VIEWS ?= $(BAND_HANDOFF)/$(BAND)
PORT_HOLD_SDC ?= constraints/$(TOP).sdc

# $(1) mode, $(2) corner, $(3) output folder, $(4) layout
port_hold_session = $(CHECK_ENV) MODE=$(1) CORNER=$(2) PORT_OUT=$(3) BLOCK_VIEWS=$(PORT_HOLD_VIEWS) \
  PORT_ODB=$(4) PORT_SPEF=$(PORT_HOLD_SPEF)_$(2).spef PORT_SDC=$(PORT_HOLD_SDC) \
  taskset -c $(PORT_HOLD_CPUS) $(ROUTER) -threads 1 -exit scripts/port_hold.tcl > $(3)/port_hold_$(1)_$(2).log 2>&1
port_hold_summary = $(PYTHON) scripts/port_hold.py --tolerance $(PORT_HOLD_TOLERANCE)

.PHONY: port-hold port-hold-probe

port-hold:
	rm -rf $(PORT_HOLD_DIR)/run
	mkdir -p $(PORT_HOLD_DIR)/run
	for mode in $(PORT_HOLD_MODES); do for corner in $(PORT_HOLD_CORNERS); do \
	  $(call port_hold_session,$${mode},$${corner},$(PORT_HOLD_DIR)/run,$(PORT_HOLD_ODB)) \
	    || { tail -n 5 $(PORT_HOLD_DIR)/run/port_hold_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(port_hold_summary) --dir $(PORT_HOLD_DIR)/run --modes $(PORT_HOLD_MODES) --corners $(PORT_HOLD_CORNERS) \
	  --out $(PORT_HOLD_DIR)/run/summary.txt \
	  --title "make port-hold (scripts/port_hold.tcl, scripts/port_hold.py) on the top's layout of run $(PORT_HOLD_RUN), with $(PORT_HOLD_SDC)"

# The listing must stop on a missing layout, a report cut short and a path line it cannot
# read, and fail a layout held to a tolerance that no port has.
PORT_HOLD_PROBE_DIR := $(PORT_HOLD_DIR)/probe
port-hold-probe:
	rm -rf $(PORT_HOLD_PROBE_DIR)
	mkdir -p $(PORT_HOLD_PROBE_DIR)/cut $(PORT_HOLD_PROBE_DIR)/line
	if $(call port_hold_session,func,fast,$(PORT_HOLD_PROBE_DIR),$(PORT_HOLD_PROBE_DIR)/missing.odb); then \
	  echo "a missing layout was not caught"; exit 1; fi
	grep -H 'port_hold: missing input .*missing.odb' $(PORT_HOLD_PROBE_DIR)/port_hold_func_fast.log
	$(call port_hold_session,func,fast,$(PORT_HOLD_PROBE_DIR),$(PORT_HOLD_ODB)) \
	  || { tail -n 5 $(PORT_HOLD_PROBE_DIR)/port_hold_func_fast.log; exit 1; }
	report=$(PORT_HOLD_PROBE_DIR)/ports_hold_func_fast.rpt; \
	  head -n $$(( $$(wc -l < $$report) / 2 )) $$report > $(PORT_HOLD_PROBE_DIR)/cut/ports_hold_func_fast.rpt; \
	  sed '0,/library hold time/s//library hold tim/' $$report > $(PORT_HOLD_PROBE_DIR)/line/ports_hold_func_fast.rpt
	for case in cut line; do \
	  if $(port_hold_summary) --dir $(PORT_HOLD_PROBE_DIR)/$$case --modes func --corners fast --title probe \
	    --out $(PORT_HOLD_PROBE_DIR)/$$case/summary.txt > $(PORT_HOLD_PROBE_DIR)/$$case.log 2>&1; then \
	    echo "a report with a $$case fault was not caught"; exit 1; fi; \
	  tail -n 1 $(PORT_HOLD_PROBE_DIR)/$$case.log; \
	done
	grep -q 'is cut short' $(PORT_HOLD_PROBE_DIR)/cut.log
	grep -q 'cannot read' $(PORT_HOLD_PROBE_DIR)/line.log
	if $(PYTHON) scripts/port_hold.py --tolerance 5 --dir $(PORT_HOLD_PROBE_DIR) --modes func --corners fast \
	  --title probe --out $(PORT_HOLD_PROBE_DIR)/short/summary.txt > $(PORT_HOLD_PROBE_DIR)/short.log 2>&1; then \
	  echo "ports short of the tolerance were not caught"; exit 1; fi
	grep -q '^port_hold: FAIL' $(PORT_HOLD_PROBE_DIR)/short.log
	@echo "every bad input stopped the port hold listing"

# WORKLOAD POWER
# Each level's final netlist runs sign-off's workload in the simulator, and the
# activity of the workload's window is read with the typical Liberty, the typical
# SPEF from the hand-off and the func constraints. The first timer session only
# lists the pins, which the activity conversion needs.
POWER_DIR := $(or $(realpath $(BUILD)),$(BUILD))/power
POWER_CPUS ?= 8-9
POWER_THREADS ?= 2
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_BAND_REPORT ?= $(POWER_SIGNOFF)/$(BAND)/report.json
POWER_TOP_REPORT ?= $(POWER_SIGNOFF)/$(TOP)/report.json
POWER_BAND_REPORT_NAME ?= $(POWER_BAND_REPORT)
POWER_TOP_REPORT_NAME ?= $(POWER_TOP_REPORT)
POWER_DIFFERENCES ?= runs/power_differences.txt
POWER_BAND_RUN ?= r80
POWER_TOP_RUN ?= r81
POWER_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_TOOLS = tools/power_activity.sh, scripts/power_report.tcl, scripts/power_activity.py and scripts/power_breakdown.py

# $(1) level, $(2) scope in the bench, $(3) netlists, $(4) SPEF, $(5) SDC, $(6) run, $(7) sign-off
# report, $(8) its name in the summary, $(9) more Liberty, $(10) partition name and its sign-off report,
# $(11) that report's name
power_level = \
  work=$(POWER_DIR)/$(1); rm -rf $$work; mkdir -p $$work/inputs; \
  for file in $(4) $(7) $(lastword $(10)) $(POWER_DIFFERENCES); do \
    test -s $$file || { echo "power report: missing input $$file"; exit 1; }; done; \
  cp $(4) $$work/inputs/$(1).spef; cp $(7) $$work/inputs/signoff.json; \
  $(CHECK_ENV) tools/power_activity.sh --design designs/$(1).json --config signoff/$(1).toml --work $$work/activity \
    --scope $(2) $(foreach netlist,$(3),--netlist $(netlist)) --cpus $(POWER_CPUS) --threads $(POWER_THREADS) || exit 1; \
  read _ start_ps end_ps < <(grep '^window_ps ' $$work/activity/window.txt); \
  scope=$$(sed -n 's/^scope //p' $$work/activity/window.txt); \
  session() { POWER_TOP=$(1) POWER_NETLIST=$$work/activity/inputs/netlist_0.v POWER_SPEF=$$work/inputs/$(1).spef \
    POWER_SDC=$(strip $(5)) POWER_LIBERTY="$(POWER_LIBERTY) $(9)" POWER_PARTITION=$(firstword $(10)) POWER_SCOPE=$$scope \
    POWER_OUT=$$work/$$1 POWER_ACTIVITY=$$2 taskset -c $(POWER_CPUS) $(ROUTER) -threads $(POWER_THREADS) \
    -exit scripts/power_report.tcl > $$work/$$1.log 2>&1 || { tail -n 5 $$work/$$1.log; exit 1; }; }; \
  session pins ""; \
  taskset -c $(POWER_CPUS) $(PYTHON) scripts/power_activity.py --activity $$work/activity/activity.saif \
    --scope $$scope --pins $$work/pins/pins.tsv --window-ps $$start_ps $$end_ps \
    --period-ns $$(sed -n 's/.*+period_ns=\([0-9.]*\).*/\1/p' $$work/activity/window.txt) \
    --out $$work/pins.saif --summary $$work/activity.json || exit 1; \
  session power $$work/pins.saif; \
  taskset -c $(POWER_CPUS) $(PYTHON) scripts/power_breakdown.py --level $(1) \
    --title "$(1): workload power of the layout of run $(6), by make power-report ($(POWER_TOOLS))" \
    --instances $$work/power/instances.tsv --pins $$work/power/pins.tsv --clocks $$work/power/clocks.tsv \
    --timer $$work/power/power.json --timer-ungated $$work/power/power_ungated.json --activity $$work/activity.json --window $$work/activity/window.txt \
    --signoff $$work/inputs/signoff.json --signoff-name "$(strip $(8))" \
    $(if $(strip $(10)),--partition-report $(lastword $(10)) --partition-report-name "$(strip $(11))") \
    --explanations $(POWER_DIFFERENCES) --text $$work/summary.txt --json $$work/summary.json

.PHONY: power-report power-band power-top power-report-probe

power-band:
	$(call power_level,$(BAND),dut.u_band0,$(BAND_FINAL_NETLIST),$(BAND_HANDOFF)/$(BAND)_typ.spef,\
	  constraints/$(BAND)_func.sdc,$(POWER_BAND_RUN),$(POWER_BAND_REPORT),$(POWER_BAND_REPORT_NAME),,,)

power-top:
	$(call power_level,$(TOP),dut,$(TOP_FINAL_NETLIST) $(BAND_FINAL_NETLIST),$(TOP_HANDOFF)/$(TOP)_typ.spef,\
	  constraints/$(TOP).sdc,$(POWER_TOP_RUN),$(POWER_TOP_REPORT),$(POWER_TOP_REPORT_NAME),\
	  $(BAND_HANDOFF)/$(BAND)_typ.lib,$(BAND) $(POWER_BAND_REPORT),$(POWER_BAND_REPORT_NAME))

power-report: power-band power-top
	{ echo "Generated by make power-report at commit $(POWER_COMMIT) from the layouts of runs $(POWER_BAND_RUN) ($(BAND)) and $(POWER_TOP_RUN) ($(TOP))."; \
	  echo; cat $(POWER_DIR)/$(BAND)/summary.txt; echo; cat $(POWER_DIR)/$(TOP)/summary.txt; } > $(POWER_DIR)/summary.txt
	@echo "power report: $(POWER_DIR)/summary.txt"

# Cut, empty, unparsed and thin activity files, and missing or cut tables and reports, must each stop the report.
power-report-probe:
	$(PYTHON) tests/test_power_report.py

# FILL IN TIMING AND POWER
# Each level's final DEF is extracted twice with the kit's OpenRCX rules and sign-off's
# options: with the fill left out, as sign-off's own extraction leaves it, and with every
# fill shape grounded. Both are scaled by corner as sign-off scales its extraction and
# timed in each mode and corner with sign-off's constraints, and each of sign-off's worst
# endpoints takes its own change in slack. The DEF and the router's database are copied
# first, as for flat timing.
FILL_DIR ?= $(or $(realpath $(BUILD)),$(BUILD))/fill_timing
FILL_CPUS ?= 8-11
FILL_THREADS ?= 4
FILL_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_SIGNOFF ?= $(BUILD)/signoff
FILL_MODES := left_out grounded
FILL_BAND_RUN ?= this build
FILL_TOP_RUN ?= this build

# $(1) level, $(2) results folder, $(3) LEFs, $(4) signal layers
fill_extraction_level = \
  work=$(FILL_DIR)/$(1); rm -rf $$work/inputs $$work/extraction; mkdir -p $$work/inputs $$work/extraction; \
  for file in $(2)/6_final.def $(2)/6_final.odb $(FILL_RULES) $(3); do \
    test -s $$file || { echo "fill extraction: missing input $$file"; exit 1; }; done; \
  cp $(2)/6_final.def $(2)/6_final.odb $$work/inputs/; \
  extract() { FILL_MODE=$$1 FILL_LAYERS="$$3" FILL_OUT=$$work/extraction FILL_RULES=$(FILL_RULES) FILL_LEFS="$(3)" \
    FILL_DEF=$$work/inputs/6_final.def taskset -c $(FILL_CPUS) openroad -no_splash -no_init -threads 1 \
    -exit scripts/fill_extraction.tcl > $$work/extraction/$$2.log 2>&1; }; \
  pids=; for fill in $(FILL_MODES); do \
    extract $$fill spef_$$fill "" & pids="$$pids $$!"; \
    extract $$fill layers_$$fill "$(4)" & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || { tail -n 3 $$work/extraction/*.log; exit 1; }; done; \
  for fill in $(FILL_MODES); do \
    $(call corner_spef,$$work/extraction/$${fill}.spef,$$work/extraction/$${fill}) \
  done; \
  grep -h '^fill_extraction: ' $$work/extraction/spef_*.log

# $(1) level, $(2) SDC, with MODE for the mode's name, $(3) more timer settings, $(4) run
fill_timing_level = \
  work=$(FILL_DIR)/$(1); sdc=$(2); rm -rf $$work/timing $$work/summary.txt $$work/endpoints.tsv; mkdir -p $$work/timing; \
  for mode in func shift; do for corner in slow fast; do for fill in $(FILL_MODES); do \
    run=$${mode}_$${corner}_$$fill; \
    $(CHECK_ENV) MODE=$$mode CORNER=$$corner $(3) FILL_TIMING_ODB=$$work/inputs/6_final.odb \
      FILL_TIMING_SDC=$${sdc//MODE/$$mode} FILL_TIMING_SPEF=$$work/extraction/$${fill}_$$corner.spef \
      FILL_TIMING_OUT=$$work/timing/$$run taskset -c $(FILL_CPUS) $(ROUTER) -threads $(FILL_THREADS) \
      -exit scripts/fill_timing.tcl > $$work/timing/$$run.log 2>&1 || { tail -n 5 $$work/timing/$$run.log; exit 1; }; \
    grep '^fill_timing: ' $$work/timing/$$run.log || exit 1; \
  done; done; done; \
  $(PYTHON) scripts/fill_margins.py --level $(1) --timing $$work/timing --signoff $(FILL_SIGNOFF)/$(1) \
    --layers $$work/extraction --out $$work \
    --title "make fill-timing of the layout of $(4) (scripts/fill_extraction.tcl, scripts/fill_timing.tcl, scripts/fill_margins.py)"

.PHONY: fill-extraction-band fill-extraction-top fill-timing-band fill-timing-top fill-margins-probe fill-power

fill-extraction-band:
	$(call fill_extraction_level,$(BAND),$(BAND_FINAL),$(BAND_LEFS),Metal1 Metal2 Metal3 Metal4 Metal5)

fill-extraction-top:
	$(call fill_extraction_level,$(TOP),$(TOP_FINAL),$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(TOP_LINE_BUFFER_LEF) $(TOP_PARTITION_LEF),Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)

fill-timing-band: fill-extraction-band
	$(call fill_timing_level,$(BAND),constraints/$(BAND)_MODE.sdc,,$(FILL_BAND_RUN))

# The partitions are timed by their views of each corner, the same in both sessions.
fill-timing-top: fill-extraction-top
	$(call fill_timing_level,$(TOP),constraints/$(TOP).sdc,BLOCK_VIEWS=$(PARTITION_DIR)/$(BAND),$(FILL_TOP_RUN))

# The comparison must stop on a cut endpoint list, a missing sign-off report and an
# endpoint that the timing lacks, and fail a slack pushed below zero.
FILL_PROBE_DIR := $(FILL_DIR)/probe
fill_margins_probe = $(PYTHON) scripts/fill_margins.py --level $(BAND) --timing $(FILL_PROBE_DIR)/$(1)/timing \
  --signoff $(2) --layers $(FILL_DIR)/$(BAND)/extraction --out $(FILL_PROBE_DIR)/$(1) > $(FILL_PROBE_DIR)/$(1).log 2>&1

fill-margins-probe:
	test -s $(FILL_DIR)/$(BAND)/summary.txt || { echo "fill margins probe: run make fill-timing-band first"; exit 1; }
	rm -rf $(FILL_PROBE_DIR)
	for case in cut signoff endpoint slack; do \
	  mkdir -p $(FILL_PROBE_DIR)/$$case; cp -r $(FILL_DIR)/$(BAND)/timing $(FILL_PROBE_DIR)/$$case/; done
	list=$(FILL_PROBE_DIR)/cut/timing/func_slow_grounded_setup.tsv; head -n $$(( $$(wc -l < $$list) / 2 )) $$list > $$list.cut; \
	  mv $$list.cut $$list
	mkdir -p $(FILL_PROBE_DIR)/signoff/run/timing/func
	cp -r $(FILL_SIGNOFF)/$(BAND)/timing/shift $(FILL_PROBE_DIR)/signoff/run/timing/
	cp -r $(FILL_SIGNOFF)/$(BAND)/timing/func/slow_1p08V_125C $(FILL_PROBE_DIR)/signoff/run/timing/func/
	endpoint=$$(grep -v '^#\|^end' $(FILL_DIR)/$(BAND)/timing/func_fast_left_out_hold.tsv | sort -t$$'\t' -k2,2g \
	  | head -n 1 | cut -f1); \
	  for fill in $(FILL_MODES); do awk -F'\t' -v name="$$endpoint" '$$1 != name' \
	    $(FILL_DIR)/$(BAND)/timing/func_fast_$${fill}_hold.tsv > $(FILL_PROBE_DIR)/endpoint/timing/func_fast_$${fill}_hold.tsv; done
	endpoint=$$(grep -v '^#\|^end' $(FILL_DIR)/$(BAND)/timing/shift_fast_grounded_hold.tsv | sort -t$$'\t' -k2,2g \
	  | head -n 1 | cut -f1); \
	  awk -F'\t' -v name="$$endpoint" 'BEGIN { OFS = "\t" } $$1 == name { $$2 = $$2 - 1.0 } { print }' \
	  $(FILL_DIR)/$(BAND)/timing/shift_fast_grounded_hold.tsv > $(FILL_PROBE_DIR)/slack/timing/shift_fast_grounded_hold.tsv
	for case in cut:$(FILL_SIGNOFF)/$(BAND) signoff:$(FILL_PROBE_DIR)/signoff/run endpoint:$(FILL_SIGNOFF)/$(BAND) \
	    slack:$(FILL_SIGNOFF)/$(BAND); do \
	  name=$${case%%:*}; \
	  if $(call fill_margins_probe,$${name},$${case#*:}); then echo "the $$name probe was not caught"; exit 1; fi; \
	  tail -n 1 $(FILL_PROBE_DIR)/$$name.log; \
	done
	grep -q 'func_slow_grounded_setup.tsv is cut short' $(FILL_PROBE_DIR)/cut.log
	grep -q 'fast_1p32V_m40C/sta.tsv does not exist' $(FILL_PROBE_DIR)/signoff.log
	grep -q '^FAIL func hold fast: .* is not timed on both extractions' $(FILL_PROBE_DIR)/endpoint.log
	grep -q '^FAIL shift hold fast: .* ns with fill' $(FILL_PROBE_DIR)/slack.log
	@echo "the cut list, missing report, unmatched endpoint and negative slack were each caught"

# Sign-off's workload runs once on both final netlists in the simulator, and the activity
# of the top and of each partition instance is read from that one run. Each netlist is then
# read with the typical Liberty and each of its two typical extractions.
FILL_POWER_DIR ?= $(or $(realpath $(BUILD)),$(BUILD))/fill_power
FILL_PARTITIONS := u_band0 u_band1 u_band2 u_band3
FILL_POWER_THREADS ?= 2

fill-power: fill-extraction-band fill-extraction-top
	work=$(FILL_POWER_DIR); rm -rf $$work; mkdir -p $$work; \
	$(CHECK_ENV) tools/power_activity.sh --design designs/$(TOP).json --config signoff/$(TOP).toml --work $$work/activity \
	  --scope dut --netlist $(TOP_FINAL_NETLIST) --netlist $(BAND_FINAL_NETLIST) --cpus $(FILL_CPUS) \
	  --threads $(FILL_POWER_THREADS) || exit 1; \
	read _ start_ps end_ps < <(grep '^window_ps ' $$work/activity/window.txt); \
	scope=$$(sed -n 's/^scope //p' $$work/activity/window.txt); \
	period=$$(sed -n 's/.*+period_ns=\([0-9.]*\).*/\1/p' $$work/activity/window.txt); \
	session() { POWER_OUT=$$work/$$1 POWER_SPEF=$$2 POWER_SCOPE=$$3 POWER_ACTIVITY=$$4 \
	  taskset -c $(FILL_CPUS) $(ROUTER) -threads $(FILL_THREADS) -exit scripts/power_report.tcl > $$work/$$1.log 2>&1 \
	  || { tail -n 5 $$work/$$1.log; exit 1; }; }; \
	activity() { taskset -c $(FILL_CPUS) $(PYTHON) scripts/power_activity.py --activity $$work/activity/activity.saif \
	  --scope $$1 --pins $$work/$$2/pins.tsv --window-ps $$start_ps $$end_ps --period-ns $$period \
	  --out $$work/$$3.saif --summary $$work/$$3.json || exit 1; }; \
	export $(CHECK_ENV) POWER_TOP=$(TOP) POWER_NETLIST=$$work/activity/inputs/netlist_0.v POWER_SDC=constraints/$(TOP).sdc \
	  POWER_LIBERTY="$(POWER_LIBERTY) $(BAND_HANDOFF)/$(BAND)_typ.lib" POWER_PARTITION=$(BAND); \
	session top_pins $(FILL_DIR)/$(TOP)/extraction/left_out_typ.spef $$scope ""; \
	activity $$scope top_pins top; \
	for fill in $(FILL_MODES); do \
	  session top_$$fill $(FILL_DIR)/$(TOP)/extraction/$${fill}_typ.spef $$scope $$work/top.saif; done; \
	export POWER_TOP=$(BAND) POWER_NETLIST=$$work/activity/inputs/netlist_1.v POWER_SDC=constraints/$(BAND)_func.sdc \
	  POWER_LIBERTY="$(POWER_LIBERTY)" POWER_PARTITION=; \
	session band_pins $(FILL_DIR)/$(BAND)/extraction/left_out_typ.spef $$scope/u_band0 ""; \
	for instance in $(FILL_PARTITIONS); do \
	  activity $$scope/$$instance band_pins $$instance; \
	  for fill in $(FILL_MODES); do \
	    session $${instance}_$$fill $(FILL_DIR)/$(BAND)/extraction/$${fill}_typ.spef $$scope/$$instance $$work/$$instance.saif; \
	  done; \
	done; \
	$(PYTHON) scripts/fill_power.py --top $(TOP) $$work/top_left_out $$work/top_grounded \
	  $(foreach instance,$(FILL_PARTITIONS),--partition $(instance) $$work/$(instance)_left_out $$work/$(instance)_grounded) \
	  --title "make fill-power of the layouts of $(FILL_BAND_RUN) ($(BAND)) and $(FILL_TOP_RUN) ($(TOP)) (scripts/fill_power.py)" \
	  --out $$work
