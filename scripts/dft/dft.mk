# Scan shift simulation and the four-state reset check; the Makefile includes this file

DFT_BUILD ?= $(BUILD)/dft
DFT_SEED ?= 1
DFT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DFT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DFT_SRAM_CORE := $(DFT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DFT_RESET_STAGES := reset_stage|u_rst_sync[.](cam_stage|top_stage|top_inner)
DFT_SCAN_FILES := scripts/dft/scan_sim.sh scripts/dft/scan_chains.py scripts/dft/netlist.py \
  scripts/dft/scan_tb.sv scripts/dft/clock_gate_cell.v $(SIMULATE_TOOL_FILES)

# Netlists to simulate; another file can be named to try the check on it
ldc_cam_SCAN_NETLIST ?= $(BUILD)/ldc_cam/final/ldc_cam.v
ldc_top_SCAN_NETLIST ?= $(TOP_LAYOUT)/final/ldc_top.v
ldc_top_SCAN_BLOCK ?= $(BUILD)/ldc_cam/final/ldc_cam.v

.PHONY: ldc_cam-scan-sim ldc_top-scan-sim xcheck

ldc_cam-scan-sim: $(BUILD)/ldc_cam/stamps/fill $(DFT_SCAN_FILES)
	@env SCAN_TOP=ldc_cam SCAN_NETLIST=$(ldc_cam_SCAN_NETLIST) SCAN_OUT=$(DFT_BUILD)/ldc_cam \
	  SCAN_LIBERTY=$(DFT_LIBERTY) SCAN_CLOCKS=core_clk SCAN_RESETS=core_rst_n \
	  SCAN_MODELS="$(DFT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(DFT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(DFT_SRAM_CORE)" \
	  SCAN_MARK='$(DFT_RESET_STAGES)' SCAN_THREADS=$(THREADS) SCAN_SEED=$(DFT_SEED) PYTHON=$(PYTHON) \
	  SCAN_SIMULATE="$(SIMULATE)" \
	  bash scripts/dft/scan_sim.sh

# The camera chains run through the partition's own netlist
ldc_top-scan-sim: $(TOP_LAYOUT)/stamps/fill $(BUILD)/ldc_cam/stamps/fill $(DFT_SCAN_FILES)
	@env SCAN_TOP=ldc_top SCAN_NETLIST=$(ldc_top_SCAN_NETLIST) SCAN_OUT=$(DFT_BUILD)/ldc_top \
	  SCAN_BLOCKS=ldc_cam=$(ldc_top_SCAN_BLOCK) \
	  SCAN_LIBERTY=$(DFT_LIBERTY) SCAN_CLOCKS="core_clk cfg_clk" SCAN_RESETS="core_rst_n cfg_rst_n" \
	  SCAN_MODELS="$(addprefix $(DFT_SRAM)/RM_IHPSG13_1P_,256x64_c2_bm_bist.v 256x48_c2_bm_bist.v 256x32_c2_bm_bist.v) $(DFT_SRAM_CORE)" \
	  SCAN_MARK='$(DFT_RESET_STAGES)' SCAN_THREADS=$(THREADS) SCAN_SEED=$(DFT_SEED) PYTHON=$(PYTHON) \
	  SCAN_SIMULATE="$(SIMULATE)" \
	  bash scripts/dft/scan_sim.sh

# Four-state reset check of the whole RTL, with the kit's SRAM and cell models
TOP_RTL ?= $(ldc_top_RTL)
# Files that both levels read (the clock gate) are taken from TOP_RTL alone.
XCHECK_RTL ?= $(sort $(TOP_RTL) $(filter-out $(addprefix %/,$(notdir $(TOP_RTL))),$(ldc_cam_RTL)))
XCHECK_MODELS := $(addprefix $(DFT_SRAM)/RM_IHPSG13_1P_,256x64_c2_bm_bist.v 256x48_c2_bm_bist.v 256x32_c2_bm_bist.v) \
  $(DFT_SRAM_CORE) $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

xcheck: $(XCHECK_RTL) scripts/dft/xcheck_tb.sv $(SIMULATE_TOOL_FILES)
	@mkdir -p $(DFT_BUILD)/xcheck
	@THREADS=$(THREADS) $(SIMULATE) $(DFT_BUILD)/xcheck xcheck_tb $(DFT_SEED) -DFUNCTIONAL $(XCHECK_RTL) $(XCHECK_MODELS) \
	  scripts/dft/xcheck_tb.sv > $(DFT_BUILD)/xcheck/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^unknown ' $(DFT_BUILD)/xcheck/xcheck.log | head -n 10; \
	result=$$(grep -E '^(PASS|FAIL) ' $(DFT_BUILD)/xcheck/xcheck.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${result%% *}" = PASS ]; then echo "$$result"; \
	else echo "FAIL  xcheck: exit $$status, $${result:-no result}, see $(DFT_BUILD)/xcheck/xcheck.log"; exit 1; fi
