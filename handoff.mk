# HAND-OFF VIEWS
# Copies of what the layout, view and clock report rules build, taken after
# make signoff has judged them.
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS := ilkn_lane_group ilkn_rx
HANDOFF_CORNERS := SS TT FF

HANDOFF_COPIES :=
HANDOFF_WRITTEN :=

# handoff_copy FILE SOURCE
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.part && mv $$@.part $$@
HANDOFF_COPIES += $(1)=$(2)
endef

# TOP
$(eval $(call handoff_copy,ilkn_rx/ilkn_rx.gds,$(TOP_LAYOUT)/final.gds))
$(eval $(call handoff_copy,ilkn_rx/ilkn_rx.v,$(TOP_LAYOUT)/final.v))
$(eval $(call handoff_copy,ilkn_rx/ilkn_rx.func.sdc,constraints/ilkn_rx.func.sdc))
$(eval $(call handoff_copy,ilkn_rx/ilkn_rx.shift.sdc,constraints/ilkn_rx.shift.sdc))
$(eval $(call handoff_copy,ilkn_rx/scan_chains.txt,$(TOP_LAYOUT)/scan_chains.txt))
$(eval $(call handoff_copy,ilkn_rx/spares.txt,$(TOP_LAYOUT)/spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,ilkn_rx/ilkn_rx_$(corner).spef,$(HANDOFF_SIGNOFF)/ilkn_rx/parasitics/$(corner).spef)))

# PARTITION
$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group.lef,$(GROUP_VIEWS)/ilkn_lane_group.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group_$(corner).lib,$(GROUP_VIEWS)/ilkn_lane_group_$(corner).lib)))
$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group.gds,$(GROUP_LAYOUT)/final.gds))
$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group.v,$(GROUP_LAYOUT)/final.v))
$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group.func.sdc,constraints/ilkn_lane_group.func.sdc))
$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group.shift.sdc,constraints/ilkn_lane_group.shift.sdc))
$(eval $(call handoff_copy,ilkn_lane_group/scan_chains.txt,$(GROUP_LAYOUT)/scan_chains.txt))
$(eval $(call handoff_copy,ilkn_lane_group/spares.txt,$(GROUP_LAYOUT)/spares.txt))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,ilkn_lane_group/ilkn_lane_group_$(corner).spef,$(HANDOFF_SIGNOFF)/ilkn_lane_group/parasitics/$(corner).spef)))

# CLOCK REPORTS
$(CLOCK_REPORT_DIR)/clock_report_SS.rpt $(CLOCK_REPORT_DIR)/clock_report_FF.rpt &: $(CLOCK_REPORT_INPUTS)
	$(MAKE) clock-report

$(foreach corner,SS FF,$(eval $(call handoff_copy,reports/clock_report_$(corner).rpt,$(CLOCK_REPORT_DIR)/clock_report_$(corner).rpt)))

# NETLISTS WITH SUPPLY PINS
$(HANDOFF)/ilkn_rx/ilkn_rx.pg.v: $(TOP_LAYOUT)/final.odb scripts/write_pg_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR) -exit scripts/write_pg_netlist.tcl > $(TOP_LAYOUT)/logs/pg_netlist.log 2>&1 \
	  || { cat $(TOP_LAYOUT)/logs/pg_netlist.log; rm -f $@; exit 1; }

$(HANDOFF)/ilkn_lane_group/ilkn_lane_group.pg.v: $(GROUP_LAYOUT)/final.odb scripts/write_pg_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR) -exit scripts/write_pg_netlist.tcl > $(GROUP_LAYOUT)/logs/pg_netlist.log 2>&1 \
	  || { cat $(GROUP_LAYOUT)/logs/pg_netlist.log; rm -f $@; exit 1; }

HANDOFF_WRITTEN += ilkn_rx/ilkn_rx.pg.v=$(TOP_LAYOUT)/final.odb \
  ilkn_lane_group/ilkn_lane_group.pg.v=$(GROUP_LAYOUT)/final.odb

# SIGN-OFF OUTPUTS
# Only a sign-off run writes these, so a missing one stops the hand-off here.
$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "HANDOFF FAIL: $@ is missing; make signoff writes it" >&2; exit 1

$(HANDOFF_SIGNOFF)/%.spef:
	@echo "HANDOFF FAIL: $@ is missing; make signoff writes it" >&2; exit 1

# MANIFEST
# The manifest step fails when a sign-off report is missing, when a listed
# file is missing, empty or of the wrong kind, and when a layout, view or
# source differs from the checksums that the report recorded. It runs on
# every call, so that the commit and tree state are current. The reports
# come first, so that a missing one fails before any copy, as
# make handoff HANDOFF_SIGNOFF=build/no-signoff shows.
HANDOFF_REPORTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(firstword $(subst =, ,$(pair)))))

.PHONY: handoff
handoff: $(HANDOFF)/manifest.json

$(HANDOFF)/manifest.json: $(HANDOFF_REPORTS) $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) \
	  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(HANDOFF_SIGNOFF)/$(level)/report.json) \
	  $(addprefix --copy ,$(HANDOFF_COPIES)) $(addprefix --written ,$(HANDOFF_WRITTEN))

# CLOCK REPORT EXCERPT
.PHONY: clock-excerpt
clock-excerpt: $(CLOCK_REPORT_DIR)/clock_report_SS.rpt $(CLOCK_REPORT_DIR)/clock_report_FF.rpt
	python3 scripts/clock_excerpt.py --target clock-excerpt --out runs/handoff-clock-report.txt \
	  --layout $(GROUP_LAYOUT)/final.def --layout $(TOP_LAYOUT)/final.def $^
