# Sign-off of both levels, the lane first, and the project's own checks

SIGNOFF_JOBS ?= 8
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-lane signoff-top own-checks

# The top's check of levels reads the lane's run from its default folder
signoff-lane: build/lzc_lane/final.gds $(LANE_VIEWS)
	signoff run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: build/kinvara_lzc/final.gds signoff-lane
	signoff run signoff/kinvara_lzc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The checks that signoff does not make, on the final layouts; each runs even
# when another fails
own-checks: build/lzc_lane/final.gds build/kinvara_lzc/final.gds
	@$(MAKE) --no-print-directory -k check-layout scan fourstate fourstate-netlist bank-latency bank-latency-netlist \
	  reset-start flat-timing-final clock-figures check-ir

# The hand-off views come last, from the layouts that sign-off judged
signoff: signoff-lane signoff-top own-checks views
