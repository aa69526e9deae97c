# ECO revision of scout_unit: the unit's settings on the revised slice, with its own build folder and constraints
source flow/scout_unit/setup.tcl
set design scout_unit_eco
# Black boxes name the folders of their views here; the slice's cell is still scout_slice.
set black_boxes {scout_slice_eco}
