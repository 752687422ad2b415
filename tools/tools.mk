# Tool commands for flow/flow.mk: gatesyn synthesizes, laypnr places and routes

THREADS ?= 6

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route: the flow's make runs laypnr wherever it would run openroad
ROUTER_EXE := /usr/local/bin/laypnr

# Slow-corner Liberty in the order synthesis reads it: LVT first, since the first
# file sets the units, then SLVT and RVT, and the SRAM views last.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_slow = $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
             $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
             $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SYNTH_LIBERTY := $(call asap7_slow,LVT) $(call asap7_slow,SLVT) $(call asap7_slow,RVT) \
                 $(ASAP7_LIB)/fakeram7_64x256.lib $(ASAP7_LIB)/fakeram_256x128.lib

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

# $(call synthesize,TOP,RTL FILES,SDC,BLACK BOXES,NETLIST,REPORT FOLDER)
synthesize = SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_BLACKBOXES="$(4)" SYNTH_NETLIST=$(5) SYNTH_REPORTS=$(6) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_WIRE_RC=$(SYNTH_WIRE_RC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -30 $(6)/synth.log; false; }

# Files whose change redoes synthesis
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# $(call router_script,SCRIPT,INPUT,OUTPUT): a flow script run alone, on one layout
router_script = LAYOUT_IN=$(2) LAYOUT_OUT=$(3) $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(1)
