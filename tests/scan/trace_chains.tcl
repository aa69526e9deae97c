# Scan chain tracer for scripts/scan_shift.sh

set level $::env(SCAN_LEVEL)
set out_dir $::env(SCAN_BUILD)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Kit views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $lef_dir/fakeram7_2048x39.lef

# Netlists, flattened into one block
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

proc fail {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF} [$master getName]]
}

# Buffers and inverters that a flow may put on a chain (hold fixing, repair)
proc pass_cell {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(INV|CKINVDC)} $name]} {
    return 1
  }
  return -1
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chain successors of a net: scan inputs and scan_out ports reached through
# buffers and inverters, each with the inversion collected on the way.
proc successors {net parity visited_name} {
  upvar $visited_name visited
  set found {}
  if {[info exists visited([$net getName])]} {
    return $found
  }
  set visited([$net getName]) 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend found [list port $bit $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst $parity]
      continue
    }
    set invert [pass_cell $master]
    if {$invert < 0} {
      continue
    }
    set next [output_iterm $inst]
    if {$next eq "" || [$next getNet] eq "NULL"} {
      continue
    }
    set found [concat $found [successors [$next getNet] [expr {$parity ^ $invert}] visited]]
  }
  return $found
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan enable of a flop must come from scan_en through buffers alone.
proc enable_from_port {net} {
  global enable_ok
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {[info exists enable_ok($name)]} {
    return $enable_ok($name)
  }
  set enable_ok($name) 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set enable_ok($name) 1
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [input_iterm $inst]
      if {[pass_cell [$inst getMaster]] == 0 && $input ne ""} {
        set enable_ok($name) [enable_from_port [$input getNet]]
      }
    }
  }
  return $enable_ok($name)
}

# Chain count from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "$level has no scan_in port"
}
for {set i 0} {$i < $chains} {incr i} {
  if {[$block findBTerm "scan_out\[$i\]"] eq "NULL"} {
    fail "$level has scan_in\[$i\] but no scan_out\[$i\]"
  }
}
if {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  fail "$level has more scan_out than scan_in bits"
}
if {[$block findBTerm scan_en] eq "NULL"} {
  fail "$level has no scan_en port"
}

# Walk every chain
set report [open $out_dir/chains.txt w]
set chained 0
for {set i 0} {$i < $chains} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$net eq "NULL"} {
    fail "chain $i: scan_in\[$i\] is not connected"
  }
  set parity 0
  set length 0
  set where "scan_in\[$i\]"
  while {1} {
    array unset visited
    set next [successors $net $parity visited]
    if {[llength $next] == 0} {
      fail "chain $i is broken after $length flops: nothing beyond $where reaches a scan input or scan_out"
    }
    if {[llength $next] > 1} {
      set names [lmap hop $next {expr {[lindex $hop 0] eq "port" ? "scan_out\[[lindex $hop 1]\]" : [[lindex $hop 1] getName]}}]
      fail "chain $i forks after $where into [join $names {, }]"
    }
    lassign [lindex $next 0] kind target parity
    if {$kind eq "port"} {
      if {$target != $i} {
        fail "chain $i ends at scan_out\[$target\]"
      }
      break
    }
    set name [$target getName]
    if {[info exists chain_of($name)]} {
      fail "chain $i reaches $name a second time (first in chain $chain_of($name))"
    }
    set chain_of($name) $i
    if {![enable_from_port [[$target findITerm SE] getNet]]} {
      fail "chain $i: SE of $name does not come from scan_en"
    }
    incr length
    set output [$target findITerm QN]
    if {$output ne "NULL"} {
      set parity [expr {$parity ^ 1}]
    } else {
      set output [$target findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $i ends at $name, whose output is not connected"
    }
    set net [$output getNet]
    set where $name
  }
  if {$length == 0} {
    fail "chain $i has no flop"
  }
  puts [format "chain %2d: %6d flops, %s" $i $length [expr {$parity ? "inverting" : "not inverting"}]]
  puts $report "$i $length $parity"
  incr chained $length
}
close $report

# Every flop in some chain
set flops 0
set orphans {}
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  incr flops
  if {![info exists chain_of([$inst getName])]} {
    lappend orphans "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "flops in chains: $chained of $flops in the netlist"
if {[llength $orphans] > 0} {
  fail "[llength $orphans] flops are in no chain, first [join [lrange $orphans 0 9] {, }]"
}

# Models that the simulation needs besides the cells
set stubs [open $out_dir/physical_cells.v w]
set macros [open $out_dir/macros.txt w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $seen $name] >= 0} {
    continue
  }
  lappend seen $name
  if {[$master getType] eq "BLOCK"} {
    puts $macros $name
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $stubs "module $name;\nendmodule"
  }
}
close $stubs
close $macros
puts "SCAN TRACE PASS: $chains chains"
