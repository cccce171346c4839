# Kit update by ECO: banned cells, router RC and extraction rules

ECO_BUILD := build/eco
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7

ifndef ROUTER
include tools/flow.mk
endif

# Wire capacitance per unit length, raised by the kit update
ECO_CAP_SCALE := M1=1.10 M2=1.10 M3=1.10 M4=1.10 M5=1.06 M6=1.06 M7=1.06

.PHONY: eco eco-checks eco-banned-cells banned-cells-case check-banned-cells check-banned-cells-case \
	eco-router-rc eco-router-rc-check eco-rcx-rules eco-rcx-check eco-rcx-check-top eco-rcx-check-case

eco: eco-banned-cells eco-router-rc eco-rcx-rules

eco-checks: banned-cells-case check-banned-cells-case eco-router-rc-check eco-rcx-check eco-rcx-check-top eco-rcx-check-case \
	check-eco-origins-case

# Banned cells
# Every flavour is read at SS, whose cells are those of the other corners.
ECO_LIBERTY = $(sort $(foreach flavour,RVT LVT SLVT,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*)))
ECO_LEFS = $(sort $(wildcard $(foreach flavour,R L SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef)) \
	$(wildcard $(ECO_PLATFORM)/lef/asap7sc7p5t_DF*.lef))
ECO_BANNED := $(ECO_BUILD)/banned_cells.tcl $(ECO_BUILD)/banned_cells.txt $(ECO_BUILD)/banned_cells_diff.txt

eco-banned-cells: $(ECO_BANNED)

$(ECO_BANNED) &: flow/eco/banned_cells.py flow/settings/shard.tcl $(ECO_LIBERTY) $(ECO_LEFS)
	@mkdir -p $(ECO_BUILD)
	python3 flow/eco/banned_cells.py --liberty $(ECO_LIBERTY) --lef $(ECO_LEFS) \
		--tcl $(ECO_BUILD)/banned_cells.tcl --list $(ECO_BUILD)/banned_cells.txt --report $(ECO_BUILD)/banned_cells_diff.txt \
		--today-slvt "$$(tclsh scripts/settings_value.tcl flow/settings/shard.tcl SLVT_SMALLEST_CELLS)" \
		--today-dont-use "$$(tclsh scripts/settings_value.tcl flow/settings/shard.tcl DONT_USE_CELLS)"

# The query must stop, and leave no list, on a Liberty without SLVT cells
# and on a file that is not there
ECO_CASE := $(ECO_BUILD)/case

define banned_cells_case
	@mkdir -p $(ECO_CASE)
	@rm -f $(ECO_CASE)/banned_cells.tcl $(ECO_CASE)/banned_cells.txt
	@if python3 flow/eco/banned_cells.py --liberty $(2) --lef $(ECO_LEFS) --tcl $(ECO_CASE)/banned_cells.tcl \
		--list $(ECO_CASE)/banned_cells.txt > $(ECO_CASE)/banned_cells_$(1).log 2>&1; then \
		echo "banned-cells-case: $(1) passed"; exit 1; fi
	@grep -q "^banned_cells: ERROR $(3)" $(ECO_CASE)/banned_cells_$(1).log \
		|| { echo "banned-cells-case: $(1) failed for another reason, see $(ECO_CASE)/banned_cells_$(1).log"; exit 1; }
	@if ls $(ECO_CASE)/banned_cells.tcl $(ECO_CASE)/banned_cells.txt 2>/dev/null; then \
		echo "banned-cells-case: $(1) left a list behind"; exit 1; fi
	@echo "banned-cells-case: $(1) fails, $$(cat $(ECO_CASE)/banned_cells_$(1).log)"
endef

banned-cells-case:
	$(call banned_cells_case,no_slvt,tests/cases/eco_no_slvt.lib,the Liberty files hold no SLVT cell)
	$(call banned_cells_case,absent,$(ECO_CASE)/absent.lib,$(ECO_CASE)/absent.lib does not exist)

# No banned instance in the ECO's layouts
ECO_CHECK_LAYOUTS ?= $(ECO_SHARD)/final.def $(ECO_TOP)/final.def

check-banned-cells: $(ECO_BUILD)/banned_cells.txt
	python3 scripts/check_banned_cells.py $< $(ECO_CHECK_LAYOUTS)

# The check must name exactly the two banned instances of the case
check-banned-cells-case: $(ECO_BUILD)/banned_cells.txt
	@mkdir -p $(ECO_CASE)
	@if python3 scripts/check_banned_cells.py $< tests/cases/eco_banned_instances.def > $(ECO_CASE)/check_banned.log 2>&1; then \
		echo "check-banned-cells-case: tests/cases/eco_banned_instances.def passed"; exit 1; fi
	@grep -q "FAIL tests/cases/eco_banned_instances.def: 2 of 4 instances are banned" $(ECO_CASE)/check_banned.log \
		&& grep -q "u_wide (AOI332xp33_ASAP7_75t_L)" $(ECO_CASE)/check_banned.log \
		&& grep -q "u_small (INVxp33_ASAP7_75t_SL)" $(ECO_CASE)/check_banned.log \
		|| { cat $(ECO_CASE)/check_banned.log; echo "check-banned-cells-case: wrong instances named"; exit 1; }
	@cat $(ECO_CASE)/check_banned.log

# Runs a check into a report: $(1) report, $(2) command. The report is
# printed, and the check's own status is kept.
define eco_report
	@$(2) > $(1) 2>&1; status=$$?; cat $(1); exit $$status
endef

# Router RC
# Built from the installed platform at every change of it, never committed
eco-router-rc: $(ECO_BUILD)/setRC.tcl

$(ECO_BUILD)/setRC.tcl: flow/eco/scale_router_rc.py $(ECO_PLATFORM)/setRC.tcl flow/eco.mk
	@mkdir -p $(@D)
	python3 flow/eco/scale_router_rc.py $(ECO_PLATFORM)/setRC.tcl $@ --scale $(ECO_CAP_SCALE)

eco-router-rc-check: $(ECO_BUILD)/setRC.tcl
	@mkdir -p $(ECO_BUILD)/logs
	LAYER_RC_OLD=$(ECO_PLATFORM)/setRC.tcl LAYER_RC_OLD_REPORT=$(ECO_BUILD)/layer_rc_platform.txt \
	LAYER_RC_NEW=$< LAYER_RC_NEW_REPORT=$(ECO_BUILD)/layer_rc_eco.txt \
		$(ROUTER) scripts/report_layer_rc.tcl > $(ECO_BUILD)/logs/layer_rc.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/layer_rc.log; exit 1; }
	$(call eco_report,$(ECO_BUILD)/router_rc_check.txt,python3 scripts/check_rc_scaling.py router $(ECO_PLATFORM)/setRC.tcl $< \
		--scale $(ECO_CAP_SCALE) --reports $(ECO_BUILD)/layer_rc_platform.txt $(ECO_BUILD)/layer_rc_eco.txt)

# Extraction rules
eco-rcx-rules: $(ECO_BUILD)/rcx_patterns.rules

$(ECO_BUILD)/rcx_patterns.rules: flow/eco/scale_rcx_rules.py $(ECO_PLATFORM)/rcx_patterns.rules flow/eco.mk
	@mkdir -p $(@D)
	python3 flow/eco/scale_rcx_rules.py $(ECO_PLATFORM)/rcx_patterns.rules $@ --scale $(ECO_CAP_SCALE)

# Extraction of a routed layout: $(1) database or DEF, $(2) rules, $(3) SPEF
define eco_extract
	@mkdir -p $(ECO_BUILD)/rcx $(ECO_BUILD)/logs
	EXTRACT_LAYOUT=$(1) EXTRACT_RULES=$(2) EXTRACT_SPEF=$(3) \
		$(ECO_EXTRACTOR) scripts/extract_spef.tcl > $(ECO_BUILD)/logs/$(notdir $(3)).log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/$(notdir $(3)).log; exit 1; }
	@test -s $(3) || { echo "no SPEF written to $(3)"; exit 1; }
endef

# The routed layouts and the signal layers that must have nets to compare.
# The shard routes up to M6, so M7 is compared on the top. The shard's M2
# carries short hops only, with no net of 20 um or more that lies mostly on
# it, so M2 is compared on the top too, and both levels run in the checks.
# M1 carries pins only, and is left to the comparison of the rules' tables. OpenROAD, which
# can't read the router's database, takes the DEF instead:
# ECO_EXTRACTOR="openroad -threads 2 -no_splash -exit" ECO_RCX_FORMAT=def
ECO_EXTRACTOR ?= $(ROUTER)
ECO_RCX_FORMAT ?= odb
ECO_RCX_SHARD ?= $(SHARD_BUILD)/final
ECO_RCX_TOP ?= $(TOP_BUILD)/final
ECO_RCX_SHARD_LAYERS := M3 M4 M5 M6
ECO_RCX_TOP_LAYERS := M2 M3 M4 M5 M6 M7

# Compares the nets of one level: $(1) name, $(2) layout stem, $(3) rules, $(4) layers
define eco_rcx_nets
	$(call eco_extract,$(2).$(ECO_RCX_FORMAT),$(ECO_PLATFORM)/rcx_patterns.rules,$(ECO_BUILD)/rcx/$(1)_platform.spef)
	$(call eco_extract,$(2).$(ECO_RCX_FORMAT),$(3),$(ECO_BUILD)/rcx/$(1)_eco.spef)
	$(call eco_report,$(ECO_BUILD)/rcx_$(1)_check.txt,python3 scripts/check_rc_scaling.py nets \
		$(ECO_BUILD)/rcx/$(1)_platform.spef $(ECO_BUILD)/rcx/$(1)_eco.spef \
		--scale $(ECO_CAP_SCALE) --def $(2).def --layers $(4))
endef

eco-rcx-check: $(ECO_BUILD)/rcx_patterns.rules
	$(call eco_report,$(ECO_BUILD)/rcx_rules_check.txt,python3 scripts/check_rc_scaling.py rules \
		$(ECO_PLATFORM)/rcx_patterns.rules $< --scale $(ECO_CAP_SCALE))
	$(call eco_rcx_nets,shard,$(ECO_RCX_SHARD),$<,$(ECO_RCX_SHARD_LAYERS))

eco-rcx-check-top: $(ECO_BUILD)/rcx_patterns.rules
	$(call eco_rcx_nets,top,$(ECO_RCX_TOP),$<,$(ECO_RCX_TOP_LAYERS))

# An unscaled copy of the rules must fail both the table comparison and
# the comparison of the shard's nets on every layer
eco-rcx-check-case:
	@mkdir -p $(ECO_CASE)
	cp $(ECO_PLATFORM)/rcx_patterns.rules $(ECO_CASE)/unscaled.rules
	@if python3 scripts/check_rc_scaling.py rules $(ECO_PLATFORM)/rcx_patterns.rules $(ECO_CASE)/unscaled.rules \
		--scale $(ECO_CAP_SCALE) > $(ECO_CASE)/rcx_rules.log 2>&1; then \
		echo "eco-rcx-check-case: the unscaled rules passed the table comparison"; exit 1; fi
	@grep -q "^check_rcx_rules: FAIL .* faults$$" $(ECO_CASE)/rcx_rules.log \
		|| { echo "eco-rcx-check-case: the table comparison crashed, see $(ECO_CASE)/rcx_rules.log"; exit 1; }
	@tail -1 $(ECO_CASE)/rcx_rules.log
	$(call eco_extract,$(ECO_RCX_SHARD).$(ECO_RCX_FORMAT),$(ECO_CASE)/unscaled.rules,$(ECO_CASE)/shard_unscaled.spef)
	$(call eco_extract,$(ECO_RCX_SHARD).$(ECO_RCX_FORMAT),$(ECO_PLATFORM)/rcx_patterns.rules,$(ECO_BUILD)/rcx/shard_platform.spef)
	@if python3 scripts/check_rc_scaling.py nets $(ECO_BUILD)/rcx/shard_platform.spef $(ECO_CASE)/shard_unscaled.spef \
		--scale $(ECO_CAP_SCALE) --def $(ECO_RCX_SHARD).def --layers $(ECO_RCX_SHARD_LAYERS) > $(ECO_CASE)/rcx_nets.log 2>&1; then \
		echo "eco-rcx-check-case: the unscaled rules passed the comparison of nets"; exit 1; fi
	@for layer in $(ECO_RCX_SHARD_LAYERS); do \
		grep -q "^check_rcx_nets: FAIL $$layer: median ratio" $(ECO_CASE)/rcx_nets.log \
			|| { echo "eco-rcx-check-case: $$layer was not caught, see $(ECO_CASE)/rcx_nets.log"; exit 1; }; \
	done
	@grep "FAIL M.: median" $(ECO_CASE)/rcx_nets.log

# Frozen design
# The closed layouts of both levels, copied as make built them from the
# committed files. The ECO starts from these copies, and the frozen
# sign-off configurations keep judging the flows' own folders.
FROZEN_DIR := build/frozen
FROZEN_SHARD := $(FROZEN_DIR)/syn_shard
FROZEN_TOP := $(FROZEN_DIR)/syn_admit
FROZEN_FILES := final.odb final.def final.v final.spef final.gds global_route.guide synth.v
FROZEN_SHARD_VIEWS := syn_shard.lef syn_shard_SS.lib syn_shard_TT.lib syn_shard_FF.lib syn_shard.views.sdc

.PHONY: freeze eco-shard eco-top eco-layouts check-eco-origins check-eco-origins-case

freeze: $(FROZEN_SHARD)/frozen.md5 $(FROZEN_TOP)/frozen.md5

$(FROZEN_SHARD)/frozen.md5: $(addprefix $(SHARD_BUILD)/,$(FROZEN_FILES)) $(addprefix $(SHARD_VIEWS_DIR)/,$(FROZEN_SHARD_VIEWS))
	@mkdir -p $(@D)/views
	cp $(addprefix $(SHARD_BUILD)/,$(FROZEN_FILES)) $(@D)/
	cp $(addprefix $(SHARD_VIEWS_DIR)/,$(FROZEN_SHARD_VIEWS)) $(@D)/views/
	cd $(@D) && md5sum $(FROZEN_FILES) $(addprefix views/,$(FROZEN_SHARD_VIEWS)) > $(@F)

$(FROZEN_TOP)/frozen.md5: $(addprefix $(TOP_BUILD)/,$(FROZEN_FILES))
	@mkdir -p $(@D)
	cp $^ $(@D)/
	cd $(@D) && md5sum $(FROZEN_FILES) > $(@F)

# ECO stages
# One stage per level on the frozen database, with the kit update's RC,
# rules and banned cells. The top's router settings serve both levels:
# hold is repaired only at the ends that miss, and no crosstalk buffers
# are added.
ECO_SHARD := $(ECO_BUILD)/syn_shard
ECO_TOP := $(ECO_BUILD)/syn_admit
ECO_KIT := $(ECO_BUILD)/setRC.tcl $(ECO_BUILD)/rcx_patterns.rules $(ECO_BUILD)/banned_cells.tcl
ECO_STAGE_FILES := flow/stages/kit_eco.tcl flow/settings/eco.tcl flow/stages/routed_finish.tcl flow/stages/open_modes.tcl \
	$(TOP_ROUTER_SETUP) $(ECO_KIT)

# $(1) level's folder under flow/, $(2) start, $(3) output, $(4) extra variables
define eco_stage
	@mkdir -p $(3)/logs
	ECO_KIT_DIR=$(ECO_BUILD) ECO_START=$(2) ECO_OUT=$(3) ROUTER_SETUP=$(TOP_ROUTER_SETUP) $(4) \
		$(ROUTER) flow/$(1)/kit_eco.tcl > $(3)/logs/kit_eco.log 2>&1 \
		|| { tail -20 $(3)/logs/kit_eco.log; exit 1; }
	@if grep -E '$(TOP_ROUTER_LOG_FAULTS)' $(3)/logs/kit_eco.log; then \
		echo "kit eco: faults in $(3)/logs/kit_eco.log"; exit 1; fi
	@cat $(3)/reports/eco_changes.txt | head -6
endef

# $(1) DEF, $(2) GDS, $(3) log, $(4) extra LEFs, $(5) blocks, $(6) extra GDS
define eco_merge_gds
	MERGE_DEF=$(1) MERGE_GDS_OUT=$(2) \
	MERGE_LEFS="$(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl TECH_LEF SC_LEF ADDITIONAL_LEFS) $(4)" \
	MERGE_BLOCKS="$(5)" MERGE_CELL_GDS="$(SHARD_CELL_GDS) $(6)" MERGE_LAYER_MAP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		klayout -zz -r flow/shard/merge_gds.py > $(3) 2>&1 \
		|| { tail -20 $(3); exit 1; }
endef

eco-layouts: eco-shard eco-top

# Shard
eco-shard: $(ECO_SHARD)/final.gds $(ECO_SHARD)/views.done

$(ECO_SHARD)/eco.md5: $(FROZEN_SHARD)/frozen.md5 $(ECO_STAGE_FILES) flow/shard/kit_eco.tcl $(SHARD_CORNER_SETTINGS) $(SHARD_MODE_SDC)
	$(content_stamp)

$(ECO_SHARD)/final.odb $(ECO_SHARD)/final.def $(ECO_SHARD)/final.v $(ECO_SHARD)/final.spef &: $(ECO_SHARD)/eco.md5
	$(call eco_stage,shard,$(FROZEN_SHARD),$(ECO_SHARD))

$(ECO_SHARD)/gds.md5: $(ECO_SHARD)/final.def flow/shard/merge_gds.py flow/settings/shard.tcl
	$(content_stamp)

$(ECO_SHARD)/final.gds: $(ECO_SHARD)/gds.md5
	$(call eco_merge_gds,$(ECO_SHARD)/final.def,$@,$(ECO_SHARD)/logs/gds.log)

# Views, a corner per session as the frozen shard's
$(ECO_SHARD)/views.md5: $(ECO_SHARD)/final.odb $(ECO_SHARD)/final.spef flow/shard/views.tcl $(SHARD_CORNER_SETTINGS) \
		$(SHARD_VIEWS_DIR)/syn_shard.views.sdc
	$(content_stamp)

define eco_view
	SHARD_BUILD=$(ECO_SHARD) VIEW_CORNER=$(1) $(ROUTER) flow/shard/views.tcl > $(ECO_SHARD)/logs/views_$(1).log 2>&1 \
		|| { tail -20 $(ECO_SHARD)/logs/views_$(1).log; exit 1; }
	@if grep -E '$(ROUTER_LOG_FAULTS)' $(ECO_SHARD)/logs/views_$(1).log; then \
		echo "views $(1): faults in $(ECO_SHARD)/logs/views_$(1).log"; exit 1; fi
endef

$(ECO_SHARD)/views.done: $(ECO_SHARD)/views.md5
	@mkdir -p $(ECO_SHARD)/views
	cp $(SHARD_VIEWS_DIR)/syn_shard.views.sdc $(ECO_SHARD)/views/
	$(call eco_view,slow)
	$(call eco_view,typical)
	$(call eco_view,fast)
	cd $(ECO_SHARD) && md5sum views/syn_shard.lef views/syn_shard_*.lib > $(@F)

# Top, on the shard's ECO views and layout
eco-top: $(ECO_TOP)/final.gds

ECO_TOP_SHARD := TOP_SHARD_LEF=$(ECO_SHARD)/views/syn_shard.lef TOP_SHARD_LIB=$(ECO_SHARD)/views/syn_shard_SS.lib

$(ECO_TOP)/eco.md5: $(FROZEN_TOP)/frozen.md5 $(ECO_SHARD)/views.done $(ECO_STAGE_FILES) flow/top/kit_eco.tcl flow/top/clock_balance.tcl scripts/view_latency.tcl \
		$(TOP_CORNER_SETTINGS) $(TOP_MODE_SDC)
	$(content_stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: $(ECO_TOP)/eco.md5
	$(call eco_stage,top,$(FROZEN_TOP),$(ECO_TOP),$(ECO_TOP_SHARD))

$(ECO_TOP)/gds.md5: $(ECO_TOP)/final.def $(ECO_SHARD)/final.gds $(ECO_SHARD)/views.done flow/shard/merge_gds.py flow/settings/shard.tcl
	$(content_stamp)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.md5
	$(call eco_merge_gds,$(ECO_TOP)/final.def,$@,$(ECO_TOP)/logs/gds.log,$(ECO_SHARD)/views/syn_shard.lef,syn_shard,$(ECO_SHARD)/final.gds)

# Macros where the frozen layout put them
check-eco-origins: $(ECO_SHARD)/final.def $(ECO_TOP)/final.def
	python3 scripts/check_frozen_origins.py $(FROZEN_SHARD)/final.def $(ECO_SHARD)/final.def --masters fakeram_256x128
	python3 scripts/check_frozen_origins.py $(FROZEN_TOP)/final.def $(ECO_TOP)/final.def --masters syn_shard fakeram_256x128

# The check must name both SRAMs of the case, one flipped and one moved,
# and not the standard cell that moved with them
check-eco-origins-case:
	@mkdir -p $(ECO_CASE)
	@if python3 scripts/check_frozen_origins.py tests/cases/eco_origins_frozen.def tests/cases/eco_origins_moved.def \
		--masters fakeram_256x128 > $(ECO_CASE)/origins.log 2>&1; then \
		echo "check-eco-origins-case: the moved SRAMs passed"; exit 1; fi
	@grep -q "FAIL u_way0.u_ram was fakeram_256x128 FIXED (1080 76728) S, is .* FS$$" $(ECO_CASE)/origins.log \
		&& grep -q "FAIL u_way1.u_ram was .*(1080 160848) N, is .*(1296 160848) N$$" $(ECO_CASE)/origins.log \
		&& grep -q "FAIL 2 of 2 macros differ" $(ECO_CASE)/origins.log \
		&& ! grep -q u_keep $(ECO_CASE)/origins.log \
		|| { cat $(ECO_CASE)/origins.log; echo "check-eco-origins-case: wrong faults named"; exit 1; }
	@cat $(ECO_CASE)/origins.log

# The project's checks of the ECO levels
# Flat timing reads the netlists and parasitics of the ECO's sign-off
# runs, and the targets read the ECO's layouts and views.
ECO_SIGNOFF_SHARD := build/signoff/syn_shard_eco
ECO_SIGNOFF_TOP := build/signoff/syn_admit_eco

.PHONY: eco-flat-timing eco-check-targets

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/flat_timing_eco \
		FLAT_SHARD_NETLIST=$(ECO_SIGNOFF_SHARD)/layout/final.v FLAT_SHARD_PARASITICS=$(ECO_SIGNOFF_SHARD)/parasitics \
		FLAT_TOP_NETLIST=$(ECO_SIGNOFF_TOP)/layout/final.v FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_TOP)/parasitics

eco-check-targets:
	$(MAKE) --no-print-directory check-targets-shard check-targets-top TARGETS_OUT=build/targets_eco \
		TARGET_SHARD=$(ECO_SHARD) TARGET_SHARD_VIEWS=$(ECO_SHARD)/views TARGET_TOP=$(ECO_TOP) $(ECO_TOP_SHARD)

# Cells and nets that the ECO changed, counted from the frozen and the ECO
# layouts, beside the ECO stage's own count
.PHONY: eco-change-report

eco-change-report:
	@for level in syn_shard syn_admit; do \
		echo "$$level, ECO stage:"; head -6 $(ECO_BUILD)/$$level/reports/eco_changes.txt | sed 's/^/   /'; \
		echo "$$level, layouts:"; \
		python3 scripts/eco_change_report.py $(FROZEN_DIR)/$$level/final.def $(ECO_BUILD)/$$level/final.def \
			--fill "$(TARGET_FILL_CELLS)" --list $(ECO_BUILD)/$$level/reports/eco_layout_changes.txt \
			| tee $(ECO_BUILD)/$$level/reports/eco_layout_counts.txt | sed 's/^/   /' || exit 1; \
	done

# Scan shift and four-state reset check of the ECO's netlists
.PHONY: eco-netlist-checks

eco-netlist-checks:
	$(MAKE) --no-print-directory scan-shift-shard scan-shift-top xcheck-shard-netlist xcheck-top-netlist \
		CHECK_STAGE=eco CHECK_SHARD_NETLIST=$(ECO_SHARD)/final.v CHECK_TOP_NETLIST=$(ECO_TOP)/final.v
