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
yosys_run = LEVEL=$(1) OUT_DIR=build/$(2) RTL_FILES="$(call rtl_files,$(2))" $(YOSYS) -c flow/synth.tcl
openroad_run = LEVEL=$(1) OUT_DIR=build/$(2) SDC=constraints/$(2).sdc SIGNOFF_MODE=flow \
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

# The top reads the partition's early abstract
channel_views := build/$(channel)/$(channel).lef build/$(channel)/$(channel).lib

$(eval $(call level_rules,channel,$(channel),))
$(eval $(call level_rules,top,$(top),$(channel_views)))
$(eval $(call stage_rule,channel,$(channel),abstract,$(channel).lib,$(openroad_common) flow/settings_channel.tcl flow/abstract.tcl build/$(channel)/detail_place.odb constraints/$(channel).sdc,$(call openroad_run,channel,$(channel),abstract)))
build/$(channel)/$(channel).lef: build/$(channel)/$(channel).lib

.PHONY: FORCE
FORCE:

.PHONY: clean-channel clean-top
clean-channel:
	rm -rf build/$(channel)
clean-top:
	rm -rf build/$(top)

# Checks of every landing, called by continuous integration
.PHONY: check
check:
	flow/check.sh
