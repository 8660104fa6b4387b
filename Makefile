# Threadfin-ILKN build. Tool commands are defined in tools/tools.mk.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4

include tools/tools.mk
-include flow/ilkn_lane_group/rules.mk
-include flow/ilkn_rx/rules.mk

.PHONY: all
all: synth

