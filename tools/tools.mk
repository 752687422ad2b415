# Tool commands for flow/flow.mk: gatesyn synthesizes, laypnr places and routes

THREADS ?= 6

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: the flow's make runs laypnr wherever it would run openroad
ROUTER_EXE := /usr/local/bin/laypnr

# Slow-corner Liberty of flow/flow.mk: LVT first, since the first file sets the units,
# then SLVT and RVT, and the SRAM views last
SYNTH_LIBERTY = $(LIBERTY_slow)

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef
SYNTH_WIRE_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl

# The flow's barred cells, DFFHQx4 (no scan twin), and the scan flops, which
# replace plain ones after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# The top's isolation clamps are kept as modules: the power intent names each clamp instance
# (u_clamp0 to u_clamp7) and its enable net pass, which flat synthesis merged into the top's logic.
SYNTH_KEEP_MODULES_rcm_slice :=
SYNTH_KEEP_MODULES_rcm_top := rcm_iso_clamp

# $(call synthesize,TOP,RTL FILES,SDC,BLACK BOXES,NETLIST,REPORT FOLDER[,MODULES KEPT WHOLE])
# Modules kept whole keep their ports and pass nothing over their borders, constants included
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_$(1))" SYNTH_KEEP_WHOLE="$(7)" \
	SYNTH_NETLIST=$(5) SYNTH_REPORTS=$(6) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_WIRE_RC=$(SYNTH_WIRE_RC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; false; }

# Files whose change redoes synthesis
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# Router hooks that hold its own options; the layout scripts source them through the environment,
# and the floorplan is redone when they change
export ROUTER_TOP_FLOORPLAN_HOOK := $(CURDIR)/tools/router_top_floorplan.tcl
ROUTER_HOOK_FILES := tools/router_top_floorplan.tcl

# $(call router_script,SCRIPT,INPUT,OUTPUT): a flow script run alone, on one layout
router_script = LAYOUT_IN=$(2) LAYOUT_OUT=$(3) $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(1)
include tools/equiv.mk
