# Threadfin-ILKN build. Tool commands are defined in tools/tools.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4

include tools/tools.mk
-include flow/ilkn_lane_group/rules.mk
-include flow/ilkn_rx/rules.mk
-include murphi/model.mk

.PHONY: all
all: synth

# OWN CHECKS
.PHONY: check-floorplan test-floorplan fourstate test-fourstate scan-shift scan-shift-group scan-shift-top \
  test-scan-shift test-merge-views
check-floorplan:
	python3 scripts/check_floorplan.py ilkn_lane_group --build $(BUILD) --def $(BUILD)/ilkn_lane_group/layout/final.def
	python3 scripts/check_floorplan.py ilkn_rx --build $(BUILD) --def $(BUILD)/ilkn_rx/layout/final.def
	$(MAKE) clock-report

test-floorplan:
	python3 tests/cases/floorplan/run_cases.py $(BUILD)/checks/floorplan_cases

fourstate: $(BUILD)/ilkn_lane_group/synth/synth.v $(BUILD)/ilkn_rx/synth/synth.v
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_lane_group --netlist $(BUILD)/ilkn_lane_group/synth/synth.v --out $(BUILD)/checks/fourstate/ilkn_lane_group
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_rx --netlist $(BUILD)/ilkn_rx/synth/synth.v --partition-netlist $(BUILD)/ilkn_lane_group/synth/synth.v --out $(BUILD)/checks/fourstate/ilkn_rx

test-fourstate: $(BUILD)/ilkn_lane_group/synth/synth.v
	python3 scripts/fourstate/cut_reset.py $< $(BUILD)/checks/fourstate/cut_group.v 'g_lane[1].u_lane.u_reset.u_reset_sync.stage'
	! SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_lane_group --netlist $(BUILD)/checks/fourstate/cut_group.v --out $(BUILD)/checks/fourstate/cut_group > $(BUILD)/checks/fourstate/cut_group.out 2>&1
	grep -q "FOURSTATE FAIL: control outputs unknown" $(BUILD)/checks/fourstate/cut_group.out

# The routed netlists and chain lists are read as they stand, never rebuilt
# from here.
SCAN_SHIFT = SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/scan_shift.py
GROUP_CHAINS := $(BUILD)/ilkn_lane_group/layout/scan_chains.txt
GROUP_SPARES := $(BUILD)/ilkn_lane_group/layout/spares.txt
TINY := tests/cases/scan/tiny_chain

scan-shift: scan-shift-group scan-shift-top

scan-shift-group:
	$(SCAN_SHIFT) --top ilkn_lane_group --netlist $(BUILD)/ilkn_lane_group/layout/final.v \
	  --chains $(GROUP_CHAINS) --spares $(GROUP_SPARES) --out $(BUILD)/checks/scan/ilkn_lane_group

scan-shift-top:
	$(SCAN_SHIFT) --top ilkn_rx --netlist $(BUILD)/ilkn_rx/layout/final.v \
	  --chains $(BUILD)/ilkn_rx/layout/scan_chains.txt \
	  --partition-netlist $(BUILD)/ilkn_lane_group/layout/final.v --partition-chains $(GROUP_CHAINS) \
	  --spares $(BUILD)/ilkn_rx/layout/spares.txt --partition-spares $(GROUP_SPARES) \
	  --library views/fakeregfile_64x64.sv --out $(BUILD)/checks/scan/ilkn_rx

# Two neighbours of partition chain 3 get each other's scan input, which
# shortens the chain by one flop and flips its parity. The tiny spare cases
# add a scan flop on no chain, a spare flop whose SI sits on chain 0 and a
# spare list that is missing.
test-scan-shift:
	$(SCAN_SHIFT) --netlist $(TINY).v --chains $(TINY).chains --spares $(TINY).spares --top tiny_chain --out $(BUILD)/checks/scan/tiny
	grep -q "^spares: 1 spare flops off the chains, SE/SI/D tied, outputs open; 2 spare gates$$" $(BUILD)/checks/scan/tiny/summary.txt
	! $(SCAN_SHIFT) --netlist $(TINY)_broken.v --chains $(TINY).chains --spares $(TINY).spares --top tiny_chain --out $(BUILD)/checks/scan/tiny_broken > $(BUILD)/checks/scan/tiny_broken.out 2>&1
	grep -q "chain 1: FAIL" $(BUILD)/checks/scan/tiny_broken.out
	! $(SCAN_SHIFT) --netlist $(TINY)_stray.v --chains $(TINY).chains --spares $(TINY).spares --top tiny_chain --out $(BUILD)/checks/scan/tiny_stray > $(BUILD)/checks/scan/tiny_stray.out 2>&1
	grep -q "^ERROR: tiny_chain: scan flop stray_flop is on no chain$$" $(BUILD)/checks/scan/tiny_stray.out
	! $(SCAN_SHIFT) --netlist $(TINY)_spare_si.v --chains $(TINY).chains --spares $(TINY).spares --top tiny_chain --out $(BUILD)/checks/scan/tiny_spare_si > $(BUILD)/checks/scan/tiny_spare_si.out 2>&1
	grep -q "^ERROR: tiny_chain: spare flop spare_g00_ff0 SI is on q1, not on a tie net$$" $(BUILD)/checks/scan/tiny_spare_si.out
	! $(SCAN_SHIFT) --netlist $(TINY).v --chains $(TINY).chains --spares $(TINY).missing --top tiny_chain --out $(BUILD)/checks/scan/tiny_no_spares > $(BUILD)/checks/scan/tiny_no_spares.out 2>&1
	grep -q "^ERROR: no file $(TINY).missing$$" $(BUILD)/checks/scan/tiny_no_spares.out
	python3 tests/cases/scan/swap_scan_inputs.py $(BUILD)/ilkn_lane_group/layout/final.v $(GROUP_CHAINS) 3 100 \
	  $(BUILD)/checks/scan/swapped/ilkn_lane_group.v
	! $(SCAN_SHIFT) --top ilkn_lane_group --netlist $(BUILD)/checks/scan/swapped/ilkn_lane_group.v \
	  --chains $(GROUP_CHAINS) --spares $(GROUP_SPARES) --out $(BUILD)/checks/scan/swapped > $(BUILD)/checks/scan/swapped.out 2>&1
	grep -q "^chain 3: FAIL, .*; the stream matches [0-9]* flops, inversion [01]; .* than listed, first .* at 100$$" \
	  $(BUILD)/checks/scan/swapped.out
	grep -q "^11 of 12 chains pass$$" $(BUILD)/checks/scan/swapped.out

# Both routed netlists linked under the top, with each partition's own
# parasitics, in every corner and mode.
FLAT_DIR := $(BUILD)/checks/flat_timing
FLAT_INPUTS := $(BUILD)/ilkn_rx/layout/final.v $(BUILD)/ilkn_rx/layout/final.spef \
  $(BUILD)/ilkn_lane_group/layout/final.v $(BUILD)/ilkn_lane_group/layout/final.spef
FLAT_RUN = python3 scripts/flat_timing.py --build $(BUILD) --pnr "$(PNR)" --threads $(THREADS) \
  --platform-dir $(FLOW_HOME)/platforms/asap7

.PHONY: flat-timing test-flat-timing
# The final session of each layout writes its SPEF beside the database.
$(BUILD)/ilkn_rx/layout/final.spef: $(BUILD)/ilkn_rx/layout/final.odb
$(BUILD)/ilkn_lane_group/layout/final.spef: $(BUILD)/ilkn_lane_group/layout/final.odb

flat-timing: $(FLAT_INPUTS) constraints/ilkn_rx.func.sdc constraints/ilkn_rx.shift.sdc
	$(FLAT_RUN) --out $(FLAT_DIR)

# A core_clk of 500 ps must fail on setup. A partition SPEF without its first
# 20 nets must fail on annotation, with the 20 nets missing by name and their
# drivers in all four copies.
test-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/test
	sed 's/-name core_clk -period 833.3 /-name core_clk -period 500 /' constraints/ilkn_rx.func.sdc \
	  > $(FLAT_DIR)/test/tight.func.sdc
	grep -q "core_clk -period 500 " $(FLAT_DIR)/test/tight.func.sdc
	! $(FLAT_RUN) --corners SS --modes func --func-sdc $(FLAT_DIR)/test/tight.func.sdc \
	  --out $(FLAT_DIR)/test/tight > $(FLAT_DIR)/test/tight.out 2>&1
	grep -q "^FLAT FAIL SS func: setup_wns=-" $(FLAT_DIR)/test/tight.out
	awk '/^\*D_NET/ {net++; skip = net <= 20} !skip {print} /^\*END/ {skip = 0}' \
	  $(BUILD)/ilkn_lane_group/layout/final.spef > $(FLAT_DIR)/test/cut.spef
	! $(FLAT_RUN) --corners SS --modes func --group-spef $(FLAT_DIR)/test/cut.spef \
	  --out $(FLAT_DIR)/test/cut > $(FLAT_DIR)/test/cut.out 2>&1
	grep -q "^FLAT FAIL SS func: session exited with 1, 100 nets or drivers without parasitics$$" \
	  $(FLAT_DIR)/test/cut.out

# Each corner's partition view takes its scan outputs' arcs from the
# shift-mode view (flow/ilkn_lane_group/rules.mk). A stand-in pair must merge
# to one arc set with the constant marker gone, and a shift view whose scan
# output has no arc must stop the merge.
VIEW_CASES := tests/cases/views
test-merge-views:
	@mkdir -p $(BUILD)/checks/views
	python3 scripts/merge_scan_views.py $(VIEW_CASES)/func.lib $(VIEW_CASES)/shift.lib \
	  $(BUILD)/checks/views/merged.lib --pins 'scan_out[*]'
	grep -q 'cell_fall(shift_template_2)' $(BUILD)/checks/views/merged.lib
	grep -q 'lu_table_template(shift_template_2)' $(BUILD)/checks/views/merged.lib
	! grep -q 'same_signal :' $(BUILD)/checks/views/merged.lib
	rm -f $(BUILD)/checks/views/no_arc.lib
	! python3 scripts/merge_scan_views.py $(VIEW_CASES)/func.lib $(VIEW_CASES)/shift_no_arc.lib \
	  $(BUILD)/checks/views/no_arc.lib --pins 'scan_out[*]' > $(BUILD)/checks/views/no_arc.out 2>&1
	grep -q 'pin scan_out\[0\] has no timing group in the shift view' $(BUILD)/checks/views/no_arc.out
	test ! -e $(BUILD)/checks/views/no_arc.lib

# ADDED CELLS
# Buffers, inverters and delay cells of the routed top that synthesis did not
# make, by stage, reason and net class, and the estimated against the
# extracted wire RC of the longest nets (runs/top-repair-cells.rst).
REPAIR_CELLS = python3 scripts/repair_cells.py --lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
REPAIR_DIR := $(BUILD)/checks/repair_cells
REPAIR_CASE := tests/cases/repair_cells

.PHONY: repair-cells test-repair-cells
repair-cells: $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/final.spef $(TOP_NETLIST) $(TOP_GROUP_LEF)
	$(REPAIR_CELLS) --lef $(SRAM_LEF) --lef $(TOP_GROUP_LEF) $(TOP_LAYOUT) --synth $(TOP_NETLIST) \
	  --out $(REPAIR_DIR)/ilkn_rx.rst --csv $(REPAIR_DIR)/ilkn_rx.csv

# The hand-written case holds one slew buffer and one delay cell. The same
# case must fail without its placement DEF and with a component line cut short.
test-repair-cells:
	@mkdir -p $(REPAIR_DIR)
	$(REPAIR_CELLS) $(REPAIR_CASE)/layout --synth $(REPAIR_CASE)/synth.v --no-spef > $(REPAIR_DIR)/case.out
	grep -q "^added buffers, inverters and delay cells  *2 " $(REPAIR_DIR)/case.out
	grep -q "^total  *0  *1  *0  *1  *0  *0  *2 " $(REPAIR_DIR)/case.out
	rm -rf $(REPAIR_DIR)/missing $(REPAIR_DIR)/broken
	cp -r $(REPAIR_CASE)/layout $(REPAIR_DIR)/missing
	rm $(REPAIR_DIR)/missing/3_place.def
	! $(REPAIR_CELLS) $(REPAIR_DIR)/missing --synth $(REPAIR_CASE)/synth.v --no-spef > $(REPAIR_DIR)/missing.out 2>&1
	grep -q "^repair_cells: FAIL: no DEF .*/missing/3_place.def$$" $(REPAIR_DIR)/missing.out
	cp -r $(REPAIR_CASE)/layout $(REPAIR_DIR)/broken
	sed -i 's/^    - load_slew1 .*/    - load_slew1 ;/' $(REPAIR_DIR)/broken/4_cts.def
	grep -q "^    - load_slew1 ;$$" $(REPAIR_DIR)/broken/4_cts.def
	! $(REPAIR_CELLS) $(REPAIR_DIR)/broken --synth $(REPAIR_CASE)/synth.v --no-spef > $(REPAIR_DIR)/broken.out 2>&1
	grep -q "^repair_cells: FAIL: .*/broken/4_cts.def:[0-9]*: cannot parse component" $(REPAIR_DIR)/broken.out

# CONTINUOUS INTEGRATION
# The sign-off command judges the bench, coverage, mutants and constraints
# of both levels; the flow runs the partition to GDS, its netlist is proved
# equal to the RTL and its scan chains are shifted through. Whole sign-off
# runs are outside CI (make signoff). .ci/run starts the two bench targets
# beside the flow, since each takes about ten minutes.
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-bench ci-bench-top ci-bench-group ci-flow ci-early ci-checks
ci: ci-model ci-bench ci-flow ci-early ci-checks

ci-model:
	python3 -m pytest tests/test_model.py -q -p no:cacheprovider

ci-bench: ci-bench-top ci-bench-group

ci-bench-top:
	$(SIGNOFF) run signoff/ilkn_rx.toml --only $(CI_BENCH_CHECKS) -j $(THREADS) --out $(CI_OUT)/ilkn_rx

ci-bench-group:
	$(SIGNOFF) run signoff/ilkn_lane_group.toml --only $(CI_BENCH_CHECKS) -j $(THREADS) --out $(CI_OUT)/ilkn_lane_group

ci-flow: synth place-group equiv-group final-group

ci-early: ci-flow
	$(SIGNOFF) run signoff/ilkn_lane_group.toml --early $(BUILD)/ilkn_lane_group/layout/3_place.def -j $(THREADS) --out $(CI_OUT)/ilkn_lane_group.early
	$(SIGNOFF) run signoff/ilkn_rx.toml --early $(BUILD)/ilkn_rx/synth/synth.v -j $(THREADS) --out $(CI_OUT)/ilkn_rx.early

ci-checks: ci-flow
	python3 scripts/check_floorplan.py ilkn_lane_group --build $(BUILD)
	$(MAKE) fourstate test-floorplan test-fourstate scan-shift-group test-scan-shift test-clock-report test-merge-views \
	  test-repair-cells bench-random-start

# BENCH
# Our own runs of the top-level bench in Verilator, with stand-ins for the
# kit cells that the RTL instantiates. The sign-off command runs the same
# bench with its own cell models.
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
RTL_FILES := $(call design_files,design.json)

.PHONY: bench
bench: $(BENCH_DIR)/obj/Vilkn_rx_tb
	@mkdir -p $(BENCH_DIR)/logs
	@for run in $(BENCH_RUNS); do \
	  $< +test=$$run $(BENCH_ARGS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  printf "%-20s %s\n" $$run "$$(grep -E '^BENCH (PASS|FAIL)|^FIGURE' $(BENCH_DIR)/logs/$$run.log | tail -2 | tr '\n' ' ')"; \
	done

$(BENCH_DIR)/obj/Vilkn_rx_tb: $(RTL_FILES) views/fakeregfile_64x64.sv tb/sim/asap7_cells.sv $(shell cat tb/bench.f)
	rm -rf $(@D) && mkdir -p $(@D)
	verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module ilkn_rx_tb -Mdir $(@D) \
	  tb/sim/asap7_cells.sv views/fakeregfile_64x64.sv $(RTL_FILES) $(shell cat tb/bench.f) > $(BENCH_DIR)/build.log 2>&1
	$(MAKE) -s -C $(@D) -f Vilkn_rx_tb.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_DIR)/build.log 2>&1

include tb/long.mk

# SIGN-OFF
# Every level is rebuilt from this checkout, the partition first because the
# top reads its views, then the sign-off command judges each level and the
# project's own checks run on the same layouts. Each own check runs even
# when another fails, and the target fails if any did.
.PHONY: signoff signoff-group signoff-top own-checks
signoff: signoff-group signoff-top
	@$(MAKE) own-checks

signoff-group: synth-group
	$(MAKE) final-group views-group
	$(SIGNOFF) run signoff/ilkn_lane_group.toml -j $(THREADS) --out $(BUILD)/signoff/ilkn_lane_group

signoff-top: synth-top signoff-group
	$(MAKE) final-top
	$(SIGNOFF) run signoff/ilkn_rx.toml -j $(THREADS) --out $(BUILD)/signoff/ilkn_rx

# The floorplan targets are judged on the routed layouts, whose cells
# include the tree, hold and port buffers.
OWN_CHECKS := "python3 scripts/check_floorplan.py ilkn_lane_group --build $(BUILD) --def $(BUILD)/ilkn_lane_group/layout/final.def" \
  "python3 scripts/check_floorplan.py ilkn_rx --build $(BUILD) --def $(BUILD)/ilkn_rx/layout/final.def" \
  "$(MAKE) fourstate" "$(MAKE) scan-shift" "$(MAKE) flat-timing" "$(MAKE) clock-report"
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; eval "$$check" || { echo "OWN CHECK FAILED: $$check"; failed=1; }; \
	done; exit $$failed

# ROUTING ACROSS THE STRIP
# Nets and free horizontal tracks across cuts through the top's SRAMs and
# the gaps between them, on the placed top (doc/plan.rst, "Routing across
# the strip").
.PHONY: cut-lines
cut-lines: $(BUILD)/ilkn_rx/layout/3_place.odb
	@mkdir -p $(BUILD)/cuts
	DB=$< OUT=$(BUILD)/cuts/ilkn_rx.txt $(PNR) -exit scripts/cut_lines.tcl > $(BUILD)/cuts/ilkn_rx.log 2>&1
	cat $(BUILD)/cuts/ilkn_rx.txt

# WORST PATHS
# The three worst setup paths of every clock on the routed top, at SS with
# its extracted wires (runs/top-worst-paths.rst).
.PHONY: worst-paths
worst-paths: $(BUILD)/ilkn_rx/layout/final.odb
	@mkdir -p $(BUILD)/checks
	set -o pipefail; $(TOP_ENV) STAGE=final PATHS=3 $(PNR) -exit scripts/worst_paths.tcl \
	  > $(BUILD)/checks/worst_paths.log 2>&1 || { tail -5 $(BUILD)/checks/worst_paths.log; exit 1; }
	grep -c '^CLOCK' $(BUILD)/checks/worst_paths.log

# GRAY BUSES AND CLOCK TREES
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_REPORT_INPUTS := $(BUILD)/ilkn_lane_group/layout/final.def $(BUILD)/ilkn_lane_group/layout/final.spef \
  $(BUILD)/ilkn_rx/layout/final.def $(BUILD)/ilkn_rx/layout/final.spef \
  $(BUILD)/ilkn_lane_group/views/ilkn_lane_group.lef \
  $(BUILD)/ilkn_lane_group/views/ilkn_lane_group_SS.lib $(BUILD)/ilkn_lane_group/views/ilkn_lane_group_FF.lib

.PHONY: clock-report test-clock-report
clock-report: $(CLOCK_REPORT_INPUTS)
	python3 scripts/clock_report.py --corner SS --build $(BUILD) --out $(CLOCK_REPORT_DIR) --threads $(THREADS)
	python3 scripts/clock_report.py --corner FF --build $(BUILD) --out $(CLOCK_REPORT_DIR) --threads $(THREADS)

# A lane whose write pointer bit 1 takes a detour and whose read pointer bit 2
# has no synchronizer must fail on both.
test-clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)/gray_detour
	! python3 scripts/clock_report.py --corner SS --levels group --threads $(THREADS) \
	  --group-netlist tests/cases/clock_report/gray_detour.v --group-module gray_detour \
	  --group-sdc tests/cases/clock_report/gray_detour.sdc --no-group-spef \
	  --out $(CLOCK_REPORT_DIR)/gray_detour > $(CLOCK_REPORT_DIR)/gray_detour.out 2>&1
	grep -q "^FAIL  gray spread g_lane\[0\].u_lane.u_elastic_buffer.write_gray " $(CLOCK_REPORT_DIR)/gray_detour.out
	grep -q "^FAIL  gray g_lane\[0\].u_lane.u_elastic_buffer.read_gray\[2\] .*reaches 0 first synchronizer stages" $(CLOCK_REPORT_DIR)/gray_detour.out
	grep -q "^3 passed, 3 failed" $(CLOCK_REPORT_DIR)/gray_detour.out

# SPARE CELL TABLE
# The integration notes' list of spare cells, from the spare lists and the
# placed DEFs of this build. SPARE_SOURCE names the build in the table.
SPARE_SOURCE ?= the build of commit $(shell git rev-parse --short HEAD)

.PHONY: spare-table
spare-table: $(GROUP_LAYOUT)/3_place.odb $(TOP_LAYOUT)/3_place.odb
	python3 scripts/spare_table.py --partition $(GROUP_LAYOUT)/spares.txt --top $(TOP_LAYOUT)/spares.txt \
	  --partition-def $(GROUP_LAYOUT)/3_place.def --top-def $(TOP_LAYOUT)/3_place.def \
	  --source "$(SPARE_SOURCE)" --out doc/spares.rst

# LAYOUT PICTURE
# The README's picture of the routed top by unit, with the spare cells
# marked, drawn by the open-source layout viewer's Python module.
.PHONY: layout-picture
layout-picture: $(TOP_LAYOUT)/final.def $(TOP_GROUP_LEF)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP_LAYOUT)/final.def doc/layout.png \
	  $(foreach lef,$(LOGIC_LEFS) $(SRAM_LEF) $(TOP_GROUP_LEF),--lef $(lef)) --mark $(TOP_LAYOUT)/spares.txt

# HAND-OFF
include handoff.mk
