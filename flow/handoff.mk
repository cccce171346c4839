# Hand-off sets of the frozen and the ECO design for chip integration

HANDOFF_BUILD ?= build/handoff
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS TT FF

# Frozen design
HANDOFF_FROZEN_SHARD ?= build/frozen/syn_shard
HANDOFF_FROZEN_TOP ?= build/frozen/syn_admit
HANDOFF_FROZEN_SHARD_RUN ?= build/signoff/syn_shard
HANDOFF_FROZEN_TOP_RUN ?= build/signoff/syn_admit
HANDOFF_FROZEN_FLAT ?= build/flat_timing/syn_admit/summary.txt
HANDOFF_FROZEN_CONSTRAINTS ?= constraints

# ECO design
HANDOFF_ECO_SHARD ?= build/eco/syn_shard
HANDOFF_ECO_TOP ?= build/eco/syn_admit
HANDOFF_ECO_SHARD_RUN ?= build/signoff/syn_shard_eco
HANDOFF_ECO_TOP_RUN ?= build/signoff/syn_admit_eco
HANDOFF_ECO_FLAT ?= build/flat_timing_eco/syn_admit/summary.txt
HANDOFF_ECO_CONSTRAINTS ?= constraints

# Sign-off verdicts that a set may carry
HANDOFF_VERDICTS ?= PASS

ifndef ROUTER
include tools/flow.mk
endif

# Timer
# Both steps run in OpenROAD, the timer of sign-off, because the router
# missed sign-off in each. Its copy of the budget helper ranks the
# registers differently, and at func SS of the top it chose
# u_mixer.u_hash.third_v0[29] where sign-off chose
# u_dispatch.dispatch_data[201]. Its delay calculation read the top's
# hand-off files up to 4.2 ps of setup short of sign-off (shift SS),
# where OpenROAD read them back to sign-off's figures.
HANDOFF_TIMER ?= openroad -threads 2 -no_splash -exit

# Read-back tolerance (ps)
# Every period, budget and uncertainty in the constraints is a whole ps,
# so half of that catches a changed constraint on the worst path, and it
# is far above the rounding of the figures.
HANDOFF_TOLERANCE_PS ?= 0.5

# SPEF nets, pins or nodes that the netlist does not have fail a session
HANDOFF_LOG_FAULTS := $(ROUTER_LOG_FAULTS)|STA-16(47|50|54)

.PHONY: handoff handoff-frozen handoff-eco handoff-readback-case handoff-sdc-case
.NOTPARALLEL: handoff

handoff: handoff-frozen handoff-eco

# The set's files of $$level at $$corner, from the set $$set
define handoff_design
	netlist=$$set/$$level.v; spef=$$set/$${level}_$$corner.spef; block_lef=; block_lib=; \
	if [ $$level = syn_admit ]; then block_lef=$$set/syn_shard.lef; block_lib=$$set/syn_shard_$$corner.lib; fi
endef

# One session of the script $(1) in the folder $$session, with the
# script's own variables $(2). The shell variables level, mode, corner,
# netlist, spef, block_lef and block_lib give the design.
define handoff_session
	rm -rf $$session; mkdir -p $$session; \
	HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_NETLIST=$$netlist \
	HANDOFF_SPEF=$$spef HANDOFF_BLOCK_LEF="$$block_lef" HANDOFF_BLOCK_LIB="$$block_lib" HANDOFF_WORK=$$session $(2) \
	/usr/bin/time -f "%e s, %M kB" -o $$session/usage.txt $(HANDOFF_TIMER) scripts/$(1) > $$session/session.log 2>&1 \
	&& ! grep -E '$(HANDOFF_LOG_FAULTS)' $$session/session.log
endef

# One set: $(1) its name, $(2) the shard's layout, $(3) the top's layout,
# $(4) and $(5) their sign-off runs, $(6) the flat timing summary and $(7)
# the constraints folder. The netlists and SPEF are those that sign-off
# timed. The layouts' DEF and every file that a run recorded must match
# the run's record, so that the set is the design that was judged.
define handoff_set
	python3 scripts/handoff_check_inputs.py --set $(1) --verdicts "$(HANDOFF_VERDICTS)" \
		--report $(4)/report.json --report $(5)/report.json \
		--judged $(2)/final.def $(2)/final.gds $(2)/views/syn_shard.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/syn_shard_$(corner).lib) \
			$(3)/final.def $(3)/final.gds $(foreach level,syn_shard syn_admit,$(foreach mode,$(HANDOFF_MODES),$(7)/$(level).$(mode).sdc)) \
		--present $(6) $(foreach run,$(4) $(5),$(run)/layout/final.v \
			$(foreach corner,$(HANDOFF_CORNERS),$(run)/parasitics/$(corner).spef) \
			$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(run)/timing/$(mode)/$(corner)/effective.sdc)))
	rm -rf $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/work/$(1)
	mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/work/$(1)
	cp $(2)/final.gds $(HANDOFF_BUILD)/$(1)/syn_shard.gds
	cp $(3)/final.gds $(HANDOFF_BUILD)/$(1)/syn_admit.gds
	cp $(2)/views/syn_shard.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/syn_shard_$(corner).lib) $(HANDOFF_BUILD)/$(1)/
	cp $(4)/layout/final.v $(HANDOFF_BUILD)/$(1)/syn_shard.v
	cp $(5)/layout/final.v $(HANDOFF_BUILD)/$(1)/syn_admit.v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(4)/parasitics/$$corner.spef $(HANDOFF_BUILD)/$(1)/syn_shard_$$corner.spef \
		&& cp $(5)/parasitics/$$corner.spef $(HANDOFF_BUILD)/$(1)/syn_admit_$$corner.spef || exit 1; \
	done
	@set=$(HANDOFF_BUILD)/$(1); \
	for level in syn_shard syn_admit; do \
		run=$(4); [ $$level = syn_admit ] && run=$(5); \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			$(handoff_design); \
			session=$(HANDOFF_BUILD)/work/$(1)/sdc_$${level}_$${mode}_$$corner; \
			if ! { $(call handoff_session,handoff_sdc.tcl,HANDOFF_SDC_IN=$(7)/$$level.$$mode.sdc \
				HANDOFF_SDC_OUT=$$set/$$level.$$mode.$$corner.sdc HANDOFF_SIGNOFF_SDC=$$run/timing/$$mode/$$corner/effective.sdc); }; then \
				grep -E "^handoff: FAIL|ERROR" $$session/session.log; \
				echo "handoff $(1): no SDC for $$level $$mode $$corner, see $$session/session.log"; exit 1; \
			fi; \
			grep "^handoff: .* count from" $$session/session.log; \
		done; done; \
	done
	@set=$(HANDOFF_BUILD)/$(1); failed=0; \
	for level in syn_shard syn_admit; do \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			$(handoff_design); \
			session=$(HANDOFF_BUILD)/work/$(1)/readback_$${level}_$${mode}_$$corner; \
			if ! { $(call handoff_session,handoff_readback.tcl,HANDOFF_SDC=$$set/$$level.$$mode.$$corner.sdc \
				HANDOFF_RESULT=$$session/result.txt); }; then \
				failed=1; grep -E "^handoff: FAIL|ERROR" $$session/session.log; \
				echo "handoff $(1): read-back of $$level $$mode $$corner failed, see $$session/session.log"; \
			fi; \
		done; done; \
	done; \
	exit $$failed
	python3 scripts/handoff_compare_slack.py --set $(1) --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--report syn_shard=$(4)/report.json --report syn_admit=$(5)/report.json \
		--out $(HANDOFF_BUILD)/work/$(1)/readback.rst $(foreach level,syn_shard syn_admit,$(foreach mode,$(HANDOFF_MODES),\
			$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/work/$(1)/readback_$(level)_$(mode)_$(corner)/result.txt)))
	python3 scripts/handoff_documents.py --set $(1) --folder $(HANDOFF_BUILD)/$(1) \
		--shard-report $(4)/report.json --top-report $(5)/report.json --flat-summary $(6) \
		--readback $(HANDOFF_BUILD)/work/$(1)/readback.rst --tolerance-ps $(HANDOFF_TOLERANCE_PS)
	python3 scripts/handoff_manifest.py $(HANDOFF_BUILD)/$(1)
endef

handoff-frozen:
	$(call handoff_set,frozen,$(HANDOFF_FROZEN_SHARD),$(HANDOFF_FROZEN_TOP),$(HANDOFF_FROZEN_SHARD_RUN),$(HANDOFF_FROZEN_TOP_RUN),$(HANDOFF_FROZEN_FLAT),$(HANDOFF_FROZEN_CONSTRAINTS))

handoff-eco:
	$(call handoff_set,eco,$(HANDOFF_ECO_SHARD),$(HANDOFF_ECO_TOP),$(HANDOFF_ECO_SHARD_RUN),$(HANDOFF_ECO_TOP_RUN),$(HANDOFF_ECO_FLAT),$(HANDOFF_ECO_CONSTRAINTS))

# Bad inputs
# Each case takes the shard of the finished frozen set in functional mode
# at SS. A shorter clock period must fail the read-back on setup alone,
# and a missing SPEF must stop the session.
HANDOFF_CASE := $(HANDOFF_BUILD)/case
HANDOFF_CASE_PERIOD ?= 800

define handoff_case_design
	set=$(HANDOFF_BUILD)/frozen; level=syn_shard; mode=func; corner=SS; $(handoff_design)
endef

handoff-readback-case:
	@[ -f $(HANDOFF_BUILD)/frozen/manifest.txt ] \
		|| { echo "handoff-readback-case: no finished set in $(HANDOFF_BUILD)/frozen"; exit 1; }
	@mkdir -p $(HANDOFF_CASE)
	sed 's/-period 909 /-period $(HANDOFF_CASE_PERIOD) /' $(HANDOFF_BUILD)/frozen/syn_shard.func.SS.sdc > $(HANDOFF_CASE)/short_period.sdc
	@grep -q -- '-period $(HANDOFF_CASE_PERIOD) ' $(HANDOFF_CASE)/short_period.sdc \
		|| { echo "handoff-readback-case: no clock period replaced in $(HANDOFF_CASE)/short_period.sdc"; exit 1; }
	@$(handoff_case_design); session=$(HANDOFF_CASE)/short_period; \
	$(call handoff_session,handoff_readback.tcl,HANDOFF_SDC=$(HANDOFF_CASE)/short_period.sdc \
		HANDOFF_RESULT=$$session/result.txt) \
		|| { echo "handoff-readback-case: the short period did not time, see $$session/session.log"; exit 1; }; \
	if python3 scripts/handoff_compare_slack.py --set case --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--report syn_shard=$(HANDOFF_FROZEN_SHARD_RUN)/report.json --out $$session/readback.rst \
		$$session/result.txt > $$session/compare.log 2>&1; then \
		echo "handoff-readback-case: a clk period of $(HANDOFF_CASE_PERIOD) ps passed"; exit 1; fi; \
	grep -q "^handoff case: FAIL syn_shard func SS setup slack" $$session/compare.log \
		|| { cat $$session/compare.log; echo "handoff-readback-case: the short period failed without a setup fault"; exit 1; }; \
	if grep "^handoff case: FAIL" $$session/compare.log | grep -v "setup slack"; then \
		echo "handoff-readback-case: the short period failed for more than setup"; exit 1; fi; \
	echo "handoff-readback-case: short period fails, $$(grep '^handoff case: FAIL .* setup' $$session/compare.log)"
	@$(handoff_case_design); session=$(HANDOFF_CASE)/absent_spef; spef=$(HANDOFF_CASE)/absent.spef; \
	if { $(call handoff_session,handoff_readback.tcl,HANDOFF_SDC=$$set/syn_shard.func.SS.sdc \
		HANDOFF_RESULT=$$session/result.txt); }; then \
		echo "handoff-readback-case: a missing SPEF passed"; exit 1; fi; \
	grep -q "^handoff: FAIL missing input $$spef$$" $$session/session.log \
		|| { echo "handoff-readback-case: the missing SPEF was not reported, see $$session/session.log"; exit 1; }; \
	echo "handoff-readback-case: missing SPEF fails, $$(grep '^handoff: FAIL' $$session/session.log)"

# An SDC that sources another file must not become a hand-off SDC
handoff-sdc-case:
	@[ -f $(HANDOFF_BUILD)/frozen/manifest.txt ] \
		|| { echo "handoff-sdc-case: no finished set in $(HANDOFF_BUILD)/frozen"; exit 1; }
	@mkdir -p $(HANDOFF_CASE)
	@$(handoff_case_design); session=$(HANDOFF_CASE)/sourced; \
	if { $(call handoff_session,handoff_sdc.tcl,HANDOFF_SDC_IN=tests/cases/handoff_sourced.sdc \
		HANDOFF_SDC_OUT=$$session/written.sdc HANDOFF_SIGNOFF_SDC=$(HANDOFF_FROZEN_SHARD_RUN)/timing/func/SS/effective.sdc); }; then \
		echo "handoff-sdc-case: tests/cases/handoff_sourced.sdc became $$session/written.sdc"; exit 1; fi; \
	grep -q "^handoff: FAIL the hand-off SDC would still read outside the set: source constraints/syn_shard.func.sdc$$" $$session/session.log \
		|| { echo "handoff-sdc-case: the sourced file was not reported, see $$session/session.log"; exit 1; }; \
	if [ -e $$session/written.sdc ]; then echo "handoff-sdc-case: an SDC was written"; exit 1; fi; \
	echo "handoff-sdc-case: sourced SDC fails, $$(grep '^handoff: FAIL' $$session/session.log)"
