# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy sim
SIM_FLAGS ?= -nospecify --threads $(THREADS)
EQUIV ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PRE_CTS_MARGIN_PS ?= 30
PNR_HOOKS ?= $(ROOT)/tools/hooks

# LIBRARIES
# Slow corner. Logic maps to RVT and LVT; flops and clock cells come from the
# RVT sequential library alone, and SLVT is swapped in by slack after placement.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
LOGIC_LIBS := $(foreach vt,RVT LVT, \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
LOGIC_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LIB := $(ASAP7_LIB)/fakeregfile_64x64.lib
SRAM_LEF := $(ASAP7)/lef/fakeregfile_64x64.lef

# SOURCES
# The design files list the RTL. Without them the folders are read, package
# first; the top also reads the partition's RTL, which it keeps as a black box.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PACKAGE := rtl/common/ilkn_pkg.sv
COMMON_FILES := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
GROUP_FILES := $(if $(wildcard designs/ilkn_lane_group.json), \
    $(call design_files,designs/ilkn_lane_group.json), \
    $(COMMON_FILES) $(sort $(wildcard rtl/group/*.sv)))
TOP_FILES := $(if $(wildcard design.json), \
    $(call design_files,design.json), \
    $(COMMON_FILES) $(sort $(wildcard rtl/group/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

# CONTENT STAMPS
# A stamp holds the hashes of a step's inputs and settings and is rewritten
# only when they change, because a fresh checkout gives every file a new date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(SYNTH) --version; echo $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
GROUP_SYNTH := $(BUILD)/ilkn_lane_group/synth
GROUP_SDC := constraints/ilkn_lane_group.func.sdc
TOP_SYNTH := $(BUILD)/ilkn_rx/synth
TOP_SDC := constraints/ilkn_rx.func.sdc

SYNTH_ENV = THREADS=$(THREADS) SYNTH_LIBS="$(LOGIC_LIBS)" SYNTH_LEFS="$(LOGIC_LEFS)" \
    SYNTH_RC=$(ASAP7)/setRC.tcl

.PHONY: synth synth-group synth-top
synth: synth-group synth-top
synth-group: $(GROUP_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

$(GROUP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,tools/synth.tcl $(GROUP_SDC) $(GROUP_FILES),$(LOGIC_LIBS))

$(GROUP_SYNTH)/synth.v: $(GROUP_SYNTH)/inputs.sha256
	rm -f $@
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl ilkn_lane_group $(@D) $(GROUP_SDC) $(GROUP_FILES) \
	    2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SDC-002" $(@D)/synth.log

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,tools/synth.tcl $(TOP_SDC) $(TOP_FILES),$(LOGIC_LIBS) $(SRAM_LIB) $(PRE_CTS_MARGIN_PS))

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha256
	rm -f $@
	$(SYNTH_ENV) SYNTH_MACRO_LIBS=$(SRAM_LIB) SYNTH_BLACKBOXES=ilkn_lane_group \
	    PRE_CTS_MARGIN_PS=$(PRE_CTS_MARGIN_PS) \
	    $(SYNTH) tools/synth.tcl ilkn_rx $(@D) $(TOP_SDC) $(TOP_FILES) \
	    2> $(@D)/synth.log || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SDC-002" $(@D)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The scan outputs
# leave both sides, to be compared in functional mode once chains are stitched.
GROUP_EQUIV := $(BUILD)/ilkn_lane_group/equiv
comma := ,

.PHONY: equiv-group
equiv-group: $(GROUP_SYNTH)/synth.v
	rm -rf $(GROUP_EQUIV)
	mkdir -p $(GROUP_EQUIV)/in
	$(SYNTH) ref --top ilkn_lane_group $(addprefix --lib ,$(LOGIC_LIBS)) \
	    --remove-port scan_out --findings $(GROUP_EQUIV)/in/ref.findings \
	    -o $(GROUP_EQUIV)/in/ref.v $(GROUP_FILES) 2> $(GROUP_EQUIV)/ref.log
	python3 tools/eqcheck/drop_ports.py $(GROUP_SYNTH)/synth.v $(GROUP_EQUIV)/in/net.v \
	    --top ilkn_lane_group --port scan_out
	cp -r $(GROUP_SYNTH)/stages $(GROUP_EQUIV)/in/stages
	sed "s|@LIBERTY_FILES@|$(patsubst %,'%'$(comma),$(LOGIC_LIBS))|; s|,\]|]|" \
	    tools/eqcheck/ilkn_lane_group.yaml > $(GROUP_EQUIV)/job.yaml
	cd $$(realpath $(GROUP_EQUIV)) && $(EQUIV) --config job.yaml

# EQUIVALENCE OF A ROUTED TOP
# The routed netlist against its RTL, with the partitions as black boxes
# and the SRAMs compared at their pins. The scan outputs leave both sides
# and scan and test mode are held off.
TOP_EQUIV_LIBS = $(LOGIC_LIBS) $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SRAM_LIB)

# top_equiv FOLDER NETLIST STAGES SOURCES
define top_equiv
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH) ref --top ilkn_rx $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --blackbox ilkn_lane_group \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) 2> $(1)/ref.log
	python3 tools/eqcheck/drop_ports.py $(2) $(1)/in/net.v --top ilkn_rx --port scan_out
	cp -r $(3) $(1)/in/stages
	sed "s|@LIBERTY_FILES@|$(patsubst %,'%'$(comma),$(TOP_EQUIV_LIBS))|; s|,\]|]|" \
	    tools/eqcheck/ilkn_rx.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef

.PHONY: equiv-top
equiv-top: $(TOP_SYNTH)/synth.v $(BUILD)/ilkn_rx/layout/final.v
	$(call top_equiv,$(BUILD)/ilkn_rx/equiv,$(BUILD)/ilkn_rx/layout/final.v,$(TOP_SYNTH)/stages,$(TOP_FILES))

# BENCH FROM A RANDOM START
# The reset runs of the bench with every flop of the block drawn at random,
# which the sign-off runs, started from zero, never cover. The block's own
# assertions are dropped here, because they arm on an initial value that the
# random start overrides. A run passes on exit status 0 with a BENCH PASS
# line and no BENCH FAIL line.
RANDOM_START_DIR := $(BUILD)/bench/random_start
RANDOM_START_RUNS ?= resets reset_sweep
RANDOM_START_SEEDS ?= 1 2 3 4
RANDOM_START_FILES = tb/sim/asap7_cells.sv views/fakeregfile_64x64.sv $(TOP_FILES) $(shell cat tb/bench.f)
RANDOM_START_SIM = $(SIM) --top ilkn_rx_tb --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
    --cache $(RANDOM_START_DIR)/cache --two-state-module ilkn_rx --two-state-no-assert

.PHONY: bench-random-start
bench-random-start:
	@mkdir -p $(RANDOM_START_DIR)
	@failed=0; \
	for run in $(RANDOM_START_RUNS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START_DIR)/$$run.$$seed.log; \
	    $(RANDOM_START_SIM) --two-state=random:$$seed $(RANDOM_START_FILES) +test=$$run +random_start \
	      $(BENCH_ARGS) > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      result=PASS; \
	    else \
	      result=FAIL; \
	      failed=1; \
	    fi; \
	    printf "%-12s seed %-3s %s  exit %d  %s\n" $$run $$seed $$result $$status "$${verdict:-no verdict in $$log}"; \
	  done; \
	done; \
	exit $$failed
