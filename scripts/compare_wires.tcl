# Signal nets whose wires differ between two databases of one block
# WIRES_BEFORE=A.odb WIRES_AFTER=B.odb [WIRES_EXCEPT=nets.txt] openroad -no_init -exit scripts/compare_wires.tcl
# A net named first on a line of WIRES_EXCEPT may differ. The exit status is 1 when any other net differs, and
# WIRES_LIST, if set, names a file for those nets.

proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { error "wires: $name names no file" }
    return $::env($name)
}

proc read_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} { error "wires: $path holds no block" }
    return $block
}

# A wire as the sorted list of its shapes, and its length between points. Segments and vias come from the path
# iterator, with their widths and extensions applied. It skips the router's patches, which are read from the
# encoding as rectangles about the point before them, on the layer of their path.
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                lappend shapes [list via [[$shape getTechVia] getName] {*}$box]
            } else {
                lappend shapes [list segment [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }

    # Opcodes of the encoding: 0 a path on the layer given, 1, 2 and 13 other path starts, 4 and 5 a point's x
    # and y, and 14 a patch, as four offsets from the point before it, the last three in the operands that follow.
    set tech [[$wire getBlock] getTech]
    set length 0
    set point 0
    set i 0
    while {$i < [$wire length]} {
        set data [$wire getData $i]
        switch [expr {[$wire getOpcode $i] & 0x1f}] {
            0 {
                set layer [[odb::dbTechLayer_getTechLayer $tech $data] getName]
                set point 0
            }
            1 - 2 - 13 { set point 0 }
            4 {
                if {$point} { incr length [expr {abs($data - $x)}] }
                set x $data
            }
            5 {
                if {$point} { incr length [expr {abs($data - $y)}] }
                set y $data
                set point 1
            }
            14 {
                set corners [list $data [$wire getData [incr i]] [$wire getData [incr i]] [$wire getData [incr i]]]
                lassign $corners x1 y1 x2 y2
                lappend shapes [list patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}]]
            }
        }
        incr i
    }
    return [list [lsort $shapes] $length]
}

proc signal_wires {block} {
    set wires {}
    set length 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
        } else {
            lassign [wire_shapes $wire] shapes net_length
            dict set wires [$net getName] $shapes
            incr length $net_length
        }
    }
    return [list $wires [expr {double($length) / [[$block getTech] getDbUnitsPerMicron]}]]
}

lassign [signal_wires [read_block [input_file WIRES_BEFORE]]] before length_before
lassign [signal_wires [read_block [input_file WIRES_AFTER]]] after length_after

set excepted {}
if {[info exists env(WIRES_EXCEPT)]} {
    set file [open [input_file WIRES_EXCEPT]]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { dict set excepted [lindex [split [string trim $line] " "] 0] 1 }
    }
    close $file
}

# Comparison
set same 0
set changed 0
set changed_excepted 0
set differ {}
set added {}
dict for {name shapes} $after {
    if {![dict exists $before $name]} {
        lappend added $name
        continue
    }
    if {[dict get $before $name] eq $shapes} {
        incr same
        continue
    }
    incr changed
    if {[dict exists $excepted $name]} {
        incr changed_excepted
    } else {
        lappend differ $name
    }
}
set removed {}
dict for {name shapes} $before {
    if {[dict exists $after $name]} continue
    lappend removed $name
    if {![dict exists $excepted $name]} { lappend differ $name }
}

puts "wires: [dict size $before] signal nets before, [dict size $after] after"
puts "wires: $same nets the same, $changed differ, $changed_excepted of them excepted"
puts "wires: [llength $added] nets only after, [llength $removed] only before"
puts [format "wires: length %.1f um before, %.1f um after" $length_before $length_after]
foreach name [lrange $differ 0 49] {
    set shapes_before [dict get $before $name]
    set shapes_after [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    set lost 0
    foreach shape $shapes_before { if {$shape ni $shapes_after} { incr lost } }
    set gained 0
    foreach shape $shapes_after { if {$shape ni $shapes_before} { incr gained } }
    puts "wires: $name differs, [llength $shapes_before] shapes before, [llength $shapes_after] after,\
        $lost lost, $gained gained"
}
if {[llength $differ] > 50} { puts "wires: and [expr {[llength $differ] - 50}] nets more" }
if {[info exists env(WIRES_LIST)]} {
    set file [open $env(WIRES_LIST) w]
    foreach name $differ { puts $file $name }
    close $file
}

if {[llength $differ]} {
    puts "WIRES DIFFER: [llength $differ] nets outside the exceptions"
    exit 1
}
puts "WIRES SAME outside the exceptions"
exit 0
