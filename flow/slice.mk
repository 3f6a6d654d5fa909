# ============================================================================
# slice.mk  physical flow of the hardened slice
# ============================================================================

# Every stage has a stamp that holds the hash of its inputs' content and of
# the stamp before it. A stage reruns only when that hash changes.

SLICE_BUILD  := build/ses_slice
SLICE_SDC    ?= constraints/ses_slice_func.sdc
SLICE_CLOCK  := 909
SLICE_VIEW_STAGE ?= final
OPENROAD     ?= openroad
YOSYS        ?= yosys
STAMP        := scripts/hash_inputs.sh

SLICE_RTL    := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/ses_slice.json'))['files']))")
SLICE_SDCS   := $(SLICE_SDC) $(filter-out $(SLICE_SDC),$(wildcard constraints/ses_slice_*.sdc constraints/*.tcl))
FLOW_COMMON  := flow/common.tcl

SLICE_ENV    := SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC)
SLICE_RUN     = $(SLICE_ENV) /usr/bin/time -f "$(1) wall %e s" \
                $(OPENROAD) -no_init -no_splash -exit flow/slice/$(1).tcl \
                > $(SLICE_BUILD)/$(1).log 2>&1 || { tail -30 $(SLICE_BUILD)/$(1).log; exit 1; }; \
                tail -1 $(SLICE_BUILD)/$(1).log

.PHONY: slice-eco slice-touchup slice-synth slice-floorplan slice-pdn slice-global slice-place slice-cts slice-route slice-final slice-gds slice-views slice-views-cts \
        slice-image slice-check-floorplan slice-view-corner ci-slice FORCE

slice-synth:     $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn:       $(SLICE_BUILD)/pdn.odb
slice-global:    $(SLICE_BUILD)/global.odb
slice-place:     $(SLICE_BUILD)/place.odb
slice-cts:       $(SLICE_BUILD)/cts.odb
slice-route:     $(SLICE_BUILD)/route.odb
slice-final:     $(SLICE_BUILD)/final.odb
slice-eco:       $(SLICE_BUILD)/eco.odb
slice-touchup:   $(SLICE_BUILD)/touchup.odb
slice-gds:       $(SLICE_BUILD)/final.gds
slice-views:     $(SLICE_BUILD)/views/ses_slice.lef
slice-image:     $(SLICE_BUILD)/ses_slice.png

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) designs/ses_slice.json flow/synth.tcl flow/cells_map.v $(FLOW_COMMON)

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.stamp
	SYNTH_TOP=ses_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_NETLIST=$@ SYNTH_CLOCK_PS=$(SLICE_CLOCK) \
	  /usr/bin/time -f "synth wall %e s" $(YOSYS) -q -l $(SLICE_BUILD)/synth.log -c flow/synth.tcl
	@grep -A1 "cells$$" $(SLICE_BUILD)/synth_stat.txt | head -1

# ----------------------------------------------------------------------------
# Floorplan, grid, placement
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/floorplan.stamp: $(SLICE_BUILD)/synth.v FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/synth.stamp flow/slice/floorplan.tcl flow/slice/scan_swap.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	@$(call SLICE_RUN,floorplan)

$(SLICE_BUILD)/pdn.stamp: $(SLICE_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/floorplan.stamp flow/slice/pdn.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pdn.stamp
	@$(call SLICE_RUN,pdn)

$(SLICE_BUILD)/global.stamp: $(SLICE_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/pdn.stamp flow/slice/global_place.tcl flow/slice/scan_stitch.tcl \
	  $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/global.odb: $(SLICE_BUILD)/global.stamp
	@$(call SLICE_RUN,global_place)

$(SLICE_BUILD)/place.stamp: $(SLICE_BUILD)/global.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/global.stamp flow/slice/place.tcl $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.stamp
	@$(call SLICE_RUN,place)

# ----------------------------------------------------------------------------
# Clock tree, routing, final database and GDS
# ----------------------------------------------------------------------------

FLOW_CORNERS := flow/corners.tcl

$(SLICE_BUILD)/cts.stamp: $(SLICE_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/place.stamp flow/slice/cts.tcl flow/clock_leaves.tcl $(FLOW_CORNERS) $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.stamp
	@$(call SLICE_RUN,cts)

$(SLICE_BUILD)/global_route.stamp: $(SLICE_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/cts.stamp flow/slice/global_route.tcl $(FLOW_CORNERS) $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.stamp
	@$(call SLICE_RUN,global_route)

$(SLICE_BUILD)/route.stamp: $(SLICE_BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/global_route.stamp flow/slice/route.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.stamp
	@$(call SLICE_RUN,route)

# One repair round on the routed slice, with its own routing passes, on the
# parasitics extracted from the routed wires
$(SLICE_BUILD)/eco.stamp: $(SLICE_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/route.stamp flow/slice/eco.tcl flow/eco.tcl $(FLOW_CORNERS) $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.stamp
	@$(call SLICE_RUN,eco)

# A second round on the first one's routed database, which routes only the
# nets whose pins change
$(SLICE_BUILD)/touchup.stamp: $(SLICE_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/eco.stamp flow/slice/touchup.tcl flow/eco.tcl flow/mend_hold.tcl $(FLOW_CORNERS) $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/touchup.odb: $(SLICE_BUILD)/touchup.stamp
	@$(call SLICE_RUN,touchup)

$(SLICE_BUILD)/final.stamp: $(SLICE_BUILD)/touchup.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/touchup.stamp flow/slice/final.tcl flow/final.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.stamp
	@$(call SLICE_RUN,final)

# The kit's fakeram has no layout, so its cells stay empty in the GDS
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
KIT_GDS  := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
            $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) \
	  --reference-dir $(SLICE_BUILD) > $(SLICE_BUILD)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ses_slice \
	  -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(SLICE_BUILD)/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	@grep -c "ERROR" $(SLICE_BUILD)/gds.log | xargs echo "GDS errors:"

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/views.stamp: $(SLICE_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/final.stamp flow/slice/abstract.tcl $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/views/ses_slice.lef: $(SLICE_BUILD)/views.stamp
	@mkdir -p $(SLICE_BUILD)/views
	@for corner in SS TT FF; do \
	  SLICE_CORNER=$$corner $(MAKE) --no-print-directory slice-view-corner || exit 1; \
	done

# Views of the clock tree stage, so that the top can start early
$(SLICE_BUILD)/views_cts.stamp: $(SLICE_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(SLICE_BUILD)/cts.stamp flow/slice/abstract.tcl $(SLICE_SDCS) $(FLOW_COMMON)

$(SLICE_BUILD)/views_cts/ses_slice.lef: $(SLICE_BUILD)/views_cts.stamp
	@for corner in SS TT FF; do \
	  SLICE_VIEW_STAGE=cts SLICE_CORNER=$$corner $(MAKE) --no-print-directory slice-view-corner || exit 1; \
	done

slice-views-cts: $(SLICE_BUILD)/views_cts/ses_slice.lef

# One session a corner, so that no view carries another corner's delays
slice-view-corner:
	@$(SLICE_ENV) SLICE_CORNER=$(SLICE_CORNER) SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD) -no_init -no_splash -exit \
	  flow/slice/abstract.tcl > $(SLICE_BUILD)/abstract_$(SLICE_VIEW_STAGE)_$(SLICE_CORNER).log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/abstract_$(SLICE_VIEW_STAGE)_$(SLICE_CORNER).log; exit 1; }
	@echo "view $(SLICE_CORNER) written"

$(SLICE_BUILD)/ses_slice.png: $(SLICE_BUILD)/final.odb
	python3 scripts/layout_image.py $(SLICE_BUILD)/final.def $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through global placement: constraints, macros and supplies are checked on
# the placed database
ci-slice: $(SLICE_BUILD)/global.odb
	@$(call SLICE_RUN,ci_check)

# Floorplan and scan targets on the legalized database, since global
# placement still overlaps the bank keep-outs
slice-check-floorplan: $(SLICE_BUILD)/place.odb
	@CHECK_DB=$(SLICE_BUILD)/place.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -v "ODB-0227\|STA-1212" ; exit $${PIPESTATUS[0]}

check-floorplan: slice-check-floorplan
