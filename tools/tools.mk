# Synthesis, equivalence and simulator commands, included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8

# Kit views
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_PLATFORM)/lib/NLDM
KIT_BUILD := build/kit
kit_libs = $(foreach vt,LVT RVT SLVT,$(patsubst %.gz,%,$(addprefix $(KIT_BUILD)/,$(notdir $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))))
SLOW_CELL_LIBS := $(call kit_libs,SS)
FAST_CELL_LIBS := $(filter-out %_250407.lib,$(call kit_libs,FF))
MACRO_LIBS := $(KIT_BUILD)/fakeregfile_64x64.lib $(KIT_BUILD)/fakeregfile_128x64.lib
KIT_LEFS := $(addprefix $(KIT_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

$(KIT_BUILD)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(KIT_BUILD)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: kit-libs
kit-libs: $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)

# RTL of each level, from its design description where that exists
design_files = $(filter-out rtl/macros/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))" 2>/dev/null))
ALL_RTL := rtl/ecc_pkg.sv $(filter-out rtl/ecc_pkg.sv,$(wildcard rtl/*.sv))
CHANNEL_RTL ?= $(or $(call design_files,designs/ecc_channel.json),$(ALL_RTL))
MERGE_RTL ?= $(or $(call design_files,designs/ecc_merge.json),$(ALL_RTL))

# A stage is redone only when the hash of its inputs changes: the stamp is rewritten only then.
# $(1) stamp file, $(2) files whose contents count, $(3) words that count (command lines, versions)
define input_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Partition synthesis
CHANNEL_SYNTH := build/ecc_channel/synth
CHANNEL_SDC ?= constraints/ecc_channel.func.sdc
CHANNEL_SYNTH_WORDS = top ecc_channel out $(CHANNEL_SYNTH) sdc $(CHANNEL_SDC) rtl "$(CHANNEL_RTL)" \
  cell_libs "$(SLOW_CELL_LIBS)" macro_libs "$(MACRO_LIBS)" lefs "$(KIT_LEFS)" threads $(SYNTH_THREADS)

$(CHANNEL_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$@,$(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,$(shell $(GATESYN) --version) $(CHANNEL_SYNTH_WORDS))

$(CHANNEL_SYNTH)/synth.v: $(CHANNEL_SYNTH)/inputs.sha256 | $(SLOW_CELL_LIBS) $(MACRO_LIBS)
	$(GATESYN) tools/synth.tcl $(CHANNEL_SYNTH_WORDS) > $(CHANNEL_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(CHANNEL_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(CHANNEL_SYNTH)/synth.log
	@cat $(CHANNEL_SYNTH)/kinds.rpt

.PHONY: synth-channel
synth-channel: $(CHANNEL_SYNTH)/synth.v

# Top synthesis
# The partitions stay instances of ecc_channel, which is read as a black box with the routed partition's slow
# timing view (CHANNEL_VIEW_LIB). Given an empty CHANNEL_VIEW_LIB, synthesis takes the partition's outputs as
# valid at 0.4 of the period and its inputs as due at 0.6.
MERGE_SYNTH := build/ecc_merge/synth
MERGE_SDC ?= constraints/ecc_merge.func.sdc
CHANNEL_VIEW_LIB ?= build/ecc_channel/views/ecc_channel_SS.lib
MERGE_SYNTH_WORDS = top ecc_merge out $(MERGE_SYNTH) sdc $(MERGE_SDC) rtl "$(MERGE_RTL)" blackboxes ecc_channel \
  cell_libs "$(SLOW_CELL_LIBS)" macro_libs "$(CHANNEL_VIEW_LIB)" lefs "$(KIT_LEFS)" threads $(SYNTH_THREADS)

$(MERGE_SYNTH)/inputs.sha256: FORCE $(CHANNEL_VIEW_LIB)
	$(call input_stamp,$@,$(MERGE_RTL) $(MERGE_SDC) $(CHANNEL_VIEW_LIB) tools/synth.tcl /opt/signoff/sdc.tcl,$(shell $(GATESYN) --version) $(MERGE_SYNTH_WORDS))

$(MERGE_SYNTH)/synth.v: $(MERGE_SYNTH)/inputs.sha256 | $(SLOW_CELL_LIBS)
	$(GATESYN) tools/synth.tcl $(MERGE_SYNTH_WORDS) > $(MERGE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(MERGE_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(MERGE_SYNTH)/synth.log
	@cat $(MERGE_SYNTH)/kinds.rpt

.PHONY: synth-merge
synth-merge: $(MERGE_SYNTH)/synth.v

# Partition equivalence
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder behind build/, with its inputs copied one folder below. Both sides are compared with scan_en low and
# without scan_out, which the RTL ties low and the scan step drives from the chains.
CHANNEL_EQUIV := $(CHANNEL_SYNTH)/equiv
CHANNEL_NETLIST ?= $(CHANNEL_SYNTH)/synth.v
CHANNEL_HINTS ?= $(CHANNEL_SYNTH)/hints
EQUIV_LIBS = $(abspath $(SLOW_CELL_LIBS) $(MACRO_LIBS))
comma := ,
space := $(subst x,,x x)

$(CHANNEL_EQUIV)/inputs.sha256: FORCE
	$(call input_stamp,$@,$(CHANNEL_RTL) $(CHANNEL_NETLIST),$(shell $(EQCHECK) --version) $(CHANNEL_NETLIST) $(CHANNEL_HINTS))

$(CHANNEL_EQUIV)/verdict.txt: $(CHANNEL_EQUIV)/inputs.sha256 $(CHANNEL_NETLIST) | $(SLOW_CELL_LIBS) $(MACRO_LIBS)
	rm -rf $(CHANNEL_EQUIV)/in $@
	mkdir -p $(CHANNEL_EQUIV)/in
	perl -0pe 's/(module\s+ecc_channel\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(CHANNEL_NETLIST) > $(CHANNEL_EQUIV)/in/netlist.v
	cp -r $(CHANNEL_HINTS) $(CHANNEL_EQUIV)/in/hints
	$(GATESYN) ref --top ecc_channel $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(CHANNEL_EQUIV)/in/reference.findings \
	  -o $(CHANNEL_EQUIV)/in/reference.v $(CHANNEL_RTL) > $(CHANNEL_EQUIV)/reference.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'ecc_channel'"; \
	  echo "verilog_design2_top: 'ecc_channel'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(CHANNEL_EQUIV)/job.yaml
	cd "$$(realpath $(CHANNEL_EQUIV))" && $(EQCHECK) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; exit 1; }
	grep -h "Verdict" $(CHANNEL_EQUIV)/equiv.log | tee $@

.PHONY: equiv-channel
equiv-channel: $(CHANNEL_EQUIV)/verdict.txt
