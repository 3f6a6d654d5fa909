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
TOP_VIEWS   := $(TOP_SLICE_VIEWS)/ses_slice.lef $(TOP_SLICE_VIEWS)/ses_slice_SS.lib
FLOW_COMMON := flow/common.tcl

TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
           SLICE_LEF=$(TOP_SLICE_VIEWS)/ses_slice.lef SLICE_LIB_SS=$(TOP_SLICE_VIEWS)/ses_slice_SS.lib
TOP_RUN  = cd . && $(TOP_ENV) /usr/bin/time -f "top $(1) wall %e s" \
           taskset -c $(TOP_CPUS) $(OPENROAD) -no_init -no_splash -exit flow/top/$(1).tcl \
           > $(TOP_BUILD)/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/$(1).log; exit 1; }; \
           tail -1 $(TOP_BUILD)/$(1).log

.PHONY: top-synth top-floorplan top-pdn top-global top-place FORCE

FORCE:

top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-global:    $(TOP_BUILD)/global.odb
top-place:     $(TOP_BUILD)/place.odb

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
	@$(STAMP) $@ $(TOP_BUILD)/pdn.stamp flow/top/global_place.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/global.odb: $(TOP_BUILD)/global.stamp
	@$(call TOP_RUN,global_place)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/global.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/global.stamp flow/top/place.tcl $(TOP_SDCS) $(FLOW_COMMON)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	@$(call TOP_RUN,place)
