# Layer RC for the touch-up session of the slice's repair stage, and a placement estimate of every
# net under the extracted wires that the session reads next.
#
# Repair re-times each net that it changes. Without an estimate on record it times such a net
# without its wire: on eco-12 the sizing session read +40.02 ps after resizing 266 cells, and the
# route of its changes then read -4.49 ps. With every net estimated first and the extracted wires
# read over the estimate, the nets that repair leaves alone keep their extracted wires and the ones
# that it changes take a placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
