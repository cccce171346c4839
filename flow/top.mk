# Top flow: synthesis, floorplan and placement of syn_admit

TOP_BUILD ?= build/syn_admit
TOP_DESIGN := design.json
TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
include tools/top.mk

TOP_SETTINGS := flow/settings/top.tcl flow/settings/shard.tcl flow/top/open.tcl tools/top.mk $(TOP_ROUTER_SETUP)
TOP_FUNC_SDC := constraints/syn_admit.func.sdc
TOP_LOGS := $(TOP_BUILD)/logs

# Partition views
# Until the partition's layout has written them, a stub LEF of its outline
# can be named here, and the Liberty view can be "none".
TOP_SHARD_LEF ?= build/syn_shard/views/syn_shard.lef
TOP_SHARD_LIB ?= $(if $(wildcard build/syn_shard/views/syn_shard_SS.lib),build/syn_shard/views/syn_shard_SS.lib,none)
TOP_SHARD_VIEWS := $(TOP_SHARD_LEF) $(filter-out none,$(TOP_SHARD_LIB))
TOP_SHARD_CORNER_LIBS = $(foreach tag,SS TT FF,$(subst _SS.lib,_$(tag).lib,$(TOP_SHARD_LIB)))
TOP_CORNER_SETTINGS := $(TOP_SETTINGS) flow/top/open_corners.tcl flow/shard/open_corners.tcl flow/shard/report_slack.tcl \
	flow/shard/check_supplies.tcl
TOP_MODE_SDC := $(TOP_FUNC_SDC) constraints/syn_admit.shift.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-gds top-power-sources \
	top-cell-table top-repair-buffers top-request-bus-delay check-power-sources check-top check-top-case ci-top picture-top

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# Content stamps
# Each stage has a stamp with the md5 sums of its inputs, rewritten only
# when a sum changes, so a stage is redone when an input's content changed
# and not when a file was merely touched.
define top_stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one router stage and stops on a fault in its log
define top_stage
	@mkdir -p $(TOP_LOGS)
	TOP_BUILD=$(TOP_BUILD) TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) ROUTER_SETUP=$(TOP_ROUTER_SETUP) \
		$(TOP_ROUTER) flow/top/$(1).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }
	@if grep -E '$(TOP_ROUTER_LOG_FAULTS)' $(TOP_LOGS)/$(1).log; then \
		echo "$(1): faults in $(TOP_LOGS)/$(1).log"; exit 1; fi
endef

# Synthesis
# The partition stays a black box, timed by its slow view once that exists.
$(TOP_BUILD)/synth.md5: $(TOP_RTL) $(TOP_FUNC_SDC) $(TOP_DESIGN) $(filter-out none,$(TOP_SHARD_LIB)) \
		tools/synth_top.tcl $(TOP_SETTINGS)
	$(top_stamp)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.md5
	@mkdir -p $(TOP_LOGS)
	@if [ "$(TOP_SHARD_LIB)" = none ]; then echo "synth: no view of syn_shard, so its pins are not timed"; fi
	rm -rf $(TOP_BUILD)/stages
	$(TOP_SYNTHESIZE) $(TOP_BUILD) $(TOP_FUNC_SDC) $(TOP_SHARD_LIB) $(TOP_RTL) > $(TOP_LOGS)/synth.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@if grep -E '$(TOP_SYNTH_LOG_FAULTS)' $(TOP_LOGS)/synth.log; then \
		echo "synth: faults in $(TOP_LOGS)/synth.log"; exit 1; fi

# Floorplan, scan swap, power grid and the M7 reservation
$(TOP_BUILD)/floorplan.md5: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC) $(TOP_SHARD_VIEWS)
	$(top_stamp)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.md5
	$(call top_stage,floorplan)

$(TOP_BUILD)/scan_swap.md5: $(TOP_BUILD)/floorplan.odb flow/top/scan_swap.tcl $(TOP_SETTINGS)
	$(top_stamp)

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/scan_swap.md5
	$(call top_stage,scan_swap)

$(TOP_BUILD)/pdn.md5: $(TOP_BUILD)/scan_swap.odb flow/top/pdn.tcl $(TOP_SETTINGS)
	$(top_stamp)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.md5
	$(call top_stage,pdn)

# Global placement, scan stitch and detailed placement
$(TOP_BUILD)/global_place.md5: $(TOP_BUILD)/pdn.odb flow/top/place.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC)
	$(top_stamp)

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/global_place.md5
	$(call top_stage,place)

$(TOP_BUILD)/scan_stitch.md5: $(TOP_BUILD)/global_place.odb flow/top/scan_stitch.tcl $(TOP_SETTINGS)
	$(top_stamp)

$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/scan_stitch.md5
	$(call top_stage,scan_stitch)

$(TOP_BUILD)/place.md5: $(TOP_BUILD)/scan_stitch.odb flow/top/detail_place.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC)
	$(top_stamp)

$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v &: $(TOP_BUILD)/place.md5
	$(call top_stage,detail_place)

# Clock trees, repair at SS and FF, detailed placement
$(TOP_BUILD)/cts.md5: $(TOP_BUILD)/place.odb flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/clock_balance.tcl scripts/view_latency.tcl flow/stages/scan_reorder.tcl $(TOP_CORNER_SETTINGS) $(TOP_MODE_SDC) $(TOP_SHARD_CORNER_LIBS)
	$(top_stamp)

$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def &: $(TOP_BUILD)/cts.md5
	$(call top_stage,cts)

# Global routing and repair on its wires
$(TOP_BUILD)/global_route.md5: $(TOP_BUILD)/cts.odb flow/top/global_route.tcl flow/top/clock_balance.tcl scripts/view_latency.tcl flow/stages/global_route.tcl flow/stages/open_modes.tcl $(TOP_CORNER_SETTINGS) $(TOP_MODE_SDC)
	$(top_stamp)

$(TOP_BUILD)/global_route.odb $(TOP_BUILD)/global_route.def $(TOP_BUILD)/global_route.guide &: $(TOP_BUILD)/global_route.md5
	$(call top_stage,global_route)

# Detailed routing, fill and extracted timing at SS and FF, then hold
# repair on the extracted layout where it misses
$(TOP_BUILD)/final.md5: $(TOP_BUILD)/global_route.odb $(TOP_BUILD)/global_route.guide flow/top/detail_route.tcl flow/stages/detail_route.tcl \
		flow/stages/routed_finish.tcl flow/stages/open_modes.tcl flow/stages/check_limits.tcl flow/top/hold_eco.tcl flow/top/clock_balance.tcl scripts/view_latency.tcl $(TOP_CORNER_SETTINGS) $(TOP_MODE_SDC)
	$(top_stamp)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef &: $(TOP_BUILD)/final.md5
	$(call top_stage,detail_route)
	$(call top_stage,hold_eco)

# GDS: the routed DEF streamed with the layouts of the cells and of the shard
TOP_SHARD_GDS ?= build/syn_shard/final.gds

$(TOP_BUILD)/gds.md5: $(TOP_BUILD)/final.def $(TOP_SHARD_GDS) $(TOP_SHARD_LEF) flow/shard/merge_gds.py flow/settings/top.tcl
	$(top_stamp)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.md5
	@mkdir -p $(TOP_LOGS)
	MERGE_DEF=$(TOP_BUILD)/final.def MERGE_GDS_OUT=$@ \
	MERGE_LEFS="$(shell tclsh scripts/settings_value.tcl flow/settings/shard.tcl TECH_LEF SC_LEF ADDITIONAL_LEFS) $(TOP_SHARD_LEF)" \
	MERGE_BLOCKS=syn_shard MERGE_CELL_GDS="$(SHARD_CELL_GDS) $(TOP_SHARD_GDS)" MERGE_LAYER_MAP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		klayout -zz -r flow/shard/merge_gds.py > $(TOP_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(TOP_LOGS)/gds.log; exit 1; }

# Picture of the routed top for the README, cells coloured by unit
# Each shard is drawn with the SRAMs and cells of the routed shard in
# SHARD_BUILD, which must be the shard that the top was built with.
picture-top:
	@for file in $(TOP_BUILD)/final.def $(SHARD_BUILD)/final.def $(SHARD_VIEWS_DIR)/syn_shard.lef; do \
		test -f $$file || { echo "picture-top: no $$file"; exit 1; }; done
	@mkdir -p $(PICTURE_OUT)
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_INNER_DEF=$(SHARD_BUILD)/final.def PICTURE_BLOCKS=syn_shard \
	PICTURE_LEFS="$(PICTURE_LEFS) $(SHARD_VIEWS_DIR)/syn_shard.lef" PICTURE_SIZE=1100 \
	PICTURE_TITLE=$(notdir $(TOP_BUILD))/final.def PICTURE_PNG=doc/images/top_routed.png \
		klayout -zz -r scripts/layout_picture.py > $(PICTURE_OUT)/top.log 2>&1 \
		|| { tail -20 $(PICTURE_OUT)/top.log; exit 1; }
	@head -2 $(PICTURE_OUT)/top.log

# Instances by class, and hold cells by the ends of their paths
# These read the stage that the flow left and never start it, so a missing
# database fails instead of being built behind them.
TOP_TABLE_STAGE ?= final

top-cell-table:
	@mkdir -p $(TOP_BUILD)/reports $(TOP_LOGS)
	CELL_TABLE_DB=$(TOP_BUILD)/$(TOP_TABLE_STAGE).odb CELL_TABLE_OUT=$(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_cells.txt \
		TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) \
		$(TOP_ROUTER) scripts/top_cell_table.tcl > $(TOP_LOGS)/cell_table.log 2>&1 \
		|| { tail -5 $(TOP_LOGS)/cell_table.log; exit 1; }
	HOLD_ENDS_DB=$(TOP_BUILD)/$(TOP_TABLE_STAGE).odb HOLD_ENDS_OUT=$(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_hold_ends.txt \
		TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) \
		$(TOP_ROUTER) scripts/top_hold_ends.tcl > $(TOP_LOGS)/hold_ends.log 2>&1 \
		|| { tail -5 $(TOP_LOGS)/hold_ends.log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_cells.txt $(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_hold_ends.txt

# Repair buffers by the nets and ends that they serve
top-repair-buffers:
	@mkdir -p $(TOP_BUILD)/reports $(TOP_LOGS)
	REPAIR_TABLE_DB=$(TOP_BUILD)/$(TOP_TABLE_STAGE).odb REPAIR_TABLE_OUT=$(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_repair_buffers.txt \
		REPAIR_TABLE_DETAILS=$(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_repair_buffers_by_cell.txt \
		TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) \
		$(TOP_ROUTER) scripts/top_repair_buffers.tcl > $(TOP_LOGS)/repair_buffers.log 2>&1 \
		|| { tail -5 $(TOP_LOGS)/repair_buffers.log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_repair_buffers.txt

# Least delay of the request bus at FF, placement estimates
top-request-bus-delay:
	@mkdir -p $(TOP_BUILD)/reports $(TOP_LOGS)
	BUS_DELAY_DB=$(TOP_BUILD)/$(TOP_TABLE_STAGE).odb BUS_DELAY_OUT=$(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_request_bus_delay.txt \
		TOP_SHARD_LEF=$(TOP_SHARD_LEF) TOP_SHARD_LIB=$(TOP_SHARD_LIB) \
		$(TOP_ROUTER) scripts/request_bus_delay.tcl > $(TOP_LOGS)/request_bus_delay.log 2>&1 \
		|| { tail -5 $(TOP_LOGS)/request_bus_delay.log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(TOP_TABLE_STAGE)_request_bus_delay.txt

# Feed points for the drop analysis
# The sign-off configuration includes the points under the bumps, which
# follow the die and the M9 straps. They are written into signoff/ by hand
# after a change of outline, and the check fails when the committed file
# no longer matches the grid.
TOP_POWER_SOURCES := signoff/syn_admit.power.toml

top-power-sources: $(TOP_BUILD)/pdn.def scripts/top_power_sources.py
	python3 scripts/top_power_sources.py $(TOP_BUILD)/pdn.def $(TOP_POWER_SOURCES)

check-power-sources: $(TOP_BUILD)/pdn.def scripts/top_power_sources.py
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/top_power_sources.py $(TOP_BUILD)/pdn.def $(TOP_BUILD)/reports/power_sources.toml
	@cmp -s $(TOP_BUILD)/reports/power_sources.toml $(TOP_POWER_SOURCES) \
		|| { echo "$(TOP_POWER_SOURCES) does not match the grid of $(TOP_BUILD)/pdn.def: run make top-power-sources"; exit 1; }

# Checks of the placed top
check-top: $(TOP_BUILD)/place.def
	@mkdir -p $(TOP_LOGS)
	CHECK_DEF=$(TOP_BUILD)/place.def TOP_SHARD_LEF=$(TOP_SHARD_LEF) \
		$(TOP_ROUTER) scripts/check_top_floorplan.tcl > $(TOP_LOGS)/check_top_floorplan.log 2>&1 \
		|| { grep check_top_floorplan $(TOP_LOGS)/check_top_floorplan.log; exit 1; }
	@grep check_top_floorplan $(TOP_LOGS)/check_top_floorplan.log

# The check must fail on a top with known faults, each one named
TOP_BAD_CASE := tests/cases/top_floorplan_bad.def

check-top-case: $(TOP_BAD_CASE) scripts/check_top_floorplan.tcl
	@mkdir -p $(TOP_LOGS)
	-CHECK_DEF=$(TOP_BAD_CASE) TOP_SHARD_LEF=$(TOP_SHARD_LEF) \
		$(TOP_ROUTER) scripts/check_top_floorplan.tcl > $(TOP_LOGS)/check_top_case.log 2>&1
	@grep check_top_floorplan $(TOP_LOGS)/check_top_case.log
	@for item in orientation channels pins m7_reservation scan; do \
		grep -q "FAIL $$item:" $(TOP_LOGS)/check_top_case.log \
			|| { echo "check-top-case: $$item was not caught"; exit 1; }; \
	done
	@grep -q "check_top_floorplan: 5 failures" $(TOP_LOGS)/check_top_case.log

# CI: synthesis of the top and the early sign-off of its constraints
ci-top: $(TOP_BUILD)/synth.v
	signoff run signoff/syn_admit.toml --early $(TOP_BUILD)/synth.v --out build/signoff/syn_admit.early
