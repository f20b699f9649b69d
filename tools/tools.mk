# VARIABLES FOR THE MAKEFILE
# THREADS        threads of every tool run (pinned, so runs repeat exactly)
# CI_THREADS     threads of the whole CI run, shared out between its steps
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
# ci             every CI step, two at a time, with one line each, then 'N passed, N failed'; fails if one did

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
# proved against the RTL, and a copy with one gate changed is proved unequal.
# Each level's sources, bench, coverage and mutants are judged, with the
# four-state reset check and the slice gate hold check on the RTL, the
# floorplan and scan shift checks on the placed slice and each check's bad
# cases, and its constraints at the earliest database it has: the placed
# slice, the synthesized top (with the slice as its RTL, since it has no
# views yet).
CI_PLACED_tsf_slice = $(BUILD_DIR)/tsf_slice/6_detail_place/6_detail_place
CI_STEPS = ci-bench-tsf_top tool-versions check-four-state-rtl test-four-state check-gate-hold test-gate-hold test-bench-count ci-place \
  test-check-floorplan check-scan-shift-tsf_slice test-scan-shift ci-eq-tsf_slice ci-eq-bad-tsf_slice \
  ci-early-tsf_slice ci-early-tsf_top ci-bench-tsf_slice
CI_DIR = $(BUILD_DIR)/ci

# THREADS AND ORDER
# The top's bench and mutants take over half of the run, so they start first
# and hold one job slot. The other steps run one at a time in the second slot
# with three eighths of CI_THREADS each, and the top's step has the rest. Two
# of the other steps together, once the top's step has ended, still stay
# within CI_THREADS.
CI_THREADS ?= 8
CI_JOBS = 2
ci_side_threads = $(shell expr $(CI_THREADS) \* 3 / 8 \| 1)
ci_top_threads = $(shell expr $(CI_THREADS) - $(ci_side_threads))
ci_threads_ci-bench-tsf_top = $(ci_top_threads)
ci_after_place = test-check-floorplan check-scan-shift-tsf_slice ci-eq-tsf_slice ci-eq-bad-tsf_slice ci-early-tsf_slice
$(foreach step,$(ci_after_place),$(eval ci_needs_$(step) = ci-place))
ci_needs_test-scan-shift = check-scan-shift-tsf_slice

# ci-place builds the placed slice once. The steps after it take the slice as
# it stands (-o), because two makes that check the layout's content sums at
# the same time can race on them.
ci_make_flags = THREADS=$(or $(ci_threads_$(1)),$(ci_side_threads)) \
  SIM='$(SIM) --threads 1 --build-threads $(or $(ci_threads_$(1)),$(ci_side_threads))' \
  $(if $(filter $(1),$(ci_after_place)),-o $(CI_PLACED_tsf_slice).def)

.PHONY: ci ci-eq-tsf_slice ci-eq-bad-tsf_slice $(addprefix ci-bench-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS)) \
  $(addprefix ci-run-,$(CI_STEPS))
ci:
	@test $(CI_THREADS) -ge 2 || { echo "CI_THREADS must be at least 2"; exit 1; }
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "CI on $(CI_THREADS) threads: $(ci_top_threads) for ci-bench-tsf_top, $(ci_side_threads) for each other step; logs in $(CI_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) $(addprefix ci-run-,$(CI_STEPS)); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx pass $(CI_DIR)/$$step.status 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One line for each step as it ends, and the tail of its log if it failed. A
# step whose input step failed is not run, and fails.
$(addprefix ci-run-,$(CI_STEPS)): ci-run-%:
	@start=$$(date +%s); \
	log=$(CI_DIR)/$*.log; \
	if [ -n "$(ci_needs_$*)" ] && ! grep -qx pass $(CI_DIR)/$(ci_needs_$*).status 2>/dev/null; then \
	  echo "not run, because $(ci_needs_$*) failed" > $$log; \
	  status=1; \
	else \
	  $(MAKE) --no-print-directory $* $(call ci_make_flags,$*) > $$log 2>&1; \
	  status=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo pass > $(CI_DIR)/$*.status; \
	  printf 'PASS  %-28s %5d s\n' $* $$seconds; \
	else \
	  echo fail > $(CI_DIR)/$*.status; \
	  printf 'FAIL  %-28s %5d s  %s\n' $* $$seconds $$log; \
	  tail -20 $$log | sed 's/^/      /'; \
	fi

$(foreach step,$(CI_STEPS),$(if $(ci_needs_$(step)),$(eval ci-run-$(step): ci-run-$(ci_needs_$(step)))))

# STEPS
$(addprefix ci-bench-,$(LEVELS)): ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff-ci/$*

ci-eq-tsf_slice: $(CI_PLACED_tsf_slice).def
	$(MAKE) --no-print-directory eq-tsf_slice EQ_NETLIST_tsf_slice=$(CI_PLACED_tsf_slice).v

# The placed netlist indents its cells by one space, unlike synthesis, so this
# case makes its own copy rather than use eq-bad-tsf_slice.
ci-eq-bad-tsf_slice: $(CI_PLACED_tsf_slice).def
	@mkdir -p $(BUILD_DIR)/tsf_slice/ci_eq_bad_input
	sed '0,/^ *AND2x2_ASAP7_75t_R /s/^\( *\)AND2x2_ASAP7_75t_R /\1OR2x2_ASAP7_75t_R /' $(CI_PLACED_tsf_slice).v \
	  > $(BUILD_DIR)/tsf_slice/ci_eq_bad_input/netlist.v
	@cmp -s $(CI_PLACED_tsf_slice).v $(BUILD_DIR)/tsf_slice/ci_eq_bad_input/netlist.v && { echo "no AND2x2 to change in $(CI_PLACED_tsf_slice).v"; exit 1; } || true
	THREADS=$(THREADS) bash tools/equivalence.sh tsf_slice $(BUILD_DIR)/tsf_slice/ci_eq_bad_input/netlist.v $(BUILD_DIR)/tsf_slice/synth/stages $(BUILD_DIR)/tsf_slice/ci_eq_bad $(call design_files,tsf_slice); \
	  status=$$?; if [ $$status -eq 1 ]; then echo "the changed netlist is found unequal, as it must be"; else echo "the changed netlist gave exit $$status, not 1"; exit 1; fi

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
