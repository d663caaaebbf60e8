# Calientra-ECM inline-ECC granule merge engine

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/layout.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk
include tools/checks.mk
include tools/handoff.mk

SIGNOFF ?= signoff

.PHONY: help
help:
	@echo "make test        what CI runs: lock, design, benches and mutants, the partition flow to global"
	@echo "                 placement with its checks, equivalence, early sign-off, floorplan check"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "make handoff     hand-off views of both levels from the final folders of the routed run"

# Unit checks of the project's own Python
.PHONY: unit
unit:
	python3 tests/test_ecc_code.py

# Sign-off command, by group
.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/ecc_channel.toml --only lock,design,bench,mutants --out build/signoff/ecc_channel.function
	$(SIGNOFF) run signoff/ecc_merge.toml --only lock,design,bench,mutants --out build/signoff/ecc_merge.function

.PHONY: signoff-early
# The top names the partition's timing view of each corner, so the early run of the top needs all three.
signoff-early: $(CHANNEL_PLACE)/placed.odb $(MERGE_SYNTH)/synth.v views-channel
	$(SIGNOFF) run signoff/ecc_channel.toml --early $(CHANNEL_PLACE)/placed.def
	$(SIGNOFF) run signoff/ecc_merge.toml --early $(MERGE_SYNTH)/synth.v

# Own four-state checks on the RTL and the placed partition, with their bad inputs
.PHONY: own-checks
own-checks: place-channel synth-merge
	$(MAKE) check-isolation-rtl check-reset-channel-rtl check-reset-merge-rtl check-test-mode check-scan-shift
	$(MAKE) check-fault-isolation check-fault-reset check-fault-scan check-fault-test-mode

# Targets that the sign-off command does not measure: IR at 1.25 times peak load, SLVT share, channel widths
# and partition utilization, from both levels' sign-off reports and routed layouts
TARGET_CHECK = python3 scripts/check_targets.py --partition-report build/signoff/ecc_channel/report.json \
  --top-def build/ecc_merge/final/final.def --partition-def build/ecc_channel/final/final.def \
  --partition-lef build/ecc_channel/final/ecc_channel.lef --placed-metrics build/ecc_channel/place/metrics.txt \
  --routed-metrics build/ecc_channel/final/metrics.txt

.PHONY: check-targets check-fault-targets
check-targets:
	$(TARGET_CHECK) --top-report build/signoff/ecc_merge/report.json

# The case's top drop on VDD_AO gives 3.2% at 1.25 times the load, so the check must fail on it.
check-fault-targets:
	@if $(TARGET_CHECK) --top-report tests/cases/ir_report_over.json --only ir > build/check_targets_case.log 2>&1; then \
	  cat build/check_targets_case.log; echo "check_targets passed a drop over the limit"; exit 1; \
	fi
	@grep "FAIL  static_ir_1p25/VDD_AO" build/check_targets_case.log

.PHONY: test
test: unit signoff-function place-channel check-floorplan check-floorplan-case equiv-channel signoff-early own-checks
