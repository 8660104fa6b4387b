# LAYOUT OF ilkn_lane_group

PNR ?= laypnr
PNR_HOOKS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

GROUP_LAYOUT := $(BUILD)/ilkn_lane_group/layout
GROUP_NETLIST ?= $(BUILD)/ilkn_lane_group/synth/synth.v
GROUP_SDC ?= constraints/ilkn_lane_group.func.sdc
GROUP_FLOW := flow/ilkn_lane_group
GROUP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/reports.tcl

GROUP_ENV := LEVEL=ilkn_lane_group LAYOUT_DIR=$(GROUP_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(GROUP_NETLIST) SDC_FILE=$(GROUP_SDC) THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS)

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a touched but unchanged file rebuilds nothing.
GROUP_FLOORPLAN_INPUTS := $(GROUP_NETLIST) $(GROUP_SDC) $(GROUP_COMMON) \
  $(GROUP_FLOW)/settings.tcl $(GROUP_FLOW)/floorplan.tcl $(GROUP_FLOW)/pdn.tcl
GROUP_PLACE_INPUTS := $(GROUP_SDC) $(GROUP_COMMON) flow/common/checks.tcl \
  $(GROUP_FLOW)/settings.tcl $(GROUP_FLOW)/place.tcl

define group_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(GROUP_LAYOUT)/stamps/floorplan.sha: $(GROUP_FLOORPLAN_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_FLOORPLAN_INPUTS))

$(GROUP_LAYOUT)/stamps/place.sha: $(GROUP_PLACE_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_PLACE_INPUTS))

.PHONY: group-stamp-check

# STAGES
$(GROUP_LAYOUT)/1_floorplan.odb: $(GROUP_LAYOUT)/stamps/floorplan.sha
	@mkdir -p $(GROUP_LAYOUT)/logs
	set -o pipefail; $(GROUP_ENV) $(PNR) -exit $(GROUP_FLOW)/floorplan.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/1_floorplan.log || { rm -f $@; exit 1; }

# The checks at the end of global placement fail the stage, and its
# database is removed, so that a later make does not take it as built.
$(GROUP_LAYOUT)/2_gplace.odb: $(GROUP_LAYOUT)/1_floorplan.odb $(GROUP_LAYOUT)/stamps/place.sha
	set -o pipefail; $(GROUP_ENV) PLACE_STEP=global $(PNR) -exit $(GROUP_FLOW)/place.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/2_gplace.log || { rm -f $@; exit 1; }

$(GROUP_LAYOUT)/3_place.odb: $(GROUP_LAYOUT)/2_gplace.odb $(GROUP_LAYOUT)/stamps/place.sha
	set -o pipefail; $(GROUP_ENV) PLACE_STEP=detailed $(PNR) -exit $(GROUP_FLOW)/place.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/3_place.log || { rm -f $@; exit 1; }

$(GROUP_LAYOUT)/ilkn_lane_group.lef: $(GROUP_LAYOUT)/3_place.odb

# The picture comes from the open-source layout viewer, since the placer
# draws none.
$(GROUP_LAYOUT)/place.png: $(GROUP_LAYOUT)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="R L" \
	  DEF_FILE=$(GROUP_LAYOUT)/3_place.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $(GROUP_LAYOUT)/logs/place_png.log 2>&1

# TARGETS
.PHONY: floorplan-group gplace-group place-group layout-group
floorplan-group: $(GROUP_LAYOUT)/1_floorplan.odb
gplace-group: $(GROUP_LAYOUT)/2_gplace.odb
place-group: $(GROUP_LAYOUT)/3_place.odb
layout-group: $(GROUP_LAYOUT)/3_place.odb $(GROUP_LAYOUT)/ilkn_lane_group.lef $(GROUP_LAYOUT)/place.png
