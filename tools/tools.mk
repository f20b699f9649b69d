# VARIABLES FOR THE MAKEFILE
# THREADS        threads of every tool run (pinned, so runs repeat exactly)
# LEVELS         tsf_slice tsf_top
# SYNTH_CMD      runs synthesis: $(SYNTH_CMD) LEVEL OUT_DIR RTL_FILES..
# SYNTH_NETLIST  build/LEVEL/synth/netlist.v, made by the rule below for each level
# PNR            runs a Tcl script in the place-and-route tool: $(PNR) script.tcl
# SIM            compiles and runs a bench in four states: $(SIM) -f files.f --top TOP --seed N
# EQ             the equivalence checker: $(EQ) --config job.yaml
# EQ_NETLIST     netlist that eq-LEVEL proves against the RTL (default: the synthesized one)
#
# TARGETS
# synth-LEVEL    build/LEVEL/synth/netlist.v with its reports beside it
# eq-LEVEL       proves $(EQ_NETLIST_LEVEL) equal to the RTL, in build/LEVEL/eq
# eq-bad-LEVEL   the same on a copy with one gate changed, which must fail
# tool-versions  prints the version of each tool
# ci             every CI step in turn, then 'N passed, N failed'; fails if one did

THREADS ?= 4
LEVELS := tsf_slice tsf_top
BUILD_DIR ?= build

SYNTH_CMD = gatesyn tools/synth.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim
EQ = eqcheck

SYNTH_NETLIST = $(BUILD_DIR)/$(1)/synth/netlist.v
EQ_NETLIST_tsf_slice ?= $(call SYNTH_NETLIST,tsf_slice)
EQ_NETLIST_tsf_top ?= $(call SYNTH_NETLIST,tsf_top)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# SYNTHESIS
# The slice's RTL is among the top's files, where the script reads it as a box.
define synth_rule
$(BUILD_DIR)/$(1)/synth/netlist.v: tools/synth.tcl flow/constraints/$(1).sdc flow/constraints/$(1)_func.sdc designs/$(1).json $(call design_files,$(1))
	@mkdir -p $$(@D)
	THREADS=$(THREADS) $(SYNTH_CMD) $(1) $$(@D) $(call design_files,$(1)) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $$(@D)/synth.log || true
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/synth/netlist.v

# EQUIVALENCE
.PHONY: $(addprefix eq-,$(LEVELS))
$(addprefix eq-,$(LEVELS)): eq-%: $(BUILD_DIR)/%/synth/netlist.v
	THREADS=$(THREADS) bash tools/equivalence.sh $* $(EQ_NETLIST_$*) $(BUILD_DIR)/$*/synth/stages $(BUILD_DIR)/$*/eq $(call design_files,$*)

# The same proof on a copy with one AND gate turned into an OR must fail.
.PHONY: $(addprefix eq-bad-,$(LEVELS))
$(addprefix eq-bad-,$(LEVELS)): eq-bad-%: $(BUILD_DIR)/%/synth/netlist.v
	@mkdir -p $(BUILD_DIR)/$*/eq_bad_input
	sed '0,/^  AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(EQ_NETLIST_$*) > $(BUILD_DIR)/$*/eq_bad_input/netlist.v
	@cmp -s $(EQ_NETLIST_$*) $(BUILD_DIR)/$*/eq_bad_input/netlist.v && { echo "no AND2x2 to change in $(EQ_NETLIST_$*)"; exit 1; } || true
	THREADS=$(THREADS) bash tools/equivalence.sh $* $(BUILD_DIR)/$*/eq_bad_input/netlist.v $(BUILD_DIR)/$*/synth/stages $(BUILD_DIR)/$*/eq_bad $(call design_files,$*); \
	  status=$$?; if [ $$status -eq 1 ]; then echo "the changed netlist is found unequal, as it must be"; else echo "the changed netlist gave exit $$status, not 1"; exit 1; fi

# CI
# The slice is laid out through detailed placement and its last netlist is
# proved against the RTL. Each level's sources, bench, coverage and mutants are
# judged, with the four-state reset check on the RTL, the floorplan and scan
# shift checks on the placed slice and each check's bad cases, and its
# constraints at the earliest database it has: the placed slice, the
# synthesized top (with the slice as its RTL, since it has no views yet).
CI_PLACED_tsf_slice = $(BUILD_DIR)/tsf_slice/6_detail_place/6_detail_place
CI_STEPS = tool-versions $(addprefix ci-bench-,$(LEVELS)) check-four-state-rtl test-four-state \
  ci-place test-check-floorplan check-scan-shift-tsf_slice test-scan-shift ci-eq-tsf_slice $(addprefix ci-early-,$(LEVELS))

.PHONY: ci ci-eq-tsf_slice $(addprefix ci-bench-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff-ci/$*

ci-eq-tsf_slice: $(CI_PLACED_tsf_slice).def
	$(MAKE) --no-print-directory eq-tsf_slice EQ_NETLIST_tsf_slice=$(CI_PLACED_tsf_slice).v

ci-early-tsf_slice: $(CI_PLACED_tsf_slice).def
	signoff run signoff/tsf_slice.toml --early $< -j $(THREADS) --out $(BUILD_DIR)/signoff-ci/tsf_slice.early

ci-early-tsf_top: $(call SYNTH_NETLIST,tsf_top)
	signoff run signoff/tsf_top.toml --early $< -D slice_views=rtl -j $(THREADS) --out $(BUILD_DIR)/signoff-ci/tsf_top.early

.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version
