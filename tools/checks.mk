# Own four-state and scan shift checks in the simulator, included by the Makefile

POPPY ?= poppy
LAYPNR ?= laypnr
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHANNEL_SYNTH ?= build/ecc_channel/synth
MERGE_SYNTH ?= build/ecc_merge/synth
CHANNEL_PLACE ?= build/ecc_channel/place

CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_SIM = $(POPPY) sim --seed 1 --threads $(CHECK_THREADS)

# Sources
check_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CHECK_CHANNEL_RTL = $(call check_rtl_files,designs/ecc_channel.json)
CHECK_MERGE_RTL = $(call check_rtl_files,designs/ecc_merge.json)
CHECK_RTL_MODELS := $(wildcard tb/models/*.v) $(wildcard rtl/macros/*.v)
CHECK_KIT_MODELS = $(sort $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT_PLATFORM)/verilog/stdcell/empty.v
CHECK_NETLIST_MODELS = rtl/ecc_pkg.sv $(CHECK_KIT_MODELS) $(wildcard rtl/macros/*.v)
SWITCHED = $(foreach channel,4 5 6 7,--wrap 'u_channel_$(channel)=switched_channel(CHANNEL=$(channel))')

# $(1) file list, $(2) sources and options, one a line
define check_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1)
endef

# $(1) run name, $(2) file list, $(3) bench, $(4) more options, $(5) start of the bench's summary lines, if any.
# A run passes when the simulator exits 0 and the bench's last line says CHECK PASS.
define check_run
	@if $(CHECK_SIM) -f $(2) --top $(3) $(4) > $(CHECKS)/$(1).log 2>&1 \
	    && tail -1 $(CHECKS)/$(1).log | grep -q '^CHECK PASS'; then \
	  $(if $(5),grep -h '^$(5)' $(CHECKS)/$(1).log | sed 's/^/$(1): /';) \
	  echo "$(1): $$(tail -1 $(CHECKS)/$(1).log)"; \
	else \
	  grep -m 8 -h '^ERROR' $(CHECKS)/$(1).log; $(if $(5),grep -h '^$(5)' $(CHECKS)/$(1).log;) \
	  tail -1 $(CHECKS)/$(1).log; echo "$(1): FAIL, see $(CHECKS)/$(1).log"; exit 1; \
	fi
endef

# $(1) netlist that a run needs, which these checks read but never build
define need_netlist
	@test -f $(1) || { echo "$(1) is missing: build it first"; exit 1; }
endef

.PHONY: check-isolation check-reset check-scan-shift check-faults check-test-mode check-fault-test-mode
.PHONY: check-isolation-rtl check-isolation-netlist
.PHONY: check-reset-channel-rtl check-reset-channel-netlist check-reset-channel-placed
.PHONY: check-reset-merge-rtl check-reset-merge-netlist
.PHONY: check-netlists check-scan-netlist
.PHONY: check-fault-isolation check-fault-reset check-fault-scan
.PHONY: check-scan-top-netlist check-scan-shift-top check-fault-scan-top

# Netlists for simulation, with the switched partitions of the top wrapped
# The synthesized netlists by default; make signoff gives the routed ones.
CHECK_CHANNEL_NETLIST ?= $(CHANNEL_SYNTH)/synth.v
CHECK_MERGE_NETLIST ?= $(MERGE_SYNTH)/synth.v

check-netlists:
	$(call need_netlist,$(CHECK_CHANNEL_NETLIST))
	$(call need_netlist,$(CHECK_MERGE_NETLIST))
	@mkdir -p $(CHECKS)/netlist
	python3 scripts/sim_netlist.py $(CHECK_CHANNEL_NETLIST) $(CHECKS)/netlist/ecc_channel.v
	python3 scripts/sim_netlist.py $(CHECK_MERGE_NETLIST) $(CHECKS)/netlist/ecc_merge.v $(SWITCHED)

# Isolation
check-isolation: check-isolation-rtl check-isolation-netlist

check-isolation-rtl:
	$(call check_list,$(CHECKS)/isolation_rtl.f,$(CHECK_MERGE_RTL) $(CHECK_RTL_MODELS) +incdir+tb tb/isolation_tb.sv)
	$(call check_run,isolation_rtl,$(CHECKS)/isolation_rtl.f,isolation_tb)

check-isolation-netlist: check-netlists
	$(call check_list,$(CHECKS)/isolation_netlist.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/netlist/ecc_channel.v \
	  $(CHECKS)/netlist/ecc_merge.v tb/switched_channel.sv +incdir+tb +define+NETLIST tb/isolation_tb.sv)
	$(call check_run,isolation_netlist,$(CHECKS)/isolation_netlist.f,isolation_tb,-nospecify)

# Capture in test mode, with the unscanned isolation state unknown
check-test-mode:
	$(call check_list,$(CHECKS)/test_mode.f,$(CHECK_MERGE_RTL) $(CHECK_RTL_MODELS) tb/test_mode_tb.sv)
	$(call check_run,test_mode,$(CHECKS)/test_mode.f,test_mode_tb)

# The bad input holds test_mode low, so the unknown parked and clamp state must show
check-fault-test-mode:
	$(call check_list,$(CHECKS)/test_mode.f,$(CHECK_MERGE_RTL) $(CHECK_RTL_MODELS) tb/test_mode_tb.sv)
	@if $(CHECK_SIM) -f $(CHECKS)/test_mode.f --top test_mode_tb +define+TEST_MODE_LEVEL=1\'b0 \
	    > $(CHECKS)/test_mode_fault.log 2>&1 && tail -1 $(CHECKS)/test_mode_fault.log | grep -q '^CHECK PASS'; then \
	  echo "check-fault-test-mode: the check passed with test_mode low"; exit 1; \
	fi
	@grep -q "port not passed through" $(CHECKS)/test_mode_fault.log && echo "check-fault-test-mode: failed as expected"

# Reset
check-reset: check-reset-channel-rtl check-reset-channel-netlist check-reset-channel-placed \
  check-reset-merge-rtl check-reset-merge-netlist

check-reset-channel-rtl:
	$(call check_list,$(CHECKS)/reset_channel_rtl.f,$(CHECK_CHANNEL_RTL) $(CHECK_RTL_MODELS) tb/channel_reset_tb.sv)
	$(call check_run,reset_channel_rtl,$(CHECKS)/reset_channel_rtl.f,channel_reset_tb)

check-reset-channel-netlist: check-netlists
	$(call check_list,$(CHECKS)/reset_channel_netlist.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/netlist/ecc_channel.v \
	  tb/channel_reset_tb.sv)
	$(call check_run,reset_channel_netlist,$(CHECKS)/reset_channel_netlist.f,channel_reset_tb,-nospecify)

check-reset-channel-placed: check-scan-netlist
	$(call check_list,$(CHECKS)/reset_channel_placed.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/scan/ecc_channel_sim.v \
	  tb/channel_reset_tb.sv)
	$(call check_run,reset_channel_placed,$(CHECKS)/reset_channel_placed.f,channel_reset_tb,-nospecify)

check-reset-merge-rtl:
	$(call check_list,$(CHECKS)/reset_merge_rtl.f,$(CHECK_MERGE_RTL) $(CHECK_RTL_MODELS) +incdir+tb tb/reset_tb.sv)
	$(call check_run,reset_merge_rtl,$(CHECKS)/reset_merge_rtl.f,reset_tb)

check-reset-merge-netlist: check-netlists
	$(call check_list,$(CHECKS)/reset_merge_netlist.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/netlist/ecc_channel.v \
	  $(CHECKS)/netlist/ecc_merge.v tb/switched_channel.sv +incdir+tb +define+NETLIST tb/reset_tb.sv)
	$(call check_run,reset_merge_netlist,$(CHECKS)/reset_merge_netlist.f,reset_tb,-nospecify)

# Scan shift of the placed partition
# The netlist is written from the placed database, and its chains are traced against the flow's chain list
# before they are shifted.
CHECK_SCAN_DB ?= $(CHANNEL_PLACE)/placed.odb
CHECK_SCAN_CHAINS ?= $(CHANNEL_PLACE)/scan_chains.txt
CHECK_SCAN_PORTS = $(shell sed -n 's/.*CHANNEL_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/ecc_pkg.sv)

check-scan-netlist:
	$(call need_netlist,$(CHECK_SCAN_DB))
	@mkdir -p $(CHECKS)/scan
	DATABASE=$(CHECK_SCAN_DB) NETLIST=$(CHECKS)/scan/ecc_channel.v \
	  $(LAYPNR) -no_splash -exit scripts/write_netlist.tcl > $(CHECKS)/scan/write_netlist.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan/write_netlist.log; exit 1; }
	python3 scripts/sim_netlist.py $(CHECKS)/scan/ecc_channel.v $(CHECKS)/scan/ecc_channel_sim.v

check-scan-shift: check-scan-netlist
	$(call check_list,$(CHECKS)/scan_shift.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/scan/ecc_channel_sim.v tb/scan_shift_tb.sv)
	python3 scripts/scan_chains.py --chains $(CHECK_SCAN_CHAINS) --ports $(CHECK_SCAN_PORTS) \
	  --table $(CHECKS)/scan/chains.hex --netlist $(CHECKS)/scan/ecc_channel.v
	$(call check_run,scan_shift,$(CHECKS)/scan_shift.f,scan_shift_tb,-nospecify +chains=$(CHECKS)/scan/chains.hex)

# Scan shift of the routed top
# The chains are read from the hand-off scan tables (make handoff), which are traced in the routed databases,
# with every partition chain at its instance's scan ports. The shift runs on the routed netlists, whose trace
# must give each chain's flops, order and inversions exactly as the table does. The switched partitions are
# not wrapped because their supply is on in test.
CHECK_TOP_FINAL ?= build/ecc_merge/final/final.v
CHECK_CHANNEL_FINAL ?= build/ecc_channel/final/final.v
CHECK_TOP_TABLE ?= build/handoff/ecc_merge/ecc_merge.scan_chains.txt
CHECK_CHANNEL_TABLE ?= build/handoff/ecc_channel/ecc_channel.scan_chains.txt
CHECK_TOP_OWN_PORTS = $(shell sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/ecc_pkg.sv)
CHECK_TOP_PORTS = $(shell echo $$(( 8 * $(CHECK_SCAN_PORTS) + $(CHECK_TOP_OWN_PORTS) )))

check-scan-top-netlist:
	$(call need_netlist,$(CHECK_TOP_FINAL))
	$(call need_netlist,$(CHECK_CHANNEL_FINAL))
	$(call need_netlist,$(CHECK_TOP_TABLE))
	$(call need_netlist,$(CHECK_CHANNEL_TABLE))
	@mkdir -p $(CHECKS)/scan_top
	python3 scripts/sim_netlist.py $(CHECK_CHANNEL_FINAL) $(CHECKS)/scan_top/ecc_channel.v
	python3 scripts/sim_netlist.py $(CHECK_TOP_FINAL) $(CHECKS)/scan_top/ecc_merge.v

check-scan-shift-top: check-scan-top-netlist
	$(call check_list,$(CHECKS)/scan_shift_top.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/scan_top/ecc_channel.v \
	  $(CHECKS)/scan_top/ecc_merge.v +define+SCAN_TOP tb/scan_shift_tb.sv)
	python3 scripts/scan_chains.py --scan-table $(CHECK_TOP_TABLE) --ports $(CHECK_TOP_PORTS) \
	  --table $(CHECKS)/scan_top/chains.hex --netlist $(CHECK_TOP_FINAL) --partition ecc_channel=$(CHECK_CHANNEL_FINAL)
	$(call check_run,scan_shift_top,$(CHECKS)/scan_shift_top.f,scan_shift_tb,-nospecify \
	  +chains=$(CHECKS)/scan_top/chains.hex,SHIFT)

# Bad inputs: each check must fail on a copy with one planted fault, and for the planted reason
CHECK_FAULTS := $(CHECKS)/faults
# The clamp bit of err_corrected, whose unknown shows only in the counters behind the clamps
FAULT_CLAMP_BIT = $(shell echo $$(( $(CHECK_SCAN_PORTS) + 351 )))
FAULT_RESET_FILE = rtl/channel_egress.sv
FAULT_RESET_SIGNAL = response_skid_valid
FAULT_SCAN_CHAIN = $(shell echo $$(( $(CHECK_SCAN_PORTS) - 1 )))

# $(1) fault name, $(2) command, $(3) text that the failure must contain
define expect_failure
	@if $(2) > $(CHECK_FAULTS)/$(1).log 2>&1; then \
	  echo "$(1): the check passed on a bad input, see $(CHECK_FAULTS)/$(1).log"; exit 1; \
	fi
	@grep -q '$(3)' $(CHECK_FAULTS)/$(1).log \
	  || { echo "$(1): failed, but without '$(3)', see $(CHECK_FAULTS)/$(1).log"; exit 1; }
	@echo "$(1): failed as expected: $$(grep -m 1 '$(3)' $(CHECK_FAULTS)/$(1).log | sed 's/^ERROR: //')"
endef

check-faults: check-fault-isolation check-fault-reset check-fault-scan check-fault-test-mode check-fault-scan-top \
  check-fault-flat-timing check-fault-handoff

check-fault-isolation:
	@mkdir -p $(CHECK_FAULTS)/clamp
	python3 scripts/rtl_fault.py rtl/iso_clamp.sv $(CHECK_FAULTS)/clamp --bypass-clamp-bit $(FAULT_CLAMP_BIT)
	$(call check_list,$(CHECK_FAULTS)/isolation.f,$(subst rtl/iso_clamp.sv,$(CHECK_FAULTS)/clamp/iso_clamp.sv,$(CHECK_MERGE_RTL)) \
	  $(CHECK_RTL_MODELS) +incdir+tb tb/isolation_tb.sv)
	$(call expect_failure,isolation,$(CHECK_SIM) -f $(CHECK_FAULTS)/isolation.f --top isolation_tb,unknown past clamp 4)

check-fault-reset:
	@mkdir -p $(CHECK_FAULTS)/reset
	python3 scripts/rtl_fault.py $(FAULT_RESET_FILE) $(CHECK_FAULTS)/reset --drop-reset $(FAULT_RESET_SIGNAL)
	$(call check_list,$(CHECK_FAULTS)/reset.f,$(subst $(FAULT_RESET_FILE),$(CHECK_FAULTS)/reset/$(notdir $(FAULT_RESET_FILE)),$(CHECK_CHANNEL_RTL)) \
	  $(CHECK_RTL_MODELS) tb/channel_reset_tb.sv)
	$(call expect_failure,reset,$(CHECK_SIM) -f $(CHECK_FAULTS)/reset.f --top channel_reset_tb,control output unknown)

# The cut is in the middle of the last chain: the flop there takes a constant in place of its predecessor.
check-fault-scan: check-scan-netlist
	@mkdir -p $(CHECK_FAULTS)/scan
	python3 scripts/scan_chains.py --chains $(CHECK_SCAN_CHAINS) --ports $(CHECK_SCAN_PORTS) \
	  --table $(CHECK_FAULTS)/scan/chains.hex
	python3 scripts/sim_netlist.py $(CHECKS)/scan/ecc_channel.v $(CHECK_FAULTS)/scan/ecc_channel_cut.v --tie \
	  "$$(python3 scripts/scan_chains.py --chains $(CHECK_SCAN_CHAINS) --ports $(CHECK_SCAN_PORTS) \
	  --middle $(FAULT_SCAN_CHAIN))/SI=0"
	$(call expect_failure,scan_trace,python3 scripts/scan_chains.py --chains $(CHECK_SCAN_CHAINS) \
	  --ports $(CHECK_SCAN_PORTS) --netlist $(CHECK_FAULTS)/scan/ecc_channel_cut.v,chain $(FAULT_SCAN_CHAIN) is broken)
	$(call check_list,$(CHECK_FAULTS)/scan.f,$(CHECK_NETLIST_MODELS) $(CHECK_FAULTS)/scan/ecc_channel_cut.v tb/scan_shift_tb.sv)
	$(call expect_failure,scan_shift,$(CHECK_SIM) -f $(CHECK_FAULTS)/scan.f --top scan_shift_tb -nospecify \
	  +chains=$(CHECK_FAULTS)/scan/chains.hex,chain $(FAULT_SCAN_CHAIN): output)

# The same cut in u_channel_5 alone: its copy of the partition goes under another module name, so that the other
# seven instances keep the good netlist. The shift must fail on that one chain and no other. A copy of the scan
# table with one more inversion on the first flop of that chain must fail the trace against the good netlists.
FAULT_SCAN_INSTANCE = 5
FAULT_SCAN_TOP_CHAIN = $(shell echo $$(( $(FAULT_SCAN_INSTANCE) * $(CHECK_SCAN_PORTS) + $(FAULT_SCAN_CHAIN) )))

check-fault-scan-top: check-scan-top-netlist
	@mkdir -p $(CHECK_FAULTS)/scan_top
	python3 scripts/scan_chains.py --scan-table $(CHECK_TOP_TABLE) --ports $(CHECK_TOP_PORTS) \
	  --table $(CHECK_FAULTS)/scan_top/chains.hex
	python3 scripts/sim_netlist.py $(CHECK_CHANNEL_FINAL) $(CHECK_FAULTS)/scan_top/ecc_channel_cut.v \
	  --module ecc_channel_cut --tie "$$(python3 scripts/scan_chains.py --scan-table $(CHECK_CHANNEL_TABLE) \
	  --ports $(CHECK_SCAN_PORTS) --middle $(FAULT_SCAN_CHAIN))/SI=0"
	python3 scripts/sim_netlist.py $(CHECK_TOP_FINAL) $(CHECK_FAULTS)/scan_top/ecc_merge_cut.v \
	  --wrap u_channel_$(FAULT_SCAN_INSTANCE)=ecc_channel_cut
	$(call expect_failure,scan_trace_top,python3 scripts/scan_chains.py --scan-table $(CHECK_TOP_TABLE) \
	  --ports $(CHECK_TOP_PORTS) --netlist $(CHECK_FAULTS)/scan_top/ecc_merge_cut.v \
	  --partition ecc_channel=$(CHECK_CHANNEL_FINAL) \
	  --partition ecc_channel_cut=$(CHECK_FAULTS)/scan_top/ecc_channel_cut.v,chain $(FAULT_SCAN_TOP_CHAIN) is broken)
	awk '/^chain/ {chain = $$2} chain == $(FAULT_SCAN_TOP_CHAIN) && $$1 == "0" {$$4 += 1; $$0 = "  " $$0} {print}' \
	  $(CHECK_TOP_TABLE) > $(CHECK_FAULTS)/scan_top/table_inverted.txt
	$(call expect_failure,scan_table_top,python3 scripts/scan_chains.py \
	  --scan-table $(CHECK_FAULTS)/scan_top/table_inverted.txt --ports $(CHECK_TOP_PORTS) --netlist $(CHECK_TOP_FINAL) \
	  --partition ecc_channel=$(CHECK_CHANNEL_FINAL),chain $(FAULT_SCAN_TOP_CHAIN): the table gives)
	$(call check_list,$(CHECK_FAULTS)/scan_top.f,$(CHECK_NETLIST_MODELS) $(CHECKS)/scan_top/ecc_channel.v \
	  $(CHECK_FAULTS)/scan_top/ecc_channel_cut.v $(CHECK_FAULTS)/scan_top/ecc_merge_cut.v +define+SCAN_TOP \
	  tb/scan_shift_tb.sv)
	$(call expect_failure,scan_shift_top,$(CHECK_SIM) -f $(CHECK_FAULTS)/scan_top.f --top scan_shift_tb -nospecify \
	  +chains=$(CHECK_FAULTS)/scan_top/chains.hex,on chains $(FAULT_SCAN_TOP_CHAIN)$$)

# Flat timing of the routed top, with the eight partitions from their routed netlist and SPEF
# The layout is read from its final folders and never built here. The inputs are hashed before and after each
# run, because a layout stage may rewrite them in the meantime, and a run on a mixed set does not count.
# FLAT_SDC picks the mode. Given the partition's views folder, FLAT_CHANNEL_VIEWS has the same run read the
# partitions as timing views, as the top's flow does, for comparison.
FLAT_SDC ?= constraints/ecc_merge.func.sdc
FLAT_CHANNEL_VIEWS ?=
FLAT_RESULT = $(CHECKS)/flat_timing$(if $(FLAT_CHANNEL_VIEWS),_views)
FLAT_INPUTS = $(MERGE_FINAL)/final.v $(MERGE_FINAL)/final.spef $(CHANNEL_FINAL)/final.v $(CHANNEL_FINAL)/final.spef
flat_env = KIT_DIR=$(KIT_BUILD) CHECK_THREADS=$(CHECK_THREADS) MERGE_NETLIST=$(MERGE_FINAL)/final.v \
  MERGE_SPEF=$(MERGE_FINAL)/final.spef CHANNEL_NETLIST=$(CHANNEL_FINAL)/final.v \
  CHANNEL_SPEF=$(CHANNEL_FINAL)/final.spef CHANNEL_VIEWS=$(FLAT_CHANNEL_VIEWS)

# $(1) constraints, $(2) result folder. A run passes only on the script's closing line.
# One session a corner, as sign-off times them, each with the reference register of its own corner
define flat_timing
	@mkdir -p $(2)
	@sha256sum $(FLAT_INPUTS) > $(2)/inputs.sha256
	@status=0; \
	  for corner in ss ff; do \
	    mkdir -p $(2)/$$corner; \
	    $(flat_env) SDC=$(1) FLAT_CORNER=$$corner RESULT_DIR=$(2)/$$corner $(LAYPNR) -no_splash -exit \
	      scripts/flat_timing.tcl > $(2)/$$corner/flat_timing.log 2>&1 || status=1; \
	    grep -h '^flat:\|^views:\|^Error' $(2)/$$corner/flat_timing.log; \
	    grep -q '^[a-z]*: no negative slack' $(2)/$$corner/flat_timing.log || status=1; \
	  done; \
	  sha256sum --quiet -c $(2)/inputs.sha256 || { echo "$(2): inputs changed during the run, run it again"; exit 1; }; \
	  [ $$status = 0 ] || echo "flat timing: FAIL, see $(2)/ss/flat_timing.log and $(2)/ff/flat_timing.log"; \
	  exit $$status
endef

.PHONY: check-flat-timing check-fault-flat-timing
check-flat-timing: | $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)
	@for input in $(FLAT_INPUTS); do test -f $$input || { echo "$$input is missing: build it first"; exit 1; }; done
	$(call flat_timing,$(FLAT_SDC),$(FLAT_RESULT)/$(basename $(notdir $(FLAT_SDC))))

# The bad input cuts the core clock by 20% to 800 ps. The check must then fail on paths between the partitions'
# own registers too, which no port budget touches.
check-fault-flat-timing: | $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)
	@for input in $(FLAT_INPUTS); do test -f $$input || { echo "$$input is missing: build it first"; exit 1; }; done
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,flat_timing,$(MAKE) --no-print-directory check-flat-timing \
	  FLAT_SDC=tests/cases/ecc_merge_period_cut.sdc FLAT_CHANNEL_VIEWS=,setup at SS .* partition -[0-9])

# Idle power of the routed top
# The workload runs on the routed netlists in two states, once to the end for its windows and then once for
# each edge of each window, and the router's power report reads each window's activity with the extracted
# wires at the typical corner.
IDLE_POWER := $(CHECKS)/idle_power
IDLE_POWER_LIMIT ?= 0.15
IDLE_POWER_COVERAGE ?= 0.99
IDLE_POWER_TIMEOUT ?= 3600
IDLE_POWER_WINDOWS ?= $(IDLE_POWER)/windows.txt
IDLE_POWER_RUN ?= $(IDLE_POWER)/check
# Six register files in each of the eight partitions
IDLE_POWER_MACROS := 48
POWER_TOP_FINAL ?= build/ecc_merge/final
POWER_CHANNEL_FINAL ?= build/ecc_channel/final
POWER_ROUTED = $(POWER_TOP_FINAL)/final.v $(POWER_TOP_FINAL)/final.spef $(POWER_CHANNEL_FINAL)/final.v \
  $(POWER_CHANNEL_FINAL)/final.spef
POWER_LIBS = $(call kit_libs,TT) $(MACRO_LIBS)
POWER_SCOPE := activity_window/bench/dut
POWER_BENCH = tb/bench_pkg.sv tb/channel_memory.sv tb/merge_tb.sv tb/activity_window.sv
POWER_SIM = $(IDLE_POWER)/sim/Vactivity_window
POWER_VERILATE = $(POPPY) verilate --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --build-jobs $(CHECK_THREADS)
POWER_ENV = KIT_DIR=$(KIT_BUILD) PLATFORM_DIR=$(KIT_PLATFORM) POWER_THREADS=$(CHECK_THREADS) \
  TOP_NETLIST=$(POWER_TOP_FINAL)/final.v TOP_SPEF=$(POWER_TOP_FINAL)/final.spef \
  CHANNEL_NETLIST=$(POWER_CHANNEL_FINAL)/final.v CHANNEL_SPEF=$(POWER_CHANNEL_FINAL)/final.spef \
  SDC=constraints/ecc_merge.func.sdc ACTIVITY_SCOPE=$(POWER_SCOPE)

.PHONY: check-idle-power check-fault-idle-power

# $(1) routed netlist, $(2) its copy for simulation. Fillers, taps and decaps have no pins and are left out.
define power_netlist
	$(call need_netlist,$(1))
	@mkdir -p $(dir $(2))
	python3 scripts/sim_netlist.py $(1) $(2).part
	grep -v '^ *[A-Za-z0-9_]* [^ ]* ();$$' $(2).part > $(2)
	@rm $(2).part
endef

$(IDLE_POWER)/netlist/ecc_channel.v: $(POWER_CHANNEL_FINAL)/final.v scripts/sim_netlist.py
	$(call power_netlist,$<,$@)

$(IDLE_POWER)/netlist/ecc_merge.v: $(POWER_TOP_FINAL)/final.v scripts/sim_netlist.py
	$(call power_netlist,$<,$@)

$(POWER_SIM): $(IDLE_POWER)/netlist/ecc_channel.v $(IDLE_POWER)/netlist/ecc_merge.v $(POWER_BENCH) $(CHECK_NETLIST_MODELS)
	$(call check_list,$(IDLE_POWER)/activity.f,$(CHECK_NETLIST_MODELS) $(IDLE_POWER)/netlist/ecc_channel.v \
	  $(IDLE_POWER)/netlist/ecc_merge.v $(POWER_BENCH))
	rm -rf $(IDLE_POWER)/sim
	$(POWER_VERILATE) --top-module activity_window -Mdir $(IDLE_POWER)/sim -f $(IDLE_POWER)/activity.f \
	  > $(IDLE_POWER)/build.log 2>&1 || { tail -20 $(IDLE_POWER)/build.log; exit 1; }

# Windows of the workload as it runs on the netlists
$(IDLE_POWER)/windows.txt: $(POWER_SIM)
	timeout $(IDLE_POWER_TIMEOUT) $(POWER_SIM) +test=workload > $(IDLE_POWER)/bench.log 2>&1 \
	  || { tail -20 $(IDLE_POWER)/bench.log; exit 1; }
	@grep -q "^BENCH PASS" $(IDLE_POWER)/bench.log \
	  || { tail -5 $(IDLE_POWER)/bench.log; echo "the workload failed on the netlists"; exit 1; }
	python3 scripts/idle_power.py windows $(IDLE_POWER)/bench.log $@

# A window's activity is the difference of a run that dumps from the window's start to its end and one that
# stops at its start. The runs go side by side, one thread each. The layout is worked on while the check
# runs, so the check fails if its routed inputs change under it.
check-idle-power: $(IDLE_POWER)/windows.txt | $(POWER_LIBS)
	@for file in $(POWER_ROUTED); do test -f $$file || { echo "$$file is missing: build it first"; exit 1; }; done
	@test $(IDLE_POWER)/netlist/ecc_channel.v -nt $(POWER_CHANNEL_FINAL)/final.v \
	  -a $(IDLE_POWER)/netlist/ecc_merge.v -nt $(POWER_TOP_FINAL)/final.v \
	  || { echo "a routed netlist is newer than its simulation copy: run the check again"; exit 1; }
	@rm -rf $(IDLE_POWER_RUN)
	@mkdir -p $(IDLE_POWER_RUN)
	sha256sum $(POWER_ROUTED) > $(IDLE_POWER_RUN)/routed.sha256
	python3 scripts/idle_power.py runs $(IDLE_POWER_WINDOWS) > $(IDLE_POWER_RUN)/runs.txt
	xargs -P $(CHECK_THREADS) -L 1 sh -c 'timeout $(IDLE_POWER_TIMEOUT) $(POWER_SIM) +test=workload \
	  +activity_start_ns=$$1 +activity_end_ns=$$2 +activity_file=$(IDLE_POWER_RUN)/$$0.saif \
	  > $(IDLE_POWER_RUN)/$$0.log 2>&1 || { echo "$$0: run failed, see $(IDLE_POWER_RUN)/$$0.log"; exit 1; }' \
	  < $(IDLE_POWER_RUN)/runs.txt
	for window in load idle; do \
	  python3 scripts/idle_power.py difference --scope $(POWER_SCOPE) --netlist $(POWER_TOP_FINAL)/final.v \
	    $(IDLE_POWER_RUN)/$${window}_start.saif \
	    $(IDLE_POWER_RUN)/$$window.saif $(IDLE_POWER_RUN)/$${window}_window.saif || exit 1; \
	  rm $(IDLE_POWER_RUN)/$${window}_start.saif $(IDLE_POWER_RUN)/$$window.saif; \
	done
	$(POWER_ENV) RESULT_DIR=$(IDLE_POWER_RUN) \
	  WINDOWS="load $(IDLE_POWER_RUN)/load_window.saif idle $(IDLE_POWER_RUN)/idle_window.saif" \
	  timeout $(IDLE_POWER_TIMEOUT) $(LAYPNR) -no_splash -exit scripts/window_power.tcl > $(IDLE_POWER_RUN)/power.log 2>&1 \
	  || { tail -20 $(IDLE_POWER_RUN)/power.log; exit 1; }
	@sha256sum --quiet -c $(IDLE_POWER_RUN)/routed.sha256 \
	  || { echo "the routed netlists or wires changed during the check: run it again"; exit 1; }
	python3 scripts/idle_power.py judge --windows $(IDLE_POWER_WINDOWS) --bench-log $(IDLE_POWER)/bench.log \
	  --runs $(IDLE_POWER_RUN) --reports $(IDLE_POWER_RUN) --macros $(IDLE_POWER_MACROS) \
	  --limit $(IDLE_POWER_LIMIT) --min-coverage $(IDLE_POWER_COVERAGE) --output $(IDLE_POWER_RUN)/idle_power.txt

# The bad input puts the idle window on the last 1500 cycles of full load, so the check must fail on power.
check-fault-idle-power: $(IDLE_POWER)/windows.txt
	@mkdir -p $(CHECK_FAULTS)
	$(call expect_failure,idle_power,$(MAKE) --no-print-directory check-idle-power IDLE_POWER_RUN=$(CHECK_FAULTS)/idle_power \
	  IDLE_POWER_WINDOWS=tests/cases/idle_power_loaded.windows,of full load$(comma) above)

# Earliest arrival at the partitions' inputs and latest hold need at their outputs in the routed top, at FF, from
# which the partition's minimum port delays are derived
.PHONY: report-port-offsets
report-port-offsets: | $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS)
	@test -f $(MERGE_FINAL)/final.odb || { echo "$(MERGE_FINAL)/final.odb is missing: build it first"; exit 1; }
	@mkdir -p $(CHECKS)/offsets
	@$(merge_env) ROUTED_DB=$(MERGE_FINAL)/final.odb SPEF=$(MERGE_FINAL)/final.spef \
	  $(LAYPNR) -no_splash -exit scripts/partition_port_offsets.tcl > $(CHECKS)/offsets/offsets.log 2>&1 \
	  || { tail -5 $(CHECKS)/offsets/offsets.log; exit 1; }
	@grep -h '^offsets:' $(CHECKS)/offsets/offsets.log
