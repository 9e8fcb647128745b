# Checks of the finished layouts beyond sign-off, included by the Makefile

CHECKS_OUT ?= $(BUILD)/checks
CHECKS_LEVELS := ldc_cam ldc_top
CHECKS_MODES ?= func shift
CHECKS_CORNERS ?= slow fast
RC_MIN_LENGTH ?= 100
RC_MIN_NETS ?= 30
CHECKS_SDC_DIR ?= constraints

ldc_cam_CHECK_TECH := $(TECH)
ldc_top_CHECK_TECH := $(TOP_TECH)

# Checks of one level: $(call level_checks,BLOCK)
define level_checks
$(1)_RCX_SPEF := $(CHECKS_OUT)/$(1)/$(1).rcx.spef
$(1)_CHECK_RCX ?= $$($(1)_RCX_SPEF)
$(1)_CHECK_LEF ?= $$(shell sed -n 's/^set tech(tech_lef) //p' $$($(1)_CHECK_TECH))
$(1)_CHECK_ENV := $$($(1)_ENV) BLOCK_SDC=$$(abspath $(CHECKS_SDC_DIR)/$(1).func.sdc) FLOW_CORNER=slow

# OpenRCX on the final DEF. The layout tool's extract_parasitics is an engine
# of its own, so every check here reads this extraction instead.
$(CHECKS_OUT)/$(1)/stamps/rcx: $(BUILD)/$(1)/stamps/fill $$($(1)_CHECK_DEF) $$($(1)_CHECK_TECH) \
    flow/$(1)/setup.tcl scripts/checks/extract.tcl flow/lib/stamp.py $$(call missing,$$($(1)_RCX_SPEF))
	@mkdir -p $$(@D)
	@$(STAMP) $$@ --inputs $$(filter-out FORCE,$$^) --outputs $$($(1)_RCX_SPEF) --log $(CHECKS_OUT)/$(1)/extract.log -- \
	  env TECH_SETUP=$$(abspath $$($(1)_CHECK_TECH)) CHECK_BLOCK_DIR=$$(abspath flow/$(1)) \
	  CHECK_DEF=$$(abspath $$($(1)_CHECK_DEF)) CHECK_SPEF=$$(abspath $$($(1)_RCX_SPEF)) \
	  $(OPENROAD_RUN) scripts/checks/extract.tcl
	@grep -h '^extract:' $(CHECKS_OUT)/$(1)/extract.log || true

.PHONY: $(1)-rc-correlation $(1)-rcfit $(1)-margin-check $(1)-em-check
$(1)-rc-correlation: $(CHECKS_OUT)/$(1)/stamps/rcx
	@$(PYTHON) scripts/checks/rc_correlation.py --level $(1) --tech $$($(1)_CHECK_TECH) \
	  --def $$($(1)_CHECK_DEF) --spef $$($(1)_CHECK_RCX) --min-length $(RC_MIN_LENGTH) --min-nets $(RC_MIN_NETS)

# A new fit of the level's wire R and C and placement estimate, from this
# extraction and those of earlier routes (RCFIT_ROUTES, pairs of
# "--def FILE --spef FILE"); it is adopted by committing it, and the level
# is then rebuilt
$(1)-rcfit: $(CHECKS_OUT)/$(1)/stamps/rcx
	$(PYTHON) flow/lib/rcfit.py --def $$($(1)_CHECK_DEF) --spef $$($(1)_CHECK_RCX) $$(RCFIT_ROUTES) \
	  --tech $$($(1)_CHECK_TECH) --output flow/$(1)/rc_fit.tcl

# Setup slack at the slow corner in the functional mode: the placement and
# clock tree stages on their own estimates, the final layout on the extraction
$(1)-margin-check: $(CHECKS_OUT)/$(1)/stamps/rcx
	@for stage in 6_place 7_cts 10_fill; do \
	  spef=; [ $$$$stage = 10_fill ] && spef=$$(abspath $$($(1)_CHECK_RCX)); \
	  env $$($(1)_CHECK_ENV) CHECK_STAGE=$$$$stage CHECK_SPEF=$$$$spef \
	    $(LAYOUT) scripts/checks/stage_slack.tcl > $(CHECKS_OUT)/$(1)/slack.$$$$stage.log 2>&1 \
	    || { echo "FAIL  margin-check $(1): $$$$stage did not finish, see $(CHECKS_OUT)/$(1)/slack.$$$$stage.log"; exit 1; }; \
	done
	@$(PYTHON) scripts/checks/margin_check.py --level $(1) --extracted $(CHECKS_OUT)/$(1)/slack.10_fill.log \
	  $(CHECKS_OUT)/$(1)/slack.6_place.log $(CHECKS_OUT)/$(1)/slack.7_cts.log

# Power, drop and supply currents
$(CHECKS_OUT)/$(1)/power_grid.log: $(CHECKS_OUT)/$(1)/stamps/rcx scripts/checks/power_grid.tcl
	@env $$($(1)_CHECK_ENV) CHECK_SPEF=$$(abspath $$($(1)_CHECK_RCX)) CHECK_OUT=$$(abspath $(CHECKS_OUT)/$(1)) \
	  $$(CHECK_PARTITION_POWER) $(LAYOUT) scripts/checks/power_grid.tcl > $$@.session 2>&1 && mv $$@.session $$@ \
	  || { tail -3 $$@.session; echo "FAIL  em-check $(1): the power grid session failed, see $$@.session"; exit 1; }

$(1)-em-check: $(CHECKS_OUT)/$(1)/power_grid.log
	@$(PYTHON) scripts/checks/em_check.py --level $(1) --lef $$($(1)_CHECK_LEF) \
	  --log $$< --dir $(CHECKS_OUT)/$(1)
endef

$(foreach level,$(CHECKS_LEVELS),$(eval $(call level_checks,$(level))))

# The partitions' timing models carry no power, so each partition on the
# top's grid takes the power measured on its own layout
$(CHECKS_OUT)/ldc_top/power_grid.log: $(CHECKS_OUT)/ldc_cam/power_grid.log
$(CHECKS_OUT)/ldc_top/power_grid.log: private CHECK_PARTITION_POWER = \
  CHECK_PARTITION_POWER=$(shell sed -n 's/^RESULT power own_w \([^ ]*\) .*/\1/p' $(CHECKS_OUT)/ldc_cam/power_grid.log)

# Every level runs, and the target fails if one of them failed
.PHONY: rc-correlation margin-check em-check
rc-correlation margin-check em-check:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory -s $$level-$@ || status=1; \
	done; \
	exit $$status

# Flat timing of the top with the partitions' netlists and extraction, one
# session for each mode and corner
.PHONY: flat-timing
flat-timing: $(CHECKS_OUT)/ldc_cam/stamps/rcx $(CHECKS_OUT)/ldc_top/stamps/rcx
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    log=$(CHECKS_OUT)/flat/$$mode.$$corner.log; \
	    env TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_TOP_DIR=$(abspath flow/ldc_top) CHECK_PART_DIR=$(abspath flow/ldc_cam) \
	      CHECK_CORNER=$$corner CHECK_SDC=$(abspath $(CHECKS_SDC_DIR)/ldc_top.$$mode.sdc) \
	      CHECK_TOP_NETLIST=$(abspath $(ldc_top_CHECK_NETLIST)) CHECK_TOP_SPEF=$(abspath $(ldc_top_CHECK_RCX)) \
	      CHECK_PART_NETLIST=$(abspath $(ldc_cam_CHECK_NETLIST)) CHECK_PART_SPEF=$(abspath $(ldc_cam_CHECK_RCX)) \
	      $(LAYOUT) scripts/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL  flat $$mode $$corner: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  flat-timing ldc_top: modes $(CHECKS_MODES), corners $(CHECKS_CORNERS), logs in $(CHECKS_OUT)/flat"; \
	exit $$status
