# Clock wire estimate

# Estimate clock nets on M5, where the tree is routed, not on the platform's average layer
set_wire_rc -clock -layer M5
