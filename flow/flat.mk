# Flat timing of the top with its shards, and of the shard alone

FLAT_BUILD ?= build/flat_timing
FLAT_SHARD_NETLIST ?= build/signoff/syn_shard/layout/final.v
FLAT_SHARD_PARASITICS ?= build/signoff/syn_shard/parasitics
FLAT_TOP_NETLIST ?= build/signoff/syn_admit/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/syn_admit/parasitics
FLAT_SHARDS ?= 0 1 2 3 4 5 6 7
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF

# Mean clock arrival over every register of the unit at SS, in ps
FLAT_INSERTION_LIMIT ?= clk=450

ifndef ROUTER
include tools/flow.mk
endif
FLAT_TIMER ?= $(ROUTER)

.PHONY: flat-timing flat-timing-shard flat-timing-case shard-budgets

# One session of the check, in the folder $$run. The shell variables top,
# block, mode, corner, sdc, netlists, top_spef and spefs give its inputs,
# limit can replace the insertion limit, and the session's status is that
# of the check and of its log.
define flat_session
	rm -rf $$run; mkdir -p $$run; \
	FLAT_INSERTION_LIMIT="$${limit-$(FLAT_INSERTION_LIMIT)}" FLAT_TOP=$$top FLAT_BLOCK=$$block FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc \
	FLAT_NETLISTS="$$netlists" FLAT_TOP_SPEF=$$top_spef FLAT_BLOCK_SPEF="$$spefs" FLAT_OUT=$$run \
	/usr/bin/time -f "%e s, %M kB" -o $$run/usage.txt \
		$(FLAT_TIMER) scripts/flat_timing.tcl > $$run/flat_timing.log 2>&1 \
	&& ! grep -E '$(ROUTER_LOG_FAULTS)' $$run/flat_timing.log
endef

# Block parasitics of the shards numbered $(1) at $$corner, into $$spefs
define flat_shard_spefs
	spefs=""; \
	for shard in $(1); do \
		spefs="$$spefs u_shard$$shard=$(FLAT_SHARD_PARASITICS)/$$corner.spef"; \
	done
endef

# Every mode and corner of one level, a session each: $(1) the top, $(2)
# the block module, $(3) the netlists, $(4) the top's parasitics folder and
# $(5) the shards. Each session adds a line to the level's summary, with
# its run time and peak memory, and the target fails after the last
# session if any failed.
define flat_level
	@mkdir -p $(FLAT_BUILD)/$(1)
	@rm -f $(FLAT_BUILD)/$(1)/summary.txt
	@failed=0; top=$(1); block=$(2); netlists="$(3)"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		run=$(FLAT_BUILD)/$(1)/$${mode}_$$corner; \
		sdc=constraints/$(1).$$mode.sdc; \
		top_spef=$(4)/$$corner.spef; \
		$(call flat_shard_spefs,$(5)); \
		if ! { $(flat_session); }; then \
			failed=1; \
			grep -E "^flat_timing: FAIL|ERROR" $$run/flat_timing.log; \
		fi; \
		if [ -f $$run/summary.txt ]; then \
			echo "$$(cat $$run/summary.txt)  $$(tail -1 $$run/usage.txt)" >> $(FLAT_BUILD)/$(1)/summary.txt; \
		else \
			echo "$(1) $$mode $$corner  no result, see $$run/flat_timing.log" >> $(FLAT_BUILD)/$(1)/summary.txt; \
		fi; \
	done; done; \
	cat $(FLAT_BUILD)/$(1)/summary.txt; \
	exit $$failed
endef

# The top, linked flat with every shard
flat-timing:
	$(call flat_level,syn_admit,syn_shard,$(FLAT_SHARD_NETLIST) $(FLAT_TOP_NETLIST),$(FLAT_TOP_PARASITICS),$(FLAT_SHARDS))

# The shard alone, against its own constraints
flat-timing-shard:
	$(call flat_level,syn_shard,,$(FLAT_SHARD_NETLIST),$(FLAT_SHARD_PARASITICS),)

# Bad inputs
# Each case must fail for its own reason. The first two and the last take
# the shard alone at SS in functional mode. The third needs the top's
# netlist and parasitics, and leaves the last shard out.
FLAT_CASE_PERIOD ?= 800
FLAT_CASE_INSERTION ?= 100
FLAT_CASE := $(FLAT_BUILD)/case
FLAT_CASE_LEFT_OUT := $(lastword $(FLAT_SHARDS))

flat-timing-case:
	@mkdir -p $(FLAT_CASE)
	sed 's/-period 909 /-period $(FLAT_CASE_PERIOD) /' constraints/syn_shard.func.sdc > $(FLAT_CASE)/short_period.sdc
	@grep -q -- '-period $(FLAT_CASE_PERIOD) ' $(FLAT_CASE)/short_period.sdc \
		|| { echo "flat-timing-case: no clock period replaced in $(FLAT_CASE)/short_period.sdc"; exit 1; }
	@top=syn_shard; block=; netlists="$(FLAT_SHARD_NETLIST)"; mode=func; corner=SS; spefs=""; \
	top_spef=$(FLAT_SHARD_PARASITICS)/SS.spef; sdc=$(FLAT_CASE)/short_period.sdc; run=$(FLAT_CASE)/short_period; \
	if { $(flat_session); }; then echo "flat-timing-case: a clk period of $(FLAT_CASE_PERIOD) ps passed"; exit 1; fi; \
	grep -q "^flat_timing: FAIL setup slack -" $$run/flat_timing.log \
		|| { echo "flat-timing-case: the short period failed without a setup fault, see $$run/flat_timing.log"; exit 1; }; \
	if grep "^flat_timing: FAIL" $$run/flat_timing.log | grep -v "FAIL setup slack"; then \
		echo "flat-timing-case: the short period failed for more than setup"; exit 1; fi; \
	echo "flat-timing-case: short period fails, $$(grep '^flat_timing: FAIL setup' $$run/flat_timing.log)"
	@top=syn_shard; block=; netlists="$(FLAT_SHARD_NETLIST)"; mode=func; corner=SS; spefs=""; \
	top_spef=$(FLAT_CASE)/absent.spef; sdc=constraints/syn_shard.func.sdc; run=$(FLAT_CASE)/absent_spef; \
	if { $(flat_session); }; then echo "flat-timing-case: a missing SPEF passed"; exit 1; fi; \
	grep -q "^flat_timing: FAIL missing SPEF $(FLAT_CASE)/absent.spef for syn_shard$$" $$run/flat_timing.log \
		|| { echo "flat-timing-case: the missing SPEF was not reported, see $$run/flat_timing.log"; exit 1; }; \
	echo "flat-timing-case: missing SPEF fails, $$(grep '^flat_timing: FAIL missing' $$run/flat_timing.log)"
	@[ -f $(FLAT_TOP_NETLIST) ] \
		|| { echo "flat-timing-case: no top netlist $(FLAT_TOP_NETLIST), so the case of a shard left out cannot run"; exit 1; }
	@top=syn_admit; block=syn_shard; netlists="$(FLAT_SHARD_NETLIST) $(FLAT_TOP_NETLIST)"; mode=func; corner=SS; \
	$(call flat_shard_spefs,$(filter-out $(FLAT_CASE_LEFT_OUT),$(FLAT_SHARDS))); \
	top_spef=$(FLAT_TOP_PARASITICS)/SS.spef; sdc=constraints/syn_admit.func.sdc; run=$(FLAT_CASE)/shard_left_out; \
	if { $(flat_session); }; then echo "flat-timing-case: the top passed without u_shard$(FLAT_CASE_LEFT_OUT)"; exit 1; fi; \
	grep -q "^flat_timing: FAIL no SPEF named for u_shard$(FLAT_CASE_LEFT_OUT)$$" $$run/flat_timing.log \
		|| { echo "flat-timing-case: u_shard$(FLAT_CASE_LEFT_OUT) was left out but not reported, see $$run/flat_timing.log"; exit 1; }; \
	if grep "^flat_timing: FAIL no SPEF named for" $$run/flat_timing.log | grep -v "u_shard$(FLAT_CASE_LEFT_OUT)$$"; then \
		echo "flat-timing-case: other shards were reported without SPEF"; exit 1; fi; \
	echo "flat-timing-case: shard left out fails, $$(grep '^flat_timing: FAIL no SPEF' $$run/flat_timing.log)"
	@top=syn_shard; block=; netlists="$(FLAT_SHARD_NETLIST)"; mode=func; corner=SS; spefs=""; limit="clk=$(FLAT_CASE_INSERTION)"; \
	top_spef=$(FLAT_SHARD_PARASITICS)/SS.spef; sdc=constraints/syn_shard.func.sdc; run=$(FLAT_CASE)/insertion; \
	if { $(flat_session); }; then echo "flat-timing-case: an insertion limit of $(FLAT_CASE_INSERTION) ps passed"; exit 1; fi; \
	grep -q "^flat_timing: FAIL mean clk arrival .* above $(FLAT_CASE_INSERTION) ps$$" $$run/flat_timing.log \
		|| { echo "flat-timing-case: the insertion limit was not reported, see $$run/flat_timing.log"; exit 1; }; \
	if grep "^flat_timing: FAIL" $$run/flat_timing.log | grep -v "FAIL mean clk arrival"; then \
		echo "flat-timing-case: the insertion limit failed for more than insertion"; exit 1; fi; \
	echo "flat-timing-case: insertion limit fails, $$(grep '^flat_timing: FAIL mean' $$run/flat_timing.log)"

# Port budgets of the shard, derived from the routed top and shards
# Each session reads both levels as flat timing does and writes the
# figures of every shard placement, and the summary gives the least input
# delay and the largest output need over the placements. BUDGET_SKEW is
# the window that the top holds its registers on shard pins to.
BUDGET_BUILD ?= build/shard_budgets
BUDGET_SKEW ?= 30

shard-budgets:
	@mkdir -p $(BUDGET_BUILD)
	@rm -f $(BUDGET_BUILD)/summary.txt
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		run=$(BUDGET_BUILD)/$${mode}_$$corner; rm -rf $$run; mkdir -p $$run; \
		$(call flat_shard_spefs,$(FLAT_SHARDS)); \
		FLAT_TOP=syn_admit FLAT_BLOCK=syn_shard FLAT_MODE=$$mode FLAT_CORNER=$$corner \
		FLAT_SDC=constraints/syn_admit.$$mode.sdc FLAT_NETLISTS="$(FLAT_SHARD_NETLIST) $(FLAT_TOP_NETLIST)" \
		FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef FLAT_BLOCK_SPEF="$$spefs" FLAT_OUT=$$run \
		BUDGET_SKEW=$(BUDGET_SKEW) $(FLAT_TIMER) scripts/derive_shard_budgets.tcl > $$run/shard_budgets.log 2>&1 \
			|| { failed=1; grep -E "shard_budgets: FAIL|ERROR|Error" $$run/shard_budgets.log; }; \
		grep "^budget " $$run/budgets.txt >> $(BUDGET_BUILD)/summary.txt || failed=1; \
	done; done; \
	cat $(BUDGET_BUILD)/summary.txt; \
	exit $$failed
