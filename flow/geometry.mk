# PARTITION OUTLINES
export QUADRANT_WIDTH = 225.774
export QUADRANT_HEIGHT = 75.6
export ADDR_TAG_WIDTH = 34.884
export ADDR_TAG_HEIGHT = 290.88

# Bank k's SRAM pair starts at BANK_WEST + k * BANK_PITCH in the quadrant's frame, and its
# fill word enters below it.
export QUADRANT_BANK_WEST = 1.08
export QUADRANT_BANK_PITCH = 49.896

# Request pins of a quadrant's west face, in its own frame. The address/tag partition
# places bank b's requests at the same heights, shifted by where the top puts quadrant b >> 2.
export QUADRANT_REQUEST_SPAN = 1.5 27.0

# TOP FLOORPLAN
# Partition origins lie on a 0.576 um grid in x and a 0.192 um grid in y, so that the
# partitions' tracks from M3 to M7 continue the top's. The strip under quadrant 0 is 15 um
# tall for the fill registers and their buffers. At 7 um its horizontal tracks overflowed in
# global routing.
export TOP_WIDTH = 313.83
export TOP_HEIGHT = 345.024
export TOP_ADDR_TAG_ORIGIN = 2.304 12.48
export TOP_QUADRANT_X = 44.928
export TOP_QUADRANT_Y = 16.32 100.032 183.744 267.456
