# Top-level st_idle after configuration packets

TOP_IDLE_DIR ?= $(BENCH_DIR)/top_idle

.PHONY: top-idle test-top-idle-bad

top-idle:
	@VERILATOR=$(VERILATOR) BENCH_FLAGS="$(BENCH_FLAGS)" \
	  bash tests/top_idle/run.sh $(TOP_IDLE_DIR)/rtl $(BENCH_MODELS) $(BENCH_RTL)

# The run must fail on a copy of the top whose st_idle ignores the beats just sent to the lanes
test-top-idle-bad:
	@VERILATOR=$(VERILATOR) BENCH_FLAGS="$(BENCH_FLAGS)" \
	  bash tests/top_idle/bad.sh $(TOP_IDLE_DIR)/bad $(BENCH_MODELS) $(BENCH_RTL)
