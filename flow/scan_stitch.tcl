# Scan chain stitching
# The tree stage sources this script again with scan_by_leaf set, on its
# loaded database, to order the chains once more by clock leaf.
set scan_by_leaf [expr {[info exists scan_by_leaf] && $scan_by_leaf}]
if {!$scan_by_leaf} {
  source flow/load.tcl
  read_db $build_dir/4_place.odb
  read_timing
  set_parasitics
  read_constraints
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the input port behind a pin
# The trace passes buffers, inverters and clock gates on their clock input.
proc source_port {iterm} {
  set visited {}
  set port ""
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::port_of_net [$net getId]]} {
      set port [dict get $::port_of_net [$net getId]]
      break
    }
    lappend visited [$net getId]
    set input [lsearch -inline -exact -not [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""}}] ""]
    if {$input ne ""} {
      set port $input
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [llength $visited] > 1000} {
      break
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  foreach id $visited {
    dict set ::port_of_net $id $port
  }
  return $port
}
set port_of_net [dict create]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find the flop that a synchronizer's first stage feeds
# Its QN reaches the second stage's D through an inverter or buffer at most.
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] getName] in $::scan_masters && $pin eq "D"} {
          return $load
        }
        if {$pin eq "A" && [llength [$load getITerms]] <= 4} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "no second stage found behind the synchronizer flop [$inst getName]"
}

# Collect the scan flops by clock
set scan_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match SDFH* [$master getName]]} {
      lappend scan_masters [$master getName]
    }
  }
}
set flops_by_clock [dict create clk {} pclk {}]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $scan_masters} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
      lappend others "[$inst getName] [$master getName]"
    }
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  dict lappend flops_by_clock $clock $inst
}
puts "scan: [llength [dict get $flops_by_clock clk]] scan flops on clk, [llength [dict get $flops_by_clock pclk]] on pclk"
puts "scan: [llength $others] flops stay out of the chains"
foreach line $others {
  puts "  $line"
}

# Pair each synchronizer's first stage with its second
set follower [dict create]
set paired [dict create]
dict for {clock insts} $flops_by_clock {
  foreach inst $insts {
    if {[regexp {\.meta(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
      set second [second_stage $inst]
      dict set follower [$inst getName] $second
      dict set paired [$second getName] 1
    }
  }
}
puts "scan: [dict size $follower] synchronizer pairs kept together"

# Make placement units
# A synchronizer pair is one unit, so that its first stage is never the end of a chain.
proc units_of {insts} {
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $::paired $name]} {
      continue
    }
    lassign [center $inst] x y
    set members [list $inst]
    if {[dict exists $::follower $name]} {
      lappend members [dict get $::follower $name]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

# Order units along a serpentine of horizontal bands
set band_um 3.24
proc serpentine {units upward} {
  if {![llength $units]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}[lmap unit $units {lindex $unit 1}]]
  set bands {}
  foreach unit $units {
    set band [expr {int(floor(([lindex $unit 1] - $low) / $::band_um))}]
    lappend bands $band
  }
  set top [tcl::mathfunc::max {*}$bands]
  set keyed {}
  foreach unit $units band $bands {
    set step [expr {$upward ? $band : $top - $band}]
    set x [lindex $unit 0]
    lappend keyed [list $step [expr {$step % 2 ? -$x : $x}] $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Cut an ordered list of units into chains of nearly equal length
proc cut {units chains} {
  set total [flop_count $units]
  set result {}
  set chain {}
  set length 0
  set index 0
  foreach unit $units {
    if {![info exists target]} {
      set target [expr {int(round(double($total) / $chains))}]
    }
    lappend chain {*}[lindex $unit 2]
    incr length [llength [lindex $unit 2]]
    if {$length >= $target && $chains > 1} {
      lappend result $chain
      set total [expr {$total - $length}]
      incr chains -1
      set chain {}
      set length 0
      unset target
    }
  }
  lappend result $chain
  return $result
}

# Group units by the clock net at their first flop
# After the tree each group holds one leaf buffer's or clock gate's sinks. A
# leaf is ordered as one unit at its sinks' centroid and carries its own flops
# in serpentine order, so that neighbours in a chain share a leaf.
set leaf_band_um 10.8
proc leaf_units {units} {
  set leaves [dict create]
  foreach unit $units {
    set net [[[lindex $unit 2 0] findITerm CLK] getNet]
    dict lappend leaves [$net getId] $unit
  }
  set result {}
  dict for {id members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap unit $members {lindex $unit 1}]] / [llength $members]}]
    set members [serpentine $members 1]
    lappend result [list $x $y [concat {*}[lmap unit $members {lindex $unit 2}]] $members]
  }
  return $result
}

# Order the core flops
# Three columns of equal flop count are walked up, down and up, so that
# consecutive chains are neighbours and each chain covers a compact slab.
set core_chains 15
set core_units [units_of [dict get $flops_by_clock clk]]
if {$scan_by_leaf} {
  set core_units [leaf_units $core_units]
  set band_um $leaf_band_um
}
set core_units [lsort -real -index 0 $core_units]
set total [flop_count $core_units]
set columns {}
set column {}
set count 0
foreach unit $core_units {
  lappend column $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= ([llength $columns] + 1) * $total / 3.0 && [llength $columns] < 2} {
    lappend columns $column
    set column {}
  }
}
lappend columns $column
set ordered {}
foreach column $columns upward {1 0 1} {
  lappend ordered {*}[serpentine $column $upward]
}

# Cut at flops, not at leaves
if {$scan_by_leaf} {
  set ordered [concat {*}[lmap leaf $ordered {lindex $leaf 3}]]
  set band_um 3.24
}
set chains [cut $ordered $core_chains]

# Order the APB flops as one chain
lappend chains [join [lmap unit [serpentine [units_of [dict get $flops_by_clock pclk]] 1] {lindex $unit 2}]]

# Find the drivers of a net and of a cell's input
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_driver {inst} {
  return [net_driver [[$inst findITerm A] getNet]]
}

proc is_tie {iterm} {
  return [expr {$iterm ne "" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]}]
}

# Take the chains apart
# Every SI pin and every scan_out buffer's input is freed. The buffers that
# then drive nothing, which the first stitch's repair put on long scan nets,
# are removed with their nets.
if {$scan_by_leaf} {
  set freed {}
  foreach inst [concat {*}[dict values $flops_by_clock]] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [[$si getNet] getName]
      $si disconnect
    }
  }
  for {set index 0} {$index < 16} {incr index} {
    set driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set input [[$driver getInst] findITerm A]
    lappend freed [[$input getNet] getName]
    $input disconnect
  }
  set removed 0
  while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend freed [[$input getNet] getName]
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: chains taken apart, $removed scan buffers removed"
}

# Stitch the chains
set apb_chain 15
set port_buffer BUFx4_ASAP7_75t_R
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain clock length first last]
set ties {}
set chain_index 0
foreach chain $chains {
  set clock [expr {$chain_index == $apb_chain ? "pclk" : "clk"}]

  # Connect scan_in to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst QN]
  }

  # Drive scan_out from the last flop
  # The port keeps its buffer, whose input moves from the tie cell to the chain.
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set driver [net_driver [$scan_out getNet]]
  if {$scan_by_leaf} {
    [[$driver getInst] findITerm A] connect $net
  } elseif {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL" && [is_tie [input_driver [$driver getInst]]]} {
    lappend ties [[input_driver [$driver getInst]] getInst]
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
  } elseif {[is_tie $driver]} {
    lappend ties [$driver getInst]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain_index"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain_index"]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    set box [$scan_out getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
  } else {
    error "scan_out\[$chain_index\] is not tied low, so the chains have been stitched before"
  }

  puts $report [format "%-6d %-6s %7d  %-40s %s" $chain_index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "scan: chain $chain_index on $clock, [llength $chain] flops"
  incr chain_index
}
close $report

# Remove tie cells left without loads
set removed 0
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: removed $removed tie cells"

# Check the enables and the chain ends
set stitched 0
foreach clock {clk pclk} {
  foreach inst [dict get $flops_by_clock $clock] {
    if {[source_port [$inst findITerm SE]] ne $scan_enable_port} {
      error "[$inst getName] has SE off $scan_enable_port"
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "[$inst getName] is in no chain"
    }
    incr stitched
  }
}
foreach chain $chains {
  set position 0
  foreach inst $chain {
    if {[dict exists $follower [$inst getName]] && [lindex $chain [expr {$position + 1}]] ne [dict get $follower [$inst getName]]} {
      error "synchronizer flop [$inst getName] is not followed by its second stage"
    }
    incr position
  }
}
set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {[llength $chains] > 16 || $spread > 2} {
  error "[llength $chains] chains with core lengths spread by $spread flops"
}
puts "scan: $stitched flops in [llength $chains] chains, core chains within $spread flops of each other"

# Repair the new nets and legalize
# After the tree, the tree stage legalizes.
estimate_parasitics -placement
repair_design
if {!$scan_by_leaf} {
  detailed_placement
  if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after stitching: $message"
  }
  global_connect

  write_stage 4_1_scan
}
