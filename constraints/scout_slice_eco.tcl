# ECO revision of scout_slice: the same constraints
source constraints/scout_slice.tcl
