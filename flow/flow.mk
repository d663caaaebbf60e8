# Layout stages, included by the Makefile together with tools/tools.mk and tools/layout.mk

LAYOUT_THREADS ?= 4
PICTURE_TCL ?= openroad -no_init -exit
PICTURE_WIDTH ?= 600
ECC_PKG := rtl/ecc_pkg.sv

# Kit views, library lists and input_stamp come from tools/tools.mk. Prerequisites that name them are expanded
# a second time, so the order of the includes does not matter.
.SECONDEXPANSION:
LAYOUT_LIBS = $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)
layout_env = PLATFORM_DIR=$(KIT_PLATFORM) KIT_DIR=$(KIT_BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS)
picture_env = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_PLATFORM) IMAGE_WIDTH=$(PICTURE_WIDTH)

# $(1) script, $(2) log, $(3) environment words
define run_layout
	@mkdir -p $(dir $(2))
	$(3) $(LAYOUT_TCL) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Partition floorplan
# CORE_SITES and CORE_ROWS override the outline of flow/ecc_channel/settings.tcl for a trial placement.
CHANNEL_FLOW := flow/ecc_channel
CHANNEL_FLOORPLAN := build/ecc_channel/floorplan
CHANNEL_PLACE := build/ecc_channel/place
CHANNEL_CHECK := build/ecc_channel/check
channel_outline = $(if $(CORE_SITES),CORE_SITES=$(CORE_SITES) CORE_ROWS=$(CORE_ROWS))
CHANNEL_FLOORPLAN_INPUTS = $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl floorplan.tcl pdn.tcl scan.tcl) \
  $(CHANNEL_NETLIST) $(CHANNEL_SDC)

$(CHANNEL_FLOORPLAN)/inputs.sha256: FORCE $$(CHANNEL_NETLIST)
	$(call input_stamp,$@,$(CHANNEL_FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(channel_outline))

$(CHANNEL_FLOORPLAN)/floorplan.odb: $(CHANNEL_FLOORPLAN)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/floorplan.tcl,$(@D)/floorplan.log,$(layout_env) $(channel_outline) \
	  NETLIST=$(CHANNEL_NETLIST) SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^scan:\|utilization" $(@D)/floorplan.log

.PHONY: floorplan-channel
floorplan-channel: $(CHANNEL_FLOORPLAN)/floorplan.odb

# Partition placement
CHANNEL_PLACE_INPUTS = $(CHANNEL_FLOORPLAN)/floorplan.odb $(CHANNEL_SDC) $(ECC_PKG) \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl scan.tcl place.tcl report.tcl)

$(CHANNEL_PLACE)/inputs.sha256: FORCE $(CHANNEL_FLOORPLAN)/floorplan.odb
	$(call input_stamp,$@,$(CHANNEL_PLACE_INPUTS),$(LAYOUT_VERSION))

$(CHANNEL_PLACE)/placed.odb: $(CHANNEL_PLACE)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/place.tcl,$(@D)/place.log,$(layout_env) \
	  FLOORPLAN_DB=$(CHANNEL_FLOORPLAN)/floorplan.odb SDC=$(CHANNEL_SDC) ECC_PKG=$(ECC_PKG) RESULT_DIR=$(@D))
	@grep -h "^scan:\|^setup WNS\|utilization" $(@D)/place.log

$(CHANNEL_PLACE)/placed.png: $(CHANNEL_PLACE)/placed.odb flow/common/picture.tcl
	$(picture_env) DEF_FILE=$(CHANNEL_PLACE)/placed.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: place-channel
place-channel: $(CHANNEL_PLACE)/placed.odb $(CHANNEL_PLACE)/placed.png

# Floorplan and scan targets of the placed partition
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(addprefix --lef ,$(KIT_LEFS)) \
  --settings $(CHANNEL_FLOW)/settings.tcl --package $(ECC_PKG)

.PHONY: check-floorplan
check-floorplan: $(CHANNEL_PLACE)/placed.odb
	$(FLOORPLAN_CHECK) $(CHANNEL_PLACE)/placed.def

# The case has a channel pin on the north edge, so the check must fail on it.
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(CHANNEL_CHECK)
	@if $(FLOORPLAN_CHECK) --only pins tests/cases/floorplan_pin_wrong_edge.def > $(CHANNEL_CHECK)/case.log 2>&1; then \
	  cat $(CHANNEL_CHECK)/case.log; echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "wr_valid is on the north edge" $(CHANNEL_CHECK)/case.log

# Top floorplan
# The partitions stand in the top as blocks, from the abstract that the placement writes.
MERGE_FLOW := flow/ecc_merge
MERGE_FLOORPLAN := build/ecc_merge/floorplan
MERGE_NETLIST ?= $(MERGE_SYNTH)/synth.v
MERGE_FLOORPLAN_INPUTS = $(addprefix $(MERGE_FLOW)/,settings.tcl setup.tcl floorplan.tcl bumps.tcl) \
  $(MERGE_NETLIST) $(CHANNEL_PLACE)/ecc_channel.lef

$(MERGE_FLOORPLAN)/inputs.sha256: FORCE $$(MERGE_NETLIST) $(CHANNEL_PLACE)/placed.odb
	$(call input_stamp,$@,$(MERGE_FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(MERGE_FLOORPLAN)/floorplan.odb: $(MERGE_FLOORPLAN)/inputs.sha256 | $$(SLOW_CELL_LIBS)
	$(call run_layout,$(MERGE_FLOW)/floorplan.tcl,$(@D)/floorplan.log,$(layout_env) \
	  NETLIST=$(MERGE_NETLIST) CHANNEL_LEF=$(CHANNEL_PLACE)/ecc_channel.lef RESULT_DIR=$(@D))

$(MERGE_FLOORPLAN)/floorplan.png: $(MERGE_FLOORPLAN)/floorplan.odb flow/common/picture.tcl
	$(picture_env) EXTRA_LEFS=$(CHANNEL_PLACE)/ecc_channel.lef DEF_FILE=$(MERGE_FLOORPLAN)/floorplan.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: floorplan-merge
floorplan-merge: $(MERGE_FLOORPLAN)/floorplan.odb $(MERGE_FLOORPLAN)/floorplan.png
