.PHONY: ir-maps

# IR MAPS
# The static drop on each rail in the power-virus run at SS, drawn from the sign-off maps of both levels, for all
# cells and for the clock-tree cells alone. Each legend names the worst terminal and its share of the level's
# limit. The summary holds the flat sums and the figures at 1.25 times the virus power.
IR_MAPS := $(BUILD)/ir
IR_TILE_SIGNOFF ?= $(BUILD)/signoff/fsched_tile
IR_TOP_SIGNOFF ?= $(BUILD)/signoff/fsched
IR_SUPPLY := 0.63
IR_TILE_CLOCK_SHARE := 0.4
IR_LEVEL_SHARE := 1.2
IR_TOP_CLOCK_SHARE := 1.2

ir_map = python3 flow/common/ir_map.py $(1)/ir/$(2).voltage.csv --rail $(2) --supply $(IR_SUPPLY) --grid $(3) \
    --limit $(4) --png $(5).png --legend $(5).txt $(6)

ir-maps:
	mkdir -p $(IR_MAPS)
	python3 checks/ir_clock.py --tile-signoff $(IR_TILE_SIGNOFF) --top-signoff $(IR_TOP_SIGNOFF) --cells-out $(IR_MAPS) \
	    > $(IR_MAPS)/summary.txt || { cat $(IR_MAPS)/summary.txt; exit 1; }
	for rail in VDD VSS; do \
	  $(call ir_map,$(IR_TILE_SIGNOFF),$$rail,1,$(IR_LEVEL_SHARE),$(IR_MAPS)/fsched_tile_$$rail) && \
	  $(call ir_map,$(IR_TILE_SIGNOFF),$$rail,2,$(IR_TILE_CLOCK_SHARE),$(IR_MAPS)/fsched_tile_$${rail}_clock,--instances $(IR_MAPS)/fsched_tile_clock.txt) && \
	  $(call ir_map,$(IR_TOP_SIGNOFF),$$rail,2,$(IR_LEVEL_SHARE),$(IR_MAPS)/fsched_$$rail) && \
	  $(call ir_map,$(IR_TOP_SIGNOFF),$$rail,4,$(IR_TOP_CLOCK_SHARE),$(IR_MAPS)/fsched_$${rail}_clock,--instances $(IR_MAPS)/fsched_clock.txt) \
	  || exit 1; \
	done
	cat $(IR_MAPS)/*.txt | grep -h "^worst"
