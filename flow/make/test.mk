# Test suite of every landing

.PHONY: test early-top-synth
test:
	@bash tests/run.sh

# Constraints of the top on its synthesized netlist, which CI does not place
early-top-synth: build/kinvara_lzc/synth/synth.v
	signoff run signoff/kinvara_lzc.toml --early $< --out build/signoff/early_top_synth
