# pT-zero rule, mapped by hand onto the slice: the edits that the routed database and the synthesised netlist share.
# The caller sets block, enable_master and scan_stitched.

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

# The net that a port drives inside the slice: behind its input buffer in a placed database, the port's own net in
# the synthesised netlist
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {!$::scan_stitched} { return $net }
    if {[llength $loads] != 1} { error "eco: $port has [llength $loads] loads, not one input buffer" }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# A new cell beside an existing one, with its inputs on the given nets and its output on a new net
set added {}
proc add_cell {master name near inputs} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_$name]
    if {$inst eq "NULL"} { error "eco: could not create eco_$name" }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
    set output [odb::dbNet_create $::block eco_${name}_out]
    [$inst findITerm Y] connect $output
    lappend ::added $inst
    return $output
}

# A register's D pin leaves its net, which is returned
proc release_d {inst} {
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    $iterm disconnect
    return $net
}

# Frame decode
# valid, not done, node 1 and register 0x08, from the ring inputs behind their buffers
set node_reg [register credit_load_reg]
set ring {}
foreach port {ring_in_valid ring_in_done ring_in_write} { dict set ring $port [port_net $port] }
foreach bit {0 1 2} { dict set ring node$bit [port_net "ring_in_node\[$bit\]"] }
foreach bit {0 1 2 3 4} { dict set ring reg$bit [port_net "ring_in_reg\[$bit\]"] }
dict set ring data0 [port_net "ring_in_data\[0\]"]
set not_done_node [add_cell NOR3x1_ASAP7_75t_SL not_done_node $node_reg [list A [dict get $ring ring_in_done] \
    B [dict get $ring node2] C [dict get $ring node1]]]
set reg_high [add_cell NOR2x1_ASAP7_75t_SL reg_high $node_reg [list A [dict get $ring reg4] B [dict get $ring reg2]]]
set reg_low [add_cell NOR2x1_ASAP7_75t_SL reg_low $node_reg [list A [dict get $ring reg1] B [dict get $ring reg0]]]
set frame_hit [add_cell AND4x1_ASAP7_75t_SL frame_hit $node_reg [list A [dict get $ring ring_in_valid] \
    B [dict get $ring node0] C [dict get $ring reg3] D $not_done_node]]
set reg_match [add_cell AND2x2_ASAP7_75t_SL reg_match $node_reg [list A $reg_high B $reg_low]]
set rule_hit [add_cell AND2x2_ASAP7_75t_SL rule_hit $node_reg [list A $frame_hit B $reg_match]]
set write_rule [add_cell AND2x2_ASAP7_75t_SL write_rule $node_reg [list A $rule_hit B [dict get $ring ring_in_write]]]
set read_n [add_cell INVx1_ASAP7_75t_SL read_n $node_reg [list A [dict get $ring ring_in_write]]]
set keep_rule [add_cell INVx1_ASAP7_75t_SL keep_rule $node_reg [list A $write_rule]]

# Enable register
# The one new flop: the core reset clears it, and a write to 0x08 loads ring_in_data[0]. It hangs on the leaf and
# follows in the scan chain of the node's credit_load register.
set reset_n [add_cell INVx1_ASAP7_75t_L reset_n $node_reg [list A [pin_net [register rst_n_reg] QN]]]
set enable [odb::dbInst_create $block [[ord::get_db] findMaster $enable_master] pt_zero_rule_reg]
$enable setLocation {*}[$node_reg getLocation]
$enable setPlacementStatus PLACED
lappend added $enable
[$enable findITerm CLK] connect [pin_net $node_reg CLK]
set enable_n [odb::dbNet_create $block eco_enable_n]
[$enable findITerm QN] connect $enable_n
if {$scan_stitched} {
    [$enable findITerm SE] connect [pin_net $node_reg SE]
    set chain_next [pin_net $node_reg QN]
    foreach iterm [$chain_next getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        $iterm disconnect
        $iterm connect $enable_n
        [$enable findITerm SI] connect $chain_next
    }
    if {[[$enable findITerm SI] getNet] eq "NULL"} { error "eco: the scan chain does not continue after credit_load_reg" }
}
set rule [add_cell INVx1_ASAP7_75t_L rule $node_reg [list A $enable_n]]
# ring_in_data[0] reaches the enable through one gate less than the decode, 4.5 ps short of hold at FF, so it
# passes a buffer first.
set data0_late [add_cell BUFx2_ASAP7_75t_L data0_late $node_reg [list A [dict get $ring data0]]]
set next_rule [add_cell AO22x1_ASAP7_75t_SL next_rule $node_reg [list A1 $write_rule A2 $data0_late \
    B1 $keep_rule B2 $rule]]
set enable_d [add_cell AND2x2_ASAP7_75t_SL enable_d $node_reg [list A $next_rule B $reset_n]]
[$enable findITerm D] connect $enable_d

# Read-back
# A read of 0x08 ORs the enable into bit 0 of the frame data, whose register is named credit_value[0]
set frame_bit [register {credit_value\[0\]_reg}]
set read_rule [add_cell AND3x1_ASAP7_75t_SL read_rule $frame_bit [list A $rule_hit B $read_n C $rule]]
set frame_old [release_d $frame_bit]
set frame_d [add_cell OR2x2_ASAP7_75t_SL frame_bit_d $frame_bit [list A $frame_old B $read_rule]]
[$frame_bit findITerm D] connect $frame_d

# Slot marks
# A slot whose 16 pT bits are all zero is left out while the rule is on. The stage-0 data registers give the
# inverted bits on QN, so the zero test is an AND of QN.
for {set slot 0} {$slot < 4} {incr slot} {
    set mark [register "u_front.slot_occupied\\\[$slot\\\]_reg"]
    set quarters {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set inputs {}
        foreach pin {A B C D} offset {0 1 2 3} {
            set bit [expr {64 * $slot + 4 * $quarter + $offset}]
            lappend inputs $pin [pin_net [register "u_front.s0_data\\\[$bit\\\]_reg"] QN]
        }
        lappend quarters [add_cell AND4x1_ASAP7_75t_L zero_${slot}_$quarter $mark $inputs]
    }
    set zero [add_cell AND4x1_ASAP7_75t_L zero_$slot $mark [list A [lindex $quarters 0] B [lindex $quarters 1] \
        C [lindex $quarters 2] D [lindex $quarters 3]]]
    set kept [add_cell NAND2x1_ASAP7_75t_L kept_$slot $mark [list A $zero B $rule]]
    set mark_old [release_d $mark]
    set mark_d [add_cell AND2x2_ASAP7_75t_L slot_${slot}_d $mark [list A $mark_old B $kept]]
    [$mark findITerm D] connect $mark_d
}
puts "eco: [llength $added] cells added"
