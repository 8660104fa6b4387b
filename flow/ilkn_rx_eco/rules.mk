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

$(ECO_LAYOUT)/stamps/finish.sha: $(ECO_LAYOUT)/stamps/patch.sha $(ECO_FLOW)/repair.tcl $(ECO_FLOW)/finish.tcl \
    top-stamp-check
	$(top_stamp)

# Patch, placement, incremental global route and detailed route run in one
# session, because the incremental router follows the edits of the session
# that started it. 1_patch and 2_grt are saved on the way.
$(ECO_LAYOUT)/3_route.odb: $(ECO_LAYOUT)/stamps/patch.sha
	@mkdir -p $(ECO_LAYOUT)/logs
	set -o pipefail; $(ECO_ENV) $(PNR) -exit $(ECO_FLOW)/patch.tcl \
	  2>&1 | tee $(ECO_LAYOUT)/logs/3_route.log || { rm -f $@; exit 1; }

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/3_route.odb

# The same session stopped after global routing, to judge the patch
# before the detailed router runs.
.PHONY: eco-grt
eco-grt: $(ECO_LAYOUT)/stamps/patch.sha
	@mkdir -p $(ECO_LAYOUT)/logs
	set -o pipefail; $(ECO_ENV) ECO_STOP_AFTER=grt $(PNR) -exit $(ECO_FLOW)/patch.tcl \
	  2>&1 | tee $(ECO_LAYOUT)/logs/2_grt.log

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

.PHONY: eco-patch eco-route final-eco
eco-patch: $(ECO_PATCH_TCL)
eco-route: $(ECO_LAYOUT)/3_route.odb
final-eco: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.gds
