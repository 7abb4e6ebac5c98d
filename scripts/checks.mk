.PHONY: check-clock-tree check-clock-tree-bad check-vt check-vt-bad scan-shift scan-shift-bad xcheck xcheck-bad congestion-final congestion-final-bad \
  drop-sites drop-sites-bad

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 28
SCAN_CHAIN_LIMIT := 400

# INPUTS
# The final routed layout and its netlist, as the fill stage writes them.
OWN_CHECKS ?= $(LEVEL_OUT)/own_checks
CHECK_LAYOUT ?= $(ROUTED_DEF)
CHECK_NETLIST ?= $(FINAL_NETLIST)
$(FINAL_NETLIST): $(ROUTED) ;
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
CHECK_MODELS := $(sort $(wildcard models/*.sv))

# CLOCK TREE
# $(call clock_tree,DEF,FUNC_SDC,FOLDER)
clock_tree = CHECK_DEF=$(1) CHECK_SDC_func=$(2) CHECK_SDC_shift=constraints/shift.sdc CHECK_OUT=$(3) \
  CHECK_LEFS="$(CHECK_LEFS)" CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  CHECK_LIBS_SS="$(call corner_libs,SS)" CHECK_LIBS_TT="$(call corner_libs,TT)" CHECK_LIBS_FF="$(call corner_libs,FF)" \
  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
  openroad -no_splash -exit -threads 4 scripts/check_clock_tree.tcl > $(3).log 2>&1

check-clock-tree: $(CHECK_LAYOUT)
	@mkdir -p $(OWN_CHECKS)
	@$(call clock_tree,$<,constraints/func.sdc,$(OWN_CHECKS)/clock_tree); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(OWN_CHECKS)/clock_tree.log || tail -5 $(OWN_CHECKS)/clock_tree.log; exit $$status

# The first broken copy hangs one SRAM clock pin on the clock port, ahead of the tree. The second
# case limits the clock-path slew below what the tree gives.
BAD_CHECKS := $(OWN_CHECKS)/bad
CLOCK_BAD_DEF := $(BAD_CHECKS)/sram_clock_on_root.def
$(CLOCK_BAD_DEF): $(CHECK_LAYOUT) tests/cases/sram_clock_on_root.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$< BROKEN_DEF=$@ CHECK_LEFS="$(CHECK_LEFS)" openroad -no_splash -exit tests/cases/sram_clock_on_root.tcl \
	  > $(BAD_CHECKS)/sram_clock_on_root.edit.log 2>&1 || { tail $(BAD_CHECKS)/sram_clock_on_root.edit.log; exit 1; }

check-clock-tree-bad: $(CLOCK_BAD_DEF) $(CHECK_LAYOUT)
	@if $(call clock_tree,$(CLOCK_BAD_DEF),constraints/func.sdc,$(BAD_CHECKS)/sram_clock_on_root); then \
	  echo "the clock tree check passed an SRAM clocked from the port"; exit 1; fi
	@grep -q '^FAIL skew clk func SS' $(BAD_CHECKS)/sram_clock_on_root.log || { echo "the clock tree check failed for another cause"; tail $(BAD_CHECKS)/sram_clock_on_root.log; exit 1; }
	@grep '^FAIL' $(BAD_CHECKS)/sram_clock_on_root.log
	@if $(call clock_tree,$(CHECK_LAYOUT),tests/cases/clock_slew_limit.sdc,$(BAD_CHECKS)/clock_slew_limit); then \
	  echo "the clock tree check passed a clock slew over the constraints' limit"; exit 1; fi
	@grep -q '^FAIL clock_path_slew clk func FF' $(BAD_CHECKS)/clock_slew_limit.log || { echo "the clock tree check failed for another cause"; tail $(BAD_CHECKS)/clock_slew_limit.log; exit 1; }
	@grep '^FAIL' $(BAD_CHECKS)/clock_slew_limit.log

# THRESHOLD VOLTAGE
check_vt = CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
  openroad -no_splash -exit scripts/check_vt.tcl > $(2) 2>&1

check-vt: $(CHECK_LAYOUT)
	@mkdir -p $(OWN_CHECKS)
	@$(call check_vt,$<,$(OWN_CHECKS)/vt.log); status=$$?; grep -E '^(PASS|FAIL)' $(OWN_CHECKS)/vt.log || tail -5 $(OWN_CHECKS)/vt.log; exit $$status

# The broken copy has LVT cells swapped for their SLVT twins until the share is 29 %.
VT_BAD_DEF := $(BAD_CHECKS)/slvt_swapped.def
$(VT_BAD_DEF): $(CHECK_LAYOUT) tests/cases/slvt_swapped.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$< BROKEN_DEF=$@ CHECK_LEFS="$(CHECK_LEFS)" openroad -no_splash -exit tests/cases/slvt_swapped.tcl \
	  > $(BAD_CHECKS)/slvt_swapped.edit.log 2>&1 || { tail $(BAD_CHECKS)/slvt_swapped.edit.log; exit 1; }

check-vt-bad: $(VT_BAD_DEF)
	@if $(call check_vt,$<,$(BAD_CHECKS)/slvt_swapped.log); then echo "the threshold voltage check passed 29 % SLVT"; exit 1; fi
	@grep '^FAIL slvt_share' $(BAD_CHECKS)/slvt_swapped.log || { echo "the threshold voltage check failed for another cause"; tail $(BAD_CHECKS)/slvt_swapped.log; exit 1; }

# SCAN SHIFT
# Chains are traced from the netlist, and a generated bench shifts a pattern through all of them at
# once. $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	scripts/scan_shift prepare --netlist $(1) --top $(DESIGN) --libs $(SLOW_LIBS) --models $(CHECK_MODELS) \
	  --chain-limit $(SCAN_CHAIN_LIMIT) --folder $(2) > $(2).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  $(call check_simulate,$(2)/files.f,scan_shift_tb,,$(2)/simulation.log); status=$$?; \
	  scripts/scan_shift judge --folder $(2) --log $(2)/simulation.log >> $(2).log 2>&1 || status=1; \
	fi; \
	grep -E '^(PASS|FAIL)' $(2).log || tail -5 $(2).log; exit $$status
endef

scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(OWN_CHECKS)
	@$(call scan_shift,$<,$(OWN_CHECKS)/scan_shift)

# The first broken copy ties SE low at one scan flop, which the simulation must find. In the second
# one flop is bypassed, which the chain trace must find.
SCAN_BAD := $(BAD_CHECKS)/scan_enable_cut $(BAD_CHECKS)/scan_flop_bypassed
$(SCAN_BAD:%=%.v): $(BAD_CHECKS)/%.v: $(CHECK_NETLIST) tests/cases/%.py
	@mkdir -p $(@D)
	@python3 tests/cases/$*.py $< $@

scan-shift-bad: $(SCAN_BAD:%=%.v)
	@if ( $(call scan_shift,$(BAD_CHECKS)/scan_enable_cut.v,$(BAD_CHECKS)/scan_enable_cut) ) > /dev/null; then \
	  echo "the scan shift passed a flop with SE tied low"; exit 1; fi
	@grep '^FAIL scan_shift' $(BAD_CHECKS)/scan_enable_cut.log || { echo "the scan shift failed for another cause"; tail $(BAD_CHECKS)/scan_enable_cut.log; exit 1; }
	@if ( $(call scan_shift,$(BAD_CHECKS)/scan_flop_bypassed.v,$(BAD_CHECKS)/scan_flop_bypassed) ) > /dev/null; then \
	  echo "the scan shift passed a bypassed flop"; exit 1; fi
	@grep '^FAIL chain_' $(BAD_CHECKS)/scan_flop_bypassed.log || { echo "the scan shift failed for another cause"; tail $(BAD_CHECKS)/scan_flop_bypassed.log; exit 1; }

# UNKNOWN OUTPUTS
# $(call xcheck,FOLDER,REPLACEMENTS)
define xcheck
	scripts/xcheck prepare --rtl $(RTL) --models $(CHECK_MODELS) --bench tests/xcheck_tb.sv --replace $(2) \
	  --folder $(1) > $(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  $(call check_simulate,$(1)/files.f,xcheck_tb,TAPS=$(TAPS),$(1)/simulation.log); status=$$?; \
	  scripts/xcheck judge --log $(1)/simulation.log >> $(1).log 2>&1 || status=1; \
	fi; \
	grep -E '^(PASS|FAIL|unknown)' $(1).log || tail -5 $(1).log; exit $$status
endef

xcheck: $(RTL) $(CHECK_MODELS) tests/xcheck_tb.sv
	@mkdir -p $(OWN_CHECKS)
	@$(call xcheck,$(OWN_CHECKS)/xcheck,)

# The broken copy has a reset synchronizer that never asserts its reset.
xcheck-bad: $(RTL) $(CHECK_MODELS) tests/xcheck_tb.sv tests/cases/reset_sync_open.sv
	@mkdir -p $(BAD_CHECKS)
	@if ( $(call xcheck,$(BAD_CHECKS)/reset_sync_open,rtl/dpc_reset_sync.sv=tests/cases/reset_sync_open.sv) ) > /dev/null; then \
	  echo "the unknown-output check passed a design without reset"; exit 1; fi
	@grep -E '^(FAIL|unknown)' $(BAD_CHECKS)/reset_sync_open.log

# GLOBAL ROUTE OVERFLOW OF THE FINAL LAYOUT
# The router's incremental routes of the late repairs and of an ECO report no overflow, so the final
# placement is routed globally again in a scratch session and its overflow is measured. It is a
# figure, not a pass: the target fails only where the measure cannot be taken. The broken input is
# the layout before routing, which holds no wires, and the measure must refuse it.
CONGESTION_DB ?= $(ROUTED)
congestion = CONGESTION_DB=$(1) CONGESTION_OUT=$(2).txt $(LAYOUT) -log $(2).log flow/congestion_final.tcl > /dev/null 2>&1

# The final placement's overflow is judged against the limit of the specification's own targets.
CONGESTION_LIMIT_TRACKS := 115
congestion_judge = awk -v limit=$(2) '$$1 == "tracks_over_adjusted_capacity" { found = 1; tracks = $$2 } \
  END { if (!found) { print "FAIL overflow: no figure in $(1)"; exit 1 } \
        verdict = tracks <= limit ? "PASS" : "FAIL"; print verdict " overflow: " tracks " tracks, limit " limit; exit verdict != "PASS" }' $(1)

congestion-final: $(CONGESTION_DB) flow/congestion_final.tcl
	@mkdir -p $(OWN_CHECKS)
	@$(call congestion,$<,$(OWN_CHECKS)/congestion_final); status=$$?; \
	  grep -E '^(MEASURED|ERROR)' $(OWN_CHECKS)/congestion_final.log || tail -5 $(OWN_CHECKS)/congestion_final.log; \
	  test $$status -eq 0 && $(call congestion_judge,$(OWN_CHECKS)/congestion_final.txt,$(CONGESTION_LIMIT_TRACKS))

congestion-final-bad: $(call stage_db,cts) flow/congestion_final.tcl
	@mkdir -p $(BAD_CHECKS)
	@if $(call congestion,$<,$(BAD_CHECKS)/congestion_unrouted); then \
	  echo "the overflow measure took a layout without routed wires"; exit 1; fi
	@grep -q '^ERROR the layout holds no routed wires' $(BAD_CHECKS)/congestion_unrouted.log \
	  || { echo "the overflow measure failed for another cause"; tail -5 $(BAD_CHECKS)/congestion_unrouted.log; exit 1; }
	@grep '^ERROR' $(BAD_CHECKS)/congestion_unrouted.log
	@if $(call congestion_judge,$(OWN_CHECKS)/congestion_final.txt,0) > $(BAD_CHECKS)/congestion_limit.log; then \
	  echo "the overflow judge passed the final layout against a limit of no track"; exit 1; fi
	@grep '^FAIL overflow: .* limit 0$$' $(BAD_CHECKS)/congestion_limit.log

# WHERE THE WORST DROP SITS
# The worst instances of each supply in the sign-off's drop outputs, and whether each stands on a
# stretch of rail fed by an M5 strap on one side only. It reads the sign-off run of the same layout,
# so make signoff runs it after that run. The broken input is a hand-written layout whose worst
# instances stand past the last strap of their net.
# The kit's core supply, from which sign-off's drop percentages count.
SUPPLY_V := 0.7
DROP_SITES_COUNT := 20
DROP_SIGNOFF ?= $(SIGNOFF_OUT)
drop_sites = python3 scripts/drop_sites.py --def $(1) --ir $(2) --supply $(SUPPLY_V) --count $(3) --macros $(subst $(eval) ,$(comma),$(MACROS)) --out $(4)

drop-sites: $(CHECK_LAYOUT)
	@mkdir -p $(OWN_CHECKS)
	@$(call drop_sites,$<,$(DROP_SIGNOFF)/ir,$(DROP_SITES_COUNT),$(OWN_CHECKS)/drop_sites.txt) > /dev/null; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(OWN_CHECKS)/drop_sites.txt; exit $$status

drop-sites-bad: scripts/drop_sites.py tests/cases/drop_sites/layout.def
	@mkdir -p $(BAD_CHECKS)
	@if $(call drop_sites,tests/cases/drop_sites/layout.def,tests/cases/drop_sites,2,$(BAD_CHECKS)/drop_sites.txt) > /dev/null; then \
	  echo "the drop-site check passed instances past the last strap"; exit 1; fi
	@grep -q '^FAIL drop_sites VDD: 1 of the 2 worst' $(BAD_CHECKS)/drop_sites.txt \
	  && grep -q '^FAIL drop_sites VSS: 2 of the 2 worst' $(BAD_CHECKS)/drop_sites.txt \
	  || { echo "the drop-site check failed for another cause"; cat $(BAD_CHECKS)/drop_sites.txt; exit 1; }
	@grep '^FAIL' $(BAD_CHECKS)/drop_sites.txt
