# Feed points of the top's static drop run, where the chip's TopMetal2 grid lands on the block's straps

# Chip TopMetal2 grid
# Horizontal straps over the block, in um from the block's origin. An offset is the centre of the net's
# lowest strap, and VDD and VSS alternate every 90 um.
CHIP_TM2_WIDTH := 10
CHIP_TM2_PITCH := 180
CHIP_TM2_OFFSETS := VDD=45 VSS=135

FEED_POINTS := signoff/track_finder.feed_points.toml
FEED_POINTS_DEF := $(BUILD)/track_finder/final/track_finder.def
FEED_POINTS_STALE := tests/cases/feed_points/stale.feed_points.toml
FEED_POINTS_BUILD := $(BUILD)/feed_points

feed_points = python3 scripts/feed_points.py --def $(FEED_POINTS_DEF) --width $(CHIP_TM2_WIDTH) \
    --pitch $(CHIP_TM2_PITCH) $(foreach offset,$(CHIP_TM2_OFFSETS),--offset $(offset))

# Rewrites the committed list from the routed top
feed-points:
	$(feed_points) --output $(FEED_POINTS)

feed-points-check:
	$(feed_points) --check $(FEED_POINTS)

# The check on a list that lacks the east VDD strap's crossings above u_store1 and has a point where
# that strap is cut for u_store1
test-feed-points-check:
	@mkdir -p $(FEED_POINTS_BUILD)
	@if $(feed_points) --check $(FEED_POINTS_STALE) > $(FEED_POINTS_BUILD)/stale.log 2>&1; then \
	    echo "feed-points-check: passed a stale list, see $(FEED_POINTS_BUILD)/stale.log"; exit 1; fi
	@grep -q "VDD: 1 point lies on no TopMetal1 strap pin of VDD" $(FEED_POINTS_BUILD)/stale.log \
	    && grep -q "VDD: 2 crossings are missing" $(FEED_POINTS_BUILD)/stale.log \
	    || { echo "feed-points-check: failed for another reason"; cat $(FEED_POINTS_BUILD)/stale.log; exit 1; }
	@cat $(FEED_POINTS_BUILD)/stale.log
	@echo "feed-points-check: rejects the stale list as expected"

.PHONY: feed-points feed-points-check test-feed-points-check

# Release 2.0
# Its outline is its own, so the top's list comes from its own routed top. Its bad input is a copy of
# that list with one VDD crossing left out and another moved 45 um east, onto a VSS strap.
FEED_POINTS_REV2 := signoff/$(TF)_rev2.feed_points.toml
FEED_POINTS_REV2_DEF := $(BUILD)/$(TF)_rev2/final/$(TF).def
FEED_POINTS_REV2_BUILD := $(FEED_POINTS_BUILD)/rev2
FEED_POINTS_REV2_MAKE = $(MAKE) --no-print-directory FEED_POINTS=$(FEED_POINTS_REV2) FEED_POINTS_DEF=$(FEED_POINTS_REV2_DEF)

feed-points-rev2 feed-points-check-rev2:
	$(FEED_POINTS_REV2_MAKE) $(@:-rev2=)

test-feed-points-check-rev2:
	@mkdir -p $(FEED_POINTS_REV2_BUILD)
	awk '/^sources\.VDD = \[$$/ { vdd = 1; print; next } \
	    vdd && !done && gsub(/\["TopMetal1", [-0-9.]+, [-0-9.]+\]/, "&") >= 2 { \
	        sub(/\["TopMetal1", [-0-9.]+, [-0-9.]+\], /, ""); \
	        match($$0, /\["TopMetal1", [-0-9.]+,/); x = substr($$0, RSTART + 14, RLENGTH - 15); \
	        $$0 = substr($$0, 1, RSTART + 13) (x + 45) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	    /^\]$$/ { vdd = 0 } { print } END { exit !done }' $(FEED_POINTS_REV2) > $(FEED_POINTS_REV2_BUILD)/stale.feed_points.toml
	$(FEED_POINTS_REV2_MAKE) test-feed-points-check FEED_POINTS_STALE=$(FEED_POINTS_REV2_BUILD)/stale.feed_points.toml \
	    FEED_POINTS_BUILD=$(FEED_POINTS_REV2_BUILD)

.PHONY: feed-points-rev2 feed-points-check-rev2 test-feed-points-check-rev2
