# Clock tree stage: the block's tree, constraints against it, then setup and hold repair
source flow/lib/open.tcl
source flow/lib/checks.tcl
if {![info exists setup_repair_options]} { set setup_repair_options {} }
source flow/lib/clock.tcl
open_stage place
estimate_parasitics -placement

source flow/$design/clock.tcl

# Port budgets now count from the registers' mean arrival on the built tree.
set ::clock_tree_built 1
read_checked_constraints
estimate_parasitics -placement
report_clock_leads $early_clock_pins $clock_leads

# Slew and load first, since the tree moves arrivals and the placement's buffering was sized for ideal clocks; the
# setup repair may take buffers out of long nets, so their slew is repaired again after it.
repair_design
repair_timing -setup -repair_tns 100 -verbose {*}$setup_repair_options
repair_design
repair_timing -hold -hold_margin 10 -verbose
if {[info commands finish_clock_tree] ne ""} {
    finish_clock_tree
    repair_timing -setup -repair_tns 100 -verbose {*}$setup_repair_options
    repair_timing -hold -hold_margin 10 -verbose
}
# The builder may put a buffer inside a macro's outline; its nearest free site can be a macro's height away.
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supplies
report_clock_leads $early_clock_pins $clock_leads
report_clock_skew
report_stage cts
save_stage cts
