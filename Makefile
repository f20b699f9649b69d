SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

-include tools/tools.mk
-include $(wildcard scripts/*.mk)

ifndef PNR
$(error tools/tools.mk must define PNR, the command that runs a layout script)
endif

THREADS ?= 4
BUILD_DIR ?= build
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SUMS := $(BUILD_DIR)/sums
STAGES := 1_floorplan 2_power_grid 3_scan 4_global_place 5_scan_stitch 6_detail_place \
  7_cts 8_global_route 9_detail_route 10_finish

.PHONY: all place route ci-place abstract pictures check-floorplan test-check-floorplan clean-layout FORCE
all: place

# CONTENT SUMS
# A stage depends on the sums of its inputs, which change only when their
# content does, so an edit that leaves a file as it was reruns nothing.
$(SUMS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

sums = $(addprefix $(SUMS)/,$(addsuffix .md5,$(1)))
stage_dir = $(BUILD_DIR)/$(1)/$(2)
stage_def = $(BUILD_DIR)/$(1)/$(2)/$(2).def
common_inputs = flow/scripts/load.tcl flow/scripts/extract.tcl flow/settings/$(1).tcl flow/constraints/$(1).sdc

# The top reads the routed slice as a hardened block, by its abstract and its
# timing views, SS until the tree and SS with FF after it. The top's stages
# follow the views' content alone, so a top run never rebuilds the slice:
# make the slice and its views first (make route does both in turn).
VIEW_SUMS := $(SUMS)/views
block_views_tsf_top = $(addprefix $(VIEW_SUMS)/,tsf_slice.lef.md5 tsf_slice_ss.lib.md5 tsf_slice_ff.lib.md5)

$(VIEW_SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/tsf_slice/abstract/$* || (echo "no slice view $*: run make abstract"; exit 1)
	@md5sum $(BUILD_DIR)/tsf_slice/abstract/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
block_env_tsf_top = BLOCK_LEF=$(BUILD_DIR)/tsf_slice/abstract/tsf_slice.lef BLOCK_LIB=$(BUILD_DIR)/tsf_slice/abstract/tsf_slice_ss.lib

# run LEVEL, STAGE, SCRIPT, INPUT
define run_stage
@mkdir -p $(call stage_dir,$(1),$(2))
env LEVEL=$(1) OUT=$(call stage_dir,$(1),$(2)) IN=$(4) \
  NETLIST=$(call SYNTH_NETLIST,$(1)) SDC=flow/constraints/$(1).sdc $(block_env_$(1)) \
  $(PNR) $(3) > $(call stage_dir,$(1),$(2))/log.txt 2>&1 \
  || (tail -40 $(call stage_dir,$(1),$(2))/log.txt; exit 1)
@grep -h -E "^(core|macros|scan|utilization|constraints|worst slack|tns|path|clock|electrical|overflow|violations|port buffers|eco size|hold buffers|gds)[: ]" $(call stage_dir,$(1),$(2))/log.txt || true
endef

# close_stage LEVEL, STAGE DIR, INPUT NAME, STEP (slew or hold), OUTPUT NAME, REVISION, SDC
define close_stage
env LEVEL=$(1) OUT=$(call stage_dir,$(1),$(2)) IN=$(call stage_dir,$(1),$(2))/$(3).odb CLOSE=$(4) STAGE=$(5) \
  REVISION=$(6) SDC=$(7) $(if $(filter B0,$(6)),$(block_env_b0_$(1)),$(block_env_$(1))) \
  $(PNR) flow/scripts/close.tcl > $(call stage_dir,$(1),$(2))/log_$(4).txt 2>&1 \
  || (tail -40 $(call stage_dir,$(1),$(2))/log_$(4).txt; exit 1)
@grep -h -E "^(closing session|routed repair|violations|worst slack|electrical)[: ]" $(call stage_dir,$(1),$(2))/log_$(4).txt || true
endef

# GDS
# The kit's cell layouts are merged into the finished DEF. The memories have
# no layout and stay black boxes of their LEF size.
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEF = $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_256x64.lef
block_lef_tsf_top = $(BUILD_DIR)/tsf_slice/abstract/tsf_slice.lef
block_gds_tsf_top = $(BUILD_DIR)/tsf_slice/layout/final.gds

define stream_gds
$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(call stage_def,$(1),10_finish) --top $(1) \
  --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEF) $(MACRO_LEF) $(block_lef_$(1)) \
  --gds $(KIT_GDS) $(block_gds_$(1)) --black-box 'fake*' --out $(call stage_dir,$(1),10_finish)/10_finish.gds \
  > $(call stage_dir,$(1),10_finish)/gds.log 2>&1 || (tail -20 $(call stage_dir,$(1),10_finish)/gds.log; exit 1)
@tail -1 $(call stage_dir,$(1),10_finish)/gds.log
endef

# LAYOUT STAGES
# Each stage reads the database of the one before it and saves its own.
define level_rules
$(call stage_def,$(1),1_floorplan): $(call sums,$(call SYNTH_NETLIST,$(1)) flow/scripts/floorplan_$(1).tcl $(call common_inputs,$(1))) $(block_views_$(1))
	$$(call run_stage,$(1),1_floorplan,flow/scripts/floorplan_$(1).tcl,)

$(call stage_def,$(1),2_power_grid): $(call sums,$(call stage_def,$(1),1_floorplan) flow/scripts/power_grid_$(1).tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),2_power_grid,flow/scripts/power_grid_$(1).tcl,$(call stage_dir,$(1),1_floorplan)/1_floorplan.odb)

$(call stage_def,$(1),3_scan): $(call sums,$(call stage_def,$(1),2_power_grid) flow/scripts/scan_swap.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),3_scan,flow/scripts/scan_swap.tcl,$(call stage_dir,$(1),2_power_grid)/2_power_grid.odb)

$(call stage_def,$(1),4_global_place): $(call sums,$(call stage_def,$(1),3_scan) flow/scripts/global_place.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),4_global_place,flow/scripts/global_place.tcl,$(call stage_dir,$(1),3_scan)/3_scan.odb)

$(call stage_def,$(1),5_scan_stitch): $(call sums,$(call stage_def,$(1),4_global_place) flow/scripts/scan_stitch.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),5_scan_stitch,flow/scripts/scan_stitch.tcl,$(call stage_dir,$(1),4_global_place)/4_global_place.odb)

$(call stage_def,$(1),6_detail_place): $(call sums,$(call stage_def,$(1),5_scan_stitch) flow/scripts/detail_place.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),6_detail_place,flow/scripts/detail_place.tcl,$(call stage_dir,$(1),5_scan_stitch)/5_scan_stitch.odb)

$(call stage_def,$(1),7_cts): $(call sums,$(call stage_def,$(1),6_detail_place) flow/scripts/cts.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),7_cts,flow/scripts/cts.tcl,$(call stage_dir,$(1),6_detail_place)/6_detail_place.odb)

$(call stage_def,$(1),8_global_route): $(call sums,$(call stage_def,$(1),7_cts) flow/scripts/global_route.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),8_global_route,flow/scripts/global_route.tcl,$(call stage_dir,$(1),7_cts)/7_cts.odb)

# The routed stage ends with its two closing sessions (flow/scripts/close.tcl).
$(call stage_def,$(1),9_detail_route): $(call sums,$(call stage_def,$(1),8_global_route) flow/scripts/detail_route.tcl flow/scripts/close.tcl $(call common_inputs,$(1)))
	$$(call run_stage,$(1),9_detail_route,flow/scripts/detail_route.tcl,$(call stage_dir,$(1),8_global_route)/8_global_route.odb)
	$$(call close_stage,$(1),9_detail_route,9_route,slew,9_slew,A0,flow/constraints/$(1).sdc)
	$$(call close_stage,$(1),9_detail_route,9_slew,hold,9_detail_route,A0,flow/constraints/$(1).sdc)

$(call stage_def,$(1),10_finish): $(call sums,$(call stage_def,$(1),9_detail_route) flow/scripts/finish.tcl flow/scripts/stream_gds.py $(call common_inputs,$(1)))
	$$(call run_stage,$(1),10_finish,flow/scripts/finish.tcl,$(call stage_dir,$(1),9_detail_route)/9_detail_route.odb)
	$$(call stream_gds,$(1))

.PHONY: $(addprefix $(1)-,$(STAGES))
$(foreach stage,$(STAGES),$(1)-$(stage): $(call stage_def,$(1),$(stage))
)

$(foreach stage,1_floorplan 6_detail_place 10_finish,$(BUILD_DIR)/$(1)/pictures/$(stage).png: $(call stage_def,$(1),$(stage)) flow/scripts/picture.tcl
	@mkdir -p $$(@D)
	env LEVEL=$(1) DEF=$$< PNG=$$@ $(block_env_$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $$@.log 2>&1 || (tail -20 $$@.log; exit 1)

)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

place: tsf_slice-6_detail_place tsf_top-6_detail_place

# The slice is routed and its views written before the top's floorplan reads them.
route: tsf_slice-layout abstract
	$(MAKE) tsf_top-layout

# CI runs the slice through global placement and stitching, and holds it to
# the floorplan and scan targets.
ci-place: tsf_slice-6_detail_place check-floorplan

pictures: $(foreach level,$(LEVELS),$(foreach stage,1_floorplan 6_detail_place 10_finish,$(BUILD_DIR)/$(level)/pictures/$(stage).png))

# SLICE VIEWS
# The routed slice's abstract, and a timing view for each corner, each
# written in a session of its own.
VIEW_CORNERS := SS TT FF
slice_views = $(BUILD_DIR)/tsf_slice/abstract/tsf_slice.lef \
  $(foreach corner,ss tt ff,$(BUILD_DIR)/tsf_slice/abstract/tsf_slice_$(corner).lib)
abstract: $(slice_views)

$(slice_views) &: $(call sums,$(call stage_def,tsf_slice,10_finish) flow/scripts/abstract.tcl flow/constraints/tsf_slice_views.sdc $(call common_inputs,tsf_slice))
	@mkdir -p $(BUILD_DIR)/tsf_slice/abstract
	for corner in $(VIEW_CORNERS); do \
	  env LEVEL=tsf_slice OUT=$(BUILD_DIR)/tsf_slice/abstract CORNER=$$corner \
	    IN=$(call stage_dir,tsf_slice,10_finish)/10_finish.odb SDC=flow/constraints/tsf_slice_views.sdc \
	    $(PNR) flow/scripts/abstract.tcl > $(BUILD_DIR)/tsf_slice/abstract/log_$$corner.txt 2>&1 \
	    || (tail -20 $(BUILD_DIR)/tsf_slice/abstract/log_$$corner.txt; exit 1); \
	done

# LAYOUT HAND-OFF
# The finished stage of each level under the names that sign-off reads.
define layout_rule
$(BUILD_DIR)/$(1)/layout/final.def: $(call stage_def,$(1),10_finish)
	@mkdir -p $$(@D)
	$(foreach kind,def gds odb v spef,cp $(call stage_dir,$(1),10_finish)/10_finish.$(kind) $$(@D)/final.$(kind) &&) true

.PHONY: $(1)-layout
$(1)-layout: $(BUILD_DIR)/$(1)/layout/final.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rule,$(level))))

# B0 STEPPING
# The ECO stage reads the routed A0 database by content and changes it under
# the B0 constraints. The top's reads the B0 slice's views, so make the slice's
# B0 first (make b0 does both in turn).
b0_inputs = flow/scripts/eco.tcl flow/scripts/close.tcl flow/scripts/load.tcl flow/scripts/extract.tcl flow/settings/$(1).tcl flow/settings/eco.tcl flow/constraints/$(1).sdc \
  $(foreach suffix,b0 b0_func b0_shift,flow/constraints/$(1)_$(suffix).sdc)
block_views_b0_tsf_top = $(addprefix $(VIEW_SUMS)/b0/,tsf_slice.lef.md5 tsf_slice_ss.lib.md5 tsf_slice_ff.lib.md5)
block_env_b0_tsf_top = BLOCK_LEF=$(BUILD_DIR)/tsf_slice/abstract_b0/tsf_slice.lef BLOCK_LIB=$(BUILD_DIR)/tsf_slice/abstract_b0/tsf_slice_ss.lib
block_lef_b0_tsf_top = $(BUILD_DIR)/tsf_slice/abstract_b0/tsf_slice.lef
block_gds_b0_tsf_top = $(BUILD_DIR)/tsf_slice/layout_b0/final.gds

$(VIEW_SUMS)/b0/%.md5: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD_DIR)/tsf_slice/abstract_b0/$* || (echo "no B0 slice view $*: run make tsf_slice-b0"; exit 1)
	@md5sum $(BUILD_DIR)/tsf_slice/abstract_b0/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define b0_rules
$(call stage_def,$(1),11_eco): $(call sums,$(call stage_def,$(1),10_finish) $(call b0_inputs,$(1)) flow/scripts/stream_gds.py) $(block_views_b0_$(1))
	@mkdir -p $(call stage_dir,$(1),11_eco)
	env LEVEL=$(1) OUT=$(call stage_dir,$(1),11_eco) IN=$(call stage_dir,$(1),10_finish)/10_finish.odb \
	  SDC=flow/constraints/$(1)_b0.sdc $(block_env_b0_$(1)) \
	  $(PNR) flow/scripts/eco.tcl > $(call stage_dir,$(1),11_eco)/log.txt 2>&1 \
	  || (tail -40 $(call stage_dir,$(1),11_eco)/log.txt; exit 1)
	@grep -h -E "^(frozen|eco cells|violations|worst slack|path|clock|electrical|hold buffers)[: ]" $(call stage_dir,$(1),11_eco)/log.txt || true
	$$(call close_stage,$(1),11_eco,11_change,slew,11_slew,B0,flow/constraints/$(1)_b0.sdc)
	$$(call close_stage,$(1),11_eco,11_slew,hold,11_eco,B0,flow/constraints/$(1)_b0.sdc)
	$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(call stage_def,$(1),11_eco) --top $(1) \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(KIT_LEF) $(MACRO_LEF) $(block_lef_b0_$(1)) \
	  --gds $(KIT_GDS) $(block_gds_b0_$(1)) --black-box 'fake*' --out $(call stage_dir,$(1),11_eco)/11_eco.gds \
	  > $(call stage_dir,$(1),11_eco)/gds.log 2>&1 || (tail -20 $(call stage_dir,$(1),11_eco)/gds.log; exit 1)

$(BUILD_DIR)/$(1)/layout_b0/final.def: $(call stage_def,$(1),11_eco)
	@mkdir -p $$(@D)
	$(foreach kind,def gds odb v spef,cp $(call stage_dir,$(1),11_eco)/11_eco.$(kind) $$(@D)/final.$(kind) &&) true
endef
$(foreach level,$(LEVELS),$(eval $(call b0_rules,$(level))))

slice_views_b0 = $(BUILD_DIR)/tsf_slice/abstract_b0/tsf_slice.lef \
  $(foreach corner,ss tt ff,$(BUILD_DIR)/tsf_slice/abstract_b0/tsf_slice_$(corner).lib)

$(slice_views_b0) &: $(BUILD_DIR)/tsf_slice/layout_b0/final.def flow/scripts/abstract.tcl flow/constraints/tsf_slice_b0_views.sdc flow/constraints/tsf_slice_b0.sdc
	@mkdir -p $(BUILD_DIR)/tsf_slice/abstract_b0
	for corner in $(VIEW_CORNERS); do \
	  env LEVEL=tsf_slice OUT=$(BUILD_DIR)/tsf_slice/abstract_b0 CORNER=$$corner \
	    IN=$(BUILD_DIR)/tsf_slice/layout_b0/final.odb SDC=flow/constraints/tsf_slice_b0_views.sdc \
	    $(PNR) flow/scripts/abstract.tcl > $(BUILD_DIR)/tsf_slice/abstract_b0/log_$$corner.txt 2>&1 \
	    || (tail -20 $(BUILD_DIR)/tsf_slice/abstract_b0/log_$$corner.txt; exit 1); \
	done

.PHONY: b0 tsf_slice-b0 tsf_top-b0
tsf_slice-b0: $(BUILD_DIR)/tsf_slice/layout_b0/final.def $(slice_views_b0)
tsf_top-b0: $(BUILD_DIR)/tsf_top/layout_b0/final.def
b0: tsf_slice-b0
	$(MAKE) tsf_top-b0

# BUMP SOURCES
# The top's supplies are fed at bump positions on its M9 straps. The sign-off
# file is written again from the routed DEF, and committed, whenever the top's
# M9 mesh moves.
.PHONY: bumps
bumps: $(BUILD_DIR)/tsf_top/layout/final.def
	$(PYTHON_EXE) scripts/bump_sources.py --def $< > signoff/tsf_top_bumps.toml

# FLOORPLAN AND SCAN CHECK
# It reads the latest placed database of each level that has one.
CHECK_STAGE ?= 6_detail_place
CHECK_LEVELS ?= tsf_slice
check_env = env LEVEL=$(1) DEF=$(call stage_def,$(1),$(CHECK_STAGE)) $(block_env_$(1))

check-floorplan: $(foreach level,$(CHECK_LEVELS),$(call stage_def,$(level),$(CHECK_STAGE)))
	$(foreach level,$(CHECK_LEVELS),$(call check_env,$(level)) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl &&) true

# Each bad case edits the placed slice and must fail the check that it names.
FLOORPLAN_BAD := $(wildcard tests/cases/floorplan_bad/*.tcl)
test-check-floorplan: check-floorplan
	@test -n "$(FLOORPLAN_BAD)" || (echo "no bad floorplan cases"; exit 1)
	@for edit in $(FLOORPLAN_BAD); do \
	  check=$$(basename $$edit .tcl); \
	  log=$(BUILD_DIR)/tsf_slice/check_$$check.log; \
	  if $(call check_env,tsf_slice) EDIT=$$edit $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "the check passed $$edit"; exit 1; \
	  elif ! grep -q "^FAIL $$check:" $$log; then \
	    echo "the check failed $$edit, but not on $$check"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$edit: $$(grep "^FAIL $$check:" $$log)"; \
	  fi; \
	done

clean-layout:
	rm -rf $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) abstract pictures,$(BUILD_DIR)/$(level)/$(stage)))
