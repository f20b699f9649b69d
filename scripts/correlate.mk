# PARASITICS CORRELATION
# make correlate times each level's routed A0 and B0 databases at SS and FF
# as the flow's routed stages and the ECO read them (the router's timer on
# the flow's own SPEF) and as sign-off reads them (OpenROAD's timer on
# sign-off's SPEF of the same DEF, from the run folders under
# CORRELATE_SIGNOFF), and fails if a register's clock arrival differs by more
# than 2 ps or one of the 200 worst hold ends by more than 1 ps. On A0 it
# also prints, without a limit, the router's own extraction and the estimate
# on a global route made anew on the global-route stage's database, each in
# the router's timer, against the same sign-off reading. Each reading is a file under
# build/correlation, and the table goes to build/correlation/table.md.
CORRELATE_SIGNOFF ?= $(BUILD_DIR)/signoff
CORRELATE_DIR = $(BUILD_DIR)/correlation
CORRELATE_JOBS ?= 4

# level revision corner reading -> the environment of one reading
correlate_layout = $(BUILD_DIR)/$(1)/layout$(if $(filter b0,$(2)),_b0)
correlate_sdc = flow/constraints/$(1)$(if $(filter b0,$(2)),_b0)_func.sdc
correlate_block = $(if $(filter tsf_top,$(1)),BLOCK_LEF=$(BUILD_DIR)/tsf_slice/abstract$(if $(filter b0,$(2)),_b0)/tsf_slice.lef \
  BLOCK_LIB=$(BUILD_DIR)/tsf_slice/abstract$(if $(filter b0,$(2)),_b0)/tsf_slice_ss.lib)
correlate_run = $(CORRELATE_SIGNOFF)/$(1)$(if $(filter b0,$(2)),_b0)
define correlate_line
env LEVEL=$(1) OUT=$(CORRELATE_DIR)/work_$(1)_$(2)_$(3)_$(4) SDC=$(call correlate_sdc,$(1),$(2)) CORNER=$(3) \
  $(call correlate_block,$(1),$(2)) RESULT=$(CORRELATE_DIR)/$(1)_$(2)_$(3)_$(4).tsv \
  $(if $(filter estimate,$(4)),IN=$(BUILD_DIR)/$(1)/8_global_route/8_global_route.odb READING=estimate) \
  $(if $(filter flow,$(4)),IN=$(call correlate_layout,$(1),$(2))/final.odb READING=spef SPEF=$(call correlate_layout,$(1),$(2))/final.spef) \
  $(if $(filter signoff,$(4)),DEF=$(call correlate_layout,$(1),$(2))/final.def READING=signoff SPEF=$(call correlate_run,$(1),$(2))/parasitics/$(3).spef) \
  $(if $(filter router,$(4)),IN=$(call correlate_layout,$(1),$(2))/final.odb READING=router) \
  $(if $(filter signoff,$(4)),$(OPENROAD) -threads $(THREADS) -no_splash -exit,$(PNR)) scripts/correlate_parasitics.tcl > $(CORRELATE_DIR)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
  || { echo 'FAIL reading $(1) $(2) $(3) $(4): see $(CORRELATE_DIR)/$(1)_$(2)_$(3)_$(4).log'; exit 1; }
endef
CORRELATE_READINGS = $(foreach level,$(LEVELS),$(foreach corner,SS FF,\
  $(foreach reading,flow signoff router estimate,$(level):a0:$(corner):$(reading)) \
  $(foreach reading,flow signoff,$(level):b0:$(corner):$(reading))))

.PHONY: correlate
correlate:
	@mkdir -p $(CORRELATE_DIR)
	@printf '%s\n' $(foreach item,$(CORRELATE_READINGS),"$(call correlate_line,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item))),$(word 4,$(subst :, ,$(item))))") \
	  > $(CORRELATE_DIR)/readings.sh
	@xargs -P $(CORRELATE_JOBS) -I{} -d '\n' bash -o pipefail -c '{}' < $(CORRELATE_DIR)/readings.sh
	@$(PYTHON_EXE) scripts/correlate_parasitics.py \
	  $(foreach level,$(LEVELS),$(foreach corner,SS FF,$(foreach reading,router estimate,\
	    --pair "$(level) a0 $(corner) $(reading)" $(CORRELATE_DIR)/$(level)_a0_$(corner)_$(reading).tsv $(CORRELATE_DIR)/$(level)_a0_$(corner)_signoff.tsv))) \
	  > $(CORRELATE_DIR)/others.md; status=$$?; cat $(CORRELATE_DIR)/others.md; \
	$(PYTHON_EXE) scripts/correlate_parasitics.py \
	  $(foreach level,$(LEVELS),$(foreach rev,a0 b0,$(foreach corner,SS FF,\
	    --pair "$(level) $(rev) $(corner) flow" $(CORRELATE_DIR)/$(level)_$(rev)_$(corner)_flow.tsv $(CORRELATE_DIR)/$(level)_$(rev)_$(corner)_signoff.tsv))) \
	  --limits 2 1 > $(CORRELATE_DIR)/table.md || status=1; cat $(CORRELATE_DIR)/table.md; exit $$status
