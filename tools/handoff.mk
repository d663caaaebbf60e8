# Hand-off views of both levels, included by the Makefile after the flow

LAYPNR ?= laypnr
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 2
HANDOFF_FLOW := flow/handoff
HANDOFF_CHANNEL := $(HANDOFF)/ecc_channel
HANDOFF_MERGE := $(HANDOFF)/ecc_merge
HANDOFF_CHANNEL_FINAL := build/ecc_channel/final
HANDOFF_MERGE_FINAL := build/ecc_merge/final

# Final folders of the routed run
# These are read, never built: naming them as prerequisites would let a changed stamp rerun the layout. Their
# sums are taken before the views and checked after them, since a layout run may rewrite them meanwhile.
HANDOFF_FINAL_FILES = $(addprefix $(HANDOFF_CHANNEL_FINAL)/,final.odb final.def final.spef final.gds ecc_channel.lef \
  inputs.sha256 finish.log) $(addprefix $(HANDOFF_MERGE_FINAL)/,final.odb final.def final.spef final.gds inputs.sha256 \
  finish.log)
HANDOFF_SOURCES = $(HANDOFF_FINAL_FILES) $(wildcard $(HANDOFF_FLOW)/*.tcl) flow/ecc_channel/scan.tcl \
  constraints/ecc_channel.func.sdc constraints/ecc_channel.shift.sdc constraints/ecc_merge.func.sdc \
  constraints/ecc_merge.func_sw_off.sdc constraints/ecc_merge.shift.sdc constraints/ecc_merge.upf /opt/signoff/sdc.tcl
HANDOFF_STAMP := $(HANDOFF_WORK)/sources.sha256

$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_FINAL_FILES); do test -s $$file || { echo "$$file is missing: build it first"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cell libraries of a corner, without the kit's second fast SIMPLE library, as in the flow
handoff_libs = $(if $(filter FF,$(1)),$(FAST_CELL_LIBS),$(call kit_libs,$(1)))

# $(1) script, $(2) log, $(3) files written, $(4) environment words
define handoff_session
	@mkdir -p $(HANDOFF_CHANNEL) $(HANDOFF_MERGE) $(HANDOFF_WORK)
	LAYOUT_THREADS=$(HANDOFF_THREADS) $(4) \
	  $(LAYPNR) -no_splash -exit $(HANDOFF_FLOW)/$(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $(3); exit 1; }
	@grep -h "^handoff:\|^scan table:" $(2) || true
endef

# $(1) copy, $(2) original
define handoff_copy
$(1): $(HANDOFF_STAMP)
	@mkdir -p $$(@D)
	cp $(2) $$@.part
	mv $$@.part $$@
endef

# Copies
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/ecc_channel.gds,$(HANDOFF_CHANNEL_FINAL)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/ecc_channel.lef,$(HANDOFF_CHANNEL_FINAL)/ecc_channel.lef))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/ecc_channel.odb,$(HANDOFF_CHANNEL_FINAL)/final.odb))
$(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/ecc_channel.def,$(HANDOFF_CHANNEL_FINAL)/final.def))
$(eval $(call handoff_copy,$(HANDOFF_MERGE)/ecc_merge.gds,$(HANDOFF_MERGE_FINAL)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_MERGE)/ecc_merge.odb,$(HANDOFF_MERGE_FINAL)/final.odb))
$(eval $(call handoff_copy,$(HANDOFF_MERGE)/ecc_merge.def,$(HANDOFF_MERGE_FINAL)/final.def))
$(eval $(call handoff_copy,$(HANDOFF_MERGE)/ecc_merge.upf,constraints/ecc_merge.upf))
# The kit's extraction rules hold one corner, so each corner's SPEF is the one extraction of the final stage.
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_CHANNEL)/ecc_channel_$(corner).spef,$(HANDOFF_CHANNEL_FINAL)/final.spef))\
  $(eval $(call handoff_copy,$(HANDOFF_MERGE)/ecc_merge_$(corner).spef,$(HANDOFF_MERGE_FINAL)/final.spef)))

# Netlists, abstract and scan table
# The top's table takes the partition's chains at each instance, so the partition's session goes first.
HANDOFF_CHANNEL_VIEWS = $(addprefix $(HANDOFF_CHANNEL)/ecc_channel,.v .pg.v .scan_chains.txt)
HANDOFF_MERGE_VIEWS = $(addprefix $(HANDOFF_MERGE)/ecc_merge,.v .pg.v .lef .scan_chains.txt)

$(HANDOFF_CHANNEL_VIEWS) &: $(HANDOFF_STAMP)
	$(call handoff_session,views.tcl,$(HANDOFF_WORK)/views_ecc_channel.log,$(HANDOFF_CHANNEL_VIEWS),\
	  FINAL_DB=$(HANDOFF_CHANNEL_FINAL)/final.odb RESULT_DIR=$(HANDOFF_CHANNEL))

$(HANDOFF_MERGE_VIEWS) &: $(HANDOFF_STAMP) $(HANDOFF_CHANNEL)/ecc_channel.scan_chains.txt
	$(call handoff_session,views.tcl,$(HANDOFF_WORK)/views_ecc_merge.log,$(HANDOFF_MERGE_VIEWS),\
	  FINAL_DB=$(HANDOFF_MERGE_FINAL)/final.odb RESULT_DIR=$(HANDOFF_MERGE) WRITE_LEF=1 \
	  PARTITION_TABLE=$(HANDOFF_CHANNEL)/ecc_channel.scan_chains.txt)

# Timing views, one corner a session
$(HANDOFF_CHANNEL)/ecc_channel_%.lib: $(HANDOFF_STAMP) | $$(call handoff_libs,$$*) $$(MACRO_LIBS)
	$(call handoff_session,liberty.tcl,$(HANDOFF_WORK)/liberty_ecc_channel_$*.log,$@,CORNER=$* \
	  CELL_LIBS="$(call handoff_libs,$*)" BLOCK_LIBS="$(MACRO_LIBS)" FINAL_DB=$(HANDOFF_CHANNEL_FINAL)/final.odb \
	  SPEF=$(HANDOFF_CHANNEL_FINAL)/final.spef SDC=constraints/ecc_channel.func.sdc LIBERTY=$@)

$(HANDOFF_MERGE)/ecc_merge_%.lib: $(HANDOFF_STAMP) $(HANDOFF_CHANNEL)/ecc_channel_%.lib | $$(call handoff_libs,$$*)
	$(call handoff_session,liberty.tcl,$(HANDOFF_WORK)/liberty_ecc_merge_$*.log,$@,CORNER=$* \
	  CELL_LIBS="$(call handoff_libs,$*)" BLOCK_LIBS=$(HANDOFF_CHANNEL)/ecc_channel_$*.lib FINAL_DB=$(HANDOFF_MERGE_FINAL)/final.odb \
	  SPEF=$(HANDOFF_MERGE_FINAL)/final.spef SDC=constraints/ecc_merge.func.sdc LIBERTY=$@)

# Effective constraints of each mode, resolved at the slow corner
$(HANDOFF_CHANNEL)/ecc_channel.%.sdc: $(HANDOFF_STAMP) | $$(SLOW_CELL_LIBS) $$(MACRO_LIBS)
	$(call handoff_session,constraints.tcl,$(HANDOFF_WORK)/constraints_ecc_channel_$*.log,$@,CORNER=SS \
	  CELL_LIBS="$(SLOW_CELL_LIBS)" BLOCK_LIBS="$(MACRO_LIBS)" FINAL_DB=$(HANDOFF_CHANNEL_FINAL)/final.odb SPEF=$(HANDOFF_CHANNEL_FINAL)/final.spef \
	  SDC=constraints/ecc_channel.$*.sdc OUTPUT=$@)

$(HANDOFF_MERGE)/ecc_merge.%.sdc: $(HANDOFF_STAMP) $(HANDOFF_CHANNEL)/ecc_channel_SS.lib | $$(SLOW_CELL_LIBS)
	$(call handoff_session,constraints.tcl,$(HANDOFF_WORK)/constraints_ecc_merge_$*.log,$@,CORNER=SS \
	  CELL_LIBS="$(SLOW_CELL_LIBS)" BLOCK_LIBS=$(HANDOFF_CHANNEL)/ecc_channel_SS.lib FINAL_DB=$(HANDOFF_MERGE_FINAL)/final.odb \
	  SPEF=$(HANDOFF_MERGE_FINAL)/final.spef SDC=constraints/ecc_merge.$*.sdc OUTPUT=$@)

# Views with their origins, as the manifest gives them
# $(1) level, $(2) its final folder, $(3) modes, $(4) origin of its abstract
copy_of = copy:$(1)
handoff_views = \
  $(1)/$(1).gds=$(call copy_of,$(2)/final.gds) \
  $(1)/$(1).lef=$(4) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(HANDOFF_FLOW)/liberty.tcl:$(2)/final.odb) \
  $(1)/$(1).v=$(HANDOFF_FLOW)/views.tcl:$(2)/final.odb \
  $(1)/$(1).pg.v=$(HANDOFF_FLOW)/views.tcl:$(2)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef=$(call copy_of,$(2)/final.spef)) \
  $(foreach mode,$(3),$(1)/$(1).$(mode).sdc=$(HANDOFF_FLOW)/constraints.tcl:constraints/$(1).$(mode).sdc) \
  $(1)/$(1).odb=$(call copy_of,$(2)/final.odb) \
  $(1)/$(1).def=$(call copy_of,$(2)/final.def) \
  $(1)/$(1).scan_chains.txt=$(HANDOFF_FLOW)/scan_table.tcl:$(2)/final.odb
HANDOFF_VIEWS = \
  $(call handoff_views,ecc_channel,$(HANDOFF_CHANNEL_FINAL),func shift,$(call copy_of,$(HANDOFF_CHANNEL_FINAL)/ecc_channel.lef)) \
  $(call handoff_views,ecc_merge,$(HANDOFF_MERGE_FINAL),func func_sw_off shift,$(HANDOFF_FLOW)/views.tcl:$(HANDOFF_MERGE_FINAL)/final.odb) \
  ecc_merge/ecc_merge.upf=$(call copy_of,constraints/ecc_merge.upf)
HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(view)))))
HANDOFF_CHECK = python3 scripts/handoff.py --layout ecc_channel=$(HANDOFF_CHANNEL_FINAL) \
  --layout ecc_merge=$(HANDOFF_MERGE_FINAL)

.PHONY: handoff handoff-views check-fault-handoff
handoff:
	@test $(HANDOFF_THREADS) -le 4 -a $$(( $(HANDOFF_JOBS) * $(HANDOFF_THREADS) )) -le 8 \
	  || { echo "handoff: $(HANDOFF_JOBS) sessions of $(HANDOFF_THREADS) threads, over 4 a session or 8 in all"; exit 1; }
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@sha256sum --quiet -c $(HANDOFF_STAMP) \
	  || { echo "handoff: the final folders or scripts changed during the run, run it again"; exit 1; }
	$(HANDOFF_CHECK) --root $(HANDOFF) --manifest $(HANDOFF)/manifest.txt $(HANDOFF_VIEWS)

handoff-views: $(HANDOFF_FILES)

# The bad input is the hand-off with its typical top view emptied, so the check must fail on that view.
HANDOFF_FAULT_VIEW := ecc_merge/ecc_merge_TT.lib
HANDOFF_FAULT_TEXT := FAIL $(HANDOFF_FAULT_VIEW) is empty
check-fault-handoff:
	@test -s $(HANDOFF)/manifest.txt || { echo "$(HANDOFF)/manifest.txt is missing: run make handoff first"; exit 1; }
	@rm -rf $(CHECK_FAULTS)/handoff
	@mkdir -p $(CHECK_FAULTS)/handoff/ecc_channel $(CHECK_FAULTS)/handoff/ecc_merge
	@for file in $(HANDOFF_FILES); do ln -s $(CURDIR)/$$file $(CHECK_FAULTS)/handoff/$${file#$(HANDOFF)/}; done
	@rm $(CHECK_FAULTS)/handoff/$(HANDOFF_FAULT_VIEW) && touch $(CHECK_FAULTS)/handoff/$(HANDOFF_FAULT_VIEW)
	$(call expect_failure,handoff,$(HANDOFF_CHECK) --root $(CHECK_FAULTS)/handoff $(HANDOFF_VIEWS),$(HANDOFF_FAULT_TEXT))
