# LANE-LOSS ECO OF ilkn_rx
# The frozen RTL and bench are copied under the build and the patches of
# eco/lanes_lost are applied to the copy. The layout starts from the signed
# top that the rules of flow/ilkn_rx rebuild.

ECO_NAME := lanes_lost
ECO_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(BUILD)/eco/$(ECO_NAME)
ECO_DESIGN := designs/ilkn_rx_eco.json
ECO_FLOW := flow/ilkn_rx_eco
ECO_LAYOUT := $(BUILD)/ilkn_rx_eco/layout
ECO_PATCH_TCL := $(ECO_LAYOUT)/patch/patch.tcl

# PATCHED SOURCES
# A patch that does not apply cleanly, in full, stops the build.
$(ECO_SOURCES)/applied: $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(ECO_SOURCES).part
	mkdir -p $(ECO_SOURCES).part
	cp -r rtl tb $(ECO_SOURCES).part/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES).part -p1 --batch --forward --no-backup-if-mismatch -r - -i $(ROOT)/$$patch \
	    || { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SOURCES)
	mv $(ECO_SOURCES).part $(ECO_SOURCES)
	ls $(ECO_PATCHES) > $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

# NETLIST PATCH
# The cones of the registers named in the list, from the netlist of the
# patched RTL, as calls of the patch stage.
ECO_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(SRAM_LEF) $(TOP_GROUP_LEF)

$(ECO_PATCH_TCL): $(ECO_SYNTH)/synth.v $(ECO_FLOW)/registers.txt scripts/eco_patch.py $(TOP_SYNTH)/synth.v
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --netlist $(ECO_SYNTH)/synth.v --top ilkn_rx \
	  --record $(ECO_SYNTH)/registers.tsv --frozen-record $(TOP_SYNTH)/registers.tsv \
	  --registers $(ECO_FLOW)/registers.txt $(addprefix --lef ,$(ECO_LEFS)) --out $@

# STAGES
ECO_ENV = LEVEL=ilkn_rx LAYOUT_DIR=$(ECO_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(ECO_SYNTH)/synth.v SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) THREADS=$(THREADS) \
  FLOW_HOOKS=$(PNR_HOOKS) GROUP_LEF=$(TOP_GROUP_LEF) GROUP_LIB=$(TOP_GROUP_LIB) GROUP_LIB_FF=$(TOP_GROUP_LIB_FF) \
  START_DB=$(TOP_LAYOUT)/final.odb START_CHAINS=$(TOP_LAYOUT)/scan_chains.txt PATCH_FILE=$(ECO_PATCH_TCL)

ECO_STAGE_SCRIPTS := $(TOP_TIMING) $(TOP_FLOW)/checks.tcl flow/common/routed_repair.tcl \
  $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/read_term.tcl $(ECO_FLOW)/patch.tcl

$(ECO_LAYOUT)/stamps/patch.sha: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/scan_chains.txt $(ECO_PATCH_TCL) \
    $(ECO_STAGE_SCRIPTS) top-stamp-check
	$(top_stamp)

$(ECO_LAYOUT)/stamps/held.sha: $(ECO_LAYOUT)/stamps/patch.sha $(ECO_FLOW)/held_route.tcl $(ECO_FLOW)/held_route.sh \
    top-stamp-check
	$(top_stamp)

$(ECO_LAYOUT)/stamps/finish.sha: $(ECO_LAYOUT)/stamps/held.sha $(ECO_FLOW)/repair.tcl $(ECO_FLOW)/finish.tcl \
    top-stamp-check
	$(top_stamp)

# Patch, placement, repair and an incremental global route, to judge the
# patch before routing, run in one session. The patched database keeps the
# signed wiring of every net whose pins did not change.
$(ECO_LAYOUT)/2_grt.odb: $(ECO_LAYOUT)/stamps/patch.sha
	@mkdir -p $(ECO_LAYOUT)/logs
	set -o pipefail; $(ECO_ENV) $(PNR) -exit $(ECO_FLOW)/patch.tcl \
	  2>&1 | tee $(ECO_LAYOUT)/logs/2_grt.log || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/1_patch.def $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/reports/eco_nets.txt: $(ECO_LAYOUT)/2_grt.odb

# HELD ROUTE
# The patch's nets are routed in scratch sessions read from the patched
# DEF, with the wiring of clock nets and of nets on the upper layers held,
# and their wiring is spliced into the patched DEF, from which the routed
# database is read.
ECO_HELD_ATTEMPTS := 8

$(ECO_LAYOUT)/3_held.def: $(ECO_LAYOUT)/stamps/held.sha $(ECO_LAYOUT)/2_grt.odb
	set -o pipefail; $(ECO_ENV) PNR=$(PNR) FLOW_DIR=$(ECO_FLOW) HELD_ATTEMPTS=$(ECO_HELD_ATTEMPTS) \
	  IN_DEF=$(ECO_LAYOUT)/1_patch.def ROUTE_NETS=$(ECO_LAYOUT)/reports/eco_nets.txt \
	  CRITICAL_NETS=$(ECO_LAYOUT)/reports/held_critical.txt OUT_DEF=$@ \
	  $(ECO_FLOW)/held_route.sh 2>&1 | tee $(ECO_LAYOUT)/logs/3_held.log || { rm -f $@; exit 1; }

# The splice and the read are quick and are redone whenever their scripts
# are newer.
$(ECO_LAYOUT)/3_route.def: $(ECO_LAYOUT)/3_held.def scripts/def_splice.py
	python3 scripts/def_splice.py $(ECO_LAYOUT)/1_patch.def $< $@ --changed $(ECO_LAYOUT)/reports/3_route_nets.txt

$(ECO_LAYOUT)/3_route.odb: $(ECO_LAYOUT)/3_route.def $(ECO_FLOW)/load_def.tcl
	set -o pipefail; $(ECO_ENV) DEF_FILE=$< $(PNR) -exit $(ECO_FLOW)/load_def.tcl \
	  2>&1 | tee $(ECO_LAYOUT)/logs/3_route.log || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/3_route.odb $(ECO_LAYOUT)/stamps/finish.sha
	set -o pipefail; $(ECO_ENV) $(PNR) -exit $(ECO_FLOW)/finish.tcl \
	  2>&1 | tee $(ECO_LAYOUT)/logs/final.log || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def $(TOP_GROUP_GDS) $(TOP_GROUP_LEF) $(TOP_FLOW)/merge_gds.py
	klayout -zz -r $(TOP_FLOW)/merge_gds.py -rd def=$(ECO_LAYOUT)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_GROUP_LEF)" \
	  -rd cells="$(foreach vt,$(TOP_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd blocks="$(TOP_GROUP_GDS)" -rd empty='fake.*' \
	  > $(ECO_LAYOUT)/logs/final_gds.log 2>&1 || { cat $(ECO_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

.PHONY: eco-patch eco-grt eco-route final-eco
eco-patch: $(ECO_PATCH_TCL)
eco-grt: $(ECO_LAYOUT)/2_grt.odb
eco-route: $(ECO_LAYOUT)/3_route.odb
final-eco: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds

# STANDING PATHS
# The worst paths that the patch does not touch, on the signed top and on
# the ECO'd top, each timed on its own extracted wires.
ECO_STANDING = $(ECO_ENV) STANDING_DB=$(1) STANDING_RECORD=$(2) STANDING_REPORT=$(3) \
  $(PNR) -exit $(ECO_FLOW)/standing.tcl > $(3:.rpt=.log) 2>&1 || { tail -5 $(3:.rpt=.log); exit 1; }

$(ECO_LAYOUT)/reports/standing_start.rpt: $(TOP_LAYOUT)/final.odb $(ECO_FLOW)/standing.tcl
	@mkdir -p $(@D)
	$(call ECO_STANDING,$<,,$@)

$(ECO_LAYOUT)/reports/standing_final.rpt: $(ECO_LAYOUT)/final.odb $(ECO_FLOW)/standing.tcl
	$(call ECO_STANDING,$<,$(ECO_LAYOUT)/eco_cells.txt,$@)

.PHONY: eco-standing
eco-standing: $(ECO_LAYOUT)/reports/standing_start.rpt $(ECO_LAYOUT)/reports/standing_final.rpt
	cat $^
