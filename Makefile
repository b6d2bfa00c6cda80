# ============================================================================
# Makefile
# Naknek-SPM build, checks and flow stages
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

TOP         := naknek_spm
BUILD       := build
THREADS     ?= 4
NUM_TAGS    ?= 32

.PHONY: all help
all: help

help:
	@echo "make bench | model | synth | floorplan | place | check-floorplan | ci | signoff"

include tools/tools.mk
include mk/tech.mk
include $(filter-out mk/tech.mk,$(sort $(wildcard mk/*.mk)))
