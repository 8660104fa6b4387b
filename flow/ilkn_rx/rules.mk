# LAYOUT OF ilkn_rx

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_LAYOUT := $(BUILD)/ilkn_rx/layout
TOP_NETLIST ?= $(BUILD)/ilkn_rx/synth/synth.v
TOP_SDC ?= constraints/ilkn_rx.func.sdc
TOP_SHIFT_SDC ?= constraints/ilkn_rx.shift.sdc
TOP_GROUP_VIEWS ?= $(BUILD)/ilkn_lane_group/views
TOP_GROUP_LEF ?= $(TOP_GROUP_VIEWS)/ilkn_lane_group.lef
TOP_GROUP_LIB ?= $(TOP_GROUP_VIEWS)/ilkn_lane_group_SS.lib
TOP_GROUP_LIB_TT ?= $(TOP_GROUP_VIEWS)/ilkn_lane_group_TT.lib
TOP_GROUP_LIB_FF ?= $(TOP_GROUP_VIEWS)/ilkn_lane_group_FF.lib
TOP_GROUP_GDS ?= $(BUILD)/ilkn_lane_group/layout/final.gds
TOP_FLOW := flow/ilkn_rx
TOP_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/reports.tcl
TOP_TIMING := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_GROUP_LIB) $(TOP_GROUP_LIB_FF) $(TOP_COMMON) \
  flow/common/scenes.tcl flow/common/clock_tree.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/timing.tcl

TOP_ENV = LEVEL=ilkn_rx LAYOUT_DIR=$(TOP_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) THREADS=$(THREADS) \
  FLOW_HOOKS=$(PNR_HOOKS) GROUP_LEF=$(TOP_GROUP_LEF) GROUP_LIB=$(TOP_GROUP_LIB) GROUP_LIB_FF=$(TOP_GROUP_LIB_FF)

# CONTENT STAMPS
# A stage's stamp holds the checksums of its inputs and of the stamp before
# it, and is rewritten only when they change, so a touched but unchanged file
# rebuilds nothing. The checksums are taken on every call, so that a changed
# list of inputs or an older file put in place also counts.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-stamp-check,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamp-check

$(TOP_LAYOUT)/stamps/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC) $(TOP_GROUP_LEF) $(TOP_GROUP_LIB) \
    $(TOP_COMMON) $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/place.sha: $(TOP_LAYOUT)/stamps/floorplan.sha flow/common/checks.tcl flow/common/spares.tcl \
    $(TOP_FLOW)/place.tcl $(TOP_FLOW)/timing.tcl top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/ir.sha: $(TOP_LAYOUT)/stamps/place.sha $(TOP_GROUP_LIB_TT) $(TOP_FLOW)/ir.tcl \
    top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/cts.sha: $(TOP_LAYOUT)/stamps/place.sha $(TOP_TIMING) $(TOP_FLOW)/checks.tcl \
    $(TOP_FLOW)/cts.tcl top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/route.sha: $(TOP_LAYOUT)/stamps/cts.sha flow/common/routed_repair.tcl \
    $(TOP_FLOW)/route.tcl top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/eco.sha: $(TOP_LAYOUT)/stamps/route.sha $(TOP_FLOW)/checks.tcl $(TOP_FLOW)/eco.tcl \
    top-stamp-check
	$(top_stamp)

$(TOP_LAYOUT)/stamps/finish.sha: $(TOP_LAYOUT)/stamps/eco.sha $(TOP_FLOW)/finish.tcl top-stamp-check
	$(top_stamp)

# STAGES
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_LAYOUT)/stamps/floorplan.sha
	@mkdir -p $(TOP_LAYOUT)/logs
	set -o pipefail; $(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/floorplan.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/1_floorplan.log || { rm -f $@; exit 1; }

# The checks at the end of global placement fail the stage, and its
# database is removed, so that a later make does not take it as built.
$(TOP_LAYOUT)/2_gplace.odb: $(TOP_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/stamps/place.sha
	set -o pipefail; $(TOP_ENV) PLACE_STEP=global $(PNR) -exit $(TOP_FLOW)/place.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/2_gplace.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/3_place.odb: $(TOP_LAYOUT)/2_gplace.odb $(TOP_LAYOUT)/stamps/place.sha
	set -o pipefail; $(TOP_ENV) PLACE_STEP=detailed $(PNR) -exit $(TOP_FLOW)/place.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/3_place.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/4_cts.odb: $(TOP_LAYOUT)/3_place.odb $(TOP_LAYOUT)/stamps/cts.sha
	set -o pipefail; $(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/cts.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/4_cts.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/4_cts.odb $(TOP_LAYOUT)/stamps/route.sha
	set -o pipefail; $(TOP_ENV) ROUTE_STEP=global $(PNR) -exit $(TOP_FLOW)/route.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/5_1_grt.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/5_1_grt.odb $(TOP_LAYOUT)/stamps/route.sha
	set -o pipefail; $(TOP_ENV) ROUTE_STEP=detailed $(PNR) -exit $(TOP_FLOW)/route.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/5_2_route.log || { rm -f $@; exit 1; }

# The final database, its DEF and netlist come from one session, ahead of
# extraction.
# ECO
# A scripted round on the routed database, which the finish stage reads. It
# changes nothing where every end meets timing.
$(TOP_LAYOUT)/6_eco.odb: $(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/stamps/eco.sha
	set -o pipefail; $(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/eco.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/6_eco.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/final.odb: $(TOP_LAYOUT)/6_eco.odb $(TOP_LAYOUT)/stamps/finish.sha
	set -o pipefail; $(TOP_ENV) $(PNR) -exit $(TOP_FLOW)/finish.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/6_final.log || { rm -f $@; exit 1; }

$(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.v: $(TOP_LAYOUT)/final.odb

# The layout viewer merges the cells, the partition's GDS and the routed
# top. The SRAM has no layout and stays an empty cell.
TOP_VTS := R L
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(TOP_GROUP_GDS) $(TOP_GROUP_LEF) $(TOP_FLOW)/merge_gds.py
	klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def=$(TOP_LAYOUT)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_GROUP_LEF)" \
	  -rd cells="$(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd blocks="$(TOP_GROUP_GDS)" -rd empty='fake.*' \
	  > $(TOP_LAYOUT)/logs/final_gds.log 2>&1 || { cat $(TOP_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

# Static IR drop on the placed design, at the typical corner.
$(TOP_LAYOUT)/ir/report.txt: $(TOP_LAYOUT)/3_place.odb $(TOP_LAYOUT)/stamps/ir.sha
	set -o pipefail; $(TOP_ENV) CORNER=typical GROUP_LIB=$(TOP_GROUP_LIB_TT) $(PNR) -exit $(TOP_FLOW)/ir.tcl \
	  2>&1 | tee $(TOP_LAYOUT)/logs/ir.log || { rm -f $@; exit 1; }

# The pictures come from the open-source layout viewer, since the placer
# draws none.
$(TOP_LAYOUT)/%.png: $(TOP_LAYOUT)/%.odb $(TOP_FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$(TOP_LAYOUT)/$*.def IMAGE_FILE=$@ \
	  openroad -exit -no_init $(TOP_FLOW)/image.tcl > $(TOP_LAYOUT)/logs/$*_png.log 2>&1

# TARGETS
.PHONY: floorplan-top gplace-top place-top ir-top layout-top cts-top route-top final-top eco-top
floorplan-top: $(TOP_LAYOUT)/1_floorplan.odb
gplace-top: $(TOP_LAYOUT)/2_gplace.odb
place-top: $(TOP_LAYOUT)/3_place.odb
ir-top: $(TOP_LAYOUT)/ir/report.txt
layout-top: $(TOP_LAYOUT)/3_place.odb $(TOP_LAYOUT)/ir/report.txt \
  $(TOP_LAYOUT)/1_floorplan.png $(TOP_LAYOUT)/3_place.png
cts-top: $(TOP_LAYOUT)/4_cts.odb $(TOP_LAYOUT)/4_cts.png
route-top: $(TOP_LAYOUT)/5_2_route.odb $(TOP_LAYOUT)/5_2_route.png
final-top: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/final.gds
eco-top: $(TOP_LAYOUT)/6_eco.odb
