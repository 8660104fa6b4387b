# LAYOUT OF ilkn_lane_group

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

GROUP_LAYOUT := $(BUILD)/ilkn_lane_group/layout
GROUP_NETLIST ?= $(BUILD)/ilkn_lane_group/synth/synth.v
GROUP_SDC ?= constraints/ilkn_lane_group.func.sdc
GROUP_SHIFT_SDC ?= constraints/ilkn_lane_group.shift.sdc
GROUP_FLOW := flow/ilkn_lane_group
GROUP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/reports.tcl
GROUP_TIMING := $(GROUP_SDC) $(GROUP_SHIFT_SDC) flow/common/setup.tcl flow/common/reports.tcl \
  flow/common/scenes.tcl flow/common/clock_tree.tcl $(GROUP_FLOW)/settings.tcl
GROUP_VIEWS := $(BUILD)/ilkn_lane_group/views

GROUP_ENV := LEVEL=ilkn_lane_group LAYOUT_DIR=$(GROUP_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(GROUP_NETLIST) SDC_FILE=$(GROUP_SDC) SHIFT_SDC_FILE=$(GROUP_SHIFT_SDC) THREADS=$(THREADS) \
  FLOW_HOOKS=$(PNR_HOOKS)

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a touched but unchanged file rebuilds nothing.
GROUP_FLOORPLAN_INPUTS := $(GROUP_NETLIST) $(GROUP_SDC) $(GROUP_COMMON) \
  $(GROUP_FLOW)/settings.tcl $(GROUP_FLOW)/floorplan.tcl $(GROUP_FLOW)/pdn.tcl
GROUP_PLACE_INPUTS := $(GROUP_SDC) $(GROUP_COMMON) flow/common/checks.tcl flow/common/spares.tcl \
  $(GROUP_FLOW)/settings.tcl $(GROUP_FLOW)/place.tcl
GROUP_CTS_INPUTS := $(GROUP_TIMING) $(GROUP_FLOW)/cts.tcl
GROUP_ROUTE_INPUTS := $(GROUP_TIMING) flow/common/routed_repair.tcl flow/common/ports.tcl $(GROUP_FLOW)/route.tcl
GROUP_FINISH_INPUTS := $(GROUP_TIMING) $(GROUP_FLOW)/finish.tcl flow/common/gds_merge.py
GROUP_VIEWS_INPUTS := $(GROUP_TIMING) $(GROUP_FLOW)/views.tcl
GROUP_ECO_INPUTS := $(GROUP_TIMING) flow/common/routed_repair.tcl $(GROUP_FLOW)/eco.tcl

define group_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(GROUP_LAYOUT)/stamps/floorplan.sha: $(GROUP_FLOORPLAN_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_FLOORPLAN_INPUTS))

$(GROUP_LAYOUT)/stamps/place.sha: $(GROUP_PLACE_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_PLACE_INPUTS))

$(GROUP_LAYOUT)/stamps/cts.sha: $(GROUP_CTS_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_CTS_INPUTS))

$(GROUP_LAYOUT)/stamps/route.sha: $(GROUP_ROUTE_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_ROUTE_INPUTS))

$(GROUP_LAYOUT)/stamps/finish.sha: $(GROUP_FINISH_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_FINISH_INPUTS))

$(GROUP_LAYOUT)/stamps/views.sha: $(GROUP_VIEWS_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_VIEWS_INPUTS))

$(GROUP_LAYOUT)/stamps/eco.sha: $(GROUP_ECO_INPUTS) group-stamp-check
	$(call group_stamp,$(GROUP_ECO_INPUTS))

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

$(GROUP_LAYOUT)/4_cts.odb: $(GROUP_LAYOUT)/3_place.odb $(GROUP_LAYOUT)/stamps/cts.sha
	set -o pipefail; $(GROUP_ENV) $(PNR) -exit $(GROUP_FLOW)/cts.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/4_cts.log || { rm -f $@; exit 1; }

$(GROUP_LAYOUT)/5_1_grt.odb: $(GROUP_LAYOUT)/4_cts.odb $(GROUP_LAYOUT)/stamps/route.sha
	set -o pipefail; $(GROUP_ENV) ROUTE_STEP=global $(PNR) -exit $(GROUP_FLOW)/route.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/5_1_grt.log || { rm -f $@; exit 1; }

$(GROUP_LAYOUT)/5_2_route.odb: $(GROUP_LAYOUT)/5_1_grt.odb $(GROUP_LAYOUT)/stamps/route.sha
	set -o pipefail; $(GROUP_ENV) ROUTE_STEP=detailed $(PNR) -exit $(GROUP_FLOW)/route.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/5_2_route.log || { rm -f $@; exit 1; }

# The final database, its DEF and netlist come from one session. The files
# beside the database get a recipe of their own, so that make reads their
# new times before it judges the GDS.
$(GROUP_LAYOUT)/final.odb: $(GROUP_LAYOUT)/6_eco.odb $(GROUP_LAYOUT)/stamps/finish.sha
	set -o pipefail; $(GROUP_ENV) $(PNR) -exit $(GROUP_FLOW)/finish.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/6_final.log || { rm -f $@; exit 1; }

$(GROUP_LAYOUT)/final.def $(GROUP_LAYOUT)/final.v: $(GROUP_LAYOUT)/final.odb
	@test -f $@

# The cell layouts are merged by the open-source layout viewer, with the
# platform's layer map, and the cells stay instances.
GROUP_VTS := R L
$(GROUP_LAYOUT)/final.gds: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/final.def flow/common/gds_merge.py
	klayout -zz -r flow/common/gds_merge.py -rd def=$(GROUP_LAYOUT)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(GROUP_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  -rd gds="$(foreach vt,$(GROUP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  > $(GROUP_LAYOUT)/logs/final_gds.log 2>&1 || { cat $(GROUP_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

# VIEWS
# The abstract comes from the routed database. Each timing model is written
# in a session of its own corner, since a session with several corners
# gives every model the slow clock to output.
$(GROUP_VIEWS)/ilkn_lane_group.lef: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/stamps/views.sha
	@mkdir -p $(GROUP_VIEWS)
	set -o pipefail; $(GROUP_ENV) VIEW=lef VIEW_DIR=$(GROUP_VIEWS) $(PNR) -exit $(GROUP_FLOW)/views.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/views_lef.log || { rm -f $@; exit 1; }

# A view is written for one mode. The functional view has no arc on the
# scan outputs, which test_mode holds at 0 there, so each corner's view also
# takes those arcs from a shift-mode view of the same corner.
$(GROUP_VIEWS)/func/ilkn_lane_group_%.lib: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/stamps/views.sha
	@mkdir -p $(@D)
	set -o pipefail; $(GROUP_ENV) VIEW=$* VIEW_DIR=$(@D) $(PNR) -exit $(GROUP_FLOW)/views.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/views_$*.log || { rm -f $@; exit 1; }

$(GROUP_VIEWS)/shift/ilkn_lane_group_%.lib: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/stamps/views.sha
	@mkdir -p $(@D)
	set -o pipefail; $(GROUP_ENV) SDC_FILE=$(GROUP_SHIFT_SDC) VIEW=$* VIEW_DIR=$(@D) \
	  $(PNR) -exit $(GROUP_FLOW)/views.tcl 2>&1 | tee $(GROUP_LAYOUT)/logs/views_$*_shift.log || { rm -f $@; exit 1; }

$(GROUP_VIEWS)/ilkn_lane_group_%.lib: $(GROUP_VIEWS)/func/ilkn_lane_group_%.lib \
  $(GROUP_VIEWS)/shift/ilkn_lane_group_%.lib scripts/merge_scan_views.py
	python3 scripts/merge_scan_views.py $(GROUP_VIEWS)/func/ilkn_lane_group_$*.lib \
	  $(GROUP_VIEWS)/shift/ilkn_lane_group_$*.lib $@ --pins 'scan_out[*]'

.SECONDARY: $(foreach c,SS TT FF,$(GROUP_VIEWS)/func/ilkn_lane_group_$(c).lib $(GROUP_VIEWS)/shift/ilkn_lane_group_$(c).lib)

# ECO
# A scripted round on the routed database, which the finish stage reads. It
# changes nothing where every end meets timing.
$(GROUP_LAYOUT)/6_eco.odb: $(GROUP_LAYOUT)/5_2_route.odb $(GROUP_LAYOUT)/stamps/eco.sha
	set -o pipefail; $(GROUP_ENV) $(PNR) -exit $(GROUP_FLOW)/eco.tcl \
	  2>&1 | tee $(GROUP_LAYOUT)/logs/6_eco.log || { rm -f $@; exit 1; }

# The pictures come from the open-source layout viewer, since the placer
# draws none.
$(GROUP_LAYOUT)/place.png: $(GROUP_LAYOUT)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="R L" \
	  DEF_FILE=$(GROUP_LAYOUT)/3_place.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $(GROUP_LAYOUT)/logs/place_png.log 2>&1

$(GROUP_LAYOUT)/route.png: $(GROUP_LAYOUT)/5_2_route.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS="R L" \
	  DEF_FILE=$(GROUP_LAYOUT)/5_2_route.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $(GROUP_LAYOUT)/logs/route_png.log 2>&1

# TARGETS
GROUP_VIEW_FILES := $(GROUP_VIEWS)/ilkn_lane_group.lef $(GROUP_VIEWS)/ilkn_lane_group_SS.lib \
  $(GROUP_VIEWS)/ilkn_lane_group_TT.lib $(GROUP_VIEWS)/ilkn_lane_group_FF.lib
GROUP_SIGNOFF_INPUTS := $(GROUP_LAYOUT)/final.def $(GROUP_LAYOUT)/final.gds $(GROUP_VIEW_FILES)

.PHONY: floorplan-group gplace-group place-group layout-group cts-group route-group final-group \
  views-group eco-group
floorplan-group: $(GROUP_LAYOUT)/1_floorplan.odb
gplace-group: $(GROUP_LAYOUT)/2_gplace.odb
place-group: $(GROUP_LAYOUT)/3_place.odb
layout-group: $(GROUP_LAYOUT)/3_place.odb $(GROUP_LAYOUT)/ilkn_lane_group.lef $(GROUP_LAYOUT)/place.png
cts-group: $(GROUP_LAYOUT)/4_cts.odb
route-group: $(GROUP_LAYOUT)/5_2_route.odb $(GROUP_LAYOUT)/route.png
final-group: $(GROUP_LAYOUT)/final.odb $(GROUP_LAYOUT)/final.gds
views-group: $(GROUP_VIEW_FILES)
eco-group: $(GROUP_LAYOUT)/6_eco.odb
