# VERSION 1.1: SATURATION STATUS
# The change is an ECO on the signed-off 1.0 layout. Its RTL and bench changes are patches that are
# applied here to copies of the 1.0 sources, which stay as released, so the 1.0 targets still build
# the 1.0 layout.
SAT := build/sat
SAT_RTL := $(RTL:%=$(SAT)/%)
SAT_TB := $(SAT)/tb/dpc_model_pkg.sv $(SAT)/tb/nukus_dpc_tb.sv $(SAT)/tb/dpc_sram_watch.sv

# PATCHED SOURCES
# A patch that no longer applies exactly fails, since fuzz is not allowed.
$(SAT)/rtl.done: $(RTL) eco/saturation_rtl.patch
	rm -rf $(SAT)/rtl && mkdir -p $(SAT) && cp -r rtl $(SAT)/rtl
	patch -d $(SAT) -p1 --fuzz=0 --no-backup-if-mismatch -s < eco/saturation_rtl.patch
	touch $@

$(SAT_RTL): $(SAT)/rtl.done ;

$(SAT)/tb.done: tb/dpc_model_pkg.sv tb/nukus_dpc_tb.sv tb/dpc_sram_watch.sv tests/filter_compare_tb.sv tests/xcheck_tb.sv eco/saturation_bench.patch
	rm -rf $(SAT)/tb $(SAT)/tests && mkdir -p $(SAT) && cp -r tb $(SAT)/tb && cp -r tests $(SAT)/tests
	patch -d $(SAT) -p1 --fuzz=0 --no-backup-if-mismatch -s < eco/saturation_bench.patch
	touch $@

$(SAT_TB): $(SAT)/tb.done ;

sat-sources: $(SAT)/rtl.done $(SAT)/tb.done

# SYNTHESIS OF THE PATCHED RTL
SAT_FLOW := $(SAT)/flow
SAT_NETLIST := $(SAT_FLOW)/synth/$(DESIGN).v
$(eval $(call stamp,sat_synth,$(SAT_RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl,TAPS=$(TAPS) $(SLOW_LIBS)))

$(SAT_NETLIST): export RTL_FILES := $(SAT_RTL)
$(SAT_NETLIST): $(STAMPS)/sat_synth.sha
	@mkdir -p $(SAT_FLOW)/synth $(SAT_FLOW)/logs
	$(SYNTH) $@ $(SAT_FLOW)/synth/stages $(SAT_FLOW)/reports/synth > $(SAT_FLOW)/logs/synth.log 2>&1 || { tail -20 $(SAT_FLOW)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SAT_FLOW)/logs/synth.log

sat-synth: $(SAT_NETLIST)

# FUNCTIONAL PATCH
# The new registers and changed inputs, with the fan-in cones that the routed 1.0 netlist lacks, as
# edits for the ECO stage.
SAT_EDITS := $(SAT_FLOW)/eco_edits.tcl
$(SAT_EDITS): $(FINAL_NETLIST) $(SAT_NETLIST) scripts/eco_patch.py
	@mkdir -p $(SAT_FLOW)/reports/eco_sat
	python3 scripts/eco_patch.py --old $(FINAL_NETLIST) --new $(SAT_NETLIST) --libs $(SLOW_LIBS) \
	  --tcl $@ --report $(SAT_FLOW)/reports/eco_sat/patch.rpt

# ECO STAGE
# From the routed, filled and repaired 1.0 database to the 1.1 layout, with a DEF written before the
# fill goes back for the floorplan check.
SAT_ROUTED := $(SAT_FLOW)/eco_sat.odb
SAT_ROUTED_DEF := $(SAT_FLOW)/eco_sat.def
SAT_PREFILL_DEF := $(SAT_FLOW)/eco_sat_prefill.def
SAT_FINAL_NETLIST := $(SAT_FLOW)/eco_sat.v
SAT_GDS := $(SAT_FLOW)/$(DESIGN).gds
$(eval $(call stamp,sat_eco,$(ROUTED) $(SAT_EDITS) eco/saturation_layout.tcl $(COMMON),$(SLOW_LIBS) $(FAST_LIBS)))

$(SAT_ROUTED): export FAST_LIBS := $(FAST_LIBS)
$(SAT_ROUTED): $(STAMPS)/sat_eco.sha
	@mkdir -p $(SAT_FLOW)/logs
	STAGE_IN=$(ROUTED) STAGE_OUT=$@ STAGE_REPORTS=$(SAT_FLOW)/reports/eco_sat ECO_EDITS=$(SAT_EDITS) ECO_PREFILL_DEF=$(SAT_PREFILL_DEF) \
	  $(LAYOUT) -log $(SAT_FLOW)/logs/eco_sat.log eco/saturation_layout.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SAT_FLOW)/logs/eco_sat.log; exit 1; }

$(SAT_ROUTED_DEF) $(SAT_PREFILL_DEF) $(SAT_FINAL_NETLIST): $(SAT_ROUTED) ;

$(SAT_GDS): $(SAT_ROUTED_DEF) flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ CELL_GDS="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  klayout -zz -r flow/gds.py > $(SAT_FLOW)/logs/gds.log 2>&1 || { tail -20 $(SAT_FLOW)/logs/gds.log; exit 1; }

sat-eco: $(SAT_ROUTED)
	@cat $(SAT_FLOW)/reports/eco_sat/patch.rpt $(SAT_FLOW)/reports/eco_sat/eco.rpt $(SAT_FLOW)/reports/eco_sat/summary.rpt

sat-gds: $(SAT_GDS)

include eco/saturation_verify.mk
include eco/saturation_checks.mk
