# Routing settings shared by both levels

# Global route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells beside routed wires break the kit's Metal1 spacing, so the
# rows are filled with plain filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
