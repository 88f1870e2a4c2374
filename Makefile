# Hengelo-BF build. Results go to build/, which may be a link to a scratch disk.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all handoff check-views antenna-probe antenna-band antenna-top model-test bench-band bench-top mutants-top mutants-band coverage-top coverage-band picture-top band-picture \
        early-band early-top layout-band layout-top floorplan-band floorplan-top \
        signoff signoff-band signoff-top own-checks ci reset-crossings reset-crossings-probe timing-triage-probe flow-settings-probe decks-band decks-top

all: handoff

include tools/flow.mk
include tools/flow_top.mk
include tools/checks.mk

# PARTITION VIEWS FOR THE TOP
# The top is synthesized and laid out against the partition's views, so a clean
# build makes the partition first.
$(BAND_HANDOFF)/$(BAND)_slow.lib $(BAND_HANDOFF)/$(BAND).lef:
	$(MAKE) band-handoff

# HAND-OFF
handoff: band-handoff hengelo-handoff

# Each level's abstract and its Liberty at every corner are read back in OpenROAD,
# and the top's Liberty is timed at its ports against the flat layout.
check-views: check-views-timing
	for level in $(BAND_HANDOFF):$(BAND) $(TOP_HANDOFF):$(TOP); do \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef VIEW_DIR=$${level%%:*} VIEW_NAME=$${level#*:} \
	    openroad -no_splash -exit scripts/check_views.tcl || exit 1; \
	done

# REFERENCE MODEL
model-test:
	$(PYTHON) tests/test_model.py

# FUNCTION
bench-top:
	$(SIGNOFF) run signoff/hengelo_bf.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_top

bench-band:
	$(SIGNOFF) run signoff/band_beamformer.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_band

mutants-top:
	$(SIGNOFF) run signoff/hengelo_bf.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_top

mutants-band:
	$(SIGNOFF) run signoff/band_beamformer.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants_band

coverage-top:
	$(SIGNOFF) run signoff/hengelo_bf.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage_top

coverage-band:
	$(SIGNOFF) run signoff/band_beamformer.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage_band

# CONSTRAINTS BEFORE ROUTING
early-band: band-place
	$(SIGNOFF) run signoff/band_beamformer.toml --early $(BAND_RESULTS)/3_place.def --out build/signoff/early_band

early-top: hengelo-def
	$(SIGNOFF) run signoff/hengelo_bf.toml --early $(TOP_RESULTS)/3_place.def --out build/signoff/early_top

# ROUTED LAYOUT
# The layout checks that CI holds each level to: constraints, macros, supplies,
# routing and slack, with signoff/pending listing what is still open.
LAYOUT_CHECKS := constrained,sdc,exceptions,macros,grid,routing,slack

layout-band: band-final
	$(SIGNOFF) run signoff/band_beamformer.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/layout_band

layout-top: hengelo-final
	$(SIGNOFF) run signoff/hengelo_bf.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/layout_top

floorplan-band: band-final
	$(MAKE) band-check

floorplan-top: hengelo-final
	$(MAKE) hengelo-check

# SIGN-OFF
# One whole run at a time: the partition first, since the top reads its report.
signoff-band: band-handoff
	$(SIGNOFF) run signoff/band_beamformer.toml -j $(SIGNOFF_CORES)

signoff-top: hengelo-gds
	$(SIGNOFF) run signoff/hengelo_bf.toml -j $(SIGNOFF_CORES)

# Stage margins compare global route with the whole sign-off run of each level.
own-checks: scan-check-band scan-check-top four-state equiv-band equiv-top floorplan-band floorplan-top \
            flat-timing band-correlation hengelo-correlation rate-rule-netlist guard-mutants reset-crossings live-write-before
	$(MAKE) band-timing hengelo-timing
	$(MAKE) band-margins SIGNOFF_TIMING=build/signoff/band_beamformer
	$(MAKE) hengelo-margins TOP_SIGNOFF_TIMING=build/signoff/hengelo_bf

signoff: signoff-band signoff-top own-checks

# RESET CROSSINGS
# Every register that takes as data a value that another reset clears asynchronously, from
# the RTL, against the allowed list with its reasons. The probe must see the check fail on the
# RTL before the APB slave's core-reset synchronizer, and on a missing file or a stale entry.
reset-crossings:
	$(PYTHON) scripts/reset_crossings.py --design designs/hengelo_bf.json --allowed tests/reset_crossings/allowed.toml \
	  --out build/reset_crossings

reset-crossings-probe:
	$(PYTHON) tests/test_reset_crossings.py --build build/reset_crossings/probe

# TIMING TRIAGE PROBE
# The grouping must stop on a cut, missing, short or empty endpoint list.
timing-triage-probe:
	$(PYTHON) tests/test_timing_triage.py

# FLOW SETTINGS PROBE
# The settings check must pass the committed files and fail on each held value loosened once.
flow-settings-probe:
	$(PYTHON) tests/test_flow_settings.py

# STRICT ANTENNA CHECK
# The kit's antenna deck credits a diode that only a higher metal joins, which the top's nets
# into the partitions can rely on. The stricter copy runs on each level's GDS, and on two
# probes first: it must pass a diode joined on Metal1 and fail one joined only through Metal2.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

antenna-probe:
	mkdir -p build/antenna/probe
	$(PYTHON_KLAYOUT) tests/antenna/make_probes.py build/antenna/probe
	scripts/strict_antenna.sh build/antenna/probe/diode_on_metal1.gds probe build/antenna/probe/metal1
	scripts/strict_antenna.sh build/antenna/probe/diode_on_metal2.gds probe build/antenna/probe/metal2; \
	  test $$? -eq 1 && grep -q '^FAIL   Ant.b_Metal1 ' build/antenna/probe/metal2/summary.txt

antenna-band: antenna-probe
	scripts/strict_antenna.sh $(BAND_RESULTS)/6_final.gds $(BAND) build/antenna/band

antenna-top: antenna-probe
	scripts/strict_antenna.sh $(TOP_RESULTS)/6_final.gds $(TOP) build/antenna/top

# KIT DECKS
# The kit's extra DRC rules and its density rules, run once on each level's final layout
# apart from the routine sign-off. The top's run reads the partition's sign-off report.
decks-band:
	$(SIGNOFF) run signoff/band_beamformer_drc.toml --only drc -j $(SIGNOFF_CORES) --out build/signoff/decks_band

decks-top:
	$(SIGNOFF) run signoff/hengelo_bf_drc.toml --only drc -j $(SIGNOFF_CORES) --out build/signoff/decks_top

# CONTINUOUS INTEGRATION
CI_STEPS := model-test live-write-before bench-top bench-band mutants-top mutants-band coverage-top coverage-band \
            early-band layout-band floorplan-band equiv-band scan-check-band rate-rule-netlist \
            early-top layout-top floorplan-top equiv-top scan-check-top flat-timing four-state \
            reset-crossings-probe reset-crossings antenna-probe timing-triage-probe power-report-probe flow-settings-probe

# Two lanes run side by side, each on its share of the cores that CI was started on (6 and 9
# of 15): the function steps, and the rest in the order above, which the layouts need. The
# layout lane has the larger share because sign-off's routing check of the top, which works
# in parallel tiles, is its longest step.
CI_FUNCTION_STEPS := live-write-before bench-top bench-band mutants-top mutants-band coverage-top coverage-band

ci:
	scripts/ci_steps.sh --lane 6 "$(filter $(CI_FUNCTION_STEPS),$(CI_STEPS))" \
	  --lane 9 "$(filter-out $(CI_FUNCTION_STEPS),$(CI_STEPS))"

# PICTURES
# Made from each level's routed DEF and committed under doc/.
picture-top:
	QT_QPA_PLATFORM=offscreen LEFS="$(BAND_LEFS) $(TOP_PARTITION_LEF)" DEF=$(TOP_RESULTS)/6_final.def \
	  IMAGE=doc/hengelo_bf_layout.png openroad -exit flow/hengelo_bf/picture.tcl > build/picture_top.log 2>&1

band-picture:
	QT_QPA_PLATFORM=offscreen LEFS="$(BAND_LEFS)" DEF=$(BAND_RESULTS)/6_final.def \
	  IMAGE=doc/band_beamformer_layout.png openroad -exit flow/$(BAND)/picture.tcl > build/picture_band.log 2>&1
