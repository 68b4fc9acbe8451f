# Synthesis of the next lane engine

# The lane with the files of rtl/next in place of their namesakes, by the script of the signed-off lane and
# its settings, in a folder of its own, with the arrival of the SRAM outputs given to ABC. They arrive 218 ps
# after the edge in the macros' Liberty, 240 ps with the derate of 1.10 that the constraints give the macros.
# The ABC script differs from the lane's in its first steps, because ABC's &fraig drops the arrival and its &get
# hands the arrival to the mapper only from a mapped network, so map and fraig take the place of &fraig.
NEXT_SYNTH_OUT := build/next/synth
NEXT_MACRO_ARRIVAL_PS ?= 240
NEXT_ABC_SCRIPT ?= flow/synth/next.abc.script
NEXT_SYNTH_SCRIPTS := flow/synth/next.tcl $(NEXT_ABC_SCRIPT) flow/make/next.mk
next_synth_rtl = $(foreach file,$(call synth_rtl,lzc_lane),$(or $(wildcard rtl/next/$(notdir $(file))),$(file)))

.PHONY: synth-next
.PRECIOUS: $(NEXT_SYNTH_OUT)/inputs.sha256 $(NEXT_SYNTH_OUT)/timing.sha256
synth-next: $(NEXT_SYNTH_OUT)/synth.v $(NEXT_SYNTH_OUT)/timing.func.txt

$(NEXT_SYNTH_OUT)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(call next_synth_rtl) designs/lzc_lane.json $(SYNTH_SCRIPTS) $(NEXT_SYNTH_SCRIPTS); \
	   echo "vt $(SYNTH_VT) flatten $(SYNTH_FLATTEN) period $(SYNTH_PERIOD_PS_lzc_lane)"; \
	   echo "macros $(SYNTH_MACROS) arrival $(NEXT_MACRO_ARRIVAL_PS) platform $(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs of the next lane changed"; fi

$(NEXT_SYNTH_OUT)/synth.v: $(NEXT_SYNTH_OUT)/inputs.sha256
	@DESIGN=lzc_lane SYNTH_OUT=$(NEXT_SYNTH_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_FLATTEN=$(SYNTH_FLATTEN) \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS_lzc_lane) SYNTH_ABC_SCRIPT=$(NEXT_ABC_SCRIPT) \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_BLACKBOXES="" SYNTH_BLOCK_LIBS="" \
	SYNTH_MACRO_ARRIVAL_PS=$(NEXT_MACRO_ARRIVAL_PS) SYNTH_RTL="$(call next_synth_rtl)" \
	$(YOSYS) -q -c flow/synth/next.tcl -l $(NEXT_SYNTH_OUT)/synth.log
	@cat $(NEXT_SYNTH_OUT)/summary.txt

# Estimate timing on the netlist, with the signed-off lane's constraints
$(NEXT_SYNTH_OUT)/timing.sha256: synth-inputs $(NEXT_SYNTH_OUT)/synth.v
	@{ sha256sum $(NEXT_SYNTH_OUT)/synth.v flow/synth/timing.tcl flow/constraints/lzc_lane.func.sdc \
	   flow/constraints/lzc_lane.shift.sdc; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NEXT_SYNTH_OUT)/timing.func.txt: $(NEXT_SYNTH_OUT)/timing.sha256
	@for mode in func shift; do \
	  DESIGN=lzc_lane SYNTH_OUT=$(NEXT_SYNTH_OUT) SYNTH_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_BLOCK_LIBS="" \
	  $(STA) -no_init -no_splash -exit flow/synth/timing.tcl > $(NEXT_SYNTH_OUT)/timing.$$mode.log 2>&1 || \
	  { tail -n 20 $(NEXT_SYNTH_OUT)/timing.$$mode.log; exit 1; }; \
	  grep "^synth lzc_lane:" $(NEXT_SYNTH_OUT)/timing.$$mode.log; \
	done
