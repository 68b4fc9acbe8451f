# Cells per unit of the top

# Synthesize the top with its hierarchy kept, by the script and settings of make synth-top
.PHONY: top-units test-top-units-bad
top-units: build/top_units/synth.v
	@tclsh flow/units/top_units.tcl build/top_units/stat.txt

build/top_units/synth.v: build/kinvara_lzc/synth/inputs.sha256
	@mkdir -p $(@D)
	@echo "synthesizing kinvara_lzc with its hierarchy kept"
	@DESIGN=kinvara_lzc SYNTH_OUT=build/top_units PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_FLATTEN=0 \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS_kinvara_lzc) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_kinvara_lzc)" \
	SYNTH_BLOCK_LIBS="$(SYNTH_BLOCK_LIBS_kinvara_lzc)" SYNTH_RTL="$(call synth_rtl,kinvara_lzc)" \
	$(YOSYS) -q -c flow/synth/synth.tcl -l build/top_units/synth.log

# The table must fail on a missing, unparsable, truncated or altered statistics file
TOP_UNITS_BAD := build/top_units/bad
test-top-units-bad: build/top_units/synth.v
	@mkdir -p $(TOP_UNITS_BAD)
	@rm -f $(TOP_UNITS_BAD)/missing.txt
	@printf 'no statistics here\n' > $(TOP_UNITS_BAD)/garbage.txt
	@printf '=== design hierarchy ===\n' > $(TOP_UNITS_BAD)/empty.txt
	@sed '/=== design hierarchy ===/,$$d' build/top_units/stat.txt > $(TOP_UNITS_BAD)/truncated.txt
	@sed '0,/ICGx1_ASAP7_75t_L$$/{/ICGx1_ASAP7_75t_L$$/d}' build/top_units/stat.txt > $(TOP_UNITS_BAD)/altered.txt
	@for stat in missing garbage empty truncated altered; do \
	  if tclsh flow/units/top_units.tcl $(TOP_UNITS_BAD)/$$stat.txt > $(TOP_UNITS_BAD)/$$stat.log 2>&1; then \
	    echo "FAIL top units accepted $$stat.txt"; exit 1; \
	  fi; \
	  echo "top units rejects $$stat.txt: $$(tail -n 1 $(TOP_UNITS_BAD)/$$stat.log)"; \
	done
	@echo "PASS top units rejects every bad statistics file"
