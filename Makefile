# ============================================================================
# Makefile
# Naknek-SPM build, checks and flow stages
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

TOP         := naknek_spm
GRADE       ?= base
THREADS     ?= 4
NUM_TAGS    ?= 32

.PHONY: all help
all: help

help:
	@echo "make bench | model | synth | floorplan | place | check-floorplan | ci | signoff  (GRADE=base|fast)"

include mk/grade.mk
include tools/tools.mk
include mk/tech.mk
include $(filter-out mk/grade.mk mk/tech.mk,$(sort $(wildcard mk/*.mk)))
