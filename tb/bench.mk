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
