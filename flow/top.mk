# ============================================================================
# top.mk  physical flow of the sender top, slices as macros
# ============================================================================

# Stages follow the slice flow: each has a stamp of its inputs' content, and
# reruns only when that changes. The slices enter as their abstract views.

TOP_BUILD       := build/ses_top
TOP_SDC         ?= constraints/ses_top_func.sdc
TOP_CLOCK       := 909
TOP_CPUS        ?= 0-7
TOP_SLICE_VIEWS ?= build/ses_slice/views
OPENROAD        ?= openroad
YOSYS           ?= yosys
STAMP           := scripts/hash_inputs.sh

# The slice is a black box here, though its units are read for its ports
TOP_RTL     := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/ses_top.json'))['files']))")
TOP_SDCS    := $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard constraints/ses_top_*.sdc constraints/*.tcl))
TOP_VIEWS   := $(TOP_SLICE_VIEWS)/ses_slice.lef $(TOP_SLICE_VIEWS)/ses_slice_SS.lib \
               $(TOP_SLICE_VIEWS)/ses_slice_FF.lib $(TOP_SLICE_VIEWS)/ses_slice_latency_SS.txt \
               $(TOP_SLICE_VIEWS)/ses_slice_latency_FF.txt
FLOW_COMMON := flow/common.tcl

TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
           SLICE_LEF=$(TOP_SLICE_VIEWS)/ses_slice.lef SLICE_LIB_SS=$(TOP_SLICE_VIEWS)/ses_slice_SS.lib \
           SLICE_LIB_TT=$(TOP_SLICE_VIEWS)/ses_slice_TT.lib SLICE_LIB_FF=$(TOP_SLICE_VIEWS)/ses_slice_FF.lib \
           SLICE_LATENCY_SS=$(TOP_SLICE_VIEWS)/ses_slice_latency_SS.txt \
           SLICE_LATENCY_FF=$(TOP_SLICE_VIEWS)/ses_slice_latency_FF.txt
TOP_RUN  = cd . && $(TOP_ENV) /usr/bin/time -f "top $(1) wall %e s" \
           taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -no_splash -exit flow/top/$(1).tcl \
           > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }; \
           tail -1 $(TOP_BUILD)/$(1).log

.PHONY: top-synth top-floorplan top-pdn top-global top-place top-cts top-route top-eco top-touchup top-final top-gds top-bumps top-check-scan top-image FORCE

FORCE:

top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-global:    $(TOP_BUILD)/global.odb
top-place:     $(TOP_BUILD)/place.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-route:     $(TOP_BUILD)/route.odb
top-eco:       $(TOP_BUILD)/eco.odb
top-touchup:   $(TOP_BUILD)/touchup.odb
top-final:     $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth.stamp: FORCE
	@mkdir -p $(TOP_BUILD)
	@$(STAMP) $@ $(TOP_RTL) designs/ses_top.json flow/synth.tcl flow/cells_map.v $(FLOW_COMMON)

# Elaboration leaves the slice's loop variable as a parameter on each black
# box instance, which the netlist readers refuse, so it is taken out.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	SYNTH_TOP=ses_top SYNTH_FILES="$(TOP_RTL)" SYNTH_NETLIST=$@ SYNTH_CLOCK_PS=$(TOP_CLOCK) \
	  SYNTH_BLACKBOXES=ses_slice /usr/bin/time -f "top synth wall %e s" \
	  taskset -c $(TOP_CPUS) $(YOSYS) -q -l $(TOP_BUILD)/synth.log -c flow/synth.tcl
	@sed -i -e '/^  ses_slice #($$/{N;N;s/ #(\n[^\n]*\n  )//}' $@
	@grep -A1 "cells$$" $(TOP_BUILD)/synth_stat.txt | head -1

# ----------------------------------------------------------------------------
# Floorplan, grid, placement
# ----------------------------------------------------------------------------

# The slice flow writes its Liberty views along with the LEF
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_SLICE_VIEWS)/ses_slice.lef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/synth.stamp $(TOP_VIEWS) flow/top/floorplan.tcl flow/top/scan_swap.tcl \
	  $(FLOW_COMMON)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@$(call TOP_RUN,floorplan)

$(TOP_BUILD)/pdn.stamp: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/floorplan.stamp flow/top/pdn.tcl $(FLOW_COMMON)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.stamp
	@$(call TOP_RUN,pdn)

$(TOP_BUILD)/global.stamp: $(TOP_BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/pdn.stamp flow/top/global_place.tcl flow/top/scan_stitch.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/global.odb: $(TOP_BUILD)/global.stamp
	@$(call TOP_RUN,global_place)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/global.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/global.stamp flow/top/place.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	@$(call TOP_RUN,place)

# ----------------------------------------------------------------------------
# Clock trees, routing, final database and GDS
# ----------------------------------------------------------------------------

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/place.stamp flow/top/cts.tcl flow/top/hold_loads.tcl flow/corners.tcl flow/clock_leaves.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	@$(call TOP_RUN,cts)

$(TOP_BUILD)/global_route.stamp: $(TOP_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/cts.stamp flow/top/global_route.tcl flow/top/hold_loads.tcl flow/top/route_gaps.tcl flow/corners.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.stamp
	@$(call TOP_RUN,global_route)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/global_route.stamp flow/top/route.tcl $(FLOW_COMMON)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	@$(call TOP_RUN,route)

# Repair round on the routed database, the last stage before the final one
$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/route.stamp flow/top/eco.tcl flow/top/route_gaps.tcl flow/eco.tcl flow/corners.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp
	@$(call TOP_RUN,eco)

# Detailed routing again on the repair round's database
$(TOP_BUILD)/touchup.stamp: $(TOP_BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/eco.stamp flow/top/touchup.tcl flow/top/route_gaps.tcl flow/corners.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/touchup.odb: $(TOP_BUILD)/touchup.stamp
	@$(call TOP_RUN,touchup)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/touchup.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/touchup.stamp flow/top/final.tcl flow/final.tcl $(FLOW_COMMON)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	@$(call TOP_RUN,final)

# The slices' GDS replaces their abstracts
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) $(abspath $(TOP_SLICE_VIEWS)/ses_slice.lef) \
	  --reference-dir $(TOP_BUILD) > $(TOP_BUILD)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ses_top \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(KIT_GDS) $(SLICE_BUILD)/final.gds" -rd seal_file="" \
	  -rd out_file=$(@:.gds=.part.gds) -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	@grep -c "ERROR" $(TOP_BUILD)/gds.log | xargs echo "GDS errors:"

# Supply bumps for the drop analysis, generated from the grid and committed
top-bumps: $(TOP_BUILD)/pdn.odb
	BUMP_DB=$(TOP_BUILD)/pdn.odb BUMP_TOML=signoff/ses_top_power.toml \
	  $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl

# Chains from port to port, through the slices in order, with their lockups
top-check-scan: $(TOP_BUILD)/place.odb $(SLICE_BUILD)/final.odb
	python3 scripts/check_scan_chains.py $(TOP_BUILD)/place.odb $(SLICE_BUILD)/final.odb

# Layout picture of the routed top, coloured by unit
top-image: $(TOP_BUILD)/final.odb
	python3 scripts/layout_image.py $(TOP_BUILD)/final.def $(TOP_BUILD)/ses_top.png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(TOP_SLICE_VIEWS)/ses_slice.lef
