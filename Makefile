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

# The case's top drop on VDD_AO gives 3.2% at 1.25 times the load, and the second case a placed partition
# utilization of 56.2%, so the check must fail on each.
check-fault-targets:
	@if $(TARGET_CHECK) --top-report tests/cases/ir_report_over.json --only ir > build/check_targets_case.log 2>&1; then \
	  cat build/check_targets_case.log; echo "check_targets passed a drop over the limit"; exit 1; \
	fi
	@grep "FAIL  static_ir_1p25/VDD_AO" build/check_targets_case.log
	@if $(TARGET_CHECK) --top-report build/signoff/ecc_merge/report.json --placed-metrics tests/cases/placed_metrics_over.txt \
	    --only utilization > build/check_targets_utilization.log 2>&1; then \
	  cat build/check_targets_utilization.log; echo "check_targets passed a placed utilization of 56.2%"; exit 1; \
	fi
	@grep "FAIL  partition_utilization" build/check_targets_utilization.log

# Whole sign-off
# Both levels to GDS, the sign-off command on each, then every own check of the routed chip with its bad input.
# Each step runs even when one before it failed, and the table at the end gives every verdict. A sign-off step
# passes only on SIGNOFF PASS. SIGNOFF_FLAGS passes --record to both sign-off runs; a release is a run of its own
# after a recorded one. The hand-off views come before the top's scan shift, which reads their chain tables.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := build/signoff/steps
SIGNOFF_VERDICTS := build/signoff/verdicts.txt
ROUTED_CHECKS = CHECKS=build/checks/routed CHECK_CHANNEL_NETLIST=build/ecc_channel/final/final.v \
  CHECK_MERGE_NETLIST=build/ecc_merge/final/final.v

# $(1) step, $(2) command, $(3) line that its log must hold to pass, if any
define verdict_step
	@start=$$(date +%s); \
	if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1 $(if $(3),&& grep -q '$(3)' $(SIGNOFF_STEPS)/$(1).log); then \
	  verdict=PASS; else verdict=FAIL; fi; \
	printf '%-24s %-4s %6s s  %s\n' $(1) $$verdict $$(( $$(date +%s) - start )) \
	  "$$(grep -h -m 1 '^SIGNOFF \|: FAIL\|no negative slack' $(SIGNOFF_STEPS)/$(1).log | cut -c1-90)" \
	  | tee -a $(SIGNOFF_VERDICTS)
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_STEPS)
	@rm -f $(SIGNOFF_VERDICTS) $(SIGNOFF_STEPS)/*.log
	@echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes'), started $$(date -u '+%Y-%m-%d %H:%M UTC')" \
	  | tee $(SIGNOFF_VERDICTS)
	$(call verdict_step,partition_layout,$(MAKE) gds-channel finish-channel views-channel)
	$(call verdict_step,top_layout,$(MAKE) gds-merge finish-merge)
	$(call verdict_step,signoff_ecc_channel,$(SIGNOFF) run signoff/ecc_channel.toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/ecc_channel,^SIGNOFF PASS)
	$(call verdict_step,signoff_ecc_merge,$(SIGNOFF) run signoff/ecc_merge.toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/ecc_merge,^SIGNOFF PASS)
	$(call verdict_step,handoff,$(MAKE) handoff check-fault-handoff)
	$(call verdict_step,scan_shift_top,$(MAKE) check-scan-shift-top check-fault-scan-top)
	$(call verdict_step,flat_timing_func,$(MAKE) check-flat-timing FLAT_SDC=constraints/ecc_merge.func.sdc)
	$(call verdict_step,flat_timing_func_sw_off,$(MAKE) check-flat-timing FLAT_SDC=constraints/ecc_merge.func_sw_off.sdc)
	$(call verdict_step,flat_timing_shift,$(MAKE) check-flat-timing FLAT_SDC=constraints/ecc_merge.shift.sdc)
	$(call verdict_step,flat_timing_fault,$(MAKE) check-fault-flat-timing)
	$(call verdict_step,isolation,$(MAKE) $(ROUTED_CHECKS) check-isolation check-fault-isolation)
	$(call verdict_step,reset,$(MAKE) $(ROUTED_CHECKS) check-reset check-fault-reset)
	$(call verdict_step,test_mode,$(MAKE) check-test-mode check-fault-test-mode)
	$(call verdict_step,idle_power,$(MAKE) check-idle-power check-fault-idle-power)
	$(call verdict_step,targets,$(MAKE) check-targets check-fault-targets)
	@echo "finished $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $(SIGNOFF_VERDICTS)
	@! grep -q '^[a-z_]* *FAIL ' $(SIGNOFF_VERDICTS) || { echo "make signoff: FAIL"; exit 1; }
	@echo "make signoff: PASS"

.PHONY: test
test: unit signoff-function place-channel check-floorplan check-floorplan-case equiv-channel signoff-early own-checks
