# Hand-off views of both levels, collected in build/handoff

HANDOFF := build/handoff
HANDOFF_SIGNOFF := build/signoff
HANDOFF_OFFSIM := build/sims/offsim_netlist
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES_rcm_slice := func shift mbist
HANDOFF_MODES_rcm_top := func func_off shift mbist

# Every view of one level
handoff_views = $(HANDOFF)/gds/$(1).gds $(HANDOFF)/lef/$(1).lef $(HANDOFF)/netlist/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/spef/$(1)_$(corner).spef) \
	$(HANDOFF)/pins/$(1).txt

# Layout, netlist and timing views, as the flow wrote them
define handoff_level_rules
$(HANDOFF)/gds/$(1).gds $(HANDOFF)/netlist/$(1).v: build/$(1)/out/$(1).def
	mkdir -p $$(@D)
	cp build/$(1)/out/$$(@F) $$@

$(HANDOFF)/lef/$(1).lef: build/$(1)/out/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib): $(HANDOFF)/lib/%: build/$(1)/out/%
	mkdir -p $$(@D)
	cp $$< $$@

# The pin order must equal the copy in doc/pins, which the documents refer to
$(HANDOFF)/pins/$(1).txt: build/$(1)/out/$(1).def scripts/pin_order.py doc/pins/$(1).txt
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
$(HANDOFF)/spef/$(1)_$(2).spef: build/$(1)/out/$(1).def $(wildcard $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef)
	@test -f $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef \
		|| { echo "handoff: no $(2) parasitics of $(1) in $(HANDOFF_SIGNOFF)/$(1)/parasitics; run make signoff-$(subst rcm_,,$(1))"; false; }
	@test $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef -nt build/$(1)/out/$(1).def \
		|| { echo "handoff: the $(2) parasitics of $(1) are older than build/$(1)/out/$(1).def; run make signoff-$(subst rcm_,,$(1))"; false; }
	mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(eval $(call handoff_spef_rules,$(level),$(corner)))))

# The top's GDS must hold the slices' layout, not only references to them
.PHONY: handoff-gds-merged
handoff-gds-merged: $(HANDOFF)/gds/rcm_top.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		cell = layout.cell('rcm_slice'); \
		sys.exit(0 if cell and not cell.bbox().empty() else 'handoff: ' + sys.argv[1] + ' has no rcm_slice layout')" $<

# Constraints of each mode with the files they source, in a constraints folder of their own so that
# they read as they do from the repository. The port budgets come from sign-off's SDC procedures, which
# the ports files source from the machine.
HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(HANDOFF)/constraints/$(level)_$(mode).sdc)) \
	$(addprefix $(HANDOFF)/constraints/,rcm_slice_clock.sdc rcm_slice_ports.sdc rcm_top_clocks.tcl \
	rcm_top_variation.tcl rcm_top_ports.tcl)

$(HANDOFF_SDC): $(HANDOFF)/constraints/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/upf/rcm_top.upf: upf/rcm_top.upf
	mkdir -p $(@D)
	cp $< $@

# Bumps from the final top's grid, which must equal the committed assignment
HANDOFF_SPINE := $(shell sed -n 's/^export TOP_SPINE *= *//p' flow/rcm_top/config.mk)

$(HANDOFF)/bumps/rcm_top_bumps.csv: build/rcm_top/out/rcm_top.def scripts/gen_bumps.py flow/rcm_top/bumps.csv flow/rcm_top/config.mk
	@test -n "$(HANDOFF_SPINE)" || { echo "handoff: no TOP_SPINE in flow/rcm_top/config.mk"; false; }
	mkdir -p $(@D)
	python3 scripts/gen_bumps.py $< --spine $(HANDOFF_SPINE) -o $@.part
	diff <(grep -v '^#' flow/rcm_top/bumps.csv) <(grep -v '^#' $@.part) > /dev/null \
		|| { echo "handoff: the bumps of $< differ from flow/rcm_top/bumps.csv; regenerate it with scripts/gen_bumps.py --spine $(HANDOFF_SPINE)"; false; }
	mv $@.part $@

# The slices-off netlist simulation goes along when it has run; the manifest says when it has not
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(HANDOFF_SDC) \
	$(HANDOFF)/upf/rcm_top.upf $(HANDOFF)/bumps/rcm_top_bumps.csv

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) handoff-gds-merged
	rm -rf $(HANDOFF)/offsim
	if [ -f $(HANDOFF_OFFSIM)/sim.log ]; then \
		mkdir -p $(HANDOFF)/offsim && cp $(HANDOFF_OFFSIM)/sim.log $(HANDOFF_OFFSIM)/unknowns.log $(HANDOFF)/offsim/; \
	else \
		echo "handoff: the slices-off netlist simulation has not run ($(HANDOFF_OFFSIM)/sim.log missing)"; \
	fi
	cd $(HANDOFF) && { find . -type f ! -name MANIFEST.txt ! -name '*.part' | sort | xargs sha256sum; \
		[ -d offsim ] || echo "not run  slices-off netlist simulation"; } > MANIFEST.txt
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST.txt) lines in $(HANDOFF)/MANIFEST.txt"
