# Shard flow: synthesis to routed layout, GDS and views of syn_shard

SHARD_BUILD ?= build/syn_shard
SHARD_DESIGN := designs/syn_shard.json
SHARD_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SHARD_DESIGN))
SHARD_SETTINGS := flow/settings/shard.tcl flow/shard/open.tcl flow/shard/check_supplies.tcl
SHARD_CORNER_SETTINGS := $(SHARD_SETTINGS) flow/shard/open_corners.tcl flow/shard/report_slack.tcl
SHARD_LIBS := $(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl LIB_FILES ADDITIONAL_LIBS)
SHARD_FUNC_SDC := constraints/syn_shard.func.sdc
SHARD_MODE_SDC := $(SHARD_FUNC_SDC) constraints/syn_shard.shift.sdc constraints/syn_shard.shift_repair.sdc
SHARD_LOGS := $(SHARD_BUILD)/logs
SHARD_RTL_COPY = $(addprefix $(SHARD_BUILD)/rtl/,$(notdir $(SHARD_RTL)))
SHARD_VIEWS_DIR := $(SHARD_BUILD)/views
SHARD_VIEWS := $(SHARD_VIEWS_DIR)/syn_shard.lef $(foreach corner,SS TT FF,$(SHARD_VIEWS_DIR)/syn_shard_$(corner).lib)

include tools/flow.mk

.PHONY: synth floorplan place cts global-route route gds views signoff-shard-layout check-limits-case \
	check-shard check-floorplan-case ci-shard picture-shard

synth: $(SHARD_BUILD)/synth.v
floorplan: $(SHARD_BUILD)/pdn.odb
place: $(SHARD_BUILD)/place.odb
cts: $(SHARD_BUILD)/cts.odb
global-route: $(SHARD_BUILD)/global_route.odb
route: $(SHARD_BUILD)/final.odb
gds: $(SHARD_BUILD)/final.gds
views: $(SHARD_VIEWS)

# Content stamps
# Each stage has a stamp with the md5 sums of its inputs, rewritten only
# when a sum changes. make then redoes a stage when the content of an
# input changed, not when a file was merely touched.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one router stage and stops on a fault in its log
define router_stage
	@mkdir -p $(SHARD_LOGS)
	SHARD_BUILD=$(SHARD_BUILD) $(ROUTER) flow/shard/$(1).tcl > $(SHARD_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(SHARD_LOGS)/$(1).log; exit 1; }
	@if grep -E '$(ROUTER_LOG_FAULTS)' $(SHARD_LOGS)/$(1).log; then \
		echo "$(1): faults in $(SHARD_LOGS)/$(1).log"; exit 1; fi
endef

# Synthesis
$(SHARD_BUILD)/synth.md5: $(SHARD_RTL) $(SHARD_FUNC_SDC) $(SHARD_DESIGN) tools/synth.tcl tools/flow.mk flow/settings/shard.tcl
	$(content_stamp)

# Synthesis reads a copy of the RTL, and equivalence checking reads the
# same copy, so an edit during a run cannot pair a netlist with other RTL.
$(SHARD_BUILD)/synth.v: $(SHARD_BUILD)/synth.md5
	@mkdir -p $(SHARD_LOGS)
	rm -rf $(SHARD_BUILD)/stages $(SHARD_BUILD)/rtl
	mkdir -p $(SHARD_BUILD)/rtl
	cp $(SHARD_RTL) $(SHARD_BUILD)/rtl/
	$(SYNTHESIZE) syn_shard $(SHARD_BUILD) $(SHARD_FUNC_SDC) $(SHARD_RTL_COPY) > $(SHARD_LOGS)/synth.log 2>&1 \
		|| { tail -20 $(SHARD_LOGS)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAULTS)' $(SHARD_LOGS)/synth.log; then \
		echo "synth: faults in $(SHARD_LOGS)/synth.log"; exit 1; fi

# Floorplan, scan swap and power grid
$(SHARD_BUILD)/floorplan.md5: $(SHARD_BUILD)/synth.v flow/shard/floorplan.tcl $(SHARD_SETTINGS) $(SHARD_FUNC_SDC)
	$(content_stamp)

$(SHARD_BUILD)/floorplan.odb: $(SHARD_BUILD)/floorplan.md5
	$(call router_stage,floorplan)

$(SHARD_BUILD)/scan_swap.md5: $(SHARD_BUILD)/floorplan.odb flow/shard/scan_swap.tcl $(SHARD_SETTINGS)
	$(content_stamp)

$(SHARD_BUILD)/scan_swap.odb: $(SHARD_BUILD)/scan_swap.md5
	$(call router_stage,scan_swap)

$(SHARD_BUILD)/pdn.md5: $(SHARD_BUILD)/scan_swap.odb flow/shard/pdn.tcl $(SHARD_SETTINGS)
	$(content_stamp)

$(SHARD_BUILD)/pdn.odb: $(SHARD_BUILD)/pdn.md5
	$(call router_stage,pdn)

# Global placement, scan stitch and detailed placement
$(SHARD_BUILD)/global_place.md5: $(SHARD_BUILD)/pdn.odb flow/shard/place.tcl $(SHARD_SETTINGS) $(SHARD_FUNC_SDC)
	$(content_stamp)

$(SHARD_BUILD)/global_place.odb: $(SHARD_BUILD)/global_place.md5
	$(call router_stage,place)

$(SHARD_BUILD)/scan_stitch.md5: $(SHARD_BUILD)/global_place.odb flow/shard/scan_stitch.tcl $(SHARD_SETTINGS)
	$(content_stamp)

$(SHARD_BUILD)/scan_stitch.odb: $(SHARD_BUILD)/scan_stitch.md5
	$(call router_stage,scan_stitch)

$(SHARD_BUILD)/place.md5: $(SHARD_BUILD)/scan_stitch.odb flow/shard/detail_place.tcl $(SHARD_SETTINGS) $(SHARD_FUNC_SDC)
	$(content_stamp)

$(SHARD_BUILD)/place.odb $(SHARD_BUILD)/place.def $(SHARD_BUILD)/place.v &: $(SHARD_BUILD)/place.md5
	$(call router_stage,detail_place)

# Clock trees, repair at SS and FF, detailed placement
$(SHARD_BUILD)/cts.md5: $(SHARD_BUILD)/place.odb flow/shard/cts.tcl flow/stages/scan_reorder.tcl $(SHARD_CORNER_SETTINGS) $(SHARD_MODE_SDC)
	$(content_stamp)

$(SHARD_BUILD)/cts.odb $(SHARD_BUILD)/cts.def &: $(SHARD_BUILD)/cts.md5
	$(call router_stage,cts)

# Global routing and repair on its wires
$(SHARD_BUILD)/global_route.md5: $(SHARD_BUILD)/cts.odb flow/shard/global_route.tcl flow/stages/global_route.tcl flow/stages/open_modes.tcl $(SHARD_CORNER_SETTINGS) $(SHARD_MODE_SDC)
	$(content_stamp)

$(SHARD_BUILD)/global_route.odb $(SHARD_BUILD)/global_route.def $(SHARD_BUILD)/global_route.guide &: $(SHARD_BUILD)/global_route.md5
	$(call router_stage,global_route)

# Detailed routing, fill and extracted timing at SS and FF
$(SHARD_BUILD)/final.md5: $(SHARD_BUILD)/global_route.odb $(SHARD_BUILD)/global_route.guide flow/shard/detail_route.tcl flow/stages/detail_route.tcl flow/stages/routed_finish.tcl flow/stages/open_modes.tcl flow/stages/check_limits.tcl \
		$(SHARD_CORNER_SETTINGS) $(SHARD_MODE_SDC)
	$(content_stamp)

$(SHARD_BUILD)/final.odb $(SHARD_BUILD)/final.def $(SHARD_BUILD)/final.v $(SHARD_BUILD)/final.spef &: $(SHARD_BUILD)/final.md5
	$(call router_stage,detail_route)

# GDS: the routed DEF streamed with the cells' layouts, by KLayout
SHARD_CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

$(SHARD_BUILD)/gds.md5: $(SHARD_BUILD)/final.def flow/shard/merge_gds.py flow/settings/shard.tcl
	$(content_stamp)

$(SHARD_BUILD)/final.gds: $(SHARD_BUILD)/gds.md5
	@mkdir -p $(SHARD_LOGS)
	MERGE_DEF=$(SHARD_BUILD)/final.def MERGE_GDS_OUT=$@ \
	MERGE_LEFS="$(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
	MERGE_CELL_GDS="$(SHARD_CELL_GDS)" MERGE_LAYER_MAP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		klayout -zz -r flow/shard/merge_gds.py > $(SHARD_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(SHARD_LOGS)/gds.log; exit 1; }

# Abstract and timing views for the top
# Each corner is written in a session of its own, from an SDC without the
# driving cells, which would otherwise be counted into every arc.
$(SHARD_BUILD)/views.md5: $(SHARD_BUILD)/final.odb $(SHARD_BUILD)/final.spef flow/shard/views.tcl $(SHARD_CORNER_SETTINGS) $(SHARD_FUNC_SDC)
	$(content_stamp)

# Writes the views of one corner and stops on a fault in its log
define view_stage
	@mkdir -p $(SHARD_LOGS)
	SHARD_BUILD=$(SHARD_BUILD) VIEW_CORNER=$(1) $(ROUTER) flow/shard/views.tcl > $(SHARD_LOGS)/views_$(1).log 2>&1 \
		|| { tail -20 $(SHARD_LOGS)/views_$(1).log; exit 1; }
	@if grep -E '$(ROUTER_LOG_FAULTS)' $(SHARD_LOGS)/views_$(1).log; then \
		echo "views $(1): faults in $(SHARD_LOGS)/views_$(1).log"; exit 1; fi
endef

$(SHARD_VIEWS_DIR)/syn_shard.views.sdc: $(SHARD_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SHARD_VIEWS) &: $(SHARD_BUILD)/views.md5 $(SHARD_VIEWS_DIR)/syn_shard.views.sdc
	$(call view_stage,slow)
	$(call view_stage,typical)
	$(call view_stage,fast)

# Sign-off of the routed layout, without the decks and the power run
signoff-shard-layout: $(SHARD_BUILD)/final.def $(SHARD_BUILD)/final.gds
	signoff run signoff/syn_shard.toml --only slack,electrical,clocks,routing,placement,grid,antenna \
		--out build/signoff/syn_shard.layout -j 4

# The finished-layout limit check must stop a session whose layout has a
# pin over a limit: here the routed shard under a slew limit of 20 ps
LIMITS_CASE_SLEW := 20

check-limits-case: $(SHARD_BUILD)/final.odb $(SHARD_BUILD)/final.spef scripts/check_limits_case.tcl flow/stages/check_limits.tcl
	@mkdir -p $(SHARD_LOGS)
	@if SHARD_BUILD=$(SHARD_BUILD) CASE_MAX_SLEW=$(LIMITS_CASE_SLEW) $(ROUTER) scripts/check_limits_case.tcl \
		> $(SHARD_LOGS)/check_limits_case.log 2>&1; then \
		echo "check-limits-case: a slew limit of $(LIMITS_CASE_SLEW) ps passed"; exit 1; fi
	@grep -q "limits case: [0-9]* pins over the slew or capacitance limit" $(SHARD_LOGS)/check_limits_case.log \
		|| { echo "check-limits-case: the session failed for another reason, see $(SHARD_LOGS)/check_limits_case.log"; exit 1; }
	@echo "check-limits-case: $$(grep -o 'limits case: [0-9]* pins over the slew or capacitance limit' $(SHARD_LOGS)/check_limits_case.log)"

# Checks of the placed shard
check-shard: $(SHARD_BUILD)/place.def
	@mkdir -p $(SHARD_LOGS)
	CHECK_DEF=$(SHARD_BUILD)/place.def $(ROUTER) scripts/check_floorplan.tcl > $(SHARD_LOGS)/check_floorplan.log 2>&1 \
		|| { grep check_floorplan $(SHARD_LOGS)/check_floorplan.log; exit 1; }
	@grep check_floorplan $(SHARD_LOGS)/check_floorplan.log
	python3 scripts/slvt_share.py $(SHARD_BUILD)/synth.v $(SHARD_BUILD)/place.def

# Picture of the routed shard for the README, cells coloured by unit
# It reads what the flow left and never starts it, and writes its log
# outside the build folder, which may be a saved run.
PICTURE_OUT := build/pictures
PICTURE_LEFS = $(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl SC_LEF ADDITIONAL_LEFS)

picture-shard:
	@test -f $(SHARD_BUILD)/final.def || { echo "picture-shard: no $(SHARD_BUILD)/final.def"; exit 1; }
	@mkdir -p $(PICTURE_OUT)
	PICTURE_DEF=$(SHARD_BUILD)/final.def PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_SIZE=1000 \
	PICTURE_TITLE=$(notdir $(SHARD_BUILD))/final.def PICTURE_PNG=doc/images/shard_routed.png \
		klayout -zz -r scripts/layout_picture.py > $(PICTURE_OUT)/shard.log 2>&1 \
		|| { tail -20 $(PICTURE_OUT)/shard.log; exit 1; }
	@head -2 $(PICTURE_OUT)/shard.log

# The check must fail cleanly on a floorplan that breaks its rules
check-floorplan-case:
	@mkdir -p $(SHARD_LOGS)
	@if CHECK_DEF=tests/cases/bad_floorplan.def $(ROUTER) scripts/check_floorplan.tcl \
		> $(SHARD_LOGS)/check_bad_floorplan.log 2>&1; then \
		echo "check_floorplan passed tests/cases/bad_floorplan.def"; exit 1; fi
	@grep -q "check_floorplan: .* checks failed" $(SHARD_LOGS)/check_bad_floorplan.log \
		|| { echo "check_floorplan crashed on tests/cases/bad_floorplan.def"; exit 1; }
	@grep -c "check_floorplan: FAIL" $(SHARD_LOGS)/check_bad_floorplan.log

# CI: the flow through placement, its checks, equivalence with the RTL
# and the early sign-off of constraints and taps
ci-shard: check-shard check-floorplan-case $(SHARD_EQUIV)/pass
	signoff run signoff/syn_shard.toml -j 4 --early $(SHARD_BUILD)/place.def --out build/signoff/syn_shard.early
