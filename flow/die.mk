# Die plan shared by the slice and the top

# Six slices in a row between the sample stage margins, over the south strip, about 2:1
export TOP_MARGIN = 12.096
export TOP_CHANNEL = 8.208
export TOP_SOUTH = 30.24
export TOP_NORTH = 4.32

# Slice outline, fixed at RTL freeze: 53% of the core holds cells, taps and SRAMs
export SLICE_WIDTH = 109.296
export SLICE_HEIGHT = 330.480
