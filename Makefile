# Markdale-LFC build

PROJECT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(PROJECT)/build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Threads for every tool run, fixed so that runs repeat exactly
NUM_CORES ?= 4
export NUM_CORES

PYTHON ?= python3
OPENROAD ?= openroad
STAMP = $(PYTHON) $(PROJECT)/flow/common/stamp.py

# ORFS on one level ($(1), such as lfc_partition), from the project's root
orfs = $(MAKE) --no-print-directory -C $(PROJECT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
logs = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base

# One stage of a level, redone when the content of its inputs changes.
#   $(1) target prefix  $(2) level  $(3) stage  $(4) stage before
#   $(5) ORFS stages whose settings it reads  $(6) ORFS targets  $(7) results  $(8) files it reads
define flow_stage
.PHONY: $(1)-$(3)
$(1)-$(3): $(if $(4),$(1)-$(4))
	$$(STAMP) --stage "$(2) $(3)" --stamp $(BUILD)/$(2)/stamps/$(3) \
	  $(if $(4),--after $(BUILD)/$(2)/stamps/$(4)) --build $(BUILD) \
	  --orfs "$$(call orfs,$(2))" $(foreach stage,$(5),--orfs-stage $(stage)) \
	  --setting NUM_CORES=$(NUM_CORES) --files $(8) $(foreach result,$(7),--result $(result)) \
	  -- $$(call orfs,$(2)) $(6)
endef

.PHONY: help
help:
	@echo "Levels: partition (lfc_partition) and top (lfc_top)."
	@echo "Stages: LEVEL-synth -floorplan -gplace -place -cts -route -final -views"
	@echo "Checks: ci-flow (partition through placement, then its checks), scan-check, signoff"

include $(PROJECT)/flow/lfc_partition/rules.mk
-include $(PROJECT)/flow/lfc_top/rules.mk

# Every level from a clean checkout to GDS and views, then sign-off of each level
.PHONY: signoff
signoff: partition-final partition-views $(if $(wildcard $(PROJECT)/flow/lfc_top/rules.mk),top-final top-views)
	signoff run signoff/lfc_partition.toml
	$(if $(wildcard $(PROJECT)/flow/lfc_top/rules.mk),signoff run signoff/lfc_top.toml)

# Test cases from the reference model
CASES ?= $(PROJECT)/tests/cases

.PHONY: cases cases-check
cases:
	$(PYTHON) $(PROJECT)/model/gen_cases.py --output $(CASES)

# Regenerate the cases in a scratch folder and compare them with the committed ones
cases-check:
	@scratch=$$(mktemp -d); trap 'rm -rf "$$scratch"' EXIT; \
	$(PYTHON) $(PROJECT)/model/gen_cases.py --output "$$scratch" >/dev/null; \
	if diff -r -q -x README.rst "$$scratch" $(CASES); then \
	  echo "cases-check: $(CASES) matches the generator"; \
	else \
	  echo "cases-check: $(CASES) differs from the generator, run make cases"; \
	  exit 1; \
	fi

# The test command of every landing; CI_CHECKS picks some of the checks
CI_CHECKS ?=

.PHONY: ci
ci:
	bash $(PROJECT)/scripts/ci_checks.sh $(CI_CHECKS)

# Scan shift simulation of every chain, on the databases of one stage
SCAN_STAGE ?= 3_place

.PHONY: scan-check
scan-check:
	$(PYTHON) $(PROJECT)/scripts/scan_check.py --stage $(SCAN_STAGE) --out $(BUILD)/scan-check
