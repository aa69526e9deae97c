# ECO revision of scout_slice: the slice's settings, with its own build folder and constraints
source flow/scout_slice/setup.tcl
set design scout_slice_eco
set top_module scout_slice
