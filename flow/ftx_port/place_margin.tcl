# Slew margin of the placement's repair
# The signed partition's placement (port-route-3) was repaired at 20%; the margin rose to
# 30% from the tree on (port-route-4), which kept that placement.
set ::env(SLEW_MARGIN) 20
