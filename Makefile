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
.PHONY: check-floorplan test-floorplan fourstate test-fourstate test-scan-shift
check-floorplan:
	python3 scripts/check_floorplan.py ilkn_lane_group --build $(BUILD)
	python3 scripts/check_floorplan.py ilkn_rx --build $(BUILD)

test-floorplan:
	python3 tests/cases/floorplan/run_cases.py $(BUILD)/checks/floorplan_cases

fourstate: $(BUILD)/ilkn_lane_group/synth/synth.v $(BUILD)/ilkn_rx/synth/synth.v
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_lane_group --netlist $(BUILD)/ilkn_lane_group/synth/synth.v --out $(BUILD)/checks/fourstate/ilkn_lane_group
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_rx --netlist $(BUILD)/ilkn_rx/synth/synth.v --partition-netlist $(BUILD)/ilkn_lane_group/synth/synth.v --out $(BUILD)/checks/fourstate/ilkn_rx

test-fourstate: $(BUILD)/ilkn_lane_group/synth/synth.v
	python3 scripts/fourstate/cut_reset.py $< $(BUILD)/checks/fourstate/cut_group.v 'g_lane[1].u_lane.u_reset.u_reset_sync.stage'
	! SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/fourstate/run_fourstate.py ilkn_lane_group --netlist $(BUILD)/checks/fourstate/cut_group.v --out $(BUILD)/checks/fourstate/cut_group

test-scan-shift:
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/scan_shift.py --netlist tests/cases/scan/tiny_chain.v --chains tests/cases/scan/tiny_chain.chains --top tiny_chain --out $(BUILD)/checks/scan/tiny
	! SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" python3 scripts/scan_shift.py --netlist tests/cases/scan/tiny_chain_broken.v --chains tests/cases/scan/tiny_chain.chains --top tiny_chain --out $(BUILD)/checks/scan/tiny_broken

