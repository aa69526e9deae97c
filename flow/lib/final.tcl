# Final stage: extracted parasitics, timing at both corners, and the hand-off files
source flow/lib/open.tcl
source flow/lib/checks.tcl
open_stage route

# The hand-off files first, since extraction drops the router's patches from the database.
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
check_constraints
report_stage final
report_clock_skew
