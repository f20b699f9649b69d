# SIMULATION CHECKS
# The placed netlists are $(SCAN_DIR)/LEVEL/STAGE/STAGE.v and the synthesized
# ones $(FOUR_STATE_NETLIST_DIR)/LEVEL/synth/netlist.v, so a finished copy of
# the layout elsewhere can stand in while build/ is rebuilt. The finished
# stage is read from the revision's layout folder, which make never rebuilds
# from here, so that B0 is checked on its own netlists.
PYTHON ?= python3
FINAL_SIM_DIR ?= $(CHECKS_DIR)/sim
SCAN_DIR ?= $(BUILD_DIR)
SCAN_STAGE ?= 6_detail_place
ifeq ($(SCAN_STAGE),10_finish)
SIMCHECKS_DIR ?= $(FINAL_SIM_DIR)
endif
SIMCHECKS_DIR ?= $(BUILD_DIR)/simchecks
SIM_CELLS := $(SIMCHECKS_DIR)/cells/asap7_cells.v
FOUR_STATE_NETLIST_DIR ?= $(BUILD_DIR)
FOUR_STATE_CASE ?= tests/cases/idle

ifeq ($(SCAN_STAGE),10_finish)
scan_netlist = $(call final_netlist,$(1))
else
scan_netlist = $(SCAN_DIR)/$(1)/$(SCAN_STAGE)/$(SCAN_STAGE).v
endif
synth_netlist = $(FOUR_STATE_NETLIST_DIR)/$(1)/synth/netlist.v
scan_models_tsf_slice = tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv
scan_models_tsf_top = $(scan_models_tsf_slice) tb/models/fakeram_256x64.sv
scan_levels_tsf_slice = --level tsf_slice --netlist $(call scan_netlist,tsf_slice)
scan_levels_tsf_top = --level tsf_top --netlist $(call scan_netlist,tsf_top) --slice-netlist $(call scan_netlist,tsf_slice)

# run LEVEL, WORK, EXTRA
scan_shift = SIM="$(SIM)" $(PYTHON) scripts/scan_shift.py $(scan_levels_$(1)) --cells $(SIM_CELLS) \
  --models $(scan_models_$(1)) --work $(2) $(3)

four_state = SIM="$(SIM)" $(PYTHON) scripts/four_state.py --case $(FOUR_STATE_CASE) --work $(1) $(2)

# run WORK[, PATCH]
# The RTL is read through designs/tsf_top.json, and a patch is applied to a
# copy of rtl/ in the work folder.
gate_hold_models = $(sort $(wildcard tb/models/*.sv))
gate_hold = work=$(1); rm -rf $$work; mkdir -p $$work; root=; \
  if [ -n "$(2)" ]; then \
    cp -r rtl $$work/rtl; \
    patch -p1 -d $$work -i $(abspath $(2)) > $$work/patch.log 2>&1 \
      || { cat $$work/patch.log; echo "GATE HOLD FAIL: $(2) does not apply"; exit 1; }; \
    root=$$work/; \
  fi; \
  for file in $(call design_files,tsf_top); do echo $$root$$file; done > $$work/files.f; \
  printf '%s\n' $(gate_hold_models) scripts/gate_hold_tb.sv >> $$work/files.f; \
  start=$$(date +%s); \
  $(SIM) -f $$work/files.f --top gate_hold_tb --seed 1 > $$work/sim.log 2>&1; status=$$?; \
  grep "^FAIL " $$work/sim.log; \
  echo "simulation: $$(( $$(date +%s) - start )) s, log $$work/sim.log"; \
  verdict=$$(grep -E "^GATE HOLD (PASS|FAIL)" $$work/sim.log | tail -1); \
  if [ -z "$$verdict" ]; then \
    tail -10 $$work/sim.log; \
    echo "GATE HOLD FAIL: the simulation ended with exit code $$status and no verdict"; exit 1; \
  fi; \
  echo "$$verdict"; \
  case "$$verdict" in \
    "GATE HOLD PASS"*) test $$status -eq 0 || { echo "GATE HOLD FAIL: the simulation exited with code $$status"; exit 1; } ;; \
    *) exit 1 ;; \
  esac

.PHONY: check-scan-shift check-scan-shift-tsf_slice test-scan-shift check-four-state check-four-state-rtl check-four-state-netlist
.PHONY: check-four-state-final test-four-state test-four-state-final check-gate-hold test-gate-hold

$(SIM_CELLS): scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py $@

# LEVELS
# The layout stage is rebuilt first when the netlists are the flow's own.
scan_inputs = $(if $(filter $(BUILD_DIR),$(SCAN_DIR)),$(if $(filter-out 10_finish,$(SCAN_STAGE)),$(foreach level,$(LEVELS),$(call stage_def,$(level),$(SCAN_STAGE)))))

check-scan-shift: $(SIM_CELLS) $$(scan_inputs)
	$(call scan_shift,tsf_slice,$(SIMCHECKS_DIR)/scan_tsf_slice)
	$(call scan_shift,tsf_top,$(SIMCHECKS_DIR)/scan_tsf_top)

# CI has the placed slice alone.
check-scan-shift-tsf_slice: $(SIM_CELLS) $(if $(filter $(BUILD_DIR),$(SCAN_DIR)),$(call stage_def,tsf_slice,$(SCAN_STAGE)))
	$(call scan_shift,tsf_slice,$(SIMCHECKS_DIR)/scan_tsf_slice)

check-four-state: check-four-state-rtl check-four-state-netlist check-four-state-final

check-four-state-rtl:
	$(call four_state,$(SIMCHECKS_DIR)/four_state_rtl)

check-four-state-netlist: $(SIM_CELLS)
	$(call four_state,$(SIMCHECKS_DIR)/four_state_netlist,--cells $(SIM_CELLS) \
	  --netlist $(call synth_netlist,tsf_top) --slice-netlist $(call synth_netlist,tsf_slice))

check-four-state-final: $(SIM_CELLS)
	$(call four_state,$(FINAL_SIM_DIR)/four_state_final,--cells $(SIM_CELLS) \
	  --netlist $(call final_netlist,tsf_top) --slice-netlist $(call final_netlist,tsf_slice))

check-gate-hold:
	@$(call gate_hold,$(SIMCHECKS_DIR)/gate_hold)

# BAD CASES
# A case is named after what must fail: trace_* and shift_* edit the placed
# slice netlist, and a four-state patch or netlist edit names the output that
# must go unknown.
SCAN_BAD := $(wildcard tests/cases/scan_bad/*.sed)
FOUR_STATE_BAD := $(wildcard tests/cases/four_state_bad/*.patch)
FOUR_STATE_FINAL_BAD := $(wildcard tests/cases/four_state_bad/*.sed)
GATE_HOLD_BAD := tests/faults/gate_closes_at_reset_release.patch

test-scan-shift: $(SIM_CELLS)
	@test -n "$(SCAN_BAD)" || (echo "no bad scan cases"; exit 1)
	@for edit in $(SCAN_BAD); do \
	  name=$$(basename $$edit .sed); \
	  expected=$${name%%_*}; \
	  work=$(SIMCHECKS_DIR)/scan_bad_$$name; \
	  mkdir -p $$work; \
	  if $(call scan_shift,tsf_slice,$$work,--edit $$edit) > $$work/check.log 2>&1; then \
	    echo "the scan check passed $$edit"; exit 1; \
	  elif ! grep -q "^FAIL $$expected:" $$work/check.log; then \
	    echo "the scan check failed $$edit, but not in $$expected"; tail -5 $$work/check.log; exit 1; \
	  else \
	    echo "$$edit: $$(grep -m 1 "^FAIL $$expected:" $$work/check.log)"; \
	  fi; \
	done

test-four-state:
	@mkdir -p $(SIMCHECKS_DIR)
	@test -n "$(FOUR_STATE_BAD)" || (echo "no bad four-state cases"; exit 1)
	@for patch in $(FOUR_STATE_BAD); do \
	  signal=$$(basename $$patch .patch); \
	  work=$(SIMCHECKS_DIR)/four_state_bad_$$signal; \
	  if $(call four_state,$$work,--patch $$patch) > $$work.log 2>&1; then \
	    echo "the four-state check passed $$patch"; exit 1; \
	  elif ! grep -q "^FAIL $$signal is unknown" $$work.log; then \
	    echo "the four-state check failed $$patch, but not on $$signal"; tail -5 $$work.log; exit 1; \
	  else \
	    echo "$$patch: $$(grep -m 1 "^FAIL $$signal is unknown" $$work.log)"; \
	  fi; \
	done

test-four-state-final: $(SIM_CELLS)
	@mkdir -p $(FINAL_SIM_DIR)
	@test -n "$(FOUR_STATE_FINAL_BAD)" || (echo "no bad four-state netlist edits"; exit 1)
	@for edit in $(FOUR_STATE_FINAL_BAD); do \
	  signal=$$(basename $$edit .sed); \
	  work=$(FINAL_SIM_DIR)/four_state_bad_$$signal; \
	  if $(call four_state,$$work,--cells $(SIM_CELLS) --netlist $(call final_netlist,tsf_top) \
	    --slice-netlist $(call final_netlist,tsf_slice) --edit $$edit) > $$work.log 2>&1; then \
	    echo "the four-state check passed $$edit"; exit 1; \
	  elif ! grep -q "^FAIL $$signal is unknown" $$work.log; then \
	    echo "the four-state check failed $$edit, but not on $$signal"; tail -5 $$work.log; exit 1; \
	  else \
	    echo "$$edit: $$(grep -m 1 "^FAIL $$signal is unknown" $$work.log)"; \
	  fi; \
	done

test-gate-hold:
	@mkdir -p $(SIMCHECKS_DIR)
	@log=$(SIMCHECKS_DIR)/gate_hold_bad.log; \
	if ( $(call gate_hold,$(SIMCHECKS_DIR)/gate_hold_bad,$(GATE_HOLD_BAD)) ) > $$log 2>&1; then \
	  echo "the gate hold check passed $(GATE_HOLD_BAD)"; exit 1; \
	elif ! grep -q "^GATE HOLD FAIL: [0-9]* samples with a slice gate closed" $$log; then \
	  echo "the gate hold check failed $(GATE_HOLD_BAD), but not on a closed gate"; tail -5 $$log; exit 1; \
	else \
	  echo "$(GATE_HOLD_BAD): $$(grep -m 1 "^GATE HOLD FAIL" $$log)"; \
	fi

# BENCH COUNT
# The top bench's decoded-point count on bad case data: a row whose point
# index goes back within its block, and a case without its points file. Each
# runs the workload test on the RTL in a copy of tests/cases, and the copy
# left as it is must pass.
BENCH_COUNT_DIR ?= $(BUILD_DIR)/bench_count
bench_count_bad = unchanged index_back missing_file
bench_count_edit_unchanged = true
bench_count_edit_index_back = sed -i '502s/.*/0000/' $$work/tests/cases/workload.points.hex
bench_count_edit_missing_file = rm $$work/tests/cases/workload.points.hex
bench_count_fail_index_back = point index 0 after
bench_count_fail_missing_file = missing case file tests/cases/workload.points.hex

.PHONY: test-bench-count
test-bench-count:
	@$(foreach bad,$(bench_count_bad), \
	work=$(abspath $(BENCH_COUNT_DIR))/$(bad); rm -rf $$work; mkdir -p $$work/tests; \
	cp -r tests/cases $$work/tests/cases; \
	$(bench_count_edit_$(bad)); \
	for file in $(call design_files,tsf_top) $(gate_hold_models) tb/tsf_tb.sv; do echo $(CURDIR)/$$file; done > $$work/files.f; \
	( cd $$work && $(SIM) -f files.f --top tsf_tb --seed 1 +test=workload > sim.log 2>&1 ); \
	if [ $(bad) = unchanged ]; then \
	  grep -q "^BENCH PASS" $$work/sim.log && ! grep -q "^BENCH FAIL" $$work/sim.log \
	    || { echo "the bench did not pass the unchanged cases"; tail -5 $$work/sim.log; exit 1; }; \
	  echo "unchanged: $$(grep -m 1 "^FIGURE points_per_kcycle " $$work/sim.log), BENCH PASS"; \
	elif cmp -s tests/cases/workload.points.hex $$work/tests/cases/workload.points.hex; then \
	  echo "$(bad): the edit changed nothing"; exit 1; \
	elif grep -q "^BENCH FAIL .*$(bench_count_fail_$(bad))" $$work/sim.log; then \
	  echo "$(bad): $$(grep -m 1 "^BENCH FAIL .*$(bench_count_fail_$(bad))" $$work/sim.log)"; \
	else \
	  echo "the bench did not fail on $(bad) with '$(bench_count_fail_$(bad))'"; tail -5 $$work/sim.log; exit 1; \
	fi;)

# RATE ON OTHER SEEDS
# The workload test on the RTL with workloads drawn from other seeds (the
# committed case is seed 1). It prints each seed's sustained figure and
# fails only if a run fails.
RATE_SEEDS ?= 2 3 4 5 6 7 8 9
RATE_SEEDS_DIR ?= $(BUILD_DIR)/rate_seeds

.PHONY: rate-seeds
rate-seeds:
	@$(foreach seed,$(RATE_SEEDS), \
	work=$(abspath $(RATE_SEEDS_DIR))/seed_$(seed); rm -rf $$work; mkdir -p $$work/tests; \
	cp -r tests/cases $$work/tests/cases; \
	$(PYTHON) -c 'import sys; sys.path.insert(0, "model"); import make_cases; make_cases.make_workload($(seed)).write(sys.argv[1])' \
	  $$work/tests/cases || exit 1; \
	for file in $(call design_files,tsf_top) $(gate_hold_models) tb/tsf_tb.sv; do echo $(CURDIR)/$$file; done > $$work/files.f; \
	( cd $$work && $(SIM) -f files.f --top tsf_tb --seed 1 +test=workload > sim.log 2>&1 ); \
	grep -q "^BENCH PASS" $$work/sim.log && ! grep -q "^BENCH FAIL" $$work/sim.log \
	  || { echo "seed $(seed): the workload run failed"; grep -m 3 "BENCH FAIL" $$work/sim.log; exit 1; }; \
	rate=$$(sed -n 's/^FIGURE points_per_kcycle //p' $$work/sim.log); \
	echo "seed $(seed): $$rate points a kcycle, $$(awk -v rate=$$rate 'BEGIN { printf "%.2f", rate / 80 }')% of 8 points a cycle, $$(grep -m 1 '^INFO points_per_kcycle: .*decoded' $$work/sim.log | sed 's/^INFO points_per_kcycle: //')";)
