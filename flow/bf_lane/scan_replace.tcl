# SCAN FLOPS
# Flops are swapped for their scan twins here, because scan_replace fails
# once the power grid has been built. The chain is stitched after the first
# placement.
scan_replace
