# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

SYNTH_REFERENCE = gatesyn ref --top $(DESIGN) -G TAPS=$(TAPS) --ignore-assertions

# LAYOUT
# The thread count is pinned, so placement and repair repeat from run to run.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# EQUIVALENCE
EQUIV = eqcheck

# The reference is the RTL without its scan outputs, and the netlist copy has lost them too. The
# checker refuses linked paths and inputs beside its job, so it runs in the real folder with its
# inputs one below, and only its exit code 0 passes.
define equiv_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 900
threads: $(THREADS)
report_json: 'report.json'
log_file: 'equiv.log'
endef
comma := ,
export equiv_job

# $(call run_equiv,FOLDER,NETLIST,STAGES[,RTL FILES])
define run_equiv
	rm -rf $(1)/in && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(SYNTH_REFERENCE) $(patsubst %,--lib %,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/reference.found -o $(1)/in/reference.v $(if $(4),$(4),$(RTL)) > $(1)/reference.log 2>&1
	echo "$$equiv_job" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(1)/equiv.log | tail -1
endef

# SIMULATION FOR THE OWN CHECKS
# The scan shift and unknown-output checks of scripts/checks.mk run four-state on four threads.
# $(call check_simulate,FILE_LIST,TOP,PARAMETERS,LOG)
check_simulate = poppy sim --threads 4 $(addprefix -G ,$(3)) -f $(1) --top $(2) > $(4) 2>&1

# SIMULATION OF THE BENCHES
# $(call simulate,FILE_LIST,TOP,PARAMETERS,PLUSARGS,LOG)
simulate = poppy sim --threads 4 $(addprefix -G ,$(3)) -f $(1) --top $(2) $(4) > $(5) 2>&1

# Two-state simulation from a random start state of the design's flops and memories.
# $(call simulate_random,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
simulate_random = poppy sim --threads 4 --two-state=random:$(3) --two-state-module $(DESIGN) -f $(1) --top $(2) $(4) > $(5) 2>&1

# TOOLS PRESENT
# CI stops here when a tool that the checks need is not installed.
TOOL_COMMANDS := signoff gatesyn laypnr poppy eqcheck openroad verilator klayout

.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; test $$missing -eq 0
