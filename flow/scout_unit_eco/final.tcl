# scout_unit of the ECO revision: the top's final layout, unchanged, on the revised slice's abstract
source flow/lib/platform.tcl
source flow/scout_unit/setup.tcl

read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
read_lef build/scout_slice_eco/views/scout_slice_eco.lef
read_def build/scout_unit/6_final.def
write_def build/scout_unit_eco/6_final.def
set path build/scout_unit_eco/6_final.odb
write_db $path.part
file rename -force $path.part $path
