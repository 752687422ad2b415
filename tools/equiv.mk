# Equivalence of each level's last netlist with its RTL: gatesyn writes the reference, eqcheck proves it

# The including makefile keeps its own default goal
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_EXE := eqcheck
EQUIV_REF_EXE := gatesyn
EQUIV_JOB := tools/equiv_job.py
EQUIV_LEVELS := rcm_slice rcm_top
EQUIV_THREADS ?= 4
EQUIV_MEMORY_GB := 12

# The routed netlist once the flow has finished, else the latest one in the flow's results
equiv_netlist = $(firstword $(wildcard build/$(1)/out/$(1).v) $(lastword $(sort $(wildcard $(RESULTS_$(1))/*.v))))

# Scan is held off, and the chains' outputs leave both designs, since the RTL ties them to 0
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS_rcm_slice := scan_en=0
EQUIV_CONSTANTS_rcm_top := scan_en=0 scan_mode=0

EQUIV_CLOCKS_rcm_slice := clk
EQUIV_CLOCKS_rcm_top := clk
EQUIV_CONTROL_RULE_rcm_slice := on
EQUIV_CONTROL_RULE_rcm_top := on

# An unknown of the reference. The slice's release queue, 13 entries deep, reads its storage at a
# pointer that never passes 12; at 13 to 15 the reference reads an unknown, and the netlist some
# value. The proof holds only if that unknown may stand for any value (without it the search ends
# with no answer). The job is refused if the reference's findings list any other unknown, or no
# longer list this one. The top keeps its unknowns free.
EQUIV_GOLDEN_X_rcm_slice := dont_care
EQUIV_GOLDEN_X_rcm_top := free
EQUIV_ALLOWED_X_rcm_slice := rtl/slice/rcm_fifo.sv:55
EQUIV_ALLOWED_X_rcm_top :=

# Wall budgets. Below about 1,000 s the slice's search gives up its first part early and ends with
# no answer; at 1,800 s both levels pass in under a minute.
EQUIV_WALL_rcm_slice := 1800
EQUIV_WALL_rcm_top := 1800

# Bad case: one output port driven through an added inverter, which the check must find
EQUIV_BAD_OUTPUT_rcm_slice := ev_ready
EQUIV_BAD_OUTPUT_rcm_top := w_db_ready

# The reset isolation ECO of the top: the patched copy of the RTL against the ECO's netlist, with
# the top's settings, in a folder of its own
EQUIV_ECO_COPY := build/eco/reset_isolation
EQUIV_TOP_rcm_top_eco := rcm_top
EQUIV_WORK_rcm_top_eco := build/eco_checks/equiv_rcm_top_eco
EQUIV_NETLIST_rcm_top_eco := build/rcm_top_eco/out/rcm_top.v
RTL_rcm_top_eco = $(patsubst rtl/%,$(EQUIV_ECO_COPY)/rtl/%,$(RTL_rcm_top))
BLACKBOXES_rcm_top_eco = $(BLACKBOXES_rcm_top)
EQUIV_CONSTANTS_rcm_top_eco = $(EQUIV_CONSTANTS_rcm_top)
EQUIV_CLOCKS_rcm_top_eco = $(EQUIV_CLOCKS_rcm_top)
EQUIV_CONTROL_RULE_rcm_top_eco = $(EQUIV_CONTROL_RULE_rcm_top)
EQUIV_GOLDEN_X_rcm_top_eco = $(EQUIV_GOLDEN_X_rcm_top)
EQUIV_ALLOWED_X_rcm_top_eco = $(EQUIV_ALLOWED_X_rcm_top)
EQUIV_WALL_rcm_top_eco = $(EQUIV_WALL_rcm_top)

# The ECO's bad case is the release 1.0 netlist, whose clamps don't see rst_n, unchanged
EQUIV_BAD_NETLIST_rcm_top_eco := build/rcm_top/out/rcm_top.v

# Top module, netlist and work folder of a check, where they differ from its name
equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))
equiv_work = $(or $(EQUIV_WORK_$(1)),build/$(1))

# $(call equivalence,LEVEL,FOLDER,EXPECTED EXIT,EXTRA JOB OPTIONS[,NETLIST]). eqcheck refuses a path
# through a link and inputs in its working folder, so it runs in the real folder with the inputs in
# in/. readlink -f gives nothing for a folder whose parent is missing, so the folder is made first.
equivalence = netlist="$(or $(5),$(EQUIV_NETLIST_$(1)),$(call equiv_netlist,$(1)))"; \
	mkdir -p $(call equiv_work,$(1)) || exit 1; \
	real=$$(readlink -f $(call equiv_work,$(1))); \
	if [ -z "$$real" ] || [ ! -d "$$real" ]; then echo "FAIL no real path of $(call equiv_work,$(1))"; exit 1; fi; \
	work=$$real/$(2); \
	if [ -z "$$netlist" ] || [ ! -f "$$netlist" ]; then echo "FAIL no netlist of $(1)"; exit 1; fi; \
	echo "equivalence of $(1): $$netlist against its RTL in $$work"; \
	rm -rf $$work && mkdir -p $$work/in || exit 1; \
	$(EQUIV_REF_EXE) ref --top $(call equiv_top,$(1)) $(addprefix --lib ,$(LIBERTY_slow)) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_$(1)) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; echo "FAIL reference of $(1)"; exit 1; }; \
	python3 $(EQUIV_JOB) --top $(call equiv_top,$(1)) --netlist $$netlist --work $$work --liberty $(LIBERTY_slow) \
		--clock $(EQUIV_CLOCKS_$(1)) --constant $(EQUIV_CONSTANTS_$(1)) --remove-port $(EQUIV_REMOVED_PORTS) \
		--control-rule $(EQUIV_CONTROL_RULE_$(1)) --golden-x $(EQUIV_GOLDEN_X_$(1)) \
		--findings $$work/in/ref.findings $(if $(EQUIV_ALLOWED_X_$(1)),--allowed-x $(EQUIV_ALLOWED_X_$(1))) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_$(1)) \
		--memory $(EQUIV_MEMORY_GB) $(4) || exit 1; \
	start=$$(date +%s); \
	(cd $$work && $(EQUIV_EXE) --config job.yaml > run.log 2>&1); \
	status=$$?; \
	grep -h "Verdict" $$work/run.log | tail -1 | cut -c 1-1500; \
	echo "eqcheck exit $$status in $$(( $$(date +%s) - start )) s, expected $(3)"; \
	test $$status -eq $(3)

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS)) $(addprefix equiv-bad-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%:
	@$(call equivalence,$*,equiv,0,)

$(addprefix equiv-bad-,$(EQUIV_LEVELS)): equiv-bad-%:
	@$(call equivalence,$*,equiv_bad,1,--invert-output $(EQUIV_BAD_OUTPUT_$*))

.PHONY: equiv-rcm_top_eco equiv-bad-rcm_top_eco
equiv-rcm_top_eco: $(EQUIV_ECO_COPY)/applied
	@$(call equivalence,rcm_top_eco,equiv,0,)

equiv-bad-rcm_top_eco: $(EQUIV_ECO_COPY)/applied
	@$(call equivalence,rcm_top_eco,equiv_bad,1,,$(EQUIV_BAD_NETLIST_rcm_top_eco))

.DEFAULT_GOAL := $(equiv_default_goal)
