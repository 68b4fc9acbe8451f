# Test suite of every landing

.PHONY: test early-top-synth record-hold test-record-hold-bad lane-idle test-lane-idle-bad
test:
	@bash tests/run.sh

# Constraints of the top on its synthesized netlist, which CI does not place
early-top-synth: build/kinvara_lzc/synth/synth.v
	signoff run signoff/kinvara_lzc.toml --early $< --out build/signoff/early_top_synth

# The record-hold case, read by the mix512 run from its own folder
RECORD_HOLD_CASES ?= tests/cases/recordhold
RECORD_HOLD_BAD ?= build/record_hold_bad

record-hold: $(TOP_BENCH)
	@mkdir -p $(BENCH_DIR)/logs
	@echo "record-hold: mix512 run on $(RECORD_HOLD_CASES)"
	@$(TOP_BENCH) +test=mix512 +cases=$(RECORD_HOLD_CASES) +lane_engine=$(LANE_ENGINE) $(BENCH_PLUSARGS) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/record_hold.log 2>&1; \
	  grep -h 'done in\|BENCH' $(BENCH_DIR)/logs/record_hold.log; \
	  test "$$(grep -v '^- ' $(BENCH_DIR)/logs/record_hold.log | tail -n 1)" = "BENCH PASS" && \
	  ! grep -q 'BENCH FAIL\|^%Error' $(BENCH_DIR)/logs/record_hold.log

# The case must fail on a copy of the RTL whose lane_hash takes a record while its table entry is still named
test-record-hold-bad:
	@rm -rf $(RECORD_HOLD_BAD)/rtl
	@mkdir -p $(RECORD_HOLD_BAD)/rtl
	@cp $(BENCH_RTL) $(RECORD_HOLD_BAD)/rtl/
	@sed -i 's/assign rec_ready   = !record_active && !record_next_held;/assign rec_ready   = !record_active;/' \
	  $(RECORD_HOLD_BAD)/rtl/lane_hash.sv
	@if cmp -s rtl/lane_hash.sv $(RECORD_HOLD_BAD)/rtl/lane_hash.sv; then \
	  echo "record-hold-bad: FAIL, the hold rule was not found in lane_hash"; exit 1; fi
	@$(MAKE) --no-print-directory $(RECORD_HOLD_BAD)/bench/top/kinvara_lzc_tb BENCH_DIR=$(RECORD_HOLD_BAD)/bench \
	  BENCH_RTL="$(addprefix $(RECORD_HOLD_BAD)/rtl/,$(notdir $(BENCH_RTL)))"
	@mkdir -p $(RECORD_HOLD_BAD)/logs
	@$(RECORD_HOLD_BAD)/bench/top/kinvara_lzc_tb +test=mix512 +cases=$(RECORD_HOLD_CASES) \
	  +lane_engine=$(LANE_ENGINE) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(RECORD_HOLD_BAD)/logs/record_hold.log 2>&1; \
	  grep -h -m 2 'BENCH\|%Error' $(RECORD_HOLD_BAD)/logs/record_hold.log; \
	  if grep -q 'was replaced while the entry waited\|was replaced while the position was in flight\|differs from the model' \
	    $(RECORD_HOLD_BAD)/logs/record_hold.log; then \
	    echo "record-hold-bad: the case failed without the hold rule as it must"; \
	  else \
	    echo "record-hold-bad: FAIL, the case passed without the hold rule"; exit 1; \
	  fi

# st_idle of a lane on its own, around records with and without gaps between beats
LANE_IDLE_DIR ?= build/lane_idle

lane-idle:
	@bash tests/lane_idle/run.sh $(LANE_IDLE_DIR)/rtl rtl

# The gap and single-beat cases must fail on a copy of the lane whose idle_next leaves out record_start, and every
# case must fail on a planted st_idle or when no frame can leave
test-lane-idle-bad:
	@bash tests/lane_idle/bad.sh $(LANE_IDLE_DIR)/bad $(LANE_IDLE_DIR)/rtl
