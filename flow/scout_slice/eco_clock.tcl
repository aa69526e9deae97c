# Port leaves of the routed tree, as in the top
source flow/lib/eco_leaves.tcl
