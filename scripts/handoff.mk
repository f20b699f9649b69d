# REVISIONS
# A0 is the frozen layout and B0 the ECO on it. B0's layouts, slice views,
# constraints and sign-off configurations carry the suffix _b0.
REVISION ?= A0
revision_suffix_A0 :=
revision_suffix_B0 := _b0

# REVISION, LEVEL[, MODE]
signoff_name = $(2)$(revision_suffix_$(1))
layout_dir = $(BUILD_DIR)/$(2)/layout$(revision_suffix_$(1))
mode_sdc = flow/constraints/$(2)$(revision_suffix_$(1))_$(3).sdc
slice_views_dir = $(BUILD_DIR)/tsf_slice/abstract$(revision_suffix_$(1))

# SIGN-OFF
# Both levels of A0 are rebuilt to GDS, then the B0 ECO on them. Each
# configuration is judged as soon as its layout is built, and the own checks
# of a revision once both of its configurations have been judged, so that
# they read sign-off's own extraction. SIGNOFF_JOBS steps run side by side:
# a whole top run takes 20 to 25 GB, so two of them fit the machine's 47 GB
# and three do not. A failed build or run leaves the rest to go on, and the
# target fails unless every configuration gives SIGNOFF PASS and both
# revisions' own checks pass.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_JOBS ?= 1
# Flags for every run, such as --record or --release
SIGNOFF_FLAGS ?=
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SIGNOFF_VERDICTS = $(SIGNOFF_DIR)/verdicts
SIGNOFF_NAMES := tsf_slice tsf_top tsf_slice_b0 tsf_top_b0

.PHONY: signoff signoff-steps signoff-summary own-checks own-checks-A0 own-checks-B0
.PHONY: $(addprefix signoff-,$(SIGNOFF_NAMES)) $(addprefix judge-,$(SIGNOFF_NAMES)) $(addprefix build-,$(SIGNOFF_NAMES))

signoff:
	@rm -rf $(SIGNOFF_VERDICTS)
	@mkdir -p $(SIGNOFF_VERDICTS)
	-$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

# Under SIGNOFF_JOBS=2 the two top runs, the longest, overlap for most of
# their time.
signoff-steps: $(addprefix build-,$(SIGNOFF_NAMES)) judge-tsf_slice judge-tsf_top judge-tsf_slice_b0 judge-tsf_top_b0 \
  judge-own-checks-A0 judge-own-checks-B0

# BUILDS
# build_step NAME, GOALS
define build_step
@mkdir -p $(SIGNOFF_VERDICTS)
$(MAKE) --no-print-directory $(2) || { echo "not run: make $(2) failed" > $(SIGNOFF_VERDICTS)/build-$(1); exit 1; }
endef

build-tsf_slice:
	$(call build_step,tsf_slice,tsf_slice-layout abstract)

build-tsf_top: build-tsf_slice
	$(call build_step,tsf_top,route)

# The builds go one after another, each in a make of its own, since every
# such make takes the content sums of the same files anew: side by side,
# under SIGNOFF_JOBS=2, two of them overwrote each other's sums.
build-tsf_slice_b0: build-tsf_slice build-tsf_top
	$(call build_step,tsf_slice_b0,tsf_slice-b0)

build-tsf_top_b0: build-tsf_top build-tsf_slice_b0
	$(call build_step,tsf_top_b0,tsf_top-b0)

# SIGN-OFF RUNS
# Every run empties its folder first, so its log goes beside it. The verdict
# is the last line that the command prints. signoff-NAME fails on any other
# verdict; within make signoff, judge-NAME only writes it down, for the
# summary to judge, so that the revision's own checks still follow it.
# run_signoff NAME, EXIT STATUS ON ANOTHER VERDICT
define run_signoff
@mkdir -p $(SIGNOFF_VERDICTS)
@log=$(SIGNOFF_DIR)/$(1).log; \
signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(1) > $$log 2>&1; \
grep -E '^ *(PASS|FAIL|SKIP|ERROR|SIGNOFF) ' $$log | sed 's/^/$(1): /'; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $$log | tail -1); \
echo "$${verdict:-no verdict, see $$log}" > $(SIGNOFF_VERDICTS)/$(1); \
case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit $(2) ;; esac
endef

$(addprefix signoff-,$(SIGNOFF_NAMES)): signoff-%:
	$(call run_signoff,$*,1)

$(addprefix judge-,$(SIGNOFF_NAMES)): judge-%: build-%
	$(call run_signoff,$*,0)

# A top run reads its slice run's report (each slice's power, for the top's
# power and drop, and the levels check), and a run empties its folder first,
# so each top run waits for its slice run. Side by side, the top B0's run of
# R18 read the slice B0's folder while that run had emptied it, and its
# power, ir and levels checks could not run.
judge-tsf_top: judge-tsf_slice
judge-tsf_top_b0: judge-tsf_slice_b0

# OWN CHECKS
# The simulation and report checks read the routed databases of the revision
# that REVISION names. Before they run, the databases that they would read
# are asked for, and the run stops if any of them belongs to the other
# revision, so that A0's databases are never judged under B0's name.
OWN_CHECKS := check-scan-shift check-four-state check-gate-hold check-reports
OWN_CHECKS_B0 := check-clock-wires
own_check_vars = REVISION=$(1) SCAN_STAGE=10_finish REPORT_STAGE=routed
own_check_inputs = $(foreach level,$(LEVELS),$(call report_def,$(level)) $(call scan_netlist,$(level)))

.PHONY: own-check-inputs
own-check-inputs:
	@echo $(own_check_inputs)

.PHONY: judge-own-checks-A0 judge-own-checks-B0
own-checks: own-checks-$(REVISION)

own-checks-A0 own-checks-B0: own-checks-%:
	@mkdir -p $(SIGNOFF_VERDICTS)
	@inputs="$$($(MAKE) --no-print-directory -s own-check-inputs $(call own_check_vars,$*))"; \
	foreign="$$(echo $$inputs | tr ' ' '\n' | grep -v -x -F '' | $(if $(filter B0,$*),grep -v -E '/layout_b0/final\.(def|v)$$',grep -E '_b0/final\.(def|v)$$'))"; \
	if [ -z "$$inputs" -o -n "$$foreign" ]; then \
	  echo "FAIL, not run: for $* the own checks would read $$(echo $${foreign:-nothing})" | tee $(SIGNOFF_VERDICTS)/own-checks-$*; \
	  exit 1; \
	fi; \
	failed=; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_$*); do \
	  $(MAKE) --no-print-directory $$check $(call own_check_vars,$*) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed" > $(SIGNOFF_VERDICTS)/own-checks-$*; exit 1; fi; \
	echo "PASS: $(OWN_CHECKS) $(OWN_CHECKS_$*)" > $(SIGNOFF_VERDICTS)/own-checks-$*

judge-own-checks-A0: judge-tsf_slice judge-tsf_top
	@$(MAKE) --no-print-directory own-checks-A0

judge-own-checks-B0: judge-tsf_slice_b0 judge-tsf_top_b0
	@$(MAKE) --no-print-directory own-checks-B0

# SUMMARY
# One line per configuration and per revision's own checks. A step that did
# not run names the build that stopped it.
signoff-summary:
	@failed=0; \
	for name in $(SIGNOFF_NAMES) own-checks-A0 own-checks-B0; do \
	  if [ -f $(SIGNOFF_VERDICTS)/$$name ]; then line=$$(cat $(SIGNOFF_VERDICTS)/$$name); \
	  elif [ -f $(SIGNOFF_VERDICTS)/build-$$name ]; then line=$$(cat $(SIGNOFF_VERDICTS)/build-$$name); \
	  else line="not run: a build before it failed"; fi; \
	  printf '%-14s %s\n' "$$name" "$$line"; \
	  case "$$line" in "SIGNOFF PASS "*|PASS:*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# HAND-OFF
# Per revision and level: GDS, LEF, Liberty at SS, TT and FF, the netlist,
# parasitics per corner and constraints per mode. make handoff gathers both
# revisions, make handoff REVISION=A0 one. The parasitics and netlist are the
# sign-off run's own, so that run must have read the layout and views that
# are delivered beside them. HANDOFF_RUN_tsf_top (or another configuration's
# name) takes a level from another run folder, for a trial from a partial run.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
ifneq ($(filter command line environment,$(origin REVISION)),)
HANDOFF_REVISIONS := $(REVISION)
else
HANDOFF_REVISIONS := A0 B0
endif

# REVISION, LEVEL
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work = $(HANDOFF_WORK)/$(1)/$(2)
signoff_run = $(or $(HANDOFF_RUN_$(call signoff_name,$(1),$(2))),$(SIGNOFF_DIR)/$(call signoff_name,$(1),$(2)))
signoff_stamp = $(call handoff_work,$(1),$(2))/signoff_inputs.txt
block_env_views_tsf_top = BLOCK_LEF=$(call slice_views_dir,$(1))/tsf_slice.lef BLOCK_LIB=$(call slice_views_dir,$(1))/tsf_slice_ss.lib
level_views_tsf_slice = $(call slice_views_dir,$(1))
level_views_tsf_top = $(call handoff_work,$(1),tsf_top)/views
view_files = $(2).lef $(foreach corner,ss tt ff,$(2)_$(corner).lib)

# What the sign-off run must have read: the layout, and for the top the
# slice it places.
signoff_reads_tsf_slice = $(call layout_dir,$(1),tsf_slice)/final.def $(call layout_dir,$(1),tsf_slice)/final.gds
signoff_reads_tsf_top = $(call layout_dir,$(1),tsf_top)/final.def $(call layout_dir,$(1),tsf_top)/final.gds \
  $(call layout_dir,$(1),tsf_slice)/final.gds $(addprefix $(call slice_views_dir,$(1))/,$(call view_files,$(1),tsf_slice))

# The top's views are written as the slice's are, one session per corner,
# from the views mode that leaves out the driving cells. B0 takes its own
# views mode and the B0 slice views.
top_views_sdc_A0 := flow/constraints/tsf_top_views.sdc
top_views_sdc_B0 := flow/constraints/tsf_top_b0_views.sdc

.PHONY: handoff test-handoff-sdc

define handoff_rules
# SIGN-OFF RECORD
# Checked on every call and rewritten only when it changes, so that what
# follows reruns only when the views or the run do.
$(call signoff_stamp,$(1),$(2)): FORCE
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/signoff_inputs.py $(call signoff_run,$(1),$(2)) $(signoff_reads_$(2)) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@grep "^PASS" $$@

# PLAIN CONSTRAINTS
# Each mode's constraints are read on the routed database with the sign-off
# parasitics at SS, TT and FF and propagated clocks, as sign-off reads them,
# which resolves the port budgets' clock arrival to a reference register, and
# are written back with write_sdc. A second session reads the written file
# alone and must give the same clocks, port arrivals and required times, and
# constants, and find only ports and leaf pins in it.
$(foreach mode,$(HANDOFF_MODES),$(call handoff_work,$(1),$(2))/$(2)_$(mode).sdc): $(call handoff_work,$(1),$(2))/$(2)_%.sdc: \
  $(call signoff_stamp,$(1),$(2)) $(call layout_dir,$(1),$(2))/final.odb $(call mode_sdc,$(1),$(2),%) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_run,$(1),$(2))/parasitics/$(corner).spef) \
  scripts/handoff_sdc.tcl flow/scripts/load.tcl
	@mkdir -p $$(@D)
	env LEVEL=$(2) OUT=$$(@D) MODE=$$* IN=$(call layout_dir,$(1),$(2))/final.odb SDC=$(call mode_sdc,$(1),$(2),$$*) \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call signoff_run,$(1),$(2))/parasitics/$(corner).spef) \
	  $(block_env_views_$(2)) PLAIN=$$@.new FACTS=$$(basename $$@).facts \
	  $(PNR) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || (tail -20 $$(basename $$@).log; exit 1)
	@env LEVEL=$(2) OUT=$$(@D) MODE=$$* IN=$(call layout_dir,$(1),$(2))/final.odb SDC=$$@.new \
	  $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call signoff_run,$(1),$(2))/parasitics/$(corner).spef) \
	  $(block_env_views_$(2)) REFERENCE=$$(basename $$@).facts \
	  $(PNR) scripts/handoff_sdc.tcl > $$(basename $$@)_check.log 2>&1; status=$$$$?; \
	grep -E "^(PASS|FAIL|  )" $$(basename $$@)_check.log || tail -5 $$(basename $$@)_check.log; \
	test $$$$status -eq 0
	@mv $$@.new $$@

# GATHER
# The record is taken again after the copy, so that a layout rebuilt in the
# meantime stops the hand-off.
handoff-$(1)-$(2): $(call signoff_stamp,$(1),$(2)) $(foreach mode,$(HANDOFF_MODES),$(call handoff_work,$(1),$(2))/$(2)_$(mode).sdc) $(handoff_views_$(1)_$(2))
	@rm -rf $(call handoff_out,$(1),$(2))
	@mkdir -p $(call handoff_out,$(1),$(2))
	@out=$(call handoff_out,$(1),$(2)); run=$(call signoff_run,$(1),$(2)); views=$(call level_views_$(2),$(1)); \
	{ \
	  echo "$(call layout_dir,$(1),$(2))/final.gds $(2).gds"; \
	  echo "$$$$run/layout/final.v $(2).v"; \
	  for view in $(call view_files,$(1),$(2)); do echo "$$$$views/$$$$view $$$$view"; done; \
	  for corner in $(HANDOFF_CORNERS); do echo "$$$$run/parasitics/$$$$corner.spef $(2)_$$$$corner.spef"; done; \
	  for mode in $(HANDOFF_MODES); do echo "$(call handoff_work,$(1),$(2))/$(2)_$$$$mode.sdc $(2)_$$$$mode.sdc"; done; \
	} > $$$$out.sources; \
	while read source name; do \
	  test -s $$$$source || { echo "$$$$source is missing or empty"; exit 1; }; \
	done < $$$$out.sources; \
	while read source name; do \
	  cp $$$$source $$$$out/$$$$name || exit 1; \
	done < $$$$out.sources; \
	mv $$$$out.sources $$$$out/sources.txt; \
	$(PYTHON_EXE) scripts/signoff_inputs.py $$$$run $(signoff_reads_$(2)) > $$$$out/recheck.txt; \
	cmp -s $$$$out/recheck.txt $(call signoff_stamp,$(1),$(2)) || { echo "the layout or views changed while they were gathered"; exit 1; }; \
	gds=$$$$(sha256sum < $$$$out/$(2).gds | cut -d ' ' -f 1); rm $$$$out/recheck.txt; \
	grep -q -x "read $(call layout_dir,$(1),$(2))/final.gds $$$$gds" $(call signoff_stamp,$(1),$(2)) \
	  || { echo "$(2).gds is not the GDS that the sign-off run read"; exit 1; }; \
	grep -E "^(read|PASS) " $(call signoff_stamp,$(1),$(2)) >> $$$$out/sources.txt; \
	(cd $$$$out && sha256sum $$$$(ls | grep -v -x -e sources.txt -e SHA256SUMS) > SHA256SUMS); \
	echo "handoff: $$$$out, $$$$(ls $$$$out | wc -l) files"

.PHONY: handoff-$(1)-$(2)
endef

# The top's views come from its routed database, with the slice views of the
# same revision.
define top_views_rule
handoff_views_$(1)_tsf_top = $(addprefix $(call level_views_tsf_top,$(1))/,$(call view_files,$(1),tsf_top))

$$(handoff_views_$(1)_tsf_top) &: $(call signoff_stamp,$(1),tsf_top) $(call layout_dir,$(1),tsf_top)/final.odb \
  flow/scripts/abstract.tcl flow/scripts/load.tcl $(top_views_sdc_$(1))
	@mkdir -p $(call level_views_tsf_top,$(1))
	for corner in $(HANDOFF_CORNERS); do \
	  env LEVEL=tsf_top OUT=$(call level_views_tsf_top,$(1)) CORNER=$$$$corner $(call block_env_views_tsf_top,$(1)) \
	    IN=$(call layout_dir,$(1),tsf_top)/final.odb SDC=$(top_views_sdc_$(1)) \
	    $(PNR) flow/scripts/abstract.tcl > $(call level_views_tsf_top,$(1))/log_$$$$corner.txt 2>&1 \
	    || (tail -20 $(call level_views_tsf_top,$(1))/log_$$$$corner.txt; exit 1); \
	done
endef

$(foreach revision,A0 B0,$(eval $(call top_views_rule,$(revision))))
$(foreach revision,A0 B0,$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(revision),$(level)))))

handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(LEVELS)))

# BAD PLAIN CONSTRAINTS
# Copies of the slice's plain func constraints, each spoiled in one way,
# must fail the check with the fault that names it: one still sources the
# sign-off helper, one moves a port budget by 10 ps, and one drops the case
# analysis on scan_en.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff_good_sdc = $(call handoff_work,A0,tsf_slice)/tsf_slice_func.sdc
handoff_bad_edit_helper := 1i source /opt/signoff/sdc.tcl
handoff_bad_edit_budget := 0,/^set_input_delay 550\.0000 /s//set_input_delay 560.0000 /
handoff_bad_edit_case := /^set_case_analysis 0 \[get_ports {scan_en}\]/d
handoff_bad_fault_helper := reads another file
handoff_bad_fault_budget := committed only: report_arrival
handoff_bad_fault_case := committed only: constant scan_en

test-handoff-sdc: $(handoff_good_sdc)
	@mkdir -p $(HANDOFF_BAD)
	@for case in helper budget case; do \
	  case $$case in \
	    helper) edit='$(handoff_bad_edit_helper)'; fault='$(handoff_bad_fault_helper)' ;; \
	    budget) edit='$(handoff_bad_edit_budget)'; fault='$(handoff_bad_fault_budget)' ;; \
	    case) edit='$(handoff_bad_edit_case)'; fault='$(handoff_bad_fault_case)' ;; \
	  esac; \
	  sdc=$(HANDOFF_BAD)/$$case.sdc; log=$(HANDOFF_BAD)/$$case.log; \
	  sed "$$edit" $(handoff_good_sdc) > $$sdc; \
	  cmp -s $$sdc $(handoff_good_sdc) && { echo "the $$case edit changed nothing"; exit 1; }; \
	  if env LEVEL=tsf_slice OUT=$(HANDOFF_BAD) MODE=func IN=$(call layout_dir,A0,tsf_slice)/final.odb SDC=$$sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(call signoff_run,A0,tsf_slice)/parasitics/$(corner).spef) \
	    REFERENCE=$(basename $(handoff_good_sdc)).facts $(PNR) scripts/handoff_sdc.tcl > $$log 2>&1; then \
	    echo "the check passed $$sdc"; exit 1; \
	  elif ! grep -q "$$fault" $$log; then \
	    echo "the check failed $$sdc, but not with '$$fault'"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$sdc: $$(grep -m 1 "$$fault" $$log | cut -c1-120)"; \
	  fi; \
	done
