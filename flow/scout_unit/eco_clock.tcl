# Port leaves of the routed tree, as in the slice
source flow/lib/eco_leaves.tcl
