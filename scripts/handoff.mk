.PHONY: load-check load-check-bad lef-drop-in lef-drop-in-bad mean-arrival mean-arrival-bad

# TOP OWNER'S LOAD CHECK
# The hand-off views as chip integration receives them: read with the kit into a small top at SS and
# FF, the block placed in a die of its own against the integration notes, the top timed, and the
# view's port figures compared with the block's own sign-off at the same corner. The sign-off run
# must be of the same layout, since its parasitics give the block's own port slacks.
# The view leaves the 5% derates out of the block's own clock paths and takes its wires from the
# flow's extraction rather than sign-off's, which together move a port's slack by up to about 20 ps
# at SS.
LOAD_TOLERANCE_PS := 25
LOAD_CHECKS ?= $(OWN_CHECKS)/load
LOAD_VIEWS ?= $(HANDOFF)
LOAD_LAYOUT ?= $(ROUTED_DEF)
LOAD_SIGNOFF ?= $(SIGNOFF_OUT)
LOAD_TOP := tests/cases/load_top.v

# The top's netlist follows the block's ports in the RTL.
$(LOAD_TOP): tests/cases/load_top.py rtl/$(DESIGN).sv
	python3 tests/cases/load_top.py rtl/$(DESIGN).sv $@

# $(call load_check,VIEWS,FOLDER)
define load_check
	scripts/load_check --views $(1) --folder $(2) --layout $(LOAD_LAYOUT) --signoff $(LOAD_SIGNOFF) \
	  --constraints constraints/func.sdc --notes doc/integration.rst --top $(LOAD_TOP) --top-sdc tests/cases/load_top.sdc \
	  --tolerance $(LOAD_TOLERANCE_PS) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lefs $(CELL_LEFS) \
	  --macro-lefs $(MACRO_LEFS) --macros $(MACROS) --libs-SS $(call corner_libs,SS) --libs-FF $(call corner_libs,FF) \
	  > $(2).log 2>&1
endef

load-check: $(LOAD_VIEWS)/views.done $(LOAD_TOP)
	@mkdir -p $(LOAD_CHECKS)
	@$(call load_check,$(LOAD_VIEWS),$(LOAD_CHECKS)/views); status=$$?; \
	  grep -E '^(PASS|FAIL|WAIVED|clock)' $(LOAD_CHECKS)/views.log || tail -5 $(LOAD_CHECKS)/views.log; exit $$status

# The broken views have the LEF's tx_valid pin on the east edge instead of the west, which the
# check must find.
LOAD_BAD := $(LOAD_CHECKS)/bad/lef_pins_moved

load-check-bad: $(LOAD_VIEWS)/views.done $(LOAD_TOP) tests/cases/lef_pins_moved.py
	@rm -rf $(LOAD_BAD) && mkdir -p $(LOAD_BAD)
	@python3 tests/cases/lef_pins_moved.py $(LOAD_VIEWS) $(LOAD_BAD)/views > $(LOAD_BAD)/edit.log 2>&1 || { cat $(LOAD_BAD)/edit.log; exit 1; }
	@if $(call load_check,$(LOAD_BAD)/views,$(LOAD_BAD)/check); then \
	  echo "the load check passed a LEF pin on the wrong edge"; exit 1; fi
	@grep -q '^FAIL pin edges: .*tx_valid east not west' $(LOAD_BAD)/check.log || { echo "the load check failed for another cause"; grep '^FAIL' $(LOAD_BAD)/check.log; exit 1; }
	@grep '^FAIL' $(LOAD_BAD)/check.log

# LEF DROP-IN
# Release 1.2 replaces 1.1 at the top unchanged, so its hand-off LEF must keep the released outline
# and every pin: name, place in the list, direction, use, layer and rectangles. The reference is the
# released LEF, committed with the layout tool's notes.
RELEASED_LEF := tools/reference/$(DESIGN)_1.1.lef
DROP_IN_LEF ?= $(HANDOFF)/lef/$(DESIGN).lef
DROP_IN_CHECKS ?= $(OWN_CHECKS)/drop_in
$(HANDOFF)/lef/$(DESIGN).lef: $(HANDOFF)/views.done ;

drop_in = scripts/lef_drop_in --lef $(1) --reference $(RELEASED_LEF) --release 1.1 --macro $(DESIGN) > $(2) 2>&1

lef-drop-in: $(DROP_IN_LEF) $(RELEASED_LEF)
	@mkdir -p $(DROP_IN_CHECKS)
	@$(call drop_in,$<,$(DROP_IN_CHECKS)/lef.log); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(DROP_IN_CHECKS)/lef.log || tail -5 $(DROP_IN_CHECKS)/lef.log; exit $$status

# The broken LEF has tx_valid shifted two tracks along the west edge, and the check must name it.
DROP_IN_BAD_LEF := $(DROP_IN_CHECKS)/bad/tx_valid_shifted.lef

lef-drop-in-bad: $(DROP_IN_LEF) $(RELEASED_LEF) tests/cases/lef_pin_shifted.py
	@rm -rf $(DROP_IN_CHECKS)/bad && mkdir -p $(DROP_IN_CHECKS)/bad
	@python3 tests/cases/lef_pin_shifted.py $< $(DROP_IN_BAD_LEF) > $(DROP_IN_CHECKS)/bad/edit.log 2>&1 || { cat $(DROP_IN_CHECKS)/bad/edit.log; exit 1; }
	@if $(call drop_in,$(DROP_IN_BAD_LEF),$(DROP_IN_CHECKS)/bad/lef.log); then \
	  echo "the drop-in check passed a LEF with tx_valid moved"; exit 1; fi
	@grep -q '^FAIL pin tx_valid: shapes differ' $(DROP_IN_CHECKS)/bad/lef.log || { echo "the drop-in check failed for another cause"; grep '^FAIL' $(DROP_IN_CHECKS)/bad/lef.log; exit 1; }
	@grep '^FAIL' $(DROP_IN_CHECKS)/bad/lef.log

# MEAN CLOCK ARRIVAL
# The chip top balances its port registers to the block's mean clk arrival of release 1.1, so 1.2
# must keep it within the limit at each corner (Nukus-DPC integration notes, section Clocks). The
# figure comes from the load check's block session on the final layout and sign-off's parasitics.
MEAN_ARRIVAL_SS_PS := 182.5
MEAN_ARRIVAL_FF_PS := 111.9
MEAN_ARRIVAL_LIMIT_PS := 10
MEAN_ARRIVAL_CHECKS ?= $(OWN_CHECKS)/mean_arrival

# $(call mean_arrival,SS FIGURE,FF FIGURE,FOLDER)
define mean_arrival
	scripts/mean_arrival --layout $(LOAD_LAYOUT) --signoff $(LOAD_SIGNOFF) --constraints constraints/func.sdc \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lefs $(CELL_LEFS) --macro-lefs $(MACRO_LEFS) \
	  --libs-SS $(call corner_libs,SS) --libs-FF $(call corner_libs,FF) --clock clk --release 1.1 \
	  --reference-SS $(1) --reference-FF $(2) --limit $(MEAN_ARRIVAL_LIMIT_PS) --folder $(3) > $(3).log 2>&1
endef

mean-arrival: $(LOAD_LAYOUT)
	@mkdir -p $(MEAN_ARRIVAL_CHECKS)
	@$(call mean_arrival,$(MEAN_ARRIVAL_SS_PS),$(MEAN_ARRIVAL_FF_PS),$(MEAN_ARRIVAL_CHECKS)/layout); status=$$?; \
	  grep -E '^(PASS|FAIL)' $(MEAN_ARRIVAL_CHECKS)/layout.log || tail -5 $(MEAN_ARRIVAL_CHECKS)/layout.log; exit $$status

# The broken case is the same check against 1.1 figures 25 ps later at both corners. A shift of more
# than twice the limit fails on any layout that passes the check itself; 15 ps passed a layout that
# stood 10.2 ps late.
MEAN_ARRIVAL_BAD := $(MEAN_ARRIVAL_CHECKS)/bad/reference_late
mean_arrival_late = $(shell awk 'BEGIN { print $(1) + 25 }')

mean-arrival-bad: $(LOAD_LAYOUT)
	@rm -rf $(MEAN_ARRIVAL_BAD) && mkdir -p $(MEAN_ARRIVAL_BAD)
	@if $(call mean_arrival,$(call mean_arrival_late,$(MEAN_ARRIVAL_SS_PS)),$(call mean_arrival_late,$(MEAN_ARRIVAL_FF_PS)),$(MEAN_ARRIVAL_BAD)); then \
	  echo "the mean arrival check passed 1.1 figures 25 ps late"; exit 1; fi
	@for corner in SS FF; do grep -q "^FAIL mean arrival clk $$corner: .* over the limit" $(MEAN_ARRIVAL_BAD).log \
	  || { echo "the mean arrival check failed for another cause at $$corner"; grep '^FAIL' $(MEAN_ARRIVAL_BAD).log; exit 1; }; done
	@grep '^FAIL' $(MEAN_ARRIVAL_BAD).log
