# compact derivative bpu_compact: the low-power revision's patched RTL (make lp_src), laid out fresh from synthesis
# with GRADE=compact in build/flow_compact, on the outline of the specification's section Compact outline
COMPACT_FLOW := build/flow_compact
# the starting utilization that the compact die gives, and the placed utilization that its floorplan check allows
COMPACT_UTILIZATION := 0.637
COMPACT_PLACED_LIMIT := 0.78

.PHONY: compact compact_pictures

compact:
	@$(MAKE) --no-print-directory final GRADE=compact

# the routed layouts of the low-power revision and of its compact derivative drawn at one scale, 6 pixels a um,
# for the area record; doc/images holds copies
PICTURE_SCALE := 6
compact_pictures:
	@mkdir -p build/pictures
	@for name in lp compact; do \
	  def=build/flow_$$name/6_final.def; \
	  width=$$(awk '/^DIEAREA/ { printf "%d", ($$7 - $$3) / 1000 * $(PICTURE_SCALE) + 0.5 }' $$def); \
	  [ -n "$$width" ] || { echo "compact_pictures: no die area in $$def"; exit 1; }; \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def IMAGE_NAME=build/pictures/bpu_$${name}_routed IMAGE_WIDTH=$$width \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl > build/pictures/$$name.log 2>&1 || \
	    { tail -5 build/pictures/$$name.log; exit 1; }; \
	  echo "compact_pictures: build/pictures/bpu_$${name}_routed.png, $$width pixels wide"; \
	done
