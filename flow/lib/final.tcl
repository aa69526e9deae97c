# Final stage: extracted parasitics, timing at both corners, and the hand-off files
source flow/lib/open.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
# The routed database after its timing ECO, or the stage named in STEP
set stage_files [dict replace $stage_files route [expr {$::env(STEP) eq "" ? "5_2_eco.odb" : $::env(STEP)}]]
# The final report times the database as the sign-off does, without the flow's margins.
set flow_margins 0
open_stage route

# The hand-off files first, since extraction drops the router's patches from the database.
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage final

extract_corners $build/6_final.spef
check_constraints
report_stage final
report_clock_skew
write_sdc -no_timestamp $build/6_final.sdc
