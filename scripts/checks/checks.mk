# Checks of the finished layouts beyond sign-off, included by the Makefile

# Speed grade of the checks that depend on core_clk's period or on a
# sign-off run: GRADE=155 (6.45 ns, configurations LEVEL) or GRADE=170
# (5.88 ns, configurations LEVEL_170). Each grade writes its own folder.
GRADE ?= 155
GRADE_PERIOD := $(if $(filter 155,$(GRADE)),6.45,$(if $(filter 170,$(GRADE)),5.88,$(error GRADE is 155 or 170, not $(GRADE))))
GRADE_SUFFIX := $(if $(filter 170,$(GRADE)),_170)

# Results on another top layout go beside it, so that a power grid log kept
# from one layout never stands for another
CHECKS_OUT ?= $(if $(TOP_OTHER_LAYOUT),$(TOP_LAYOUT)/checks,$(BUILD)/checks)$(GRADE_SUFFIX)
CHECKS_LEVELS := ldc_cam ldc_top
CHECKS_MODES ?= func shift
CHECKS_CORNERS ?= slow typ fast
RC_MIN_LENGTH ?= 100
RC_MIN_NETS ?= 30
CHECKS_SDC_DIR ?= constraints
SIGNOFF_OUT ?= $(BUILD)/signoff
RC_AGREEMENT_BOUND ?= 0.005
EM_MIN_ANNOTATED ?= 0.95
EM_POWER_TOLERANCE ?= 0.05
EM_FAULT_LINE ?= 1000
# Sign-off's timing reads the cell Liberty of the stock flow's platform, an
# older revision of the kit's own, which the flow reads
SIGNOFF_CELL_LIBS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

ldc_cam_CHECK_TECH := $(TECH)
ldc_top_CHECK_TECH := $(TOP_TECH)

# Folder and environment of the layout judged at each level (TOP_LAYOUT, in
# the top's rules), and the sign-off run that rc-agreement compares with. The
# sign-off configuration of a top layout is named after its folder
# (ldc_top for the release top).
ldc_cam_LAYOUT := $(BUILD)/ldc_cam
ldc_top_LAYOUT := $(TOP_LAYOUT)
ldc_cam_LAYOUT_ENV = $(ldc_cam_ENV) CORE_PERIOD=$(GRADE_PERIOD)
ldc_top_LAYOUT_ENV = $(TOP_LAYOUT_ENV) CORE_PERIOD=$(GRADE_PERIOD)
ldc_cam_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/ldc_cam$(GRADE_SUFFIX)
ldc_top_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(notdir $(TOP_LAYOUT))$(GRADE_SUFFIX)

# Checks of one level: $(call level_checks,BLOCK)
# They read the flow's OpenRCX extraction (make BLOCK-extract): the wire
# checks the nominal one, timing the one at its corner's RC.
define level_checks
$(1)_CHECK_RCX ?= $$($(1)_LAYOUT)/rcx/$(1).typ.spef
$(1)_CHECK_RCX_SLOW ?= $$($(1)_LAYOUT)/rcx/$(1).slow.spef
$(1)_CHECK_LEF ?= $$(shell sed -n 's/^set tech(tech_lef) //p' $$($(1)_CHECK_TECH))
$(1)_CHECK_ENV := $$($(1)_LAYOUT_ENV) BLOCK_SDC=$$(abspath $(CHECKS_SDC_DIR)/$(1).func.sdc) FLOW_CORNER=slow
$(1)_EM_ACTIVITY ?= $$($(1)_SIGNOFF_RUN)/activity/activity.tcl
$(1)_EM_OUT ?= $(CHECKS_OUT)/$(1)
$(1)_START_ENV := $$($(1)_ENV) CORE_PERIOD=$(GRADE_PERIOD) BLOCK_SDC=$$(abspath $(CHECKS_SDC_DIR)/$(1).func.sdc) FLOW_CORNER=slow

.PHONY: $(1)-rc-correlation $(1)-rcfit $(1)-margin-check $(1)-em-check $(1)-em-check-fault $(1)-rc-agreement
$(1)-rc-correlation: $$($(1)_LAYOUT)/stamps/rcx
	@$(PYTHON) scripts/checks/rc_correlation.py --level $(1) --tech $$($(1)_CHECK_TECH) \
	  --def $$($(1)_CHECK_DEF) --spef $$($(1)_CHECK_RCX) --min-length $(RC_MIN_LENGTH) --min-nets $(RC_MIN_NETS)

# A new fit of the level's wire R and C and placement estimate, from this
# extraction and those of earlier routes (RCFIT_ROUTES, pairs of
# "--def FILE --spef FILE"); it is adopted by committing it, and the level
# is then rebuilt
$(1)-rcfit: $$($(1)_LAYOUT)/stamps/rcx
	$(PYTHON) flow/lib/rcfit.py --def $$($(1)_CHECK_DEF) --spef $$($(1)_CHECK_RCX) $$(RCFIT_ROUTES) \
	  --tech $$($(1)_CHECK_TECH) --output flow/$(1)/rc_fit.tcl

# Setup slack at the slow corner in the functional mode: the placement and
# clock tree stages on their own estimates, the final layout on the extraction
# at maximum RC. An ECO's layout has no such stages, so they are read from
# the release layout that it starts from, and only the final one is its own.
$(1)-margin-check: $$($(1)_LAYOUT)/stamps/rcx
	@mkdir -p $(CHECKS_OUT)/$(1)
	@for stage in 6_place 7_cts; do \
	  env $$($(1)_START_ENV) CHECK_STAGE=$$$$stage CHECK_SPEF= \
	    $(LAYOUT) scripts/checks/stage_slack.tcl > $(CHECKS_OUT)/$(1)/slack.$$$$stage.log 2>&1 \
	    || { echo "FAIL  margin-check $(1): $$$$stage did not finish, see $(CHECKS_OUT)/$(1)/slack.$$$$stage.log"; exit 1; }; \
	done
	@env $$($(1)_CHECK_ENV) CHECK_STAGE=10_fill CHECK_SPEF=$$(abspath $$($(1)_CHECK_RCX_SLOW)) \
	  $(LAYOUT) scripts/checks/stage_slack.tcl > $(CHECKS_OUT)/$(1)/slack.10_fill.log 2>&1 \
	  || { echo "FAIL  margin-check $(1): 10_fill did not finish, see $(CHECKS_OUT)/$(1)/slack.10_fill.log"; exit 1; }
	@$(PYTHON) scripts/checks/margin_check.py --level $(1) --extracted $(CHECKS_OUT)/$(1)/slack.10_fill.log \
	  $(CHECKS_OUT)/$(1)/slack.6_place.log $(CHECKS_OUT)/$(1)/slack.7_cts.log

# The flow's extraction at each corner against sign-off's timing: the paths
# of the level's sign-off reports timed again on the flow's SPEF
$(1)-rc-agreement: $$($(1)_LAYOUT)/stamps/rcx
	@env $$($(1)_CHECK_ENV) PNR_HOOKS= CHECK_DEF=$$(abspath $$($(1)_CHECK_DEF)) $(PYTHON) scripts/checks/rc_agreement.py --level $(1) --signoff $$($(1)_SIGNOFF_RUN) \
	  --spef $$(abspath $$($(1)_LAYOUT)/rcx/$(1)) --timer "$(OPENROAD_RUN)" --work $(CHECKS_OUT)/$(1)/agreement \
	  --bound $(RC_AGREEMENT_BOUND) --cell-lib-dir $(SIGNOFF_CELL_LIBS)

# Power, drop and supply currents. Each instance's power is taken on the
# workload's activity from the level's sign-off run, in OpenROAD at the
# typical corner as sign-off takes it, and the layout tool solves the grid
# with those powers. A missing activity file still runs the sessions, which
# then fail on it.
$$($(1)_EM_OUT)/power_grid.log: $$($(1)_LAYOUT)/stamps/rcx scripts/checks/power_grid.tcl \
    $$(wildcard $$($(1)_EM_ACTIVITY)) $$(call missing,$$($(1)_EM_ACTIVITY))
	@mkdir -p $$(@D)
	@{ env $$($(1)_CHECK_ENV) FLOW_CORNER=typ PNR_HOOKS= CHECK_STEP=power CHECK_DEF=$$(abspath $$($(1)_CHECK_DEF)) \
	    CHECK_SPEF=$$(abspath $$($(1)_CHECK_RCX)) CHECK_ACTIVITY=$$(abspath $$($(1)_EM_ACTIVITY)) \
	    CHECK_OUT=$$(abspath $$(@D)) $(OPENROAD_RUN) scripts/checks/power_grid.tcl \
	  && env $$($(1)_CHECK_ENV) CHECK_STEP=grid CHECK_OUT=$$(abspath $$(@D)) $$(CHECK_PARTITION_POWER) \
	    $(LAYOUT) scripts/checks/power_grid.tcl; } > $$@.session 2>&1 && mv $$@.session $$@ \
	  || { grep '^FAIL ' $$@.session || { tail -3 $$@.session; \
	    echo "FAIL  em-check $(1): the power grid session failed, see $$@.session"; }; exit 1; }

$(1)-em-check: $$($(1)_EM_OUT)/power_grid.log
	@$(PYTHON) scripts/checks/em_check.py --level $(1) --lef $$($(1)_CHECK_LEF) --log $$< --dir $$($(1)_EM_OUT) \
	  --signoff-report $$($(1)_SIGNOFF_RUN)/report.json --min-annotated $(EM_MIN_ANNOTATED) \
	  --power-tolerance $(EM_POWER_TOLERANCE)

# Clock tree by branch, with insertion delay and skew, the SRAMs' advance
# and the worst gating check at the slow and the fast corner on the layout's
# extraction; a report, judged by nothing
.PHONY: $(1)-clock-tree
$(1)-clock-tree: $$($(1)_LAYOUT)/stamps/rcx
	@mkdir -p $(CHECKS_OUT)/$(1)
	@for corner in slow fast; do \
	  env $$($(1)_CHECK_ENV) FLOW_CORNER=$$$$corner CHECK_SPEF=$$(abspath $$($(1)_LAYOUT)/rcx/$(1)).$$$$corner.spef \
	    $(LAYOUT) scripts/clock_tree.tcl > $(CHECKS_OUT)/$(1)/clock_tree.$$$$corner.log 2>&1 \
	    || { tail -3 $(CHECKS_OUT)/$(1)/clock_tree.$$$$corner.log; echo "FAIL  clock-tree $(1): the $$$$corner session failed"; exit 1; }; \
	  grep -E "^(TREE|GATING|SRAM) " $(CHECKS_OUT)/$(1)/clock_tree.$$$$corner.log | sed -E "s/^(TREE|GATING|SRAM) /$(1) $$$$corner /"; \
	done

# The check on a copy of the activity with one line garbled, which must fail
# on that line
$(1)-em-check-fault: $$($(1)_LAYOUT)/stamps/rcx
	@rm -rf $(CHECKS_OUT)/$(1)/em_fault && mkdir -p $(CHECKS_OUT)/$(1)/em_fault
	@sed '$(EM_FAULT_LINE)s/{[^ ]* /{garbled /' $$($(1)_EM_ACTIVITY) > $(CHECKS_OUT)/$(1)/em_fault/activity.tcl \
	  && ! cmp -s $$($(1)_EM_ACTIVITY) $(CHECKS_OUT)/$(1)/em_fault/activity.tcl \
	  || { echo "FAIL  em-check-fault $(1): line $(EM_FAULT_LINE) of $$($(1)_EM_ACTIVITY) could not be garbled"; exit 1; }
	@$(MAKE) --no-print-directory -s $(1)-em-check $(1)_EM_ACTIVITY=$(CHECKS_OUT)/$(1)/em_fault/activity.tcl \
	  $(1)_EM_OUT=$(CHECKS_OUT)/$(1)/em_fault > $(CHECKS_OUT)/$(1)/em_fault/check.log 2>&1; \
	status=$$$$?; grep -h '^FAIL ' $(CHECKS_OUT)/$(1)/em_fault/check.log; \
	if [ $$$$status -ne 0 ] && grep -q '^FAIL  em-check $(1): line $(EM_FAULT_LINE) of .* does not parse' \
	    $(CHECKS_OUT)/$(1)/em_fault/check.log; then \
	  echo "PASS  em-check-fault $(1): the check fails on line $(EM_FAULT_LINE) of the activity garbled"; \
	else \
	  echo "FAIL  em-check-fault $(1): the check does not fail on the garbled line, see $(CHECKS_OUT)/$(1)/em_fault/check.log"; \
	  exit 1; \
	fi
endef

$(foreach level,$(CHECKS_LEVELS),$(eval $(call level_checks,$(level))))

# The partitions' timing models carry no power, so each partition on the
# top's grid takes the power measured on its own layout
$(ldc_top_EM_OUT)/power_grid.log: $(ldc_cam_EM_OUT)/power_grid.log
$(ldc_top_EM_OUT)/power_grid.log: private CHECK_PARTITION_POWER = \
  CHECK_PARTITION_POWER=$(shell sed -n 's/^RESULT power own_w \([^ ]*\) .*/\1/p' $(ldc_cam_EM_OUT)/power_grid.log)

# Every level runs, and the target fails if one of them failed
.PHONY: rc-correlation margin-check em-check em-check-fault rc-agreement clock-tree
rc-correlation margin-check em-check em-check-fault rc-agreement clock-tree:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory -s $$level-$@ || status=1; \
	done; \
	exit $$status

# Flat timing of the top with the partitions' netlists and extraction, one
# session for each mode and corner, each at its corner's RC. FLAT_TOP_RCX and
# FLAT_PART_RCX name the extractions without the corner and suffix.
FLAT_TOP_RCX ?= $(TOP_LAYOUT)/rcx/ldc_top
FLAT_PART_RCX ?= $(BUILD)/ldc_cam/rcx/ldc_cam
.PHONY: flat-timing
flat-timing: $(BUILD)/ldc_cam/stamps/rcx $(TOP_LAYOUT)/stamps/rcx
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    log=$(CHECKS_OUT)/flat/$$mode.$$corner.log; \
	    env CORE_PERIOD=$(GRADE_PERIOD) TECH_SETUP=$(abspath $(TOP_TECH)) CHECK_TOP_DIR=$(abspath flow/ldc_top) CHECK_PART_DIR=$(abspath flow/ldc_cam) \
	      CHECK_CORNER=$$corner CHECK_SDC=$(abspath $(CHECKS_SDC_DIR)/ldc_top.$$mode.sdc) \
	      CHECK_TOP_NETLIST=$(abspath $(ldc_top_CHECK_NETLIST)) CHECK_TOP_SPEF=$(abspath $(FLAT_TOP_RCX)).$$corner.spef \
	      CHECK_PART_NETLIST=$(abspath $(ldc_cam_CHECK_NETLIST)) CHECK_PART_SPEF=$(abspath $(FLAT_PART_RCX)).$$corner.spef \
	      $(LAYOUT) scripts/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL  flat $$mode $$corner: no result, see $$log"; status=1; }; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  flat-timing ldc_top at $(GRADE_PERIOD) ns: modes $(CHECKS_MODES), corners $(CHECKS_CORNERS), logs in $(CHECKS_OUT)/flat"; \
	exit $$status

# Antennas by the kit's deck made stricter at run time (antenna_check.py),
# on each level's GDS with everything below it merged. A ratio up to
# ANTENNA_ALLOWANCE times its rule's limit may stand (220 against 200).
ANTENNA_ALLOWANCE ?= 1.10
ANTENNA_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= 2
KLAYOUT ?= klayout
ldc_cam_ANTENNA_GDS ?= $(BUILD)/ldc_cam/final/ldc_cam.gds
ldc_top_ANTENNA_GDS ?= $(TOP_LAYOUT)/final/ldc_top.gds

.PHONY: antenna-check $(addsuffix -antenna-check,$(CHECKS_LEVELS))
$(foreach level,$(CHECKS_LEVELS),$(eval $(level)-antenna-check: $($(level)_LAYOUT)/stamps/gds))
$(foreach level,$(CHECKS_LEVELS),$(level)-antenna-check): %-antenna-check:
	@$(PYTHON) scripts/checks/antenna_check.py --gds $($*_ANTENNA_GDS) --top $* --kit-deck $(ANTENNA_DECK) \
	  --work $(CHECKS_OUT)/antenna/$* --allowance $(ANTENNA_ALLOWANCE) --threads $(ANTENNA_THREADS) --klayout $(KLAYOUT)

antenna-check:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory -s $$level-antenna-check || status=1; \
	done; \
	exit $$status
