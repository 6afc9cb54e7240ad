# ============================================================================
# Makefile : Hazel-ATC build, test and flow targets
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
NUM_CORES   ?= 4
export TMPDIR := /tmp

.PHONY: help bench signoff-bench ci

help:
	@echo "targets: bench model synth-slice synth-top slice-place top-place ci"

# ----------------------------------------------------------------------------
# Unit fragments
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
