SHELL := /bin/bash
DESIGN := nukus_dpc
TAPS ?= 4
THREADS := 8
BUILD := build/flow
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

include tools/tools.mk

.PHONY: all synth floorplan place def cts route gds check-floorplan check-floorplan-broken equiv early picture flow-ci clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# PLATFORM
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
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export RTL_FILES := $(RTL)
export FLOW_SDC := constraints/func.sdc

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or its words change, so stages follow
# content and not dates.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
NETLIST := $(BUILD)/synth/$(DESIGN).v
$(eval $(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl,TAPS=$(TAPS) $(SLOW_LIBS)))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(SYNTH) $@ $(BUILD)/synth/stages $(BUILD)/reports/synth > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/logs/synth.log

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, and is redone when that or one
# of its scripts changes (a third argument names further inputs). Stages from the clock tree on also
# read the fast corner, for hold.
COMMON := flow/settings.tcl flow/setup.tcl flow/geometry.tcl $(CONSTRAINTS)
stage_db = $(BUILD)/$(1).odb

define stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(3) $(COMMON),$(strip $(SLOW_LIBS) $(FAST_LIBS))))
$(call stage_db,$(1)): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD)/logs
	STAGE_IN=$(2) STAGE_OUT=$$@ STAGE_REPORTS=$(BUILD)/reports/$(1) $(LAYOUT) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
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
$(eval $(call stage,detail_place,$(call stage_db,repair)))

FAST_LIBS := $(strip $(call corner_libs,FF))
$(eval $(call stage,cts,$(call stage_db,detail_place)))
$(eval $(call stage,route,$(call stage_db,cts),$(ROUTE_REPAIR_HOOK)))
$(eval $(call stage,fill,$(call stage_db,route)))
$(foreach late,cts route fill,$(eval $(call stage_db,$(late)): export FAST_LIBS := $(FAST_LIBS)))

PLACED := $(call stage_db,detail_place)
PLACED_DEF := $(BUILD)/detail_place.def
$(PLACED_DEF): $(PLACED)

floorplan: $(call stage_db,pdn)
	@cat $(BUILD)/reports/floorplan/floorplan.rpt

place: $(PLACED)
	@cat $(BUILD)/reports/detail_place/summary.rpt

def: $(PLACED_DEF)

route: $(call stage_db,fill)
	@cat $(BUILD)/reports/fill/summary.rpt

cts: $(call stage_db,cts)
	@cat $(BUILD)/reports/cts/summary.rpt $(BUILD)/reports/cts/latency.rpt $(BUILD)/reports/cts/skew.rpt

# PICTURE
# The layout tool's database is not readable by OpenROAD, so the picture is drawn from the DEF.
PICTURE := $(BUILD)/placed.png
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

picture: $(PICTURE)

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
	@grep -q '^FAIL lane_slices' $(BUILD)/logs/check_broken.log || { echo "the floorplan check failed for another cause"; tail $(BUILD)/logs/check_broken.log; exit 1; }
	@grep '^FAIL' $(BUILD)/logs/check_broken.log

# EQUIVALENCE
# The placed netlist, stitched and repaired, against the RTL with scan_en held low.
EQUIV_NETLIST := $(BUILD)/equiv/netlist.v
$(eval $(call stamp,equiv_netlist,$(PLACED) flow/equiv_netlist.tcl,))
$(EQUIV_NETLIST): $(STAMPS)/equiv_netlist.sha
	@mkdir -p $(@D)
	STAGE_IN=$(PLACED) STAGE_OUT=$@ STAGE_REPORTS=$(BUILD)/reports/equiv $(LAYOUT) -log $(BUILD)/logs/equiv_netlist.log flow/equiv_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/equiv_netlist.log; exit 1; }

equiv: $(EQUIV_NETLIST) $(NETLIST)
	$(call run_equiv,$(BUILD)/equiv/run,$(EQUIV_NETLIST),$(BUILD)/synth/stages)

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed DEF, in every mode and corner.
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $< > $(BUILD)/logs/early.log 2>&1 || { grep -E '^(FAIL|SIGNOFF)|fail ' $(BUILD)/logs/early.log; exit 1; }
	@tail -1 $(BUILD)/logs/early.log

# FLOW IN CI
flow-ci: place equiv check-floorplan check-floorplan-broken early

clean-flow:
	rm -rf $(BUILD)

# GDS
# The routed DEF with the cells' layouts merged in, by KLayout.
ROUTED := $(call stage_db,fill)
ROUTED_DEF := $(BUILD)/fill.def
GDS := $(BUILD)/$(DESIGN).gds
$(ROUTED_DEF): $(ROUTED)
$(GDS): $(ROUTED_DEF) flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ CELL_GDS="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  klayout -zz -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

gds: $(GDS)
