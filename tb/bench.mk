# Directed bench runs in the simulator; the Makefile includes this file

BENCH_BUILD ?= $(BUILD)/bench-edges
BENCH_SEED ?= 1
BENCH_RTL := $(sort $(wildcard rtl/*.v))
BENCH_CELLS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# Frame edges: every transfer on the cycle of the cycle model (cam<c>.cycles)
.PHONY: bench-edges
bench-edges:
	@mkdir -p $(BENCH_BUILD)
	@THREADS=$(THREADS) $(SIMULATE) $(abspath $(BENCH_BUILD))/work ldc_top_tb $(BENCH_SEED) -DFUNCTIONAL \
	  $(BENCH_RTL) tb/sram_models.sv $(BENCH_CELLS) tb/ldc_top_tb.sv +test=edges +cases=tests/cases > $(BENCH_BUILD)/edges.log 2>&1; \
	status=$$?; \
	grep -E '^FAILED|\] camera [0-9]' $(BENCH_BUILD)/edges.log | head -n 12; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/edges.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo "PASS  bench-edges"; \
	else echo "FAIL  bench-edges: exit $$status, $${verdict:-no verdict}, see $(BENCH_BUILD)/edges.log"; exit 1; fi

# Configuration path: crossing stores in a reset, cut mesh rows, SIZE written
# for the next frame, mesh rows around a frame's last row
CFG_BENCH_BUILD ?= $(BUILD)/bench-cfg
CFG_BENCH_RUNS := store_cfg_reset store_core_reset cut_twice size_running row_free_edge next_row_behind

.PHONY: bench-cfg
bench-cfg:
	@mkdir -p $(CFG_BENCH_BUILD)
	@failed=""; \
	for run in $(CFG_BENCH_RUNS); do \
	  THREADS=$(THREADS) $(SIMULATE) $(abspath $(CFG_BENCH_BUILD))/work ldc_cfg_tb $(BENCH_SEED) -DFUNCTIONAL \
	    $(BENCH_RTL) tb/sram_models.sv $(BENCH_CELLS) tb/ldc_cfg_tb.sv +test=$$run > $(CFG_BENCH_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAILED' $(CFG_BENCH_BUILD)/$$run.log | head -n 4; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(CFG_BENCH_BUILD)/$$run.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	    failed="$$failed $$run (exit $$status, $${verdict:-no verdict})"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "PASS  bench-cfg"; \
	else echo "FAIL  bench-cfg:$$failed, see $(CFG_BENCH_BUILD)"; exit 1; fi
