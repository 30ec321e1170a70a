# Rochelle-IM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

channel := rochelle_channel
top := rochelle_im
levels := channel top

# RTL file list of a design, from its design description
rtl_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# Write a stage's input stamp from the inputs' content and the command,
# touching it only when that has changed, so that a stage reruns on new
# content and never on a date
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $($(1)) echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

common := flow/platform.tcl
openroad_common := $(common) flow/timing_setup.tcl flow/report_timing.tcl

# Stage rule: level, design, stage, output, inputs, command, and the name of
# a command whose output counts as an input too
define stage_rule
build/$(2)/$(3).stamp: $(5) FORCE
	$$(call write_stamp,$(7),$(6))

build/$(2)/$(4): build/$(2)/$(3).stamp
	@echo "Running $(1) $(3)"
	$(6) 2>&1 | tee build/$(2)/$(3).log
	@test -f $$@

.PHONY: $(1)-$(3)
$(1)-$(3): build/$(2)/$(4)
endef

# Yosys and OpenROAD commands of a level
yosys_run = LEVEL=$(1) $(if $(filter top,$(1)),PARTITION_VIEWS=$(PARTITION_VIEWS) )OUT_DIR=build/$(2) RTL_FILES="$(call rtl_files,$(2))" $(YOSYS) -c flow/synth.tcl
openroad_run = LEVEL=$(1) $(if $(filter top,$(1)),PARTITION_VIEWS=$(PARTITION_VIEWS) )OUT_DIR=build/$(2) SDC=constraints/$(2).sdc SIGNOFF_MODE=flow \
	$(OPENROAD) -no_init -exit flow/$(3).tcl

# Synthesis reads only the first section of the settings
synth_settings_channel = sed -n '/^\# Synthesis$$/,/^$$/p' flow/settings_channel.tcl | sha256sum;
synth_settings_top = sed -n '/^\# Synthesis$$/,/^$$/p' flow/settings_top.tcl | sha256sum;

# Stages of both levels
define level_rules
$(call stage_rule,$(1),$(2),synth,synth.v,$(common) flow/synth.tcl $(call rtl_files,$(2)) $(3),$(call yosys_run,$(1),$(2)),synth_settings_$(1))
$(call stage_rule,$(1),$(2),floorplan,floorplan.odb,$(common) flow/settings_$(1).tcl flow/floorplan_$(1).tcl build/$(2)/synth.v $(3),$(call openroad_run,$(1),$(2),floorplan_$(1)))
$(call stage_rule,$(1),$(2),pdn,pdn.odb,$(common) flow/settings_$(1).tcl flow/pdn_$(1).tcl build/$(2)/floorplan.odb,$(call openroad_run,$(1),$(2),pdn_$(1)))
$(call stage_rule,$(1),$(2),scan_swap,scan_swap.odb,$(common) flow/settings_$(1).tcl flow/scan_swap.tcl build/$(2)/pdn.odb,$(call openroad_run,$(1),$(2),scan_swap))
$(call stage_rule,$(1),$(2),global_place,global_place.odb,$(openroad_common) flow/settings_$(1).tcl flow/global_place.tcl build/$(2)/scan_swap.odb constraints/$(2).sdc $(3),$(call openroad_run,$(1),$(2),global_place))
$(call stage_rule,$(1),$(2),scan_stitch,scan_stitch.odb,$(common) flow/settings_$(1).tcl flow/scan_stitch.tcl build/$(2)/global_place.odb,$(call openroad_run,$(1),$(2),scan_stitch))
$(call stage_rule,$(1),$(2),detail_place,detail_place.odb,$(openroad_common) flow/settings_$(1).tcl flow/detail_place.tcl flow/image.tcl build/$(2)/scan_stitch.odb constraints/$(2).sdc $(3),$(call openroad_run,$(1),$(2),detail_place))

.PHONY: $(1)-place
$(1)-place: $(1)-detail_place
endef

# The top places on the routed partition's abstract and its slow budget view
# (the slow view with each port at its budget, flow/budget_view.tcl), or with
# PARTITION_VIEWS=early on the abstract of the placed partition
PARTITION_VIEWS ?= routed
export PARTITION_VIEWS
ifeq ($(PARTITION_VIEWS),early)
channel_abstract := build/$(channel)/$(channel)
channel_views := $(channel_abstract)_top.lef build/$(channel)/$(channel).lib
else
channel_abstract := build/$(channel)/$(channel)_routed
channel_views := $(channel_abstract)_top.lef build/$(channel)/$(channel)_slow.lib build/$(channel)/$(channel)_slow_budget.lib
endif
channel_obstructions := $(channel_abstract)_top_obstructions.tcl

# The abstract that the top reads: the partition's own less its obstructions
# on its highest routing layer, which the top's global routing puts back as
# obstructions of its own (flow/top_abstract.py). Those of the routed
# partition are its own wires and straps on that layer, from an abstract
# without bloat, so that the top routes across it between them.
channel_top_layer := M6
build/$(channel)/$(channel)_top.lef build/$(channel)/$(channel)_top_obstructions.tcl &: \
		build/$(channel)/$(channel).lef flow/top_abstract.py
	$(PYTHON) flow/top_abstract.py $< build/$(channel)/$(channel)_top.lef \
		build/$(channel)/$(channel)_top_obstructions.tcl $(channel_top_layer)
build/$(channel)/$(channel)_routed_top.lef build/$(channel)/$(channel)_routed_top_obstructions.tcl &: \
		build/$(channel)/$(channel)_routed.lef build/$(channel)/$(channel)_routed_shapes.lef flow/top_abstract.py
	$(PYTHON) flow/top_abstract.py $< build/$(channel)/$(channel)_routed_top.lef \
		build/$(channel)/$(channel)_routed_top_obstructions.tcl $(channel_top_layer) \
		build/$(channel)/$(channel)_routed_shapes.lef

$(eval $(call level_rules,channel,$(channel),))
$(eval $(call level_rules,top,$(top),$(channel_views)))
build/$(top)/floorplan.stamp: flow/pins.tcl
build/$(top)/global_place.stamp: flow/place_port_registers.tcl flow/place_feedthrough_repeaters.tcl flow/cell_bands.tcl flow/place_leg_repeaters.tcl
build/$(top)/detail_place.stamp: flow/fanout_tree.tcl flow/place_leg_repeaters.tcl
$(eval $(call stage_rule,channel,$(channel),abstract,$(channel).lib,$(openroad_common) flow/settings_channel.tcl flow/abstract.tcl build/$(channel)/detail_place.odb constraints/$(channel).sdc,$(call openroad_run,channel,$(channel),abstract)))
build/$(channel)/$(channel).lef: build/$(channel)/$(channel).lib

.PHONY: FORCE
FORCE:

.PHONY: clean-channel clean-top
clean-channel:
	rm -rf build/$(channel)
clean-top:
	rm -rf build/$(top)

# Back end of the partition: clock tree, routing, final database and views
backend_common := $(common) flow/settings_channel.tcl flow/timing_corners.tcl flow/report_stage.tcl \
	constraints/$(channel).sdc
views_run = for corner in slow typical fast; do VIEW_CORNER=$$$$corner \
	$(call openroad_run,channel,$(channel),views) || exit 1; done

$(eval $(call stage_rule,channel,$(channel),clock_tree,clock_tree.odb,$(backend_common) flow/clock_tree.tcl flow/image.tcl build/$(channel)/detail_place.odb,$(call openroad_run,channel,$(channel),clock_tree)))
$(eval $(call stage_rule,channel,$(channel),global_route,global_route.odb,$(backend_common) flow/global_route.tcl build/$(channel)/clock_tree.odb,$(call openroad_run,channel,$(channel),global_route)))
$(eval $(call stage_rule,channel,$(channel),detail_route,detail_route.odb,$(backend_common) flow/detail_route.tcl flow/image.tcl build/$(channel)/global_route.odb,$(call openroad_run,channel,$(channel),detail_route)))
$(eval $(call stage_rule,channel,$(channel),route_repair,route_repair.odb,$(backend_common) flow/route_repair.tcl flow/reroute.tcl flow/port_skew.tcl flow/port_skew_probe.tcl build/$(channel)/detail_route.odb,$(call openroad_run,channel,$(channel),route_repair)))
$(eval $(call stage_rule,channel,$(channel),finish,final.odb,$(common) flow/settings_channel.tcl flow/finish.tcl build/$(channel)/route_repair.odb,$(call openroad_run,channel,$(channel),finish)))
$(eval $(call stage_rule,channel,$(channel),views,$(channel)_slow.lib,$(common) flow/settings_channel.tcl flow/views.tcl flow/view_derate.tcl build/$(channel)/final.odb constraints/$(channel).sdc,$(views_run)))
# The budget views that the top's flow times on, at SS for setup and at FF for hold
budget_view_run = for corner in slow fast; do VIEW_CORNER=$$$$corner \
	$(call openroad_run,channel,$(channel),budget_view) || exit 1; done
$(eval $(call stage_rule,channel,$(channel),budget_view,$(channel)_slow_budget.lib,$(common) flow/settings_channel.tcl flow/budget_view.tcl build/$(channel)/final.odb build/$(channel)/$(channel)_slow.lib constraints/$(channel).sdc,$(budget_view_run)))
build/$(channel)/$(channel)_fast_budget.lib: build/$(channel)/$(channel)_slow_budget.lib
build/$(channel)/final.def build/$(channel)/final.v build/$(channel)/final.gds: build/$(channel)/final.odb
build/$(channel)/$(channel)_typical.lib build/$(channel)/$(channel)_fast.lib build/$(channel)/$(channel)_routed.lef \
		build/$(channel)/$(channel)_routed_shapes.lef: \
	build/$(channel)/$(channel)_slow.lib

.PHONY: channel-route channel-final
channel-route: channel-route_repair
channel-final: channel-finish

# Scan shift, flat timing and floorplan targets: the project's own checks
# beside sign-off. They read the final databases unless given others, and
# never start a flow stage.
CHANNEL_DB ?= build/$(channel)/final.odb
TOP_DB ?= build/$(top)/final.odb
STA ?= sta

.PHONY: channel-scan_shift top-scan_shift
channel-scan_shift:
	flow/scan_shift.sh channel $(CHANNEL_DB)
top-scan_shift:
	flow/scan_shift.sh top $(TOP_DB) $(CHANNEL_DB)

# MBIST runs of the bench and the four-state check on the routed netlists,
# the top with the partition's netlist in its four instances
TOP_NETLIST ?= build/$(top)/final.v
PARTITION_NETLIST ?= build/$(channel)/final.v

.PHONY: mbist_gatesim channel-four_state top-four_state
mbist_gatesim:
	tests/mbist_gatesim.sh $(TOP_NETLIST) $(PARTITION_NETLIST)
channel-four_state:
	tests/four_state.sh build/dft/four_state_channel channel $(PARTITION_NETLIST)
top-four_state:
	tests/four_state.sh build/dft/four_state_top top $(TOP_NETLIST) $(PARTITION_NETLIST)

# Flat timing, one session for each mode and corner (make -j3 flat_timing)
flat_runs := $(foreach mode,func mbist shift,$(foreach corner,slow fast,flat_timing-$(mode)-$(corner)))
.PHONY: flat_timing $(flat_runs)
flat_timing: $(flat_runs)
$(flat_runs): flat_timing-%:
	SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
		$(STA) -no_init -no_splash -exit flow/flat_timing.tcl

# Flat timing of the placed levels, with estimated parasitics and ideal clocks
flat_placed := build/dft/flat_placed
.PHONY: flat_timing-placed
flat_timing-placed:
	LEVEL=channel DATABASE=build/$(channel)/detail_place.odb OUT_DIR=$(flat_placed) \
		$(OPENROAD) -no_init -exit flow/flat_estimate.tcl
	LEVEL=top DATABASE=build/$(top)/detail_place.odb OUT_DIR=$(flat_placed) \
		$(OPENROAD) -no_init -exit flow/flat_estimate.tcl
	$(MAKE) flat_timing IDEAL_CLOCKS=1 OUT_DIR=build/dft/flat_timing_placed \
		TOP_NETLIST=$(flat_placed)/$(top).v TOP_SPEF=$(flat_placed)/$(top).spef \
		PARTITION_NETLIST=$(flat_placed)/$(channel).v PARTITION_SPEF=$(flat_placed)/$(channel).spef

.PHONY: channel-targets top-targets
channel-targets:
	LEVEL=channel DATABASE=$(CHANNEL_DB) $(OPENROAD) -no_init -exit flow/report_targets.tcl
top-targets:
	LEVEL=top DATABASE=$(TOP_DB) $(OPENROAD) -no_init -exit flow/report_targets.tcl

# Pin order of the top's neighbors, written from the routed top. Name the
# run that made the database, for example make pin_order PIN_ORDER_RUN=T19.
PIN_ORDER_RUN ?=
.PHONY: pin_order
pin_order:
	DATABASE=$(TOP_DB) OUTPUT=doc/pin_order.rst RUN=$(PIN_ORDER_RUN) \
		$(OPENROAD) -no_init -exit flow/pin_order.tcl

# Static IR drop of both levels in func and mbist, on the databases above.
# The top's run adds the partition's figures of the same mode, so ir_drop
# runs the partition first and the top even when the partition misses.
IR_DROP_DIR ?= build/ir_drop
ir_drop_modes := func mbist
channel_ir_runs := $(foreach mode,$(ir_drop_modes),channel-ir_drop-$(mode))
top_ir_runs := $(foreach mode,$(ir_drop_modes),top-ir_drop-$(mode))

.PHONY: ir_drop channel-ir_drop top-ir_drop $(channel_ir_runs) $(top_ir_runs)
ir_drop:
	$(MAKE) -k channel-ir_drop; status=$$?; $(MAKE) -k top-ir_drop && exit $$status
channel-ir_drop: $(channel_ir_runs)
top-ir_drop: $(top_ir_runs)
$(channel_ir_runs): channel-ir_drop-%:
	@mkdir -p $(IR_DROP_DIR)
	LEVEL=channel DATABASE=$(CHANNEL_DB) OUT_DIR=$(IR_DROP_DIR) SDC=constraints/$(channel).sdc SIGNOFF_MODE=$* \
		$(OPENROAD) -no_init -exit flow/ir_drop.tcl 2>&1 | tee $(IR_DROP_DIR)/$(channel)_$*.log
$(top_ir_runs): top-ir_drop-%:
	@mkdir -p $(IR_DROP_DIR)
	LEVEL=top DATABASE=$(TOP_DB) OUT_DIR=$(IR_DROP_DIR) SDC=constraints/$(top).sdc SIGNOFF_MODE=$* \
		$(OPENROAD) -no_init -exit flow/ir_drop.tcl 2>&1 | tee $(IR_DROP_DIR)/$(top)_$*.log

# Power budget of the partition from its sign-off report and the partition's IR runs
.PHONY: power_budget
power_budget:
	$(PYTHON) flow/power_budget.py build/signoff/$(channel)/report.json $(IR_DROP_DIR)

# Setup slack at the partition's macro pins in func and mbist, with the
# parasitics extracted beside its database
CHANNEL_SPEF ?= $(dir $(CHANNEL_DB))final.spef
macro_paths_runs := $(foreach mode,func mbist,macro_paths-$(mode))

.PHONY: macro_paths $(macro_paths_runs)
macro_paths: $(macro_paths_runs)
$(macro_paths_runs): macro_paths-%:
	@mkdir -p build/macro_paths
	LEVEL=channel DATABASE=$(CHANNEL_DB) SPEF=$(CHANNEL_SPEF) SDC=constraints/$(channel).sdc SIGNOFF_MODE=$* \
		REPORT=build/macro_paths/$(channel)_$*.rpt \
		$(OPENROAD) -no_init -exit flow/report_macro_paths.tcl 2>&1 | tee build/macro_paths/$(channel)_$*.log

# Hand-off views of both levels in build/handoff, from their final databases
# and the partition's views. It never starts a flow stage.
.PHONY: handoff
handoff:
	flow/handoff.sh

# Full rebuild from a clean checkout and sign-off of both levels. It takes
# hours, so continuous integration never runs it.
.PHONY: signoff
signoff:
	flow/signoff.sh

# Checks of every landing, called by continuous integration
.PHONY: check
check:
	flow/check.sh

# Back end of the top: clock tree, routing and final database. It reads the
# partition's final views and layout, so run it with -o on the partition's
# final.odb and rochelle_channel_slow.lib while that back end is in other hands.
top_channel_timing := build/$(channel)/$(channel)_slow_budget.lib build/$(channel)/$(channel)_fast_budget.lib
top_channel_layout := build/$(channel)/$(channel)_routed.lef build/$(channel)/final.gds
top_backend_common := $(common) flow/settings_top.tcl flow/timing_corners.tcl flow/report_stage.tcl \
	constraints/$(top).sdc $(top_channel_timing)

$(eval $(call stage_rule,top,$(top),clock_tree,clock_tree.odb,$(top_backend_common) flow/clock_tree.tcl flow/clock_branches.tcl flow/clock_balance.tcl flow/image.tcl build/$(top)/detail_place.odb,$(call openroad_run,top,$(top),clock_tree)))
$(eval $(call stage_rule,top,$(top),global_route,global_route.odb,$(top_backend_common) flow/global_route.tcl flow/partition_obstructions.tcl $(channel_obstructions) build/$(top)/clock_tree.odb,$(call openroad_run,top,$(top),global_route)))
$(eval $(call stage_rule,top,$(top),detail_route,detail_route.odb,$(top_backend_common) flow/detail_route.tcl flow/image.tcl build/$(top)/global_route.odb,$(call openroad_run,top,$(top),detail_route)))
$(eval $(call stage_rule,top,$(top),route_repair,route_repair.odb,$(top_backend_common) flow/route_repair.tcl flow/reroute.tcl build/$(top)/detail_route.odb,$(call openroad_run,top,$(top),route_repair)))
# The top's timing ECO on the repaired database, with the vias extracted at
# the platform's resistance, and its finish on the result
$(eval $(call stage_rule,top,$(top),eco,eco.odb,$(top_backend_common) flow/eco.tcl flow/reroute.tcl build/$(top)/route_repair.odb,$(call openroad_run,top,$(top),eco)))
$(eval $(call stage_rule,top,$(top),finish,final.odb,$(common) flow/settings_top.tcl flow/finish.tcl build/$(top)/eco.odb $(top_channel_layout),FINISH_INPUT=eco $(call openroad_run,top,$(top),finish)))
build/$(top)/final.def build/$(top)/final.v build/$(top)/final.gds: build/$(top)/final.odb

.PHONY: top-route top-final
top-route: top-eco
top-final: top-finish
