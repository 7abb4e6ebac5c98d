SHELL := /bin/bash
DESIGN := nukus_dpc
TAPS ?= 4
THREADS := 8

# LEVELS
# Release 1.3 on the full outline (nukus_dpc) and the compact derivative of version 2.0
# (nukus_dpc_compact) are built from one synthesis by the same scripts, each level with its settings
# in flow/levels/LEVEL.tcl, its sign-off configuration in signoff/LEVEL.toml and its results in a
# folder of its own. Targets that name no level build nukus_dpc; signoff, handoff, flow-ci and ci
# take both.
LEVELS := nukus_dpc nukus_dpc_compact
LEVEL ?= nukus_dpc
ifeq ($(LEVEL),nukus_dpc)
LEVEL_OUT := build
else ifeq ($(LEVEL),nukus_dpc_compact)
LEVEL_OUT := build/compact
else
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
OTHER_LEVEL := $(filter-out $(LEVEL),$(LEVELS))
export LEVEL
SYNTH_BUILD := build/flow
BUILD := $(LEVEL_OUT)/flow
SIGNOFF_OUT := build/signoff/$(LEVEL)
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk

.PHONY: all period-probe hold-probe layout-picture congestion-map check-floorplan-broken-sat equiv-bad synth floorplan place def cts route eco gds handoff handoff-check signoff signoff-run check-floorplan check-floorplan-broken equiv early picture flow-ci clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# PLATFORM
# The kit's platform lies in the flow scripts' folder, which the machine names in FLOW_HOME.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT SLVT
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(MACROS:%=$(LIB_DIR)/%.lib)

export PLATFORM_DIR THREADS TAPS
export SLOW_LIBS := $(strip $(call corner_libs,SS))
# Synthesis maps to LVT alone, so that SLVT enters only where repair finds a failing path.
export SYNTH_LIBS := $(strip $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib))))
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export RTL_FILES := $(RTL)
export FLOW_SDC := constraints/func.sdc

# Every kit file that the flow and the checks read must be there before anything runs. The broken case
# names a platform folder that does not exist, and the check must fail on it.
KIT_FILES = $(SLOW_LIBS) $(call corner_libs,FF) $(call corner_libs,TT) $(CELL_LEFS) $(MACRO_LEFS) \
  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
.PHONY: kit-check kit-check-bad
kit-check:
	@missing=0; for file in $(KIT_FILES); do test -f $$file || { echo "missing kit file: $$file"; missing=1; }; done; \
	  test $$missing -eq 0 && echo "kit: $(words $(KIT_FILES)) files under $(PLATFORM_DIR)"

kit-check-bad:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory kit-check FLOW_HOME=$(BUILD)/no_flow_home > $(BUILD)/kit_check_bad.log 2>&1; then \
	  echo "the kit check passed a missing platform"; exit 1; fi
	@grep -m1 '^missing kit file' $(BUILD)/kit_check_bad.log

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or its words change, so stages follow
# content and not dates. Each make writes its own scratch copy, so that the two levels' makes can
# weigh the shared synthesis stamp side by side.
MAKE_PID := $(shell echo $$PPID)
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.$(MAKE_PID)
	@if cmp -s $$@.$(MAKE_PID) $$@; then rm $$@.$(MAKE_PID); else mv $$@.$(MAKE_PID) $$@; fi
endef

# SYNTHESIS
# One synthesis, in the folder of the full outline, feeds both levels' layouts. It reads no level's
# settings.
STAMPS := $(SYNTH_BUILD)/stamps
NETLIST := $(SYNTH_BUILD)/synth/$(DESIGN).v
SYNTH_STAGES := $(SYNTH_BUILD)/synth/stages
SYNTH_KIT := $(SYNTH_LIBS) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
$(eval $(call stamp,synth_kit,$(SYNTH_KIT),))
$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl $(STAMPS)/synth_kit.sha,\
  TAPS=$(TAPS) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) $(SYNTH) $(SYNTH_LIBS)))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_BUILD)/synth $(SYNTH_BUILD)/logs
	LEVEL= $(SYNTH) $@ $(SYNTH_STAGES) $(SYNTH_BUILD)/reports/synth > $(SYNTH_BUILD)/logs/synth.log 2>&1 || { tail -20 $(SYNTH_BUILD)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_BUILD)/logs/synth.log
STAMPS := $(BUILD)/stamps

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, and is redone when that, one of
# its scripts (a third argument names further inputs), a kit file or a setting changes. Every stage
# reads both corners, the slow one for setup and the fast one for hold, whatever target starts make:
# the corners are set on each stage's command line and are not exported, so no target passes other
# values on to its prerequisites.
FAST_LIBS := $(strip $(call corner_libs,FF))
unexport FAST_LIBS
STAGE_KIT := $(SLOW_LIBS) $(FAST_LIBS) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/rcx_patterns.rules
STAGE_SETTINGS := LEVEL=$(LEVEL) TAPS=$(TAPS) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) $(LAYOUT) \
  SLOW_LIBS=$(SLOW_LIBS) FAST_LIBS=$(FAST_LIBS)
$(eval $(call stamp,kit,$(STAGE_KIT),))
COMMON := flow/settings.tcl flow/levels/$(LEVEL).tcl flow/setup.tcl flow/geometry.tcl $(CONSTRAINTS) $(STAMPS)/kit.sha
stage_db = $(BUILD)/$(1).odb

define stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(3) $(COMMON),$(STAGE_SETTINGS)))
$(call stage_db,$(1)): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD)/logs
	@echo "$(LAYOUT) flow/$(1).tcl: $(2) to $$@, slow and fast corners, log $(BUILD)/logs/$(1).log"
	@SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" STAGE_IN=$(2) STAGE_OUT=$$@ STAGE_REPORTS=$(BUILD)/reports/$(1) \
	  $(LAYOUT) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,pins,$(call stage_db,floorplan)))
$(eval $(call stage,macros,$(call stage_db,pins)))
$(eval $(call stage,taps,$(call stage_db,macros)))
$(eval $(call stage,pdn,$(call stage_db,taps)))
$(eval $(call stage,scan_swap,$(call stage_db,pdn)))
$(eval $(call stage,slices,$(call stage_db,scan_swap)))
$(eval $(call stage,global_place,$(call stage_db,slices)))
$(eval $(call stage,scan_stitch,$(call stage_db,global_place)))
$(eval $(call stage,repair,$(call stage_db,scan_stitch)))
$(eval $(call stage,detail_place,$(call stage_db,repair),flow/row_end_straps.tcl))
$(eval $(call stage,cts,$(call stage_db,detail_place)))
$(eval $(call stage,route,$(call stage_db,cts),$(ROUTE_REPAIR_HOOK)))
$(eval $(call stage,fill,$(call stage_db,route)))
$(eval $(call stage,eco,$(call stage_db,fill)))

PLACED := $(call stage_db,detail_place)
PLACED_DEF := $(BUILD)/detail_place.def
$(PLACED_DEF): $(PLACED) ;

floorplan: $(call stage_db,pdn)
	@cat $(BUILD)/reports/floorplan/floorplan.rpt

place: $(PLACED)
	@cat $(BUILD)/reports/detail_place/summary.rpt

def: $(PLACED_DEF)

route: $(call stage_db,fill)
	@cat $(BUILD)/reports/fill/summary.rpt

eco: $(call stage_db,eco)
	@cat $(BUILD)/reports/eco/eco.rpt $(BUILD)/reports/eco/summary.rpt

cts: $(call stage_db,cts)
	@cat $(BUILD)/reports/cts/summary.rpt $(BUILD)/reports/cts/latency.rpt $(BUILD)/reports/cts/skew.rpt

# PICTURE
# The layout tool's database is not readable by OpenROAD, so the picture is drawn from the DEF.
PICTURE := $(BUILD)/placed.png
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

picture: $(PICTURE)


# CONGESTION MAP
# The gcells over capacity at the first global route and at the last, drawn on the placement that
# they routed.
CONGESTION_MAPS := $(BUILD)/congestion_first.png $(BUILD)/congestion.png
$(CONGESTION_MAPS): $(BUILD)/%.png: $(call stage_db,route) scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/reports/route/$*.rpt $(BUILD)/cts.def $@

congestion-map: $(CONGESTION_MAPS)


# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets. The broken copy has one lane register
# moved out of its slice, and the check must fail on it.
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|[0-9]|utilization)'; exit $${PIPESTATUS[0]}

BROKEN_DEF := $(BUILD)/broken/slice_register_moved.def
$(BROKEN_DEF): $(PLACED_DEF) tests/cases/slice_register_moved.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< BROKEN_DEF=$@ openroad -no_splash -exit tests/cases/slice_register_moved.tcl > $(BUILD)/logs/broken.log 2>&1

check-floorplan-broken: $(BROKEN_DEF)
	@if CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_broken.log 2>&1; then \
	  echo "the floorplan check passed a lane register outside its slice"; exit 1; fi
	@grep -qE '^FAIL lane_slices: 1 .*g_lane\\?\[3\\?\]\.u_lane\.in_q\\?\[0\\?\].* outside lane 3' $(BUILD)/logs/check_broken.log \
	  || { echo "the floorplan check failed for another cause"; tail $(BUILD)/logs/check_broken.log; exit 1; }
	@grep '^FAIL' $(BUILD)/logs/check_broken.log

# EQUIVALENCE
# The placed netlist, stitched and repaired, against the RTL with scan_en held low.
EQUIV_NETLIST := $(BUILD)/equiv/netlist.v
$(eval $(call stamp,equiv_netlist,$(PLACED) flow/equiv_netlist.tcl $(COMMON),$(STAGE_SETTINGS)))
$(EQUIV_NETLIST): $(STAMPS)/equiv_netlist.sha
	@mkdir -p $(@D)
	@echo "$(LAYOUT) flow/equiv_netlist.tcl: $(PLACED) to $@, slow and fast corners"
	@SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" STAGE_IN=$(PLACED) STAGE_OUT=$@ STAGE_REPORTS=$(BUILD)/reports/equiv $(LAYOUT) -log $(BUILD)/logs/equiv_netlist.log flow/equiv_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/equiv_netlist.log; exit 1; }

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call run_equiv,$(BUILD)/equiv/run,$(EQUIV_NETLIST),$(SYNTH_STAGES))

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed DEF, in every mode and corner.
early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $< > $(BUILD)/logs/early.log 2>&1 || { grep -E '^(FAIL|SIGNOFF)|fail ' $(BUILD)/logs/early.log; exit 1; }
	@tail -1 $(BUILD)/logs/early.log

# FLOW IN CI
# Each level through global placement to its placed netlist's equivalence, floorplan check and early
# sign-off, the two levels side by side from one synthesis (section BOTH LEVELS).
FLOW_CI_STEPS := place equiv check-floorplan check-floorplan-broken check-floorplan-broken-sat check-floorplan-outline-bad early

clean-flow:
	rm -rf $(BUILD)

# GDS
# The final layout is the ECO stage's, which repairs what is left on the routed and filled layout and
# passes it on unchanged where nothing fails. Its DEF is merged with the cells' layouts by KLayout.
ROUTED := $(call stage_db,eco)
ROUTED_DEF := $(BUILD)/eco.def
FINAL_NETLIST := $(BUILD)/eco.v
GDS := $(BUILD)/$(DESIGN).gds
$(ROUTED_DEF): $(ROUTED) ;
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_KIT := $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
$(eval $(call stamp,gds,$(ROUTED_DEF) flow/gds.py $(GDS_KIT),))
$(GDS): $(STAMPS)/gds.sha
	GDS_DEF=$(ROUTED_DEF) GDS_OUT=$@ CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

gds: $(GDS)

# HOLD PROBE
# The routed layout's hold at FF with its hold buffers taken out, in a session that writes nothing.
hold-probe: $(ROUTED)
	@mkdir -p $(BUILD)/reports/hold_probe
	STAGE_IN=$(ROUTED) STAGE_OUT=$(BUILD)/hold_probe.odb STAGE_REPORTS=$(BUILD)/reports/hold_probe FAST_LIBS="$(FAST_LIBS)" \
	  $(LAYOUT) -log $(BUILD)/logs/hold_probe.log flow/hold_probe.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/hold_probe.log; exit 1; }
	@cat $(BUILD)/reports/hold_probe/hold_probe.rpt

# PERIOD PROBE
# A layout timed at SS at another core period in both modes, in sessions that write nothing: the
# setup endpoints below PROBE_SLACK_PS by unit and register, with a histogram. By default the routed
# layout with the sign-off's extracted parasitics; PROBE_SPEF= estimates the wires instead.
PROBE_PERIOD_PS ?= 800
PROBE_SLACK_PS ?= 50
PROBE_LAYOUT ?= $(ROUTED)
PROBE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
PROBE_REPORTS ?= $(BUILD)/reports/period_probe
.PHONY: period-probe
period-probe:
	@mkdir -p $(PROBE_REPORTS) $(BUILD)/logs
	@for mode in func shift; do \
	  FAST_LIBS= STAGE_IN=$(PROBE_LAYOUT) STAGE_OUT=/dev/null STAGE_REPORTS=$(PROBE_REPORTS) FLOW_SDC=constraints/$$mode.sdc \
	  PROBE_PERIOD_PS=$(PROBE_PERIOD_PS) PROBE_SLACK_PS=$(PROBE_SLACK_PS) PROBE_SPEF=$(PROBE_SPEF) \
	    $(LAYOUT) -log $(BUILD)/logs/period_probe_$$mode.log flow/period_probe.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/period_probe_$$mode.log; exit 1; }; \
	  head -3 $(PROBE_REPORTS)/period_probe_$$mode.rpt; \
	done

# Layout pictures: each level's final layout with its cells coloured by unit, drawn from the DEF
# and committed with this rule.
LAYOUT_PICTURE_nukus_dpc := doc/layout_2_3.png
LAYOUT_PICTURE_nukus_dpc_compact := doc/layout_compact_2_3.png
$(LAYOUT_PICTURE_$(LEVEL)): $(ROUTED_DEF) flow/layout_picture.py scripts/unit_map.py
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py > $(BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/layout_picture.log; exit 1; }

layout-picture: $(LAYOUT_PICTURE_$(LEVEL))

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, Liberty and SPEF at SS and FF, and the constraints by mode, all from the
# final layout. Every view is written in a session of its own, so each Liberty file holds one corner.
# views.done records the layout that the views were written from.
# The rules write the views of the layout that HANDOFF_DB, HANDOFF_DEF and HANDOFF_GDS name into
# HANDOFF, and each layout has a stamp of its own.
HANDOFF := build/handoff/$(LEVEL)
HANDOFF_DB := $(ROUTED)
HANDOFF_DEF := $(ROUTED_DEF)
HANDOFF_GDS := $(GDS)
HANDOFF_STAMP := handoff
$(eval $(call stamp,$(HANDOFF_STAMP),$(HANDOFF_DB) $(HANDOFF_GDS) flow/views.tcl $(CONSTRAINTS) $(STAMPS)/kit.sha,$(SLOW_LIBS) $(FAST_LIBS)))

.PHONY: handoff-views

# $(call view,KIND,CORNER,MODE,LIBRARIES)
define view
	STAGE_IN=$(HANDOFF_DB) VIEW_OUT=$(HANDOFF) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_LIBS="$(4)" \
	  $(LAYOUT) -log $(HANDOFF)/logs/$(1)_$(2)_$(3).log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef

$(HANDOFF)/views.done: $(STAMPS)/$(HANDOFF_STAMP).sha
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(HANDOFF)/gds
	$(call view,abstract,SS,func,$(SLOW_LIBS))
	$(call view,timing,SS,func,$(SLOW_LIBS))
	$(call view,timing,FF,func,$(FAST_LIBS))
	$(call view,sdc,SS,func,$(SLOW_LIBS))
	$(call view,sdc,SS,shift,$(SLOW_LIBS))
	cp $(HANDOFF_GDS) $(HANDOFF)/gds/$(DESIGN).gds
	sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $@

handoff-views: $(HANDOFF)/views.done
	@find $(HANDOFF) -type f ! -path '*/logs/*' ! -name views.done | sort

handoff-level: handoff-views

# The views are read back as a top reads them, in a fresh OpenROAD session: the LEF and both Liberty
# views, then the netlist with each SDC and each SPEF. The kit's own libraries warn of timing groups
# on output pins (STA-1212), which the check suppresses; any other message fails it.
handoff-check: $(HANDOFF)/views.done flow/views_check.tcl
	VIEW_OUT=$(HANDOFF) VIEW_LIBS="$(SLOW_LIBS)" openroad -no_splash -exit -threads 4 flow/views_check.tcl > $(HANDOFF)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|lef)' $(HANDOFF)/logs/check.log; \
	  if grep -E 'WARNING|ERROR|Error' $(HANDOFF)/logs/check.log; then exit 1; fi; exit $$status

# SIGN-OFF
# The whole sign-off run on the final layout, after every level is rebuilt and the views are written
# and read back. OWN_CHECK_TARGETS names the project's own checks that belong to it; make -k runs all of
# them even where the run fails.
SIGNOFF_FLAGS ?=
# Checks of one level's layout, and those of the RTL and bench, which serve both levels and run once.
LAYOUT_CHECK_TARGETS := check-floorplan check-floorplan-broken check-floorplan-broken-sat check-floorplan-outline-bad \
  check-clock-tree check-clock-tree-bad check-vt check-vt-bad scan-shift scan-shift-bad equiv-bad load-check load-check-bad \
  congestion-final congestion-final-bad power-split drop-sites drop-sites-bad
# Release 1.3 replaces 1.1 unchanged and keeps its mean clock arrival; the derivative keeps 1.3's pins
# and is sized by the region budget.
LEVEL_CHECK_TARGETS_nukus_dpc := lef-drop-in lef-drop-in-bad mean-arrival mean-arrival-bad
LEVEL_CHECK_TARGETS_nukus_dpc_compact := pin-check pin-check-bad region-budget region-budget-bad
RTL_CHECK_TARGETS := xcheck xcheck-bad filter-compare filter-compare-bad filter-clip-bad take-bad bench-random \
  reset-check reset-check-bad reset-check-short multicycle-check multicycle-bad engine-count engine-count-bad
OWN_CHECK_TARGETS ?= $(LAYOUT_CHECK_TARGETS) $(LEVEL_CHECK_TARGETS_$(LEVEL))
SIGNOFF_LOG := $(BUILD)/logs/signoff.log

signoff-run: $(GDS) $(NETLIST) handoff-check
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|OPEN)|^ +(fail|error) ' $(SIGNOFF_LOG); tail -1 $(SIGNOFF_LOG); exit $$status

signoff-level: signoff-run $(OWN_CHECK_TARGETS)

# OWN CHECKS
# The targets that sign-off does not measure, on the routed layout.
include scripts/checks.mk
include scripts/handoff.mk

# POWER SPLIT
# The sign-off's power by category, from its instance list, with each SRAM's clock-pin share. It
# reads the run of the same layout, so make signoff writes it after that run.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_SPLIT := $(OWN_CHECKS)/power_split.txt
.PHONY: power-split
power-split:
	@mkdir -p $(OWN_CHECKS)
	@python3 scripts/power_split.py --signoff $(POWER_SIGNOFF) --macro-libs $(MACROS:%=$(LIB_DIR)/%.lib) --out $(POWER_SPLIT)

# VERIFICATION
# The bench and its mutants are judged by sign-off. The filter comparison and the runs from random
# start states are the project's own.
VERIFY := build/verify
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SAT_RUNS := sat_lanes sat_limits sat_gaps sat_step sat_flight sat_refresh sat_ring_reset sat_core_reset sat_off sat_take
BENCH_RUNS := workload core_reset ring_reset both_resets $(SAT_RUNS)
FILTER_TAPS := 2 3 4

.PHONY: bench bench-four-state sram-enable-bad filter-compare filter-compare-bad filter-clip-bad take-bad bench-random ci

# The workload runs at the core period of 800 ps. Every other run of the bench keeps 909 ps, as the
# sign-off runs them (specification, section Verification).
CORE_PERIOD_NS := 0.8
BENCH_PERIOD_NS := 0.909
run_period = $$(case $(1) in workload) echo $(CORE_PERIOD_NS);; *) echo $(BENCH_PERIOD_NS);; esac)

# Its 13 model builds are compiled in one wave when the sign-off command has 15 jobs.
BENCH_JOBS ?= 15
bench:
	@mkdir -p $(VERIFY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/signoff/bench > $(VERIFY)/bench.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR)|^ +(fail|error)' $(VERIFY)/bench.log; exit 1; }
	@grep -E '^(PASS|N/A|SIGNOFF)|survivor' $(VERIFY)/bench.log

$(VERIFY)/filter.f: $(RTL) tb/dpc_model_pkg.sv tests/filter_compare_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' tb/dpc_model_pkg.sv rtl/dpc_lane.sv rtl/dpc_filter.sv tests/filter_compare_tb.sv > $@

filter-compare: $(VERIFY)/filter.f
	@for taps in $(FILTER_TAPS); do \
	  $(call simulate,$<,filter_compare_tb,TAPS=$$taps,+seed=1,$(VERIFY)/filter_t$$taps.log) \
	    && tail -1 $(VERIFY)/filter_t$$taps.log | grep -q '^BENCH PASS' \
	    || { echo "filter comparison failed at TAPS=$$taps"; tail -3 $(VERIFY)/filter_t$$taps.log; exit 1; }; \
	  echo "TAPS=$$taps: BENCH PASS"; \
	done

$(VERIFY)/bench.f: $(RTL) $(wildcard models/*.sv) tb/dpc_model_pkg.sv tb/nukus_dpc_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' models/*.sv $(RTL) tb/dpc_model_pkg.sv tb/nukus_dpc_tb.sv > $@

# Every run is made, and the target fails at the end if one of them failed. A run passes on the
# simulator's exit code and its last line together, since a failed assertion does not stop the bench.
bench-random: $(VERIFY)/bench.f
	@failed=0; for run in $(BENCH_RUNS); do for seed in 1 2; do \
	  $(call simulate_random,$<,nukus_dpc_tb,$$seed,+test=$$run +seed=$$seed +period_ns=$(call run_period,$$run),$(VERIFY)/random_$$run.$$seed.log) \
	    && tail -1 $(VERIFY)/random_$$run.$$seed.log | grep -q '^BENCH PASS'; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$run from random start $$seed: BENCH PASS"; \
	  else echo "$$run from random start $$seed failed"; tail -3 $(VERIFY)/random_$$run.$$seed.log; failed=$$((failed+1)); fi; \
	done; done; test $$failed -eq 0

# Every run of the bench in the simulator's four-state mode, as the sign-off runs them in two states. All
# runs are made before the target fails, and each passes on its exit code and its last line.
FOUR_STATE_RUNS := workload min_interval set_change set_change_adapt voids core_reset ring_reset both_resets config ring_node \
  random:2 random:3 $(SAT_RUNS) saturation set_change_timing capture_correction correction_switch reload_correction_off

bench-four-state: $(VERIFY)/bench_sram.f
	@failed=0; for entry in $(FOUR_STATE_RUNS); do run=$${entry%%:*}; seed=1; case $$entry in *:*) seed=$${entry#*:};; esac; \
	  $(call simulate,$<,nukus_dpc_tb,,+test=$$run +seed=$$seed +sram_rule +period_ns=$(call run_period,$$run),$(VERIFY)/four_state_$$run.$$seed.log) \
	    && tail -1 $(VERIFY)/four_state_$$run.$$seed.log | grep -q '^BENCH PASS'; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$run seed $$seed in four states: BENCH PASS"; \
	  else echo "$$run seed $$seed failed in four states"; tail -3 $(VERIFY)/four_state_$$run.$$seed.log; failed=$$((failed+1)); fi; \
	done; test $$failed -eq 0

# The SRAM enable rule needs the watch, which the bench of design.json may not hold, so the four-state runs
# take a list of their own. The broken copy holds the chip enable of u_tx_ram0 high, and the rule must fail.
$(VERIFY)/bench_sram.f: $(VERIFY)/bench.f tb/dpc_sram_watch.sv
	{ cat $<; echo tb/dpc_sram_watch.sv; } > $@

sram-enable-bad: $(VERIFY)/bench_sram.f
	@mkdir -p $(VERIFY)/bad
	sed "s/\.ce    (tx_ce\[0\]),/.ce    (1'b1),/" rtl/nukus_dpc.sv > $(VERIFY)/bad/nukus_dpc.sv
	@cmp -s rtl/nukus_dpc.sv $(VERIFY)/bad/nukus_dpc.sv && { echo "the enable of u_tx_ram0 was not found"; exit 1; } || true
	sed 's|^rtl/nukus_dpc.sv|$(VERIFY)/bad/nukus_dpc.sv|' $< > $(VERIFY)/bad/bench_sram.f
	@$(call simulate,$(VERIFY)/bad/bench_sram.f,nukus_dpc_tb,,+test=workload +sram_rule +period_ns=$(CORE_PERIOD_NS),$(VERIFY)/bad/sram.log) || true
	@if tail -1 $(VERIFY)/bad/sram.log | grep -q '^BENCH PASS'; then echo "the bench passed u_tx_ram0 enabled in every cycle"; exit 1; fi
	@if grep -q 'no watch reports' $(VERIFY)/bad/sram.log; then echo "the watch did not report the pins"; exit 1; fi
	@grep -q '^MISMATCH sram.* u_tx_ram0 ' $(VERIFY)/bad/sram.log || { echo "the bench failed for another cause"; tail -3 $(VERIFY)/bad/sram.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(VERIFY)/bad/sram.log

# RESETS AT 1.25 GHZ
# The reset cases at the minimum lengths, at the core period of 800 ps. Each seed puts the ring edges
# at another phase of the core clock, and the last run starts from random states.
RESET_RUNS := core_reset:1 ring_reset:2 both_resets:3 all:4
RESET_RANDOM_SEEDS := 5 6

$(VERIFY)/reset.f: $(RTL) $(wildcard models/*.sv) tb/dpc_model_pkg.sv tests/dpc_reset_check.sv
	@mkdir -p $(@D)
	printf '%s\n' models/*.sv $(RTL) tb/dpc_model_pkg.sv tests/dpc_reset_check.sv > $@

.PHONY: reset-check reset-check-bad reset-check-short
reset-check: $(VERIFY)/reset.f
	@failed=0; for entry in $(RESET_RUNS); do run=$${entry%%:*}; seed=$${entry#*:}; \
	  $(call simulate,$<,dpc_reset_check_tb,,+test=$$run +seed=$$seed +period_ns=$(CORE_PERIOD_NS),$(VERIFY)/reset_$$run.$$seed.log) \
	    && tail -1 $(VERIFY)/reset_$$run.$$seed.log | grep -q '^BENCH PASS'; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "reset $$run seed $$seed: BENCH PASS"; \
	  else echo "reset $$run seed $$seed failed"; tail -3 $(VERIFY)/reset_$$run.$$seed.log; failed=$$((failed+1)); fi; \
	done; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  $(call simulate_random,$<,dpc_reset_check_tb,$$seed,+test=all +seed=$$seed +period_ns=$(CORE_PERIOD_NS),$(VERIFY)/reset_random.$$seed.log) \
	    && tail -1 $(VERIFY)/reset_random.$$seed.log | grep -q '^BENCH PASS'; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "reset all from random start $$seed: BENCH PASS"; \
	  else echo "reset all from random start $$seed failed"; tail -3 $(VERIFY)/reset_random.$$seed.log; failed=$$((failed+1)); fi; \
	done; test $$failed -eq 0

# The broken copy asserts the reset as soon as the pin falls, without the synchronizer, so outputs stop
# before the third edge and the bench must find samples missing.
reset-check-bad: $(VERIFY)/reset.f
	@mkdir -p $(VERIFY)/bad
	sed 's/assign rst = ~rst_n_sync;/assign rst = ~rst_n_sync | ~rst_n_in;/' rtl/dpc_reset_sync.sv > $(VERIFY)/bad/dpc_reset_sync.sv
	@cmp -s rtl/dpc_reset_sync.sv $(VERIFY)/bad/dpc_reset_sync.sv && { echo "the reset output was not found"; exit 1; } || true
	sed 's|^rtl/dpc_reset_sync.sv|$(VERIFY)/bad/dpc_reset_sync.sv|' $< > $(VERIFY)/bad/reset_sync.f
	@$(call simulate,$(VERIFY)/bad/reset_sync.f,dpc_reset_check_tb,,+test=core_reset +seed=1 +period_ns=$(CORE_PERIOD_NS),$(VERIFY)/bad/reset_sync.log) || true
	@if tail -1 $(VERIFY)/bad/reset_sync.log | grep -q '^BENCH PASS'; then echo "the bench passed a reset without its synchronizer"; exit 1; fi
	@grep -q '^BENCH FAIL test=core_reset: dac at cycle [0-9]*: dac_valid 0 dac_data 0*, expected 1 ' $(VERIFY)/bad/reset_sync.log \
	  || { echo "the bench failed for another cause"; tail -3 $(VERIFY)/bad/reset_sync.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(VERIFY)/bad/reset_sync.log

# A core reset of 4 cycles (3.2 ns) is shorter than a ring cycle, so the ring node can miss it and does
# not send the configuration again. The bench must find the set of seq_set not loaded.
reset-check-short: $(VERIFY)/reset.f
	@mkdir -p $(VERIFY)/bad
	@$(call simulate,$<,dpc_reset_check_tb,,+test=core_reset +seed=1 +period_ns=$(CORE_PERIOD_NS) +core_reset_cycles=4,$(VERIFY)/bad/reset_short.log) || true
	@if tail -1 $(VERIFY)/bad/reset_short.log | grep -q '^BENCH PASS'; then echo "the bench passed a core reset of 4 cycles"; exit 1; fi
	@grep -q '^BENCH FAIL test=core_reset: sequence at cycle [0-9]*: no set load by cycle' $(VERIFY)/bad/reset_short.log \
	  || { echo "the bench failed for another cause"; tail -3 $(VERIFY)/bad/reset_short.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(VERIFY)/bad/reset_short.log

# LMS TWO-CYCLE PATHS
# The bench runs with the checks of the engine's two-cycle paths bound into the engine, and the engine
# bench checks those and the engine's count, also in the count bound's case (D = 33, OFFSET 0) that the
# bench has no run for. The simulator's exit code counts as well as the last line, because a failed assertion does not stop
# the bench.
LMS_CHECKS := tests/dpc_lms_count_check.sv tests/dpc_lms_multicycle_check.sv
MULTICYCLE_RUNS := workload min_interval set_change voids random:2
ENGINE_SEEDS := 1 2 3

.PHONY: multicycle-check multicycle-bad engine-count engine-count-bad

$(VERIFY)/bench_multicycle.f: $(VERIFY)/bench.f tests/dpc_lms_multicycle_check.sv
	{ cat $<; echo tests/dpc_lms_multicycle_check.sv; } > $@

$(VERIFY)/engine.f: $(RTL) $(wildcard models/*.sv) tb/dpc_model_pkg.sv $(LMS_CHECKS) tests/dpc_engine_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' models/*.sv $(RTL) tb/dpc_model_pkg.sv $(LMS_CHECKS) tests/dpc_engine_tb.sv > $@

multicycle-check: $(VERIFY)/bench_multicycle.f
	@for entry in $(MULTICYCLE_RUNS); do run=$${entry%%:*}; seed=1; case $$entry in *:*) seed=$${entry#*:};; esac; \
	  log=$(VERIFY)/multicycle_$$run.$$seed.log; \
	  $(call simulate,$<,nukus_dpc_tb,,+test=$$run +seed=$$seed +period_ns=$(call run_period,$$run),$$log) \
	    || { echo "$$run seed $$seed failed with the two-cycle checks"; grep -m3 -E 'ERROR|BENCH FAIL' $$log; exit 1; }; \
	  tail -1 $$log | grep -q '^BENCH PASS' || { echo "$$run seed $$seed did not pass"; tail -3 $$log; exit 1; }; \
	  echo "$$run seed $$seed with the two-cycle checks: BENCH PASS"; \
	done

# The broken copies enable stage C one edge early, with stage A's valid, and each accumulator one edge
# early, with stage C's valid. The check of each path must fail on its own copy.
multicycle-bad: $(VERIFY)/bench_multicycle.f
	@mkdir -p $(VERIFY)/bad
	sed 's/\.enable  (b_valid_q),/.enable  (a_valid),/' rtl/dpc_lms.sv > $(VERIFY)/bad/dpc_lms_c_early.sv
	@cmp -s rtl/dpc_lms.sv $(VERIFY)/bad/dpc_lms_c_early.sv && { echo "the enable of stage C was not found"; exit 1; } || true
	sed "s/\.enable  (d_valid_q && read_phase_q == 2'(p)),/.enable  (c_valid_q \&\& read_phase_q == 2'(p)),/" rtl/dpc_lms.sv > $(VERIFY)/bad/dpc_lms_acc_early.sv
	@cmp -s rtl/dpc_lms.sv $(VERIFY)/bad/dpc_lms_acc_early.sv && { echo "the enable of the accumulators was not found"; exit 1; } || true
	@for copy in c_early:a_to_c_second_edge acc_early:c_to_e_second_edge; do name=$${copy%%:*}; rule=$${copy#*:}; \
	  log=$(VERIFY)/bad/multicycle_$$name.log; \
	  sed "s|^rtl/dpc_lms.sv|$(VERIFY)/bad/dpc_lms_$$name.sv|" $< > $(VERIFY)/bad/multicycle_$$name.f; \
	  if $(call simulate,$(VERIFY)/bad/multicycle_$$name.f,nukus_dpc_tb,,+test=workload +period_ns=$(CORE_PERIOD_NS),$$log); then \
	    echo "the bench passed the $$name copy"; exit 1; fi; \
	  grep -q "$$rule: " $$log || { echo "the $$name copy failed for another cause"; tail -3 $$log; exit 1; }; \
	  grep -m1 "$$rule: " $$log; \
	done

engine-count: $(VERIFY)/engine.f
	@for seed in $(ENGINE_SEEDS); do log=$(VERIFY)/engine.$$seed.log; \
	  $(call simulate,$<,dpc_engine_tb,,+seed=$$seed,$$log) \
	    || { echo "the engine bench failed at seed $$seed"; grep -m3 -E 'ERROR|MISMATCH|BENCH FAIL' $$log; exit 1; }; \
	  tail -1 $$log | grep -q '^BENCH PASS' || { echo "the engine bench did not pass at seed $$seed"; tail -3 $$log; exit 1; }; \
	  grep -m1 '^ENGINE COUNT D=33 OFFSET=0 T=4 cycles' $$log || { echo "no count at D = 33, OFFSET 0"; exit 1; }; \
	done

# The broken copy raises done with the update's second stage, one cycle early, and the count check must
# fail on the bound's case.
engine-count-bad: $(VERIFY)/engine.f
	@mkdir -p $(VERIFY)/bad
	sed 's/assign done = v_valid_q && v_index_q == LAST_INDEX;/assign done = u_valid_q \&\& u_index_q == LAST_INDEX;/' rtl/dpc_lms.sv > $(VERIFY)/bad/dpc_lms_done_early.sv
	@cmp -s rtl/dpc_lms.sv $(VERIFY)/bad/dpc_lms_done_early.sv && { echo "the done of the engine was not found"; exit 1; } || true
	sed 's|^rtl/dpc_lms.sv|$(VERIFY)/bad/dpc_lms_done_early.sv|' $< > $(VERIFY)/bad/engine.f
	@if $(call simulate,$(VERIFY)/bad/engine.f,dpc_engine_tb,,+seed=1,$(VERIFY)/bad/engine.log); then \
	  echo "the engine bench passed a done one cycle early"; exit 1; fi
	@grep -q 'ENGINE COUNT MISMATCH at D=33 OFFSET=0: 151 cycles, expected 152' $(VERIFY)/bad/engine.log \
	  || { echo "the engine bench failed for another cause"; tail -3 $(VERIFY)/bad/engine.log; exit 1; }
	@grep -m1 -o 'ENGINE COUNT MISMATCH at D=33 OFFSET=0: .*' $(VERIFY)/bad/engine.log

# CONTINUOUS INTEGRATION
# Every step runs, and the summary counts them. The bench under the sign-off command takes most of the
# time, so it runs beside the other steps, which follow one another. Each step writes its own log,
# printed in order at the end with the step's time.
CI_STEPS := kit-check-bad bench-four-state sram-enable-bad filter-compare filter-compare-bad filter-clip-bad take-bad bench-random \
  reset-check reset-check-bad reset-check-short multicycle-check multicycle-bad engine-count engine-count-bad \
  xcheck xcheck-bad drop-sites-bad flow-ci
CI_LOGS := build/logs/ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@run_step() { local step_start=$$(date +%s); $(MAKE) --no-print-directory "$$@" > $(CI_LOGS)/$$1.log 2>&1; local status=$$?; \
	    echo "$$status $$(( $$(date +%s) - step_start ))" > $(CI_LOGS)/$$1.status; }; \
	  start=$$(date +%s); \
	  run_step bench & bench_pid=$$!; \
	  for step in $(CI_STEPS); do run_step $$step; done; \
	  wait $$bench_pid; \
	  passed=0; failed=0; for step in bench $(CI_STEPS); do \
	    status=1; seconds=n/a; test -f $(CI_LOGS)/$$step.status && read status seconds < $(CI_LOGS)/$$step.status; \
	    echo "== $$step ($$seconds s)"; cat $(CI_LOGS)/$$step.log; \
	    if [ "$$status" = 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "FAILED: $$step"; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; test $$failed -eq 0

# The broken copy drops the rounding constant of every lane, and the comparison must fail on it.
filter-compare-bad: $(VERIFY)/filter.f
	@mkdir -p $(VERIFY)/bad
	sed "s/8'h80}/8'h00}/" rtl/dpc_lane.sv > $(VERIFY)/bad/dpc_lane.sv
	@cmp -s rtl/dpc_lane.sv $(VERIFY)/bad/dpc_lane.sv && { echo "the rounding constant was not found"; exit 1; } || true
	sed 's|^rtl/dpc_lane.sv|$(VERIFY)/bad/dpc_lane.sv|' $< > $(VERIFY)/bad/filter.f
	@$(call simulate,$(VERIFY)/bad/filter.f,filter_compare_tb,TAPS=3,+seed=1,$(VERIFY)/bad/filter.log) || true
	@if tail -1 $(VERIFY)/bad/filter.log | grep -q '^BENCH PASS'; then echo "the comparison passed a filter without rounding"; exit 1; fi
	@grep -m1 'BENCH FAIL' $(VERIFY)/bad/filter.log

# The broken copy qualifies each lane's clip with valid_q[4], one edge late (design review E1), and the
# comparison must fail on out_clip at every tap count.
filter-clip-bad: $(VERIFY)/filter.f
	@mkdir -p $(VERIFY)/bad
	sed 's/assign out_clip = sat_q && valid_q\[3\];/assign out_clip = sat_q \&\& valid_q[4];/' rtl/dpc_lane.sv > $(VERIFY)/bad/dpc_lane_clip.sv
	@cmp -s rtl/dpc_lane.sv $(VERIFY)/bad/dpc_lane_clip.sv && { echo "the clip qualification was not found"; exit 1; } || true
	sed 's|^rtl/dpc_lane.sv|$(VERIFY)/bad/dpc_lane_clip.sv|' $< > $(VERIFY)/bad/filter_clip.f
	@for taps in $(FILTER_TAPS); do \
	  $(call simulate,$(VERIFY)/bad/filter_clip.f,filter_compare_tb,TAPS=$$taps,+seed=1,$(VERIFY)/bad/filter_clip_t$$taps.log); \
	  if tail -1 $(VERIFY)/bad/filter_clip_t$$taps.log | grep -q '^BENCH PASS'; then echo "the comparison passed a late clip at TAPS=$$taps"; exit 1; fi; \
	  grep -q '^MISMATCH clip' $(VERIFY)/bad/filter_clip_t$$taps.log || { echo "the comparison failed for another cause at TAPS=$$taps"; tail -3 $(VERIFY)/bad/filter_clip_t$$taps.log; exit 1; }; \
	  grep -m1 'BENCH FAIL' $(VERIFY)/bad/filter_clip_t$$taps.log; \
	done

# The broken copy lets a clearing take win over a clip on the same edge (design review E2), and the
# take edge run must fail.
take-bad: $(VERIFY)/bench.f
	@mkdir -p $(VERIFY)/bad
	sed 's/end else if (st_clip) begin/end else if (st_clip \&\& !(cfg_take \&\& cfg_hold_q.sat_clear)) begin/' rtl/dpc_ring.sv > $(VERIFY)/bad/dpc_ring.sv
	@cmp -s rtl/dpc_ring.sv $(VERIFY)/bad/dpc_ring.sv && { echo "the set of the saturation flag was not found"; exit 1; } || true
	sed 's|^rtl/dpc_ring.sv|$(VERIFY)/bad/dpc_ring.sv|' $< > $(VERIFY)/bad/take.f
	@$(call simulate,$(VERIFY)/bad/take.f,nukus_dpc_tb,,+test=sat_take +period_ns=$(BENCH_PERIOD_NS),$(VERIFY)/bad/take.log) || true
	@if tail -1 $(VERIFY)/bad/take.log | grep -q '^BENCH PASS'; then echo "the bench passed a clear that wins over a clip"; exit 1; fi
	@grep -q '^MISMATCH register.*SATURATED' $(VERIFY)/bad/take.log || { echo "the bench failed for another cause"; tail -3 $(VERIFY)/bad/take.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(VERIFY)/bad/take.log

# The second broken floorplan copy has lane 3's one-bit sat_q moved down into lane 4's slice (design
# review E3), and the slice test must name it.
SAT_BROKEN_DEF := $(BUILD)/broken/sat_register_moved.def
$(SAT_BROKEN_DEF): $(PLACED_DEF) tests/cases/sat_register_moved.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< BROKEN_DEF=$@ openroad -no_splash -exit tests/cases/sat_register_moved.tcl > $(BUILD)/logs/broken_sat.log 2>&1 \
	  || { tail $(BUILD)/logs/broken_sat.log; exit 1; }

check-floorplan-broken-sat: $(SAT_BROKEN_DEF)
	@if CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_broken_sat.log 2>&1; then \
	  echo "the floorplan check passed a sat_q outside its slice"; exit 1; fi
	@grep -qE '^FAIL lane_slices: 1 .*g_lane\\?\[3\\?\]\.u_lane\.sat_q.* outside lane 3' $(BUILD)/logs/check_broken_sat.log \
	  || { echo "the floorplan check failed for another cause"; tail $(BUILD)/logs/check_broken_sat.log; exit 1; }
	@grep '^FAIL' $(BUILD)/logs/check_broken_sat.log

# The broken netlist holds the saturation flag (QN back to D, with the inversion that QN gives), and
# the equivalence proof must fail on it. The proof's recipe spans several lines, so the broken case
# runs it through make.
EQUIV_BAD := $(BUILD)/equiv_bad
EQUIV_FOLDER ?= $(EQUIV_BAD)/run
EQUIV_INPUT ?= $(EQUIV_BAD)/netlist.v
.PHONY: equiv-run
equiv-run: $(NETLIST)
	$(call run_equiv,$(EQUIV_FOLDER),$(EQUIV_INPUT),$(SYNTH_STAGES))

equiv-bad: $(EQUIV_NETLIST) $(NETLIST) tests/cases/flag_held.py
	@mkdir -p $(EQUIV_BAD)
	python3 tests/cases/flag_held.py $(EQUIV_NETLIST) $(EQUIV_BAD)/netlist.v
	@if $(MAKE) --no-print-directory equiv-run > $(EQUIV_BAD)/make.log 2>&1; then \
	  echo "equivalence passed a held saturation flag"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD)/run/equiv.log || { echo "equivalence failed for another cause"; tail -5 $(EQUIV_BAD)/make.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]*' $(EQUIV_BAD)/run/equiv.log | tail -1

# FLOORPLAN CHECK OF THE OTHER LEVEL
# The level's placed layout checked against the other level's settings and outline, which must fail
# on the outline.
check-floorplan-outline-bad: $(PLACED_DEF)
	@if LEVEL=$(OTHER_LEVEL) CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_outline_bad.log 2>&1; then \
	  echo "the floorplan check passed the $(LEVEL) layout as $(OTHER_LEVEL)"; exit 1; fi
	@grep -q '^FAIL outline: .* is not the $(OTHER_LEVEL) outline' $(BUILD)/logs/check_outline_bad.log \
	  || { echo "the floorplan check failed for another cause"; grep '^FAIL' $(BUILD)/logs/check_outline_bad.log; exit 1; }
	@grep '^FAIL outline' $(BUILD)/logs/check_outline_bad.log

# PINS OF THE DERIVATIVE
# The level's pins against release 1.3's from the same commit: the west and east pins at 1.3's
# places, layers and shapes, the north and south pins on their edges in 1.3's order. The reference is
# the full outline's layout, which make signoff builds first; the check fails where it is missing.
PIN_REFERENCE ?= build/flow/eco.def
PIN_LAYOUT ?= $(ROUTED_DEF)
.PHONY: pin-check pin-check-bad check-floorplan-outline-bad region-budget region-budget-bad
pin-check: $(PIN_LAYOUT)
	@mkdir -p $(OWN_CHECKS)
	@test -f $(PIN_REFERENCE) || { echo "FAIL pins: no reference layout $(PIN_REFERENCE)"; exit 1; }
	@scripts/pin_check --reference $(PIN_REFERENCE) --layout $< > $(OWN_CHECKS)/pins.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(OWN_CHECKS)/pins.log || tail -5 $(OWN_CHECKS)/pins.log; exit $$status

# The broken layout has dac_data[37] one track north of its place, and the check must name it.
pin-check-bad: $(PIN_LAYOUT) tests/cases/def_pin_moved.py
	@mkdir -p $(BAD_CHECKS)
	@test -f $(PIN_REFERENCE) || { echo "FAIL pins: no reference layout $(PIN_REFERENCE)"; exit 1; }
	@python3 tests/cases/def_pin_moved.py $< $(BAD_CHECKS)/pin_moved.def > $(BAD_CHECKS)/pin_moved.edit.log 2>&1 \
	  || { cat $(BAD_CHECKS)/pin_moved.edit.log; exit 1; }
	@if scripts/pin_check --reference $(PIN_REFERENCE) --layout $(BAD_CHECKS)/pin_moved.def > $(BAD_CHECKS)/pin_moved.log 2>&1; then \
	  echo "the pin check passed dac_data[37] moved"; exit 1; fi
	@grep -q '^FAIL west_east: 1 dac_data\[37\] at ' $(BAD_CHECKS)/pin_moved.log \
	  || { echo "the pin check failed for another cause"; grep '^FAIL' $(BAD_CHECKS)/pin_moved.log; exit 1; }
	@grep '^FAIL' $(BAD_CHECKS)/pin_moved.log

# REGION BUDGET
# The cell area of each unit on release 1.3's final layout, from the sign-off's instance list of that
# layout, assigned to the regions of this level's floorplan at the placer's target density, beside
# the level's own placement in the same regions (specification, section Floorplan of the compact
# derivative). What a region of the derivative cannot hold spills to the regions next to it, in the
# order of REGION_SPILLS. The reference is built and signed off first by make signoff.
REGION_REFERENCE ?= build/flow/eco.def
REGION_INSTANCES ?= build/signoff/nukus_dpc/power/instances.tsv
REGION_REFERENCE_REGIONS ?= build/flow/reports/floorplan/regions.rpt
REGION_DENSITY := $(shell awk '$$1 == "set" && $$2 == "place_density" { print $$3 }' flow/settings.tcl)
REGION_SPILLS := capture_channel:band_west band_east:above_coefficient_ram,coefficient_channel \
  coefficient_channel:above_coefficient_ram
# $(call region_budget,SPILLS,OUT)
region_budget = scripts/region_budget.py --reference $(REGION_REFERENCE) --instances $(REGION_INSTANCES) \
  --reference-regions $(REGION_REFERENCE_REGIONS) --regions $(BUILD)/reports/floorplan/regions.rpt --density $(REGION_DENSITY) \
  $(patsubst %,--spill %,$(1)) --placed $(PLACED_DEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) --out $(2).txt > $(2).log 2>&1

region-budget: $(PLACED_DEF)
	@mkdir -p $(OWN_CHECKS)
	@for file in $(REGION_REFERENCE) $(REGION_INSTANCES) $(REGION_REFERENCE_REGIONS); do \
	  test -f $$file || { echo "FAIL region budget: no $$file"; exit 1; }; done
	@$(call region_budget,$(REGION_SPILLS),$(OWN_CHECKS)/region_budget); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(OWN_CHECKS)/region_budget.log || tail -5 $(OWN_CHECKS)/region_budget.log; exit $$status

# The broken budget keeps every unit in its region of 1.3, without spills, and must find regions over
# the density.
region-budget-bad: $(PLACED_DEF)
	@mkdir -p $(BAD_CHECKS)
	@for file in $(REGION_REFERENCE) $(REGION_INSTANCES) $(REGION_REFERENCE_REGIONS); do \
	  test -f $$file || { echo "FAIL region budget: no $$file"; exit 1; }; done
	@if $(call region_budget,,$(BAD_CHECKS)/region_budget_unspilled); then \
	  echo "the region budget passed the derivative without spills"; exit 1; fi
	@grep '^FAIL region budget: over ' $(BAD_CHECKS)/region_budget_unspilled.log \
	  || { echo "the region budget failed for another cause"; tail -3 $(BAD_CHECKS)/region_budget_unspilled.log; exit 1; }

# BOTH LEVELS
# make signoff builds and signs off the full outline first, since the derivative's pin check and
# region budget read its layout, then the derivative, then runs the checks of the RTL and bench once.
# make -k goes on through every level and check. make handoff writes each level's views into a
# folder of its own under build/handoff.
LEVEL_SIGNOFFS := $(LEVELS:%=signoff-level-%)
LEVEL_HANDOFFS := $(LEVELS:%=handoff-level-%)
.PHONY: signoff handoff flow-ci flow-ci-level signoff-level handoff-level $(LEVEL_SIGNOFFS) $(LEVEL_HANDOFFS)
signoff: $(LEVEL_SIGNOFFS) $(RTL_CHECK_TARGETS)

$(LEVEL_SIGNOFFS): signoff-level-%: $(NETLIST)
	$(MAKE) --no-print-directory LEVEL=$* signoff-level

handoff: $(LEVEL_HANDOFFS)

$(LEVEL_HANDOFFS): handoff-level-%: $(NETLIST)
	$(MAKE) --no-print-directory LEVEL=$* handoff-level

# In CI both levels run their flow steps side by side, each with its log, and the derivative's pins are
# then checked on the two placed layouts.
FLOW_CI_LOGS := build/logs/flow_ci
flow-ci: $(NETLIST)
	@mkdir -p $(FLOW_CI_LOGS)
	@pids=; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level flow-ci-level > $(FLOW_CI_LOGS)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(LEVELS); do echo "-- $$level"; cat $(FLOW_CI_LOGS)/$$level.log; done; \
	echo "-- pins of nukus_dpc_compact against nukus_dpc, placed"; \
	$(MAKE) --no-print-directory LEVEL=nukus_dpc_compact pin-check pin-check-bad \
	  PIN_REFERENCE=build/flow/detail_place.def PIN_LAYOUT=build/compact/flow/detail_place.def || failed=1; \
	test $$failed -eq 0

flow-ci-level:
	@passed=0; failed=0; for step in $(FLOW_CI_STEPS); do \
	  echo "== $(LEVEL) $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "FAILED: $(LEVEL) $$step"; fi; \
	done; \
	echo "$(LEVEL): $$passed passed, $$failed failed"; test $$failed -eq 0
