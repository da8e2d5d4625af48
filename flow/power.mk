# power of each level and of the block by unit, from the sign-off runs of a build
POWER_OUT ?= $(BUILD)/power

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --build $(BUILD) --out $(POWER_OUT)

# leakage at the slow corner, one power run a level; the top reads the partitions' runs in $(BUILD)/signoff
POWER_SS_OUT ?= $(BUILD)/signoff
POWER_SS_JOBS ?= 4

power-ss-lane:
	signoff run signoff/power_ss/sgc_lane.toml -D build=$(BUILD) -j $(POWER_SS_JOBS) --only power --out $(POWER_SS_OUT)/sgc_lane.power_ss

power-ss-codec:
	signoff run signoff/power_ss/sgc_codec.toml -D build=$(BUILD) -j $(POWER_SS_JOBS) --only power --out $(POWER_SS_OUT)/sgc_codec.power_ss

power-ss-top:
	signoff run signoff/power_ss/sgc_top.toml -D build=$(BUILD) -j $(POWER_SS_JOBS) --only power --out $(POWER_SS_OUT)/sgc_top.power_ss

.PHONY: power-breakdown power-ss-lane power-ss-codec power-ss-top
