# DESIGN REPORT CHECKS
REPORT_STAGE ?= placed
REPORT_PLACED ?= $(BUILD_DIR)/layout/real
REPORT_LEVELS ?= tsf_slice tsf_top
OPENROAD ?= openroad

# REVISIONS
# B0 is the ECO on A0's routed databases. Its layouts, slice views and
# constraints carry the suffix _b0.
REVISION ?= A0
ifeq ($(filter A0 B0,$(REVISION)),)
$(error REVISION is A0 or B0, not $(REVISION))
endif
revision_suffix = $(if $(filter B0,$(REVISION)),_b0)
CHECKS_DIR ?= $(BUILD_DIR)/checks/$(REVISION)
final_netlist = $(BUILD_DIR)/$(1)/layout$(revision_suffix)/final.v
report_sdc = flow/constraints/$(1)$(revision_suffix)_$(2).sdc

# The placed stage reads the detailed placement with ideal clocks and
# estimated wires. The routed stage reads the revision's routed databases,
# their netlists and extracted parasitics.
ifeq ($(REPORT_STAGE),placed)
REPORT_DIR ?= $(BUILD_DIR)/reports
report_def = $(REPORT_PLACED)/$(1)/6_detail_place/6_detail_place.def
report_netlist = $(REPORT_PLACED)/$(1)/6_detail_place/6_detail_place.v
REPORT_BLOCK_LEF ?= $(REPORT_PLACED)/tsf_slice/abstract/tsf_slice.lef
REPORT_CLOCKS ?= ideal
REPORT_PARASITICS ?= placement
report_spef = $(REPORT_DIR)/placed/$(1).spef
parasitics_rule =
else
REPORT_DIR ?= $(CHECKS_DIR)
report_def = $(BUILD_DIR)/$(1)/layout$(revision_suffix)/final.def
report_netlist = $(call final_netlist,$(1))
REPORT_BLOCK_LEF ?= $(BUILD_DIR)/tsf_slice/abstract$(revision_suffix)/tsf_slice.lef
REPORT_CLOCKS ?= propagated
REPORT_PARASITICS ?= extracted
report_spef = $(REPORT_DIR)/parasitics/$(1)_$(2).spef
parasitics_rule = routed-parasitics
endif

report_env = env LEVEL=$(1) DEF=$(call report_def,$(1)) BLOCK_LEF=$(REPORT_BLOCK_LEF) CLOCKS=$(REPORT_CLOCKS)
report_lines = grep -E "^(FIGURE|PASS|FAIL|NOTE|  )" $(1) || true

# run_report SCRIPT, COMMAND PREFIX: each level in turn, every level run
# even after one fails. A run that stops before its verdict shows its tail.
define run_report
@mkdir -p $(REPORT_DIR)
@failed=0; \
for level in $(REPORT_LEVELS); do \
  log=$(REPORT_DIR)/$(1)_$$level.log; \
  $(2) $(OPENROAD) -no_splash -exit scripts/$(1).tcl > $$log 2>&1; status=$$?; \
  $(call report_lines,$$log); \
  if [ $$status -ne 0 ]; then \
    failed=1; \
    grep -q "^FAIL" $$log || { tail -5 $$log; echo "FAIL $$level $(1): the check did not run to its verdict"; }; \
  fi; \
done; \
exit $$failed
endef

# expect_failure SCRIPT, COMMAND PREFIX, CASE, PATTERN[, RUNNER]: the run on
# a bad input must fail, and on the item that the case is for.
define expect_failure
@mkdir -p $(REPORT_DIR)
@log=$(REPORT_DIR)/bad_$(notdir $(basename $(3))).log; \
if $(2) $(or $(5),$(OPENROAD) -no_splash -exit) scripts/$(1).tcl > $$log 2>&1; then \
  echo "the check passed $(3)"; exit 1; \
elif ! grep -q -E "$(4)" $$log; then \
  echo "the check failed $(3), but not with $(4)"; tail -5 $$log; exit 1; \
else \
  echo "$(3): $$(grep -m 1 -E "$(4)" $$log)"; \
fi
endef

.PHONY: check-reports test-reports check-slvt test-slvt check-hold-buffers test-hold-buffers
.PHONY: check-flat-timing test-flat-timing placed-parasitics placed-views check-eco-count test-eco-count
.PHONY: routed-parasitics check-utilization test-utilization
check-reports: check-flat-timing check-slvt check-hold-buffers check-eco-count
test-reports: test-flat-timing test-slvt test-hold-buffers test-eco-count

# ROUTED PARASITICS
# A level reads the SPEF that sign-off extracted, but only from a run whose
# report lists the checksum of this very DEF among its inputs. Otherwise the
# level is extracted here as the flow's routed stages extract it
# (flow/scripts/extract.tcl), once for each DEF. The rules hold one RC corner
# and sign-off writes the same file for SS and FF, so TT reads the SS file.
SIGNOFF_RUN_tsf_slice ?= $(BUILD_DIR)/signoff/tsf_slice$(revision_suffix)
SIGNOFF_RUN_tsf_top ?= $(BUILD_DIR)/signoff/tsf_top$(revision_suffix)
PARASITIC_LEVELS ?= $(REPORT_LEVELS)

# routed_spef LEVEL
define routed_spef
out=$(REPORT_DIR)/parasitics; \
def=$(call report_def,$(1)); \
run=$(SIGNOFF_RUN_$(1)); \
test -s $$def || { echo "FAIL $(1) parasitics: no routed database $$def"; exit 1; }; \
sum=$$(sha256sum $$def | cut -d ' ' -f 1); \
if test -s $$run/parasitics/SS.spef -a -s $$run/parasitics/FF.spef && grep -q $$sum $$run/report.json 2>/dev/null; then \
  ss=$$(realpath $$run/parasitics/SS.spef); ff=$$(realpath $$run/parasitics/FF.spef); \
  echo "NOTE $(1): parasitics of the sign-off run in $$run, which read $$def"; \
else \
  ss=$$(realpath $$out)/$(1)_extracted.spef; ff=$$ss; \
  if test "$$(cat $$out/$(1)_extracted.sum 2>/dev/null)" != $$sum; then \
    rm -f $$out/$(1)_extracted.sum; \
    env LEVEL=$(1) DEF=$$def BLOCK_LEF=$(REPORT_BLOCK_LEF) SPEF=$$ss $(OPENROAD) -no_splash -exit flow/scripts/extract.tcl > $$out/$(1)_extracted.log 2>&1 \
      || { tail -5 $$out/$(1)_extracted.log; echo "FAIL $(1) parasitics: extraction did not finish"; exit 1; }; \
    echo $$sum > $$out/$(1)_extracted.sum; \
  fi; \
  echo "NOTE $(1): no sign-off extraction of $$def in $$run, so it was extracted here into $$ss"; \
fi; \
ln -sfn $$ss $$out/$(1)_SS.spef; \
ln -sfn $$ss $$out/$(1)_TT.spef; \
ln -sfn $$ff $$out/$(1)_FF.spef
endef

routed-parasitics:
	@mkdir -p $(REPORT_DIR)/parasitics
	@$(foreach level,$(PARASITIC_LEVELS),( $(call routed_spef,$(level)) ) &&) true

# UTILIZATION AND CHANNELS
# Slice utilization on the routed database and the channels between the
# slices at the top. Before routing the floorplan check estimates both.
ifneq ($(REPORT_STAGE),placed)
check-reports: check-utilization
test-reports: test-utilization
endif

check-utilization:
	$(call run_report,utilization,$(call report_env,$$level))

test-utilization:
	$(call expect_failure,utilization,$(call report_env,tsf_slice) EDIT=tests/cases/reports_bad/utilization.tcl,tests/cases/reports_bad/utilization.tcl,^FAIL tsf_slice utilization:)
	$(call expect_failure,utilization,$(call report_env,tsf_top) EDIT=tests/cases/reports_bad/channels.tcl,tests/cases/reports_bad/channels.tcl,^FAIL tsf_top channels:)

# SLVT SHARE
check-slvt:
	$(call run_report,slvt_share,$(call report_env,$$level))

test-slvt:
	$(call expect_failure,slvt_share,$(call report_env,tsf_slice) EDIT=tests/cases/reports_bad/slvt_share.tcl,tests/cases/reports_bad/slvt_share.tcl,^FAIL tsf_slice slvt_share:)
	$(call expect_failure,slvt_share,env LEVEL=tsf_slice DEF=tests/cases/reports_bad/truncated.def,tests/cases/reports_bad/truncated.def,ODB-0421)

# HOLD BUFFER SHARE
check-hold-buffers:
	$(call run_report,hold_buffers,$(call report_env,$$level))

test-hold-buffers:
	$(call expect_failure,hold_buffers,$(call report_env,tsf_slice) EDIT=tests/cases/reports_bad/hold_buffer_share.tcl,tests/cases/reports_bad/hold_buffer_share.tcl,^FAIL tsf_slice hold_buffer_share:)
	$(call expect_failure,hold_buffers,env LEVEL=tsf_slice DEF=tests/cases/reports_bad/truncated.def,tests/cases/reports_bad/truncated.def,ODB-0421)

# FLAT TIMING
# The top's netlist with the slice netlist under each of its four instances,
# one session for each mode and corner. Before routing, each level's wires
# are estimated from its placement and written as SPEF first. After routing,
# the slice's SPEF is read once for each instance.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
check-flat-timing check-eco-count test-flat-timing test-eco-count: THREADS = 2
check-flat-timing test-flat-timing: PARASITIC_LEVELS = tsf_slice tsf_top

flat_env = env LEVEL=tsf_top MODE=$(1) CORNER=$(2) CLOCKS=$(REPORT_CLOCKS) PARASITICS=$(REPORT_PARASITICS) \
  SDC=$(call report_sdc,tsf_top,$(1)) TOP_NETLIST=$(call report_netlist,tsf_top) SLICE_NETLIST=$(call report_netlist,tsf_slice) \
  TOP_SPEF=$(call report_spef,tsf_top,$(2)) SLICE_SPEF=$(call report_spef,tsf_slice,$(2))

placed-parasitics:
ifeq ($(REPORT_STAGE),placed)
	@mkdir -p $(REPORT_DIR)/placed
	@for level in $(REPORT_LEVELS); do \
	  $(call report_env,$$level) SPEF=$(call report_spef,$$level) $(PNR) scripts/placed_parasitics.tcl > $(REPORT_DIR)/placed/$$level.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/placed/$$level.log; exit 1; }; \
	  grep "^NOTE" $(REPORT_DIR)/placed/$$level.log; \
	done
endif

check-flat-timing: placed-parasitics $(parasitics_rule)
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(REPORT_DIR)/flat_timing_$${mode}_$$corner.log; \
	    $(call flat_env,$$mode,$$corner) $(PNR) scripts/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    grep -E "^(FIGURE|PASS|FAIL|NOTE|crossing|insertion)" $$log || true; \
	    if [ $$status -ne 0 ]; then \
	      failed=1; \
	      grep -q "^FAIL" $$log || { tail -5 $$log; echo "FAIL flat_timing/$$mode/$$corner: the check did not run to its verdict"; }; \
	    fi; \
	  done; \
	done; \
	exit $$failed

test-flat-timing: placed-parasitics $(parasitics_rule)
	$(call expect_failure,flat_timing,$(call flat_env,func,SS) EDIT=tests/cases/reports_bad/flat_skew.tcl,tests/cases/reports_bad/flat_skew.tcl,clk setup skew [0-9.]+ ps. above,$(PNR))
	$(call expect_failure,flat_timing,$(call flat_env,func,SS) SLICE_SPEF=tests/cases/reports_bad/truncated.spef,tests/cases/reports_bad/truncated.spef,truncated.spef.*error,$(PNR))

# B0 ECO COUNT
# Each level alone, in its own constraints, at SS and FF together; the top
# reads the slice's timing views. Before routing, the views come from the
# slice's placement too. Hold ends are counted under 10 ps of slack in A0's
# constraints. B0's constraints carry 5 ps more hold uncertainty, which makes
# the same margin 5 ps of slack there.
ECO_MODES ?= func shift
ECO_DIR ?= $(REPORT_DIR)/eco
ECO_HOLD_SLACK_PS ?= $(if $(filter B0,$(REVISION)),5,10)
ifeq ($(REPORT_STAGE),placed)
report_view = $(REPORT_DIR)/placed/tsf_slice_$(1).lib
else
report_view = $(BUILD_DIR)/tsf_slice/abstract$(revision_suffix)/tsf_slice_$(1).lib
endif

eco_env = $(call report_env,$(1)) MODE=$(2) PARASITICS=$(REPORT_PARASITICS) ECO_DIR=$(ECO_DIR) \
  SDC=$(call report_sdc,$(1),$(2)) HOLD_SLACK_PS=$(ECO_HOLD_SLACK_PS) BLOCK_LIB_SS=$(call report_view,ss) BLOCK_LIB_FF=$(call report_view,ff) \
  SPEF_SS=$(call report_spef,$(1),SS) SPEF_FF=$(call report_spef,$(1),FF)

placed-views:
ifeq ($(REPORT_STAGE),placed)
	@mkdir -p $(REPORT_DIR)/placed
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  log=$(REPORT_DIR)/placed/tsf_slice_$$lower.log; \
	  $(call report_env,tsf_slice) CORNER=$$corner VIEW=$(REPORT_DIR)/placed/tsf_slice_$$lower.lib $(PNR) scripts/placed_view.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep "^NOTE" $$log; \
	done
endif

# eco_run LEVEL, EXTRA: the timing session of each mode, then the count.
define eco_run
rm -f $(ECO_DIR)/$(1).*; \
for mode in $(ECO_MODES); do \
  log=$(REPORT_DIR)/eco_count_$(1)_$$mode.log; \
  $(call eco_env,$(1),$$mode) $(2) $(PNR) scripts/eco_count.tcl > $$log 2>&1 || { tail -5 $$log; echo "FAIL $(1) eco_count: the $$mode run did not finish"; exit 1; }; \
  grep "^NOTE" $$log; \
done; \
env LEVEL=$(1) MODES="$(ECO_MODES)" CLOCKS=$(REPORT_CLOCKS) ECO_DIR=$(ECO_DIR) HOLD_SLACK_PS=$(ECO_HOLD_SLACK_PS) \
  tclsh scripts/eco_merge.tcl
endef

check-eco-count: placed-views $(parasitics_rule)
	@mkdir -p $(ECO_DIR)
	@failed=0; \
	for level in $(REPORT_LEVELS); do \
	  ( $(call eco_run,$${level},) ) || failed=1; \
	done; \
	exit $$failed

test-eco-count: ECO_DIR = $(REPORT_DIR)/eco_bad
test-eco-count: placed-views $(parasitics_rule)
	@mkdir -p $(ECO_DIR)
	@log=$(REPORT_DIR)/bad_eco_count.log; \
	if ( $(call eco_run,tsf_top,EDIT=tests/cases/reports_bad/eco_count.tcl) ) > $$log 2>&1; then \
	  echo "the check passed tests/cases/reports_bad/eco_count.tcl"; exit 1; \
	elif ! grep -q "above the cap" $$log; then \
	  echo "the check failed tests/cases/reports_bad/eco_count.tcl, but not on the cap"; tail -5 $$log; exit 1; \
	else \
	  echo "tests/cases/reports_bad/eco_count.tcl: $$(grep -m 1 "above the cap" $$log)"; \
	fi

# IDLE AGAINST FULL-LOAD POWER
# The bench runs once to print its windows, and again under a wrapper that
# dumps the design inside the window alone. Registers, clock gates, inputs
# and the clock ports of each level then take the window's activity, and the
# level's standard-cell power is compared at TT. The slice is measured as
# its first instance.
POWER_DIR ?= $(REPORT_DIR)/power
POWER_SEED ?= 1
POWER_BENCH_FILES = $(call design_files,tsf_top) $(sort $(wildcard tb/models/*.sv)) tb/tsf_tb.sv
power_scope_tsf_top = power_window.bench.dut
power_scope_tsf_slice = power_window.bench.dut.g_slice[0].u_slice
power_window_idle = idle_start_ns idle_end_ns
power_window_load = points_per_kcycle_window_start_ns points_per_kcycle_window_end_ns
power_test_idle = idle
power_test_load = workload
ifeq ($(REPORT_STAGE),placed)
power_view = $(REPORT_DIR)/placed/tsf_slice_tt.lib
power_view_rule = placed-views-tt
else
power_view = $(BUILD_DIR)/tsf_slice/abstract$(revision_suffix)/tsf_slice_tt.lib
power_view_rule = routed-parasitics
endif

.PHONY: check-idle-power test-idle-power power-dumps placed-views-tt
check-reports: check-idle-power
test-reports: test-idle-power

placed-views-tt:
	@mkdir -p $(REPORT_DIR)/placed
	@log=$(REPORT_DIR)/placed/tsf_slice_tt.log; \
	$(call report_env,tsf_slice) CORNER=TT VIEW=$(power_view) $(PNR) scripts/placed_view.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	grep "^NOTE" $$log

# power_dump WINDOW: the plain run, its window, then the dump of that window.
define power_dump
@mkdir -p $(POWER_DIR)
@printf '%s\n' $(POWER_BENCH_FILES) > $(POWER_DIR)/bench.f
@printf '%s\n' $(POWER_BENCH_FILES) scripts/power_window.sv > $(POWER_DIR)/window.f
@log=$(POWER_DIR)/$(1)_bench.log; \
$(SIM) -f $(POWER_DIR)/bench.f --top tsf_tb --seed $(POWER_SEED) +test=$(power_test_$(1)) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
grep -q "^BENCH PASS" $$log || { echo "FAIL power: the $(1) run did not pass"; exit 1; }; \
start=$$(sed -n 's/^FIGURE $(word 1,$(power_window_$(1))) //p' $$log); \
end=$$(sed -n 's/^FIGURE $(word 2,$(power_window_$(1))) //p' $$log); \
test -n "$$start" -a -n "$$end" || { echo "FAIL power: no $(1) window in $$log"; exit 1; }; \
echo "$$start $$end" > $(POWER_DIR)/$(1).window; \
echo "NOTE power: $(1) window from $$start to $$end ns"; \
$(SIM) -f $(POWER_DIR)/window.f --top power_window --seed $(POWER_SEED) +test=$(power_test_$(1)) \
  +dump_file=$(POWER_DIR)/$(1).vcd +start_ns=$$start +end_ns=$$end > $(POWER_DIR)/$(1)_dump.log 2>&1 \
  || { tail -5 $(POWER_DIR)/$(1)_dump.log; exit 1; }; \
grep -q "^BENCH PASS" $(POWER_DIR)/$(1)_dump.log || { echo "FAIL power: the $(1) dump run did not pass"; exit 1; }
endef

power-dumps:
	$(call power_dump,idle)
	$(call power_dump,load)

# power_level LEVEL, EXTRA: activity of both windows, then the comparison.
define power_level
for window in load idle; do \
  read start end < $(POWER_DIR)/$$window.window; \
  python3 scripts/window_activity.py $(POWER_DIR)/$$window.vcd '$(power_scope_$(1))' $$start $$end 1.111 clk,ring_clk \
    $(POWER_DIR)/$(1)_$$window.tcl $(call report_netlist,$(1)) || exit 1; \
done; \
log=$(REPORT_DIR)/idle_power_$(1).log; \
$(call report_env,$(1)) PARASITICS=$(REPORT_PARASITICS) SPEF=$(call report_spef,$(1),TT) BLOCK_LIB_TT=$(power_view) \
  SDC=$(call report_sdc,$(1),func) ACTIVITY_LOAD=$(POWER_DIR)/$(1)_load.tcl ACTIVITY_IDLE=$(POWER_DIR)/$(1)_idle.tcl $(2) \
  $(PNR) scripts/idle_power.tcl > $$log 2>&1; status=$$?; \
$(call report_lines,$$log); \
if [ $$status -ne 0 ]; then grep -q "^FAIL" $$log || { tail -5 $$log; echo "FAIL $(1) idle_power: the check did not run to its verdict"; }; fi; \
exit $$status
endef

check-idle-power: THREADS = 2
check-idle-power: power-dumps $(power_view_rule)
	@failed=0; \
	for level in $(REPORT_LEVELS); do \
	  if [ $$level = tsf_top ]; then ( $(call power_level,tsf_top,) ) || failed=1; \
	  else ( $(call power_level,tsf_slice,) ) || failed=1; fi; \
	done; \
	exit $$failed

test-idle-power: THREADS = 2
test-idle-power: $(parasitics_rule)
	@test -s $(POWER_DIR)/tsf_slice_idle.tcl || { echo "run check-idle-power first"; exit 1; }
	$(call expect_failure,idle_power,$(call report_env,tsf_slice) PARASITICS=$(REPORT_PARASITICS) SPEF=$(call report_spef,tsf_slice,TT) \
	  SDC=$(call report_sdc,tsf_slice,func) ACTIVITY_LOAD=$(POWER_DIR)/tsf_slice_load.tcl ACTIVITY_IDLE=$(POWER_DIR)/tsf_slice_idle.tcl EDIT=tests/cases/reports_bad/idle_power.tcl,tests/cases/reports_bad/idle_power.tcl,idle standard-cell power is [0-9.]+% of full load,$(PNR))
