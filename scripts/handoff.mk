# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on each, then the
# project's own checks on the routed databases.
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: signoff signoff-tsf_slice signoff-tsf_top own-checks handoff

signoff: route
	$(MAKE) --no-print-directory signoff-tsf_slice signoff-tsf_top
	$(MAKE) --no-print-directory own-checks

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$*

own-checks:
	$(MAKE) --no-print-directory check-scan-shift SCAN_STAGE=10_finish
	$(MAKE) --no-print-directory check-four-state
	$(MAKE) --no-print-directory check-reports REPORT_STAGE=routed

# HAND-OFF VIEWS
# GDS, netlist, abstract, a timing view per corner, parasitics per corner and
# the constraints of each level, under build/handoff/REVISION/LEVEL. The
# parasitics are the ones the sign-off run extracted, so it runs first.
REVISION ?= A0
HANDOFF_DIR = $(BUILD_DIR)/handoff/$(REVISION)

top_views = $(BUILD_DIR)/tsf_top/abstract/tsf_top.lef \
  $(foreach corner,ss tt ff,$(BUILD_DIR)/tsf_top/abstract/tsf_top_$(corner).lib)

$(top_views) &: $(BUILD_DIR)/tsf_top/layout/final.def flow/scripts/abstract.tcl flow/constraints/tsf_top_views.sdc
	@mkdir -p $(BUILD_DIR)/tsf_top/abstract
	for corner in $(VIEW_CORNERS); do \
	  env LEVEL=tsf_top OUT=$(BUILD_DIR)/tsf_top/abstract CORNER=$$corner $(block_env_tsf_top) \
	    IN=$(BUILD_DIR)/tsf_top/layout/final.odb SDC=flow/constraints/tsf_top_views.sdc \
	    $(PNR) flow/scripts/abstract.tcl > $(BUILD_DIR)/tsf_top/abstract/log_$$corner.txt 2>&1 \
	    || (tail -20 $(BUILD_DIR)/tsf_top/abstract/log_$$corner.txt; exit 1); \
	done

handoff: $(slice_views) $(top_views)
	@for level in $(LEVELS); do \
	  out=$(HANDOFF_DIR)/$$level; \
	  mkdir -p $$out; \
	  cp $(BUILD_DIR)/$$level/layout/final.gds $$out/$$level.gds || exit 1; \
	  cp $(BUILD_DIR)/$$level/layout/final.v $$out/$$level.v || exit 1; \
	  cp $(BUILD_DIR)/$$level/abstract/$$level.lef $(BUILD_DIR)/$$level/abstract/$${level}_*.lib $$out/ || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(BUILD_DIR)/signoff/$$level/parasitics/$$corner.spef $$out/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp flow/constraints/$$level.sdc flow/constraints/$${level}_func.sdc flow/constraints/$${level}_shift.sdc $$out/ || exit 1; \
	  echo "handoff: $$out"; \
	done
