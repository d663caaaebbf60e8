# Layout stages, included by the Makefile together with tools/tools.mk and tools/layout.mk

LAYOUT_THREADS ?= 4
PICTURE_TCL ?= openroad -no_init -exit
PICTURE_WIDTH ?= 600
ECC_PKG := rtl/ecc_pkg.sv

# Kit views, library lists and input_stamp come from tools/tools.mk. Prerequisites that name them are expanded
# a second time, so the order of the includes does not matter.
.SECONDEXPANSION:
LAYOUT_LIBS = $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)
layout_env = PLATFORM_DIR=$(KIT_PLATFORM) KIT_DIR=$(KIT_BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  HOLD_OPTIONS="$(HOLD_OPTIONS)"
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
  $(CHANNEL_NETLIST) $(CHANNEL_SDC) \
  flow/common/reference.tcl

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
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl scan.tcl place.tcl report.tcl) \
  flow/common/reference.tcl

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

# Partition clock tree and timing repair
# The constraints source the clock-arrival helper, whose port budgets follow the tree from here on.
CHANNEL_CTS := build/ecc_channel/cts
CHANNEL_CTS_INPUTS = $(CHANNEL_PLACE)/placed.odb $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl scan.tcl scan_order.tcl cts.tcl report.tcl) \
  flow/common/reference.tcl

$(CHANNEL_CTS)/inputs.sha256: FORCE $(CHANNEL_PLACE)/placed.odb
	$(call input_stamp,$@,$(CHANNEL_CTS_INPUTS),$(LAYOUT_VERSION) $(TREE_OPTIONS) $(HOLD_OPTIONS))

$(CHANNEL_CTS)/cts.odb: $(CHANNEL_CTS)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/cts.tcl,$(@D)/cts.log,$(layout_env) TREE_OPTIONS="$(TREE_OPTIONS)" \
	  PLACED_DB=$(CHANNEL_PLACE)/placed.odb SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^tree:\|^scan:\|^setup WNS\|utilization" $(@D)/cts.log

.PHONY: cts-channel
cts-channel: $(CHANNEL_CTS)/cts.odb

# Partition global routing
CHANNEL_GLOBAL := build/ecc_channel/global_route
CHANNEL_GLOBAL_INPUTS = $(CHANNEL_CTS)/cts.odb $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl global_route.tcl report.tcl) \
  flow/common/reference.tcl

$(CHANNEL_GLOBAL)/inputs.sha256: FORCE $(CHANNEL_CTS)/cts.odb
	$(call input_stamp,$@,$(CHANNEL_GLOBAL_INPUTS),$(LAYOUT_VERSION) $(HOLD_OPTIONS))

$(CHANNEL_GLOBAL)/global.odb: $(CHANNEL_GLOBAL)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/global_route.tcl,$(@D)/global_route.log,$(layout_env) \
	  CTS_DB=$(CHANNEL_CTS)/cts.odb SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^global route:\|^setup WNS\|utilization\|overflow" $(@D)/global_route.log

.PHONY: global-route-channel
global-route-channel: $(CHANNEL_GLOBAL)/global.odb

# Partition detailed routing
CHANNEL_ROUTE := build/ecc_channel/route
CHANNEL_ROUTE_INPUTS = $(CHANNEL_GLOBAL)/global.odb $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl route.tcl report.tcl) \
  flow/common/reference.tcl

$(CHANNEL_ROUTE)/inputs.sha256: FORCE $(CHANNEL_GLOBAL)/global.odb
	$(call input_stamp,$@,$(CHANNEL_ROUTE_INPUTS),$(LAYOUT_VERSION) $(HOLD_OPTIONS))

$(CHANNEL_ROUTE)/routed.odb: $(CHANNEL_ROUTE)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/route.tcl,$(@D)/route.log,$(layout_env) \
	  GLOBAL_DB=$(CHANNEL_GLOBAL)/global.odb SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^route:\|^setup WNS\|utilization" $(@D)/route.log

.PHONY: route-channel
route-channel: $(CHANNEL_ROUTE)/routed.odb

# Partition sign-off repairs on the routed database
CHANNEL_ECO := build/ecc_channel/eco
CHANNEL_ECO_INPUTS = $(CHANNEL_ROUTE)/routed.odb $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl eco.tcl report.tcl) \
  flow/common/reference.tcl

$(CHANNEL_ECO)/inputs.sha256: FORCE $(CHANNEL_ROUTE)/routed.odb
	$(call input_stamp,$@,$(CHANNEL_ECO_INPUTS),$(LAYOUT_VERSION) $(HOLD_OPTIONS))

$(CHANNEL_ECO)/eco.odb: $(CHANNEL_ECO)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/eco.tcl,$(@D)/eco.log,$(layout_env) \
	  ROUTED_DB=$(CHANNEL_ROUTE)/routed.odb SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^setup WNS\|utilization" $(@D)/eco.log

.PHONY: eco-channel
eco-channel: $(CHANNEL_ECO)/eco.odb

# Partition fill and final views
CHANNEL_FINAL := build/ecc_channel/final
CHANNEL_FINAL_INPUTS = $(CHANNEL_ECO)/eco.odb $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(addprefix $(CHANNEL_FLOW)/,settings.tcl setup.tcl finish.tcl report.tcl) \
  flow/common/reference.tcl

$(CHANNEL_FINAL)/inputs.sha256: FORCE $(CHANNEL_ECO)/eco.odb
	$(call input_stamp,$@,$(CHANNEL_FINAL_INPUTS),$(LAYOUT_VERSION))

$(CHANNEL_FINAL)/final.odb: $(CHANNEL_FINAL)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/finish.tcl,$(@D)/finish.log,$(layout_env) \
	  ROUTED_DB=$(CHANNEL_ECO)/eco.odb SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^setup WNS\|utilization\|PSM-0040" $(@D)/finish.log

# The router writes no GDS, so the cell layouts are merged into the final DEF. The register files stay empty
# cells, since the kit has no layout for them.
CHANNEL_GDS_INPUTS = $(CHANNEL_FINAL)/final.def flow/common/merge_gds.py $(KIT_LEFS) \
  $(KIT_PLATFORM)/KLayout/asap7.lyt $(wildcard $(KIT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

$(CHANNEL_FINAL)/gds.sha256: FORCE $(CHANNEL_FINAL)/final.odb
	$(call input_stamp,$@,$(CHANNEL_GDS_INPUTS),$(shell python3 -c "import klayout; print(klayout.__version__)"))

$(CHANNEL_FINAL)/final.gds: $(CHANNEL_FINAL)/gds.sha256
	python3 flow/common/merge_gds.py $(KIT_PLATFORM) $(CHANNEL_FINAL)/final.def $@.part $(KIT_LEFS) \
	  > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $@.part $@
	@grep -h "^gds:" $(@D)/gds.log

$(CHANNEL_FINAL)/final.png: $(CHANNEL_FINAL)/final.odb flow/common/picture.tcl
	$(picture_env) DEF_FILE=$(CHANNEL_FINAL)/final.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: finish-channel gds-channel
finish-channel: $(CHANNEL_FINAL)/final.odb $(CHANNEL_FINAL)/final.png
gds-channel: $(CHANNEL_FINAL)/final.gds

# Partition timing views for the top, one session a corner
CHANNEL_VIEWS := build/ecc_channel/views
CHANNEL_VIEW_CORNERS := SS TT FF
TYPICAL_CELL_LIBS = $(call kit_libs,TT)
CHANNEL_VIEWS_INPUTS = $(CHANNEL_FINAL)/final.odb $(CHANNEL_FINAL)/final.spef $(CHANNEL_SDC) /opt/signoff/sdc.tcl \
  $(CHANNEL_FLOW)/views.tcl

$(CHANNEL_VIEWS)/inputs.sha256: FORCE $(CHANNEL_FINAL)/final.odb
	$(call input_stamp,$@,$(CHANNEL_VIEWS_INPUTS),$(LAYOUT_VERSION))

$(CHANNEL_VIEWS)/ecc_channel_%.lib: $(CHANNEL_VIEWS)/inputs.sha256 | $$(LAYOUT_LIBS) $$(TYPICAL_CELL_LIBS)
	$(call run_layout,$(CHANNEL_FLOW)/views.tcl,$(@D)/views_$*.log,$(layout_env) CORNER=$* \
	  FINAL_DB=$(CHANNEL_FINAL)/final.odb SPEF=$(CHANNEL_FINAL)/final.spef SDC=$(CHANNEL_SDC) RESULT_DIR=$(@D))
	@grep -h "^views:" $(@D)/views_$*.log

.PHONY: views-channel
views-channel: $(foreach corner,$(CHANNEL_VIEW_CORNERS),$(CHANNEL_VIEWS)/ecc_channel_$(corner).lib)

# Picture for the README, committed
doc/images/ecc_channel.png: $(CHANNEL_FINAL)/final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(picture_env) IMAGE_WIDTH=300 DEF_FILE=$(CHANNEL_FINAL)/final.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(CHANNEL_FINAL)/readme_picture.log 2>&1 \
	  || { tail -5 $(CHANNEL_FINAL)/readme_picture.log; exit 1; }

.PHONY: readme-picture
readme-picture: doc/images/ecc_channel.png doc/images/ecc_merge.png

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
# The partitions stand in the top as blocks, from the routed partition's abstract and timing views.
MERGE_FLOW := flow/ecc_merge
MERGE_FLOORPLAN := build/ecc_merge/floorplan
MERGE_PLACE := build/ecc_merge/place
MERGE_CTS := build/ecc_merge/cts
MERGE_GLOBAL := build/ecc_merge/global_route
MERGE_ROUTE := build/ecc_merge/route
MERGE_ECO := build/ecc_merge/eco
MERGE_FINAL := build/ecc_merge/final
MERGE_NETLIST ?= $(MERGE_SYNTH)/synth.v
MERGE_LAYOUT_SDC := constraints/ecc_merge.func.sdc
CHANNEL_LEF := $(CHANNEL_FINAL)/ecc_channel.lef
CHANNEL_VIEW_FILES = $(foreach corner,SS FF,$(CHANNEL_VIEWS)/ecc_channel_$(corner).lib)
MERGE_COMMON = $(addprefix $(MERGE_FLOW)/,settings.tcl setup.tcl) flow/common/reference.tcl $(MERGE_LAYOUT_SDC) /opt/signoff/sdc.tcl \
  $(CHANNEL_VIEW_FILES) $(CHANNEL_LEF) $(ECC_PKG)
merge_env = $(layout_env) CHANNEL_VIEWS=$(CHANNEL_VIEWS) CHANNEL_LEF=$(CHANNEL_LEF) SDC=$(MERGE_LAYOUT_SDC) \
  ECC_PKG=$(ECC_PKG)
MERGE_FLOORPLAN_INPUTS = $(MERGE_COMMON) $(addprefix $(MERGE_FLOW)/,floorplan.tcl bumps.tcl pdn.tcl scan.tcl) \
  $(CHANNEL_FLOW)/scan.tcl $(MERGE_NETLIST)

$(MERGE_FLOORPLAN)/inputs.sha256: FORCE $$(MERGE_NETLIST) $(CHANNEL_FINAL)/final.odb views-channel
	$(call input_stamp,$@,$(MERGE_FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(MERGE_FLOORPLAN)/floorplan.odb: $(MERGE_FLOORPLAN)/inputs.sha256 | $$(LAYOUT_LIBS)
	$(call run_layout,$(MERGE_FLOW)/floorplan.tcl,$(@D)/floorplan.log,$(merge_env) NETLIST=$(MERGE_NETLIST) \
	  RESULT_DIR=$(@D))
	@grep -h "^outline\|^scan:\|^bumps:" $(@D)/floorplan.log

$(MERGE_FLOORPLAN)/floorplan.png: $(MERGE_FLOORPLAN)/floorplan.odb flow/common/picture.tcl
	$(picture_env) EXTRA_LEFS=$(CHANNEL_LEF) DEF_FILE=$(MERGE_FLOORPLAN)/floorplan.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: floorplan-merge
floorplan-merge: $(MERGE_FLOORPLAN)/floorplan.odb $(MERGE_FLOORPLAN)/floorplan.png

# Top stages, each from the database of the one before
# $(1) stage directory, $(2) database before, $(3) script, $(4) database written, $(5) environment name of the
# database before, $(6) lines of the log to show
define merge_stage
$(1)/inputs.sha256: FORCE $(2)
	$$(call input_stamp,$$@,$(2) $$(MERGE_COMMON) $(MERGE_FLOW)/$(3).tcl $(MERGE_FLOW)/report.tcl \
	  $(CHANNEL_FLOW)/report.tcl $(MERGE_FLOW)/balance.tcl $(MERGE_FLOW)/across.tcl $(CHANNEL_FLOW)/scan.tcl $(MERGE_FLOW)/scan.tcl,$$(LAYOUT_VERSION) $$(TREE_OPTIONS) $$(HOLD_OPTIONS))

$(1)/$(4): $(1)/inputs.sha256 | $$$$(LAYOUT_LIBS)
	$$(call run_layout,$(MERGE_FLOW)/$(3).tcl,$$(@D)/$(3).log,$$(merge_env) TREE_OPTIONS="$$(TREE_OPTIONS)" \
	  $(5)=$(2) RESULT_DIR=$$(@D))
	@grep -h "$(6)" $$(@D)/$(3).log
endef

$(eval $(call merge_stage,$(MERGE_PLACE),$(MERGE_FLOORPLAN)/floorplan.odb,place,placed.odb,FLOORPLAN_DB,^scan:\|^setup WNS\|utilization))
$(eval $(call merge_stage,$(MERGE_CTS),$(MERGE_PLACE)/placed.odb,cts,cts.odb,PLACED_DB,^tree:\|^setup WNS\|utilization))
$(eval $(call merge_stage,$(MERGE_GLOBAL),$(MERGE_CTS)/cts.odb,global_route,global.odb,CTS_DB,^global route:\|^setup WNS\|utilization\|overflow))
$(eval $(call merge_stage,$(MERGE_ROUTE),$(MERGE_GLOBAL)/global.odb,route,routed.odb,GLOBAL_DB,^route:\|^setup WNS\|utilization))
$(eval $(call merge_stage,$(MERGE_ECO),$(MERGE_ROUTE)/routed.odb,eco,eco.odb,ROUTED_DB,^eco:\|^setup WNS\|utilization))
$(eval $(call merge_stage,$(MERGE_FINAL),$(MERGE_ECO)/eco.odb,finish,final.odb,ROUTED_DB,^setup WNS\|utilization\|PSM-0040))

# The top's GDS takes the partition's GDS for its eight instances.
MERGE_GDS_INPUTS = $(MERGE_FINAL)/final.def flow/common/merge_gds.py $(KIT_LEFS) $(CHANNEL_LEF) $(CHANNEL_FINAL)/final.gds \
  $(KIT_PLATFORM)/KLayout/asap7.lyt $(wildcard $(KIT_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

$(MERGE_FINAL)/gds.sha256: FORCE $(MERGE_FINAL)/final.odb $(CHANNEL_FINAL)/final.gds
	$(call input_stamp,$@,$(MERGE_GDS_INPUTS),$(shell python3 -c "import klayout; print(klayout.__version__)"))

$(MERGE_FINAL)/final.gds: $(MERGE_FINAL)/gds.sha256
	python3 flow/common/merge_gds.py $(KIT_PLATFORM) $(MERGE_FINAL)/final.def $@.part $(KIT_LEFS) $(CHANNEL_LEF) \
	  $(CHANNEL_FINAL)/final.gds > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	mv $@.part $@
	@grep -h "^gds:" $(@D)/gds.log

.PHONY: place-merge cts-merge global-route-merge route-merge eco-merge finish-merge gds-merge
gds-merge: $(MERGE_FINAL)/final.gds
place-merge: $(MERGE_PLACE)/placed.odb
cts-merge: $(MERGE_CTS)/cts.odb
global-route-merge: $(MERGE_GLOBAL)/global.odb
route-merge: $(MERGE_ROUTE)/routed.odb
eco-merge: $(MERGE_ECO)/eco.odb
finish-merge: $(MERGE_FINAL)/final.odb $(MERGE_FINAL)/final.png

$(MERGE_FINAL)/final.png: $(MERGE_FINAL)/final.odb flow/common/picture.tcl
	$(picture_env) EXTRA_LEFS=$(CHANNEL_LEF) DEF_FILE=$(MERGE_FINAL)/final.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

# Picture of the top for the README, committed
doc/images/ecc_merge.png: $(MERGE_FINAL)/final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(picture_env) IMAGE_WIDTH=900 EXTRA_LEFS=$(CHANNEL_LEF) DEF_FILE=$(MERGE_FINAL)/final.def IMAGE_FILE=$@ \
	  $(PICTURE_TCL) flow/common/picture.tcl > $(MERGE_FINAL)/readme_picture.log 2>&1 \
	  || { tail -5 $(MERGE_FINAL)/readme_picture.log; exit 1; }
