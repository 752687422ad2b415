# Hand-off views of both levels, collected in build/handoff after make signoff. Release 1.1 pairs
# the slice of release 1.0 with the top of the reset isolation ECO, so the top's views, parasitics,
# constraints and power intent come from the ECO's database, its sign-off run and its patched
# copies, under the top's own names.

HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_OFFSIM := build/sims/offsim_netlist
HANDOFF_OFFSIM_COMMAND := tools/run_sims.sh offsim netlist on build/rcm_top_eco/out/rcm_top.v
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES_rcm_slice := func shift mbist
HANDOFF_MODES_rcm_top := func func_off shift mbist

# Where each level's views come from
HANDOFF_OUT_rcm_slice := build/rcm_slice/out
HANDOFF_OUT_rcm_top := build/rcm_top_eco/out
HANDOFF_RUN_rcm_slice := $(HANDOFF_SIGNOFF)/rcm_slice
HANDOFF_RUN_rcm_top := $(HANDOFF_SIGNOFF)/rcm_top_reset_isolation
HANDOFF_VIEWS_rcm_slice := make views-rcm_slice
HANDOFF_VIEWS_rcm_top := make views-rcm_top_eco
HANDOFF_NETLIST_NOTE_rcm_slice := the flow's final netlist
HANDOFF_NETLIST_NOTE_rcm_top := the ECO's final netlist
HANDOFF_GDS_NOTE_rcm_slice := the flow's final GDS
HANDOFF_GDS_NOTE_rcm_top := the ECO's final GDS with build/rcm_slice/out/rcm_slice.gds merged
HANDOFF_CONSTRAINTS_rcm_slice := $(or $(HANDOFF_SDC_OUT),build/handoff_sdc)
HANDOFF_CONSTRAINTS_rcm_top := $(or $(HANDOFF_SDC_OUT_rcm_top_eco),build/handoff_eco/sdc)
HANDOFF_SDC_NOTE_rcm_slice := make handoff-sdc
HANDOFF_SDC_NOTE_rcm_top := make handoff-sdc-eco

# Each file in build/handoff, and what the manifest names as its source
HANDOFF_NAMES :=

# $(call handoff_copy,NAME,SOURCE,NOTE): NAME in build/handoff is a copy of SOURCE
define handoff_copy
HANDOFF_NAMES += $(1)
HANDOFF_SOURCE_$(1) := $(2)$(if $(3), ($(3)))
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Layout, netlist and timing views, as the flow or the ECO wrote them. The flow merges the slice's
# GDS into the top's; the SRAMs stay empty references in both, since the kit gives them as abstracts
# only.
define handoff_level_rules
$(call handoff_copy,gds/$(1).gds,$(HANDOFF_OUT_$(1))/$(1).gds,$(HANDOFF_GDS_NOTE_$(1)))
$(call handoff_copy,lef/$(1).lef,$(HANDOFF_OUT_$(1))/$(1).lef,$(HANDOFF_VIEWS_$(1)))
$(call handoff_copy,lib/$(1)_slow.lib,$(HANDOFF_OUT_$(1))/$(1)_slow.lib,$(HANDOFF_VIEWS_$(1)))
$(call handoff_copy,lib/$(1)_typical.lib,$(HANDOFF_OUT_$(1))/$(1)_typical.lib,$(HANDOFF_VIEWS_$(1)))
$(call handoff_copy,lib/$(1)_fast.lib,$(HANDOFF_OUT_$(1))/$(1)_fast.lib,$(HANDOFF_VIEWS_$(1)))
$(call handoff_copy,netlist/$(1).v,$(HANDOFF_OUT_$(1))/$(1).v,$(HANDOFF_NETLIST_NOTE_$(1)))

# The pin order must equal the copy in doc/pins, which the documents refer to
HANDOFF_NAMES += pins/$(1).txt
HANDOFF_SOURCE_pins/$(1).txt := scripts/pin_order.py on $(HANDOFF_OUT_$(1))/$(1).def, equal to doc/pins/$(1).txt
$(HANDOFF)/pins/$(1).txt: $(HANDOFF_OUT_$(1))/$(1).def scripts/pin_order.py doc/pins/$(1).txt
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< -o $$@.part
	diff <(grep -v '^#' doc/pins/$(1).txt) <(grep -v '^#' $$@.part) > /dev/null \
		|| { echo "handoff: the pin order of $(1) differs from doc/pins/$(1).txt; regenerate it with scripts/pin_order.py"; false; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# Parasitics come from sign-off, which extracts each corner of the final layout. A missing or
# older file than the layout means sign-off has not run on this layout yet.
define handoff_spef_rules
HANDOFF_NAMES += spef/$(1)_$(2).spef
HANDOFF_SOURCE_spef/$(1)_$(2).spef := $(HANDOFF_RUN_$(1))/parasitics/$(2).spef (sign-off's extraction)
$(HANDOFF)/spef/$(1)_$(2).spef: $(HANDOFF_OUT_$(1))/$(1).def $(wildcard $(HANDOFF_RUN_$(1))/parasitics/$(2).spef)
	@test -f $(HANDOFF_RUN_$(1))/parasitics/$(2).spef \
		|| { echo "handoff: no $(2) parasitics of $(1) in $(HANDOFF_RUN_$(1))/parasitics; run make signoff"; false; }
	@test $(HANDOFF_RUN_$(1))/parasitics/$(2).spef -nt $(HANDOFF_OUT_$(1))/$(1).def \
		|| { echo "handoff: the $(2) parasitics of $(1) are older than $(HANDOFF_OUT_$(1))/$(1).def; run make signoff"; false; }
	mkdir -p $$(@D)
	cp $(HANDOFF_RUN_$(1))/parasitics/$(2).spef $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(eval $(call handoff_spef_rules,$(level),$(corner)))))

# The top's GDS must hold the slices' layout, not only references to them
.PHONY: handoff-gds-merged
handoff-gds-merged: $(HANDOFF)/gds/rcm_top.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		cell = layout.cell('rcm_slice'); \
		sys.exit(0 if cell and not cell.bbox().empty() else 'handoff: ' + sys.argv[1] + ' has no rcm_slice layout')" $<

# Hand-off constraints, one plain SDC for each level and mode (make handoff-sdc, and for the ECO's
# top make handoff-sdc-eco), which source nothing and so read without the sign-off tool
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(eval $(call handoff_copy,sdc/$(level)_$(mode).sdc,$(HANDOFF_CONSTRAINTS_$(level))/$(level)_$(mode).sdc,$(HANDOFF_SDC_NOTE_$(level))))))

# The power intent with the ECO's description of the clamp enable
$(eval $(call handoff_copy,upf/rcm_top.upf,build/eco/reset_isolation/upf/rcm_top.upf,upf/rcm_top.upf written by hand with eco/reset_isolation/upf.patch applied))
$(HANDOFF)/upf/rcm_top.upf: build/eco/reset_isolation/applied

# Bumps from the final top's grid, which must equal the committed assignment
HANDOFF_SPINE := $(shell sed -n 's/^export TOP_SPINE *= *//p' flow/rcm_top/config.mk)
HANDOFF_NAMES += bumps/rcm_top_bumps.csv
HANDOFF_SOURCE_bumps/rcm_top_bumps.csv := scripts/gen_bumps.py on $(HANDOFF_OUT_rcm_top)/rcm_top.def, equal to flow/rcm_top/bumps.csv

$(HANDOFF)/bumps/rcm_top_bumps.csv: $(HANDOFF_OUT_rcm_top)/rcm_top.def scripts/gen_bumps.py flow/rcm_top/bumps.csv flow/rcm_top/config.mk
	@test -n "$(HANDOFF_SPINE)" || { echo "handoff: no TOP_SPINE in flow/rcm_top/config.mk"; false; }
	mkdir -p $(@D)
	python3 scripts/gen_bumps.py $< --spine $(HANDOFF_SPINE) -o $@.part
	diff <(grep -v '^#' flow/rcm_top/bumps.csv) <(grep -v '^#' $@.part) > /dev/null \
		|| { echo "handoff: the bumps of $< differ from flow/rcm_top/bumps.csv; regenerate it with scripts/gen_bumps.py --spine $(HANDOFF_SPINE)"; false; }
	mv $@.part $@

# The slices-off simulation on the final netlists goes along only when it ran after they were
# written and passed, as make signoff runs it
HANDOFF_FINAL_NETLISTS := $(HANDOFF_OUT_rcm_top)/rcm_top.v $(HANDOFF_OUT_rcm_slice)/rcm_slice.v
define handoff_offsim_rules
HANDOFF_NAMES += offsim/$(1)
HANDOFF_SOURCE_offsim/$(1) := $(HANDOFF_OFFSIM)/$(1) ($(HANDOFF_OFFSIM_COMMAND))
$(HANDOFF)/offsim/$(1): $(HANDOFF_OFFSIM)/$(1) $(HANDOFF_FINAL_NETLISTS)
	@for netlist in $(HANDOFF_FINAL_NETLISTS); do \
		test $$< -nt $$$$netlist || { echo "handoff: $$< is older than $$$$netlist; run make signoff"; exit 1; }; \
	done
	@grep -E '^[0-9]+ passed, [0-9]+ failed' $$< | tail -1 | grep -q ' 0 failed' \
		|| { echo "handoff: $$< does not end with 0 failed"; false; }
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_offsim_rules,sim.log))
$(eval $(call handoff_offsim_rules,unknowns.log))

$(HANDOFF_OFFSIM)/%.log:
	@echo "handoff: the slices-off simulation on the final netlists has not run ($@ missing); run make signoff"
	@false

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_NAMES))

# Files left from an earlier hand-off that is no longer one of its views are removed
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) handoff-gds-merged
	find $(HANDOFF) -type f ! -name MANIFEST.txt | sed 's|^$(HANDOFF)/||' | LC_ALL=C sort > $(HANDOFF).found
	printf '%s\n' $(sort $(HANDOFF_NAMES)) | LC_ALL=C comm -23 $(HANDOFF).found - | sed 's|^|$(HANDOFF)/|' | xargs -r rm -v
	rm -f $(HANDOFF).found
	{ echo "# file  size  sha256  source"; \
	printf '%s\t%s\n' $(foreach name,$(HANDOFF_NAMES),$(name) "$(HANDOFF_SOURCE_$(name))") \
	| while IFS=$$'\t' read -r name source; do \
		echo "$$name  $$(stat -c %s $(HANDOFF)/$$name)  $$(sha256sum < $(HANDOFF)/$$name | cut -c 1-64)  $$source"; \
	done; } > $(HANDOFF)/MANIFEST.txt.part
	mv $(HANDOFF)/MANIFEST.txt.part $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_NAMES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"
