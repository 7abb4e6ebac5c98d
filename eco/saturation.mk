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
# Synthesis is run once more on the released RTL to record how it built each operator, and must give
# the released netlist again. The patched RTL is then built like it, so that the operators that the
# change does not touch keep their 1.0 form and the ECO netlist can be proved against this one.
SAT_FLOW := $(SAT)/flow
SAT_NETLIST := $(SAT_FLOW)/synth/$(DESIGN).v
SAT_CHOICES := $(SAT_FLOW)/synth_record/choices.txt
$(eval $(call stamp,sat_record,$(RTL) $(CONSTRAINTS) tools/synth_eco.tcl flow/settings.tcl,TAPS=$(TAPS) $(SLOW_LIBS)))
$(eval $(call stamp,sat_synth,$(SAT_RTL) $(SAT_CHOICES) $(CONSTRAINTS) tools/synth_eco.tcl flow/settings.tcl,TAPS=$(TAPS) $(SLOW_LIBS)))

$(SAT_CHOICES): $(STAMPS)/sat_record.sha $(NETLIST)
	@mkdir -p $(SAT_FLOW)/synth_record $(SAT_FLOW)/logs
	RTL_FILES="$(RTL)" $(call synth_eco,$(SAT_FLOW)/synth_record/$(DESIGN).v,$(SAT_FLOW)/synth_record/stages,$(SAT_FLOW)/synth_record/reports,record,$@) \
	  > $(SAT_FLOW)/logs/synth_record.log 2>&1 || { tail -20 $(SAT_FLOW)/logs/synth_record.log; exit 1; }
	@cmp -s $(SAT_FLOW)/synth_record/$(DESIGN).v $(NETLIST) || { rm -f $@; echo "the recording run did not give the released netlist"; exit 1; }

$(SAT_NETLIST): $(STAMPS)/sat_synth.sha
	@mkdir -p $(SAT_FLOW)/synth $(SAT_FLOW)/logs
	RTL_FILES="$(SAT_RTL)" $(call synth_eco,$@,$(SAT_FLOW)/synth/stages,$(SAT_FLOW)/reports/synth,like,$(SAT_CHOICES)) \
	  > $(SAT_FLOW)/logs/synth.log 2>&1 || { tail -20 $(SAT_FLOW)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-063' $(SAT_FLOW)/logs/synth.log

sat-synth: $(SAT_NETLIST)

# INCREMENTAL SYNTHESIS OF THE PATCHED RTL
# Even built like the released RTL, the full synthesis gives six multipliers that the change does not
# touch another form (tools/README.rst), and the sign-off's equivalence check could not prove the ECO
# netlist's released multipliers equal to them (runs R10 to R13). The sign-off's reference is
# therefore the incremental synthesis: the released synthesis netlist with the same functional patch
# applied as the layout gets, so that every cell outside the change keeps its released form and the
# change's cones come from the full synthesis. The patch script reads the result back and checks
# every register, clock gate and macro input against the full synthesis.
SAT_SYNTH_REF := $(SAT_FLOW)/synth_incremental/$(DESIGN).v
SAT_SYNTH_REF_REPORT := $(SAT_FLOW)/reports/synth_incremental/patch.rpt
$(SAT_SYNTH_REF): $(NETLIST) $(SAT_NETLIST) scripts/eco_patch.py
	@mkdir -p $(dir $@) $(dir $(SAT_SYNTH_REF_REPORT))
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(SAT_NETLIST) --libs $(SLOW_LIBS) \
	  --verilog $@.tmp --report $(SAT_SYNTH_REF_REPORT) || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

sat-synth-incremental: $(SAT_SYNTH_REF)

# The broken copy holds the saturation flag, and the read-back check must fail on it.
SAT_SYNTH_REF_BAD := $(SAT_FLOW)/synth_incremental_bad
sat-synth-incremental-bad: $(SAT_SYNTH_REF) tests/cases/flag_held.py
	@mkdir -p $(SAT_SYNTH_REF_BAD)
	python3 tests/cases/flag_held.py $(SAT_SYNTH_REF) $(SAT_SYNTH_REF_BAD)/netlist.v
	@if python3 scripts/eco_patch.py --old $(NETLIST) --new $(SAT_NETLIST) --libs $(SLOW_LIBS) \
	  --check-verilog $(SAT_SYNTH_REF_BAD)/netlist.v --report $(SAT_SYNTH_REF_BAD)/patch.rpt > $(SAT_SYNTH_REF_BAD)/check.log 2>&1; \
	  then echo "the read-back check passed a held saturation flag"; exit 1; fi
	@grep -q 'mismatch: u_ring.saturated_q' $(SAT_SYNTH_REF_BAD)/check.log || { echo "the read-back check failed for another cause"; tail -5 $(SAT_SYNTH_REF_BAD)/check.log; exit 1; }
	@grep 'mismatch\|when read back' $(SAT_SYNTH_REF_BAD)/check.log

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

# What the ECO changed against the 1.0 layout: cells, fill, and the layers of every net whose wires
# differ.
SAT_CHANGES := $(SAT_FLOW)/reports/eco_sat/changes.rpt
$(SAT_CHANGES): $(SAT_ROUTED_DEF) $(ROUTED_DEF) scripts/def_changes.py
	python3 scripts/def_changes.py --before $(ROUTED_DEF) --after $(SAT_ROUTED_DEF) > $@

sat-eco: $(SAT_ROUTED) $(SAT_CHANGES)
	@cat $(SAT_FLOW)/reports/eco_sat/patch.rpt $(SAT_FLOW)/reports/eco_sat/eco.rpt $(SAT_FLOW)/reports/eco_sat/summary.rpt $(SAT_CHANGES)

sat-gds: $(SAT_GDS)

# The README's picture: the 1.1 layout with its cells coloured by unit, committed with this rule.
doc/layout.png: $(SAT_ROUTED_DEF) flow/layout_picture.py
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py > $(SAT_FLOW)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(SAT_FLOW)/logs/layout_picture.log; exit 1; }

layout-picture: doc/layout.png

# EQUIVALENCE
# The ECO netlist against the patched RTL with scan_en held low, as make equiv proves the placed 1.0
# netlist.
SAT_EQUIV_NETLIST := $(SAT_FLOW)/eco_sat_equiv.v
$(SAT_EQUIV_NETLIST): $(SAT_ROUTED) ;

EQUIV_FOLDER ?= $(SAT_FLOW)/equiv
EQUIV_INPUT ?= $(SAT_EQUIV_NETLIST)
sat-equiv-run: $(EQUIV_INPUT) $(SAT_NETLIST) $(SAT)/rtl.done
	$(call run_equiv,$(EQUIV_FOLDER),$(EQUIV_INPUT),$(SAT_FLOW)/synth/stages,$(SAT_RTL))

sat-equiv: $(SAT_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory sat-equiv-run

# The broken copy holds the saturation flag (QN back to D, with the inversion that QN gives), and
# the proof must fail on it.
SAT_EQUIV_BAD := $(SAT_FLOW)/equiv_bad
sat-equiv-bad: $(SAT_EQUIV_NETLIST) tests/cases/flag_held.py
	@mkdir -p $(SAT_EQUIV_BAD)
	python3 tests/cases/flag_held.py $(SAT_EQUIV_NETLIST) $(SAT_EQUIV_BAD)/netlist.v
	@if $(MAKE) --no-print-directory sat-equiv-run EQUIV_FOLDER=$(SAT_EQUIV_BAD)/run EQUIV_INPUT=$(SAT_EQUIV_BAD)/netlist.v \
	  > $(SAT_EQUIV_BAD)/make.log 2>&1; then echo "equivalence passed a held saturation flag"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(SAT_EQUIV_BAD)/run/equiv.log || { echo "equivalence failed for another cause"; tail -5 $(SAT_EQUIV_BAD)/make.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]*' $(SAT_EQUIV_BAD)/run/equiv.log | tail -1

# SIGN-OFF OF VERSION 1.1
# The ECO layout's own sign-off run, after its views are written and read back. make signoff runs it
# after the 1.0 run, then the own checks of 1.1.
SAT_SIGNOFF_LOG := $(SAT_FLOW)/logs/signoff.log
SAT_OWN_CHECK_TARGETS := sat-synth-incremental-bad sat-check-floorplan sat-check-floorplan-broken sat-check-clock-tree sat-check-clock-tree-bad \
  sat-check-vt sat-check-vt-bad sat-scan-shift sat-scan-shift-bad sat-xcheck sat-filter-compare sat-filter-compare-bad sat-take-bad \
  sat-bench-random sat-equiv sat-equiv-bad sat-load-check sat-load-check-bad sat-congestion-final

sat-signoff-run: $(SAT_GDS) $(SAT_SYNTH_REF) $(SAT)/rtl.done $(SAT)/tb.done sat-handoff-check
	signoff run signoff/$(DESIGN)_sat.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(SAT_SIGNOFF_LOG) 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|OPEN)|^ +(fail|error) ' $(SAT_SIGNOFF_LOG); tail -1 $(SAT_SIGNOFF_LOG); exit $$status

.PHONY: sat-sources sat-synth sat-synth-incremental sat-synth-incremental-bad sat-eco sat-gds sat-equiv sat-equiv-run sat-equiv-bad sat-signoff-run

signoff: sat-signoff-run $(SAT_OWN_CHECK_TARGETS)

include eco/saturation_verify.mk
include eco/saturation_checks.mk
