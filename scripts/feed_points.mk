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
