# Die plan shared by the slice and the top

# Six slices in a row between the sample stage margins, over the south strip, about 2:1
export DIE_ASPECT = 2.0
export TOP_MARGIN = 12.096
export TOP_CHANNEL = 8.208
export TOP_SOUTH = 25.92
export TOP_NORTH = 4.32
