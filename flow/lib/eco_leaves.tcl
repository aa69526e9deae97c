# Delay cells on the clock pins of a routed clock tree, for the timing ECO's clock steps

# A delay cell in front of a clock pin, halfway along the pin's net from its driver and at least 4 um from the pin's
# cell: a delay cell that the legaliser put beside it was joined by the router's patch alone, which extraction does
# not see.
proc insert_clock_delay {iterm name master} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [inst_centre $inst] x y
    lassign [inst_centre [[$iterm getNet] getFirstDriverInst]] feed_x feed_y
    set step_x [expr {($feed_x - $x) / 2}]
    set step_y [expr {($feed_y - $y) / 2}]
    if {abs($step_x) + abs($step_y) < [dbu 4.0]} { set step_x [expr {$step_x < 0 ? -[dbu 4.0] : [dbu 4.0]}] }
    $delay setLocation [expr {round($x + $step_x)}] [expr {round($y + $step_y)}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    [$delay findITerm Y] connect $delayed
    $iterm connect $delayed
    return $delay
}

# Takes out the last delay cell that insert_clock_delay put in front of a clock pin.
proc remove_clock_delay {iterm delay} {
    set delayed [$iterm getNet]
    set feed [[$delay findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    $iterm connect $feed
}

# The same in front of a leaf buffer
proc insert_leaf_delay {driver index master} {
    return [insert_clock_delay [$driver findITerm A] [$driver getName]_eco_delay_$index $master]
}
proc remove_leaf_delay {driver delay} { remove_clock_delay [$driver findITerm A] $delay }
