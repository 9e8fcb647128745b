# The final layout's worst setup endpoints at the placement and clock tree
# stages, by class, at each grade's period

# Build folder read (another build, such as a release's, may be named; it
# is only read) and the folder written. A layout made from other settings
# is timed with its own block folder and constraints (LEVEL_CLASSES_BLOCK_DIR,
# CHECKS_SDC_DIR).
CLASSES_BUILD ?= $(BUILD)
CLASSES_OUT ?= $(BUILD)/classes
CLASSES_LEVELS ?= $(CHECKS_LEVELS)
CLASSES_PERIODS ?= 6.45 5.88
CLASSES_COUNT ?= 200
ldc_cam_CLASSES_LAYOUT ?= $(CLASSES_BUILD)/ldc_cam
ldc_top_CLASSES_LAYOUT ?= $(CLASSES_BUILD)/ldc_top
ldc_cam_CLASSES_TECH ?= $(CLASSES_BUILD)/tech/sg13g2.tcl
ldc_top_CLASSES_TECH ?= $(ldc_top_CLASSES_LAYOUT)/tech.tcl
ldc_cam_CLASSES_BLOCK_DIR ?= flow/ldc_cam
ldc_top_CLASSES_BLOCK_DIR ?= flow/ldc_top

# The final session picks the endpoints and writes their paths, and each
# stage session adds its own columns: $(call classes_level,BLOCK,PERIOD)
define classes_level
$(1)_CLASSES_ENV_$(2) = CORE_PERIOD=$(2) TECH_SETUP=$$(abspath $$($(1)_CLASSES_TECH)) BLOCK=$(1) \
  BLOCK_DIR=$$(abspath $$($(1)_CLASSES_BLOCK_DIR)) BLOCK_BUILD=$$(abspath $(CLASSES_OUT)/$(1)) \
  BLOCK_SDC=$$(abspath $(CHECKS_SDC_DIR)/$(1).func.sdc) FLOW_THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  FLOW_CORNER=slow CHECK_LAYOUT=$$(abspath $$($(1)_CLASSES_LAYOUT)) \
  CHECK_PATHS=$$(abspath $(CLASSES_OUT)/$(1)/$(1).$(2).paths)

$(CLASSES_OUT)/$(1)/$(1).$(2).10_fill.tsv: $$($(1)_CLASSES_LAYOUT)/10_fill.odb $$($(1)_CLASSES_LAYOUT)/rcx/$(1).slow.spef \
    scripts/checks/stage_endpoints.tcl
	@mkdir -p $$(@D)
	@env $$($(1)_CLASSES_ENV_$(2)) CHECK_STAGE=10_fill CHECK_SPEF=$$(abspath $$($(1)_CLASSES_LAYOUT)/rcx/$(1).slow.spef) \
	  CHECK_COUNT=$(CLASSES_COUNT) CHECK_OUT=$$(abspath $$@) \
	  $(LAYOUT) scripts/checks/stage_endpoints.tcl > $$@.log 2>&1 \
	  || { tail -3 $$@.log; echo "FAIL  classes $(1): the final session at $(2) ns failed, see $$@.log"; exit 1; }

$(CLASSES_OUT)/$(1)/$(1).$(2).6_place.tsv: $(CLASSES_OUT)/$(1)/$(1).$(2).10_fill.tsv $$($(1)_CLASSES_LAYOUT)/6_place.odb
	@env $$($(1)_CLASSES_ENV_$(2)) CHECK_STAGE=6_place CHECK_ENDS=$$(abspath $$<) CHECK_OUT=$$(abspath $$@) \
	  $(LAYOUT) scripts/checks/stage_endpoints.tcl > $$@.log 2>&1 \
	  || { tail -3 $$@.log; echo "FAIL  classes $(1): the 6_place session at $(2) ns failed, see $$@.log"; exit 1; }

$(CLASSES_OUT)/$(1).$(2).tsv: $(CLASSES_OUT)/$(1)/$(1).$(2).6_place.tsv $$($(1)_CLASSES_LAYOUT)/7_cts.odb
	@env $$($(1)_CLASSES_ENV_$(2)) CHECK_STAGE=7_cts CHECK_ENDS=$$(abspath $$<) CHECK_OUT=$$(abspath $$@) \
	  $(LAYOUT) scripts/checks/stage_endpoints.tcl > $(CLASSES_OUT)/$(1)/$(1).$(2).7_cts.log 2>&1 \
	  || { tail -3 $(CLASSES_OUT)/$(1)/$(1).$(2).7_cts.log; \
	       echo "FAIL  classes $(1): the 7_cts session at $(2) ns failed, see $(CLASSES_OUT)/$(1)/$(1).$(2).7_cts.log"; exit 1; }
endef

$(foreach level,$(CLASSES_LEVELS),$(foreach period,$(CLASSES_PERIODS),$(eval $(call classes_level,$(level),$(period)))))

CLASSES_TABLES := $(foreach level,$(CLASSES_LEVELS),$(foreach period,$(CLASSES_PERIODS),$(CLASSES_OUT)/$(level).$(period).tsv))

# Tables of each level and period, and the margins over every table given
# (CLASSES_MARGIN_TABLES adds those of other layouts)
CLASSES_MARGIN_TABLES ?=
.PHONY: classes classes-fault $(addsuffix -classes,$(CLASSES_LEVELS))
$(addsuffix -classes,$(CLASSES_LEVELS)): %-classes: $(foreach period,$(CLASSES_PERIODS),$(CLASSES_OUT)/%.$(period).tsv)
	@$(PYTHON) scripts/endpoint_classes.py $^ --classes $(CLASSES_OUT)/$*.rst

classes: $(CLASSES_TABLES)
	@$(PYTHON) scripts/endpoint_classes.py $^ $(CLASSES_MARGIN_TABLES) --classes $(CLASSES_OUT)/classes.rst \
	  --margins $(CLASSES_OUT)/margins.rst

# The table maker on two garbled copies of the partition's first table, one
# with an unknown class and one with a short line, must fail on each
CLASSES_FAULT_TABLE ?= $(CLASSES_OUT)/ldc_cam.$(firstword $(CLASSES_PERIODS)).tsv
classes-fault: $(CLASSES_FAULT_TABLE)
	@rm -rf $(CLASSES_OUT)/fault && mkdir -p $(CLASSES_OUT)/fault
	@awk -F '\t' 'BEGIN { OFS = "\t" } /^[^#]/ && ++row == 2 { $$2 = "latch" } { print }' $< > $(CLASSES_OUT)/fault/class.tsv
	@awk -F '\t' 'BEGIN { OFS = "\t" } /^[^#]/ && ++row == 3 { NF = 5 } { print }' $< > $(CLASSES_OUT)/fault/short.tsv
	@status=0; \
	for fault in class short; do \
	  if $(PYTHON) scripts/endpoint_classes.py $(CLASSES_OUT)/fault/$$fault.tsv --classes $(CLASSES_OUT)/fault/$$fault.rst \
	      > $(CLASSES_OUT)/fault/$$fault.log 2>&1; then \
	    echo "FAIL  classes-fault: the table maker passed $(CLASSES_OUT)/fault/$$fault.tsv"; status=1; \
	  else \
	    echo "PASS  classes-fault $$fault: the table maker fails, $$(sed -n 's/^FAIL  classes: //p' $(CLASSES_OUT)/fault/$$fault.log)"; \
	  fi; \
	done; \
	exit $$status
