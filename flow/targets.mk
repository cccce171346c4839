# Specification targets that sign-off does not measure, on the final layouts

TARGETS_OUT ?= build/targets
TARGET_SHARD ?= $(SHARD_BUILD)
TARGET_SHARD_VIEWS ?= $(SHARD_VIEWS_DIR)
TARGET_TOP ?= $(TOP_BUILD)
TARGET_FILL_CELLS = $(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl FILL_CELLS)

.PHONY: check-targets-shard check-targets-top check-targets-case

# These targets read what the flow left and never start it, so a missing
# layout fails the check instead of being built behind it.

# Shard, routed
check-targets-shard:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_LEVEL=shard TARGET_LAYOUT=$(TARGET_SHARD)/final.odb TARGET_SPEF=$(TARGET_SHARD)/final.spef \
		TARGET_SDC=$(SHARD_FUNC_SDC) TARGET_VIEW=$(TARGET_SHARD_VIEWS)/syn_shard_SS.lib \
		TARGET_REPORT=$(TARGETS_OUT)/syn_shard.txt \
		$(ROUTER) scripts/check_targets.tcl > $(TARGETS_OUT)/syn_shard.log 2>&1; layout=$$?; \
	grep '^target ' $(TARGETS_OUT)/syn_shard.log; \
	python3 scripts/check_targets.py $(TARGET_SHARD)/final.v --level syn_shard --fill "$(TARGET_FILL_CELLS)" \
		--report $(TARGETS_OUT)/syn_shard.txt; netlist=$$?; \
	test $$layout -eq 0 -a $$netlist -eq 0

# Top, routed by default
# TOP_TARGET_STAGE=place checks the placed top on the items that need no
# routing or timing.
TOP_TARGET_STAGE ?= final
TOP_TARGET_ITEMS ?= $(if $(filter final,$(TOP_TARGET_STAGE)),,channels m7_reserved_share m7_stripes_clear)

check-targets-top:
	@mkdir -p $(TARGETS_OUT)
	@TARGET_LEVEL=top TARGET_LAYOUT=$(TARGET_TOP)/$(TOP_TARGET_STAGE).def TARGET_SPEF=$(TARGET_TOP)/final.spef \
		TARGET_SDC=$(TOP_FUNC_SDC) TARGET_ITEMS="$(TOP_TARGET_ITEMS)" \
		TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) \
		TARGET_REPORT=$(TARGETS_OUT)/syn_admit.txt \
		$(ROUTER) scripts/check_targets.tcl > $(TARGETS_OUT)/syn_admit.log 2>&1; layout=$$?; \
	grep '^target ' $(TARGETS_OUT)/syn_admit.log; \
	python3 scripts/check_targets.py $(TARGET_TOP)/$(TOP_TARGET_STAGE).v --level syn_admit --fill "$(TARGET_FILL_CELLS)" \
		--report $(TARGETS_OUT)/syn_admit.txt; netlist=$$?; \
	test $$layout -eq 0 -a $$netlist -eq 0

# Bad inputs
# Each case must fail, and must name every target that it breaks. The
# clock case reads the routed shard with a copy of its constraints that
# slows two clock cells and tightens the clock slew limit.
define target_case
	@if $(2) $(ROUTER) scripts/check_targets.tcl > $(TARGETS_OUT)/case_$(1).log 2>&1; then \
		echo "check-targets-case: $(1) passed"; exit 1; fi
	@for item in $(3); do \
		grep -q "^target $$item: FAIL" $(TARGETS_OUT)/case_$(1).log \
			|| { echo "check-targets-case: $(1) did not catch $$item"; exit 1; }; \
	done
	@grep '^target .*FAIL' $(TARGETS_OUT)/case_$(1).log | sed 's/^/$(1): /' | tee -a $(TARGETS_OUT)/cases.txt
endef

check-targets-case:
	@mkdir -p $(TARGETS_OUT)
	@rm -f $(TARGETS_OUT)/cases.txt
	$(call target_case,shard_full,TARGET_LEVEL=shard TARGET_LAYOUT=tests/cases/targets_shard_full.def \
		TARGET_ITEMS=utilization,utilization)
	$(call target_case,top_bad,TARGET_LEVEL=top TARGET_LAYOUT=tests/cases/targets_top_bad.def \
		TARGET_ITEMS="channels m7_reserved_share m7_stripes_clear" TOP_SHARD_LEF=tests/cases/targets_top_bad_shard.lef,\
		channels m7_reserved_share m7_stripes_clear)
	$(call target_case,clock,TARGET_LEVEL=shard TARGET_LAYOUT=$(SHARD_BUILD)/final.odb \
		TARGET_SPEF=$(SHARD_BUILD)/final.spef TARGET_SDC=tests/cases/targets_clock.sdc \
		TARGET_VIEW=$(SHARD_VIEWS_DIR)/syn_shard_SS.lib TARGET_ITEMS="port_skew insertion clock_slew",\
		port_skew_clk insertion_clk clock_slew)
	$(call target_case,no_parasitics,TARGET_LEVEL=shard TARGET_LAYOUT=$(SHARD_BUILD)/final.odb \
		TARGET_SPEF=$(TARGETS_OUT)/none.spef TARGET_SDC=$(SHARD_FUNC_SDC) \
		TARGET_ITEMS="port_skew insertion clock_slew",port_skew insertion clock_slew)
	@if python3 scripts/check_targets.py tests/cases/targets_slvt.v --level syn_shard \
		> $(TARGETS_OUT)/case_slvt.log 2>&1; then echo "check-targets-case: slvt passed"; exit 1; fi
	@grep -q '^target slvt_share: FAIL' $(TARGETS_OUT)/case_slvt.log \
		|| { echo "check-targets-case: slvt did not catch slvt_share"; exit 1; }
	@sed 's/^/slvt: /' $(TARGETS_OUT)/case_slvt.log | tee -a $(TARGETS_OUT)/cases.txt
# A core with 41% in cells and taps and the rest in fill must pass
	@TARGET_LEVEL=shard TARGET_LAYOUT=tests/cases/targets_shard_filled.def TARGET_ITEMS=utilization \
		$(ROUTER) scripts/check_targets.tcl > $(TARGETS_OUT)/case_shard_filled.log 2>&1 \
		|| { grep '^target ' $(TARGETS_OUT)/case_shard_filled.log; echo "check-targets-case: shard_filled failed"; exit 1; }
	@grep '^target ' $(TARGETS_OUT)/case_shard_filled.log | sed 's/^/shard_filled: /' | tee -a $(TARGETS_OUT)/cases.txt
