# Team tools: the command lines that the flow's make files call

TOOL_THREADS := 4

# Synthesis: $(SYNTHESIZE) TOP OUT_DIR SDC RTL... > LOG
SYNTHESIZE := gatesyn tools/synth.tcl

# Place and route: $(ROUTER) SCRIPT > LOG
ROUTER := laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Simulation: $(SIMULATOR) -f FILES.f --top TB --seed N
SIMULATOR := poppy sim --threads $(TOOL_THREADS)

# Messages that stop a stage
# A constraint that names nothing is only a warning in both tools, so the
# logs are searched for it.
SYNTH_LOG_FAULTS := SDC-002.*(nothing is named|names nothing)
ROUTER_LOG_FAULTS := STA-036[0-9]|STA-0471

# Shard equivalence
# The reference is made from the copy of the RTL that synthesis read, with
# scan_out removed, and the placed netlist loses scan_out too. scan_en is
# held at 0 and all four resets start the run. Where the reference's
# findings name x, undriven nets or case pragmas, golden_x must be
# dont_care, as the reference help says. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real folder
# with its inputs in in/.
SHARD_EQUIV = $(SHARD_BUILD)/equiv

$(SHARD_EQUIV)/pass: $(SHARD_BUILD)/place.v $(SHARD_BUILD)/synth.v tools/flow.mk
	rm -rf $(SHARD_EQUIV)
	mkdir -p $(SHARD_EQUIV)/in
	gatesyn ref --top syn_shard $(addprefix --lib ,$(SHARD_LIBS)) --remove-port scan_out \
		--threads $(TOOL_THREADS) --findings $(SHARD_EQUIV)/in/findings.txt \
		-o $(SHARD_EQUIV)/in/ref.v $(SHARD_RTL_COPY) > $(SHARD_EQUIV)/ref.log 2>&1
	python3 scripts/remove_output_ports.py syn_shard $(SHARD_BUILD)/place.v $(SHARD_EQUIV)/in/net.v scan_out
	cp -r $(SHARD_BUILD)/stages $(SHARD_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'syn_shard'"; \
	  echo "verilog_design2_top: 'syn_shard'"; \
	  echo "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(foreach lib,$(SHARD_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(SHARD_EQUIV)/in/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0, xring_rst_n: 0, xcore_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(SHARD_EQUIV)/job.yaml
	cd "$$(readlink -f $(SHARD_EQUIV))" && eqcheck --config job.yaml > eqcheck.log 2>&1
	touch $@

SPACE := $(subst ,, )
COMMA := ,
