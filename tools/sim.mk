# Simulator runs of the project's own checks: four-state reset and scan shift

CHECK_SIMULATOR := poppy sim --threads 4
CHECK_NETLIST_OPTIONS := -nospecify
CHECKS_BUILD ?= build/checks
CHECK_STAGE ?= place
CHECK_SEED ?= 1

SHARD_BUILD ?= build/syn_shard
TOP_BUILD ?= build/syn_admit
CHECK_SHARD_NETLIST ?= $(SHARD_BUILD)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST ?= $(TOP_BUILD)/$(CHECK_STAGE).v

CHECK_RTL := $(sort $(wildcard rtl/*.v))
CHECK_RTL_MODELS := tb/models/fakeram_256x128.v tb/models/kit_cells.v

# Kit cell models
# Netlists run at zero delay, with the specify blocks of the models off.
# The kit ships models of its RVT cells only. The LVT cells behave the
# same, so their models are the RVT text with the cell names renamed.
KIT_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CHECK_LVT_MODELS := $(CHECKS_BUILD)/models/asap7_lvt.v
CHECK_NETLIST_MODELS = $(KIT_RVT_MODELS) $(KIT_MODEL_DIR)/empty.v $(CHECK_LVT_MODELS) tb/models/fakeram_256x128.v

$(CHECK_LVT_MODELS):
	@test -n "$(KIT_RVT_MODELS)" || { echo "no kit cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	cat $(KIT_RVT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# One simulator run: $(call check_run,DIR,TOP,FILES,OPTIONS)
# A run passes only on exit 0 with BENCH PASS in its log, so a bench that
# stops early or never reaches its verdict fails too.
define check_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	$(CHECK_SIMULATOR) $(4) -f $(1)/files.f --top $(2) --seed $(CHECK_SEED) \
		> $(1)/sim.log 2>&1 || { tail -20 $(1)/sim.log; exit 1; }
	@grep -E '^(scan|xcheck):' $(1)/sim.log | tail -12
	@grep -q '^BENCH PASS' $(1)/sim.log || { echo "$(2): no BENCH PASS in $(1)/sim.log"; exit 1; }
endef

define need_netlist
	@for netlist in $(1); do \
		test -s $$netlist || { echo "no netlist $$netlist: run the flow to $(CHECK_STAGE) first"; exit 1; }; \
	done
endef

.PHONY: xcheck-rtl xcheck-shard-netlist xcheck-top-netlist scan-shift-shard scan-shift-top

# Four-state reset check
xcheck-rtl:
	$(call check_run,$(CHECKS_BUILD)/xcheck_rtl_top,xcheck_tb,$(CHECK_RTL) $(CHECK_RTL_MODELS) tb/xcheck_tb.sv)
	$(call check_run,$(CHECKS_BUILD)/xcheck_rtl_shard,xcheck_shard_tb,$(CHECK_RTL) $(CHECK_RTL_MODELS) tb/xcheck_shard_tb.sv)

xcheck-shard-netlist: $(CHECK_LVT_MODELS)
	$(call need_netlist,$(CHECK_SHARD_NETLIST))
	$(call check_run,$(CHECKS_BUILD)/xcheck_shard_$(CHECK_STAGE),xcheck_shard_tb,$(CHECK_SHARD_NETLIST) $(CHECK_NETLIST_MODELS) tb/xcheck_shard_tb.sv,$(CHECK_NETLIST_OPTIONS))

xcheck-top-netlist: $(CHECK_LVT_MODELS)
	$(call need_netlist,$(CHECK_TOP_NETLIST) $(CHECK_SHARD_NETLIST))
	$(call check_run,$(CHECKS_BUILD)/xcheck_top_$(CHECK_STAGE),xcheck_tb,$(CHECK_TOP_NETLIST) $(CHECK_SHARD_NETLIST) $(CHECK_NETLIST_MODELS) tb/xcheck_tb.sv,$(CHECK_NETLIST_OPTIONS))

# Scan shift
# The chains are traced in the netlist, and the testbench is written from
# the trace with each chain's length and polarity. The trace fails where a
# chain changes clock tree without a lockup latch on the launching clock.
SCAN_SHARD_DIR := $(CHECKS_BUILD)/scan_shard_$(CHECK_STAGE)
SCAN_TOP_DIR := $(CHECKS_BUILD)/scan_top_$(CHECK_STAGE)

scan-shift-shard: $(CHECK_LVT_MODELS)
	$(call need_netlist,$(CHECK_SHARD_NETLIST))
	@mkdir -p $(SCAN_SHARD_DIR)
	python3 scripts/scan_chains.py $(CHECK_SHARD_NETLIST) --top syn_shard --clock clk --clock ring_clk \
		--json $(SCAN_SHARD_DIR)/chains.json --testbench $(SCAN_SHARD_DIR)/scan_shift_tb.sv \
		--scan-clock clk --scan-clock ring_clk --high test_mode --high scan_en \
		--high rst_n --high ring_rst_n --high xring_rst_n --high xcore_rst_n \
		> $(SCAN_SHARD_DIR)/trace.log 2>&1 || { cat $(SCAN_SHARD_DIR)/trace.log; exit 1; }
	@grep -v 'clocks in order' $(SCAN_SHARD_DIR)/trace.log
	$(call check_run,$(SCAN_SHARD_DIR),scan_shift_tb,$(CHECK_SHARD_NETLIST) $(CHECK_NETLIST_MODELS) $(SCAN_SHARD_DIR)/scan_shift_tb.sv,$(CHECK_NETLIST_OPTIONS))

scan-shift-top: $(CHECK_LVT_MODELS)
	$(call need_netlist,$(CHECK_TOP_NETLIST) $(CHECK_SHARD_NETLIST))
	@mkdir -p $(SCAN_TOP_DIR)
	python3 scripts/scan_chains.py $(CHECK_TOP_NETLIST) $(CHECK_SHARD_NETLIST) --top syn_admit --clock clk --clock ring_clk \
		--json $(SCAN_TOP_DIR)/chains.json --testbench $(SCAN_TOP_DIR)/scan_shift_tb.sv \
		--scan-clock scan_clk --high test_mode --high scan_en --high rst_n --high ring_rst_n \
		> $(SCAN_TOP_DIR)/trace.log 2>&1 || { cat $(SCAN_TOP_DIR)/trace.log; exit 1; }
	@grep -v 'clocks in order' $(SCAN_TOP_DIR)/trace.log
	$(call check_run,$(SCAN_TOP_DIR),scan_shift_tb,$(CHECK_TOP_NETLIST) $(CHECK_SHARD_NETLIST) $(CHECK_NETLIST_MODELS) $(SCAN_TOP_DIR)/scan_shift_tb.sv,$(CHECK_NETLIST_OPTIONS))

# Testbench at other engine counts
# The top fixes the shard's ENGINES at 2, so each count compiles a copy of
# the shard's RTL with another default, and the testbench gets the count
# through the define SHARD_ENGINES. BENCH_RTL may name an export of another
# commit's rtl/. A run passes on exit 0 with BENCH PASS as its last line,
# and every run is made before the target fails.
BENCH_ENGINES ?= 1 3
BENCH_ENGINES_RUNS ?= handshake quota aging backpressure
BENCH_RTL ?= rtl
BENCH_ENGINES_DIR ?= $(CHECKS_BUILD)/bench_engines
BENCH_FILES := tb/syn_admit_ref_pkg.sv tb/syn_admit_tb.sv
BENCH_SIMULATOR := $(CHECK_SIMULATOR) --build-threads 4

.PHONY: bench-engines

bench-engines:
	@status=0; \
	for engines in $(BENCH_ENGINES); do \
		dir=$(BENCH_ENGINES_DIR)/engines$$engines; \
		mkdir -p $$dir; \
		sed "s/^\( *parameter ENGINES = \)[0-9][0-9]*$$/\1$$engines/" $(BENCH_RTL)/syn_shard.v > $$dir/syn_shard.v; \
		grep -q "^ *parameter ENGINES = $$engines$$" $$dir/syn_shard.v || \
			{ echo "$(BENCH_RTL)/syn_shard.v: no default of ENGINES to change"; exit 1; }; \
		printf '%s\n' $(filter-out %/syn_shard.v,$(sort $(wildcard $(BENCH_RTL)/*.v))) $$dir/syn_shard.v \
			$(CHECK_RTL_MODELS) $(BENCH_FILES) > $$dir/files.f; \
		for run in $(BENCH_ENGINES_RUNS); do \
			log=$$dir/$$run.log; \
			$(BENCH_SIMULATOR) -D SHARD_ENGINES=$$engines -f $$dir/files.f --top syn_admit_tb \
				--seed $(CHECK_SEED) +test=$$run > $$log 2>&1; \
			code=$$?; \
			if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
				echo "ENGINES $$engines, $$run: pass"; \
			else \
				echo "ENGINES $$engines, $$run: FAIL (exit $$code, $$log)"; \
				grep -m 3 -E '^ERROR|^BENCH FAIL|error:' $$log; \
				status=1; \
			fi; \
			grep 'skipped at ENGINES' $$log; \
		done; \
	done; \
	exit $$status
