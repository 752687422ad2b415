# Hand-off constraints: each level's modes as the SDC procedures resolve them on the final layout,
# written as plain SDC, and their timing in a plain STA session held against sign-off's figures.
# HANDOFF_BUILD may point at another build folder with the same layout.

HANDOFF_BUILD ?= build
HANDOFF_SDC_OUT := $(HANDOFF_BUILD)/handoff_sdc
HANDOFF_STA_OUT := $(HANDOFF_BUILD)/handoff_sta
HANDOFF_SDC_THREADS ?= 1
HANDOFF_STA_EXE ?= $(or $(shell command -v sta),openroad)
HANDOFF_SDC_MODES_rcm_slice := func shift mbist
HANDOFF_SDC_MODES_rcm_top := func func_off shift mbist
HANDOFF_STA_CORNERS := SS TT FF
HANDOFF_ROLE_SS := slow
HANDOFF_ROLE_TT := typical
HANDOFF_ROLE_FF := fast
HANDOFF_TOLERANCE_PS := 2

# The reset isolation ECO's top, rcm_top_eco: its modes from the patched constraints, resolved on
# the ECO's layout with the ECO's sign-off extraction, and written with their timing to a folder of
# their own. HANDOFF_SIGNOFF_rcm_top_eco may point at another run of that sign-off.
HANDOFF_ECO_OUT := build/handoff_eco
HANDOFF_TOP_rcm_top_eco := rcm_top
HANDOFF_SDC_MODES_rcm_top_eco := $(HANDOFF_SDC_MODES_rcm_top)
HANDOFF_CONSTRAINTS_rcm_top_eco := build/eco/reset_isolation/constraints
HANDOFF_SIGNOFF_rcm_top_eco ?= $(HANDOFF_BUILD)/signoff/rcm_top_reset_isolation
HANDOFF_SDC_OUT_rcm_top_eco := $(HANDOFF_ECO_OUT)/sdc
HANDOFF_STA_OUT_rcm_top_eco := $(HANDOFF_ECO_OUT)/sta
HANDOFF_LIBERTY_DIR_rcm_top_eco := $(HANDOFF_ECO_OUT)/liberty

# Module, constraints, sign-off run and output folders of a level, where they differ from its name
handoff_top = $(or $(HANDOFF_TOP_$(1)),$(1))
handoff_constraints = $(or $(HANDOFF_CONSTRAINTS_$(1)),constraints)
handoff_signoff = $(or $(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_BUILD)/signoff/$(1))
handoff_sdc_out = $(or $(HANDOFF_SDC_OUT_$(1)),$(HANDOFF_SDC_OUT))
handoff_sta_out = $(or $(HANDOFF_STA_OUT_$(1)),$(HANDOFF_STA_OUT))

# The kit's clock gates pass the clock only under a condition on ENA and SE, so OpenSTA stops the
# clock at a gate whose enable is held at 1 (every gate in shift) and leaves its registers untimed.
# The sessions here read copies of the sequential libraries without that condition.
HANDOFF_LIBERTY_DIR := $(HANDOFF_BUILD)/handoff_liberty
handoff_gate_free = $(foreach file,$(1),$(if $(findstring _SEQ_,$(notdir $(file))),$(or $(2),$(HANDOFF_LIBERTY_DIR))/$(notdir $(file)),$(file)))

define handoff_liberty_rules
$(1)/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $$(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$$$/d' $$< > $$@.part
	test $$$$(( $$$$(wc -l < $$<) - $$$$(wc -l < $$@.part) )) -gt 0 \
		|| { echo "handoff liberty: no clock gate condition found in $$<"; false; }
	mv $$@.part $$@
endef
$(eval $(call handoff_liberty_rules,$(HANDOFF_LIBERTY_DIR)))
$(eval $(call handoff_liberty_rules,$(HANDOFF_LIBERTY_DIR_rcm_top_eco)))

# Liberty of a level at one corner: the kit's and the SRAMs', and at the top the slice's view
handoff_liberty = $(call handoff_gate_free,$(LIBERTY_$(HANDOFF_ROLE_$(2))),$(HANDOFF_LIBERTY_DIR_$(1))) \
	$(if $(filter rcm_top,$(call handoff_top,$(1))),$(HANDOFF_BUILD)/rcm_slice/out/rcm_slice_$(HANDOFF_ROLE_$(2)).lib)
handoff_spef = $(call handoff_signoff,$(1))/parasitics/$(2).spef
handoff_layout = $(HANDOFF_BUILD)/$(1)/flow/results/asap7/$(call handoff_top,$(1))/base/6_final.odb
handoff_netlist = $(HANDOFF_BUILD)/$(1)/out/$(call handoff_top,$(1)).v

# $(call handoff_sta,LEVEL,MODE,CORNER,SDC,SPEF,REPORT,LOG): one plain STA session
handoff_sta = HANDOFF_LEVEL=$(call handoff_top,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_SPEF=$(5) \
	HANDOFF_REPORT=$(6) HANDOFF_NETLIST=$(call handoff_netlist,$(1)) \
	HANDOFF_LIBERTY="$(call handoff_liberty,$(1),$(3))" \
	$(HANDOFF_STA_EXE) -no_init -exit -threads 1 flow/scripts/handoff_sta.tcl > $(7) 2>&1

.PHONY: handoff-sdc check-handoff-sta handoff-sdc-eco check-handoff-sta-eco

# Resolved in the router on the layout with all three corners, rewritten with the reasons, then
# read alone in plain STA at the slow corner: any warning while the SDC is read fails the rule.
handoff_mode_sdc = $(call handoff_constraints,$(1))/$(call handoff_top,$(1))_$(2).sdc
define handoff_sdc_rules
$(call handoff_sdc_out,$(1))/$(call handoff_top,$(1))_$(2).sdc: THREADS := $(HANDOFF_SDC_THREADS)
$(call handoff_sdc_out,$(1))/$(call handoff_top,$(1))_$(2).sdc: flow/scripts/handoff_sdc.tcl scripts/handoff_sdc.py flow/scripts/handoff_sta.tcl \
		$(call handoff_mode_sdc,$(1),$(2)) \
		$(filter-out %_flow.sdc %_views.sdc,$(wildcard $(call handoff_constraints,$(1))/$(call handoff_top,$(1))_*)) \
		$(call handoff_layout,$(1)) $(call handoff_netlist,$(1)) \
		$(foreach corner,$(HANDOFF_STA_CORNERS),$(call handoff_spef,$(1),$(corner)) $(call handoff_liberty,$(1),$(corner)))
	mkdir -p $(call handoff_sdc_out,$(1))
	HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(1),$(2)) HANDOFF_CALLS=$$@.calls \
	$(foreach corner,$(HANDOFF_STA_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty,$(1),$(corner))" \
		HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
	$$(call router_script,flow/scripts/handoff_sdc.tcl,$(call handoff_layout,$(1)),$$@.raw) > $$@.log 2>&1 \
		|| { tail -20 $$@.log; false; }
	python3 scripts/handoff_sdc.py $$@.raw --calls $$@.calls --level $(call handoff_top,$(1)) --mode $(2) \
		--source $(call handoff_mode_sdc,$(1),$(2)) --layout $(call handoff_layout,$(1)) -o $$@.part
	$$(call handoff_sta,$(1),$(2),SS,$$@.part,,,$$@.read.log) || { tail -20 $$@.read.log; false; }
	grep -q "handoff sta: constraints read" $$@.read.log \
		|| { echo "handoff sdc: $$@.part did not read to its end in $(HANDOFF_STA_EXE)"; false; }
	! sed -n '/^handoff sta: reading/,/^handoff sta: constraints read/{/^handoff sta:/!p}' $$@.read.log | grep -iE "warning|error" \
		|| { echo "handoff sdc: $$@.part reads with warnings in $(HANDOFF_STA_EXE), see $$@.read.log"; false; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS) rcm_top_eco,$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

handoff_sdc_files = $(foreach level,$(1),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(call handoff_sdc_out,$(level))/$(call handoff_top,$(level))_$(mode).sdc))
HANDOFF_SDC_FILES := $(call handoff_sdc_files,$(LEVELS))
handoff-sdc: $(HANDOFF_SDC_FILES)

# The ECO's constraints are read from the patched copy
HANDOFF_SDC_FILES_ECO := $(call handoff_sdc_files,rcm_top_eco)
$(HANDOFF_SDC_FILES_ECO): build/eco/reset_isolation/applied
handoff-sdc-eco: $(HANDOFF_SDC_FILES_ECO)

# One fresh session for each level, mode and corner, on the hand-off views alone
handoff_sta_log = $(call handoff_sta_out,$(1))/$(call handoff_top,$(1))_$(2)_$(3).log
define handoff_sta_rules
$(call handoff_sta_out,$(1))/$(call handoff_top,$(1))_$(2)_$(3).txt: $(call handoff_sdc_out,$(1))/$(call handoff_top,$(1))_$(2).sdc \
		flow/scripts/handoff_sta.tcl $(call handoff_netlist,$(1)) $(call handoff_spef,$(1),$(3)) $(call handoff_liberty,$(1),$(3))
	mkdir -p $(call handoff_sta_out,$(1))
	$$(call handoff_sta,$(1),$(2),$(3),$$<,$(call handoff_spef,$(1),$(3)),$$@.part,$(call handoff_sta_log,$(1),$(2),$(3))) \
		|| { tail -20 $(call handoff_sta_log,$(1),$(2),$(3)); rm -f $$@.part; false; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS) rcm_top_eco,$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(HANDOFF_STA_CORNERS),\
	$(eval $(call handoff_sta_rules,$(level),$(mode),$(corner))))))

handoff_sta_files = $(foreach level,$(1),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
	$(foreach corner,$(HANDOFF_STA_CORNERS),$(call handoff_sta_out,$(level))/$(call handoff_top,$(level))_$(mode)_$(corner).txt)))
HANDOFF_STA_FILES := $(call handoff_sta_files,$(LEVELS))
HANDOFF_STA_FILES_ECO := $(call handoff_sta_files,rcm_top_eco)

# Every figure must be within the tolerance of sign-off's on the same build
check-handoff-sta: $(HANDOFF_STA_FILES)
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(foreach level,$(LEVELS),--signoff $(level)=$(HANDOFF_BUILD)/signoff/$(level)/report.json) $^

# The ECO's sessions, against the ECO's sign-off
check-handoff-sta-eco: $(HANDOFF_STA_FILES_ECO)
	python3 scripts/compare_handoff_sta.py --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		--signoff rcm_top=$(call handoff_signoff,rcm_top_eco)/report.json $^
