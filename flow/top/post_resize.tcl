# Setup repair once the placement's wires are known, ahead of the detailed
# placement. Hold waits for the clock tree.

repair_timing -setup -skip_last_gasp
