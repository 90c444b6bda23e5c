# Clock gate balance report

# Find the clock gate above a clock net, or "root" for the free-running tree
proc clock_gate_above {net} {
  global clock_gate_cache
  if {[info exists clock_gate_cache($net)]} {
    return $clock_gate_cache($net)
  }
  set gate root
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [clock_gate_above [$iterm getNet]]
          break
        }
      }
    }
  }
  set clock_gate_cache($net) $gate
  return $gate
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the late arrival at every clk sink, by the gate above it
proc clock_sinks {} {
  global clock_gate_cache
  array unset clock_gate_cache
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [clock_gate_above [$iterm getNet]] [[[$iterm getInst] getMaster] isBlock] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
  }
  return $sinks
}

# Measure each gate's sinks against the registers around them
# A register gate is measured against the free-running registers within
# radius_um, an SRAM's gate against every register within sram_radius_um, as
# the clock report does. Returns the free-running mean and, for each gate,
# its name, kind and shortfall in ps.
proc clock_gate_shortfalls {sinks radius_um sram_radius_um} {
  set free {}
  set registers {}
  foreach sink $sinks {
    lassign $sink gate macro x y arrival
    if {!$macro} {
      lappend registers [list $x $y $arrival]
    }
    if {$gate eq "root" && !$macro} {
      lappend free [list $x $y $arrival]
    } elseif {$gate ne "root"} {
      lappend members($gate) [list $macro $x $y $arrival]
    }
  }
  if {![llength $free]} {
    error "no free-running clk registers found"
  }
  set free_mean [mean [lmap place $free {lindex $place 2}]]
  set result {}
  foreach gate [array names members] {
    set arrivals [lmap member $members($gate) {lindex $member 3}]
    set centre_x [mean [lmap member $members($gate) {lindex $member 1}]]
    set centre_y [mean [lmap member $members($gate) {lindex $member 2}]]
    if {[lindex $members($gate) 0 0]} {
      set kind sram
      set places $registers
      set radius $sram_radius_um
      set fallback ""
    } else {
      set kind registers
      set places $free
      set radius $radius_um
      set fallback $free_mean
    }
    set near {}
    foreach place $places {
      lassign $place x y arrival
      if {abs($x - $centre_x) + abs($y - $centre_y) < $radius} {
        lappend near $arrival
      }
    }
    set reference [expr {[llength $near] >= 5 ? [mean $near] : $fallback}]
    if {$reference ne ""} {
      lappend result [list $gate $kind [expr {$reference - [mean $arrivals]}]]
    }
  }
  return [list $free_mean $result]
}

proc report_clock_balance {label sinks} {
  set free {}
  set gated {}
  set macros {}
  foreach sink $sinks {
    lassign $sink gate macro x y arrival
    if {$macro} {
      lappend macros $arrival
    } elseif {$gate eq "root"} {
      lappend free $arrival
    } else {
      lappend gated $arrival
    }
  }
  foreach name {free gated macros} title {"free-running" "gated" "SRAM"} {
    set values [set $name]
    if {[llength $values]} {
      puts [format "cts: %-9s %-12s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps" $label $title [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# Time the tree as built
set balance_radius_um 50.0
set balance_sram_radius_um 25.0
estimate_parasitics -placement
set sinks [clock_sinks]
report_clock_balance built $sinks


# Report each gate against the registers around it
lassign [clock_gate_shortfalls $sinks $balance_radius_um $balance_sram_radius_um] free_mean shortfalls
foreach kind {registers sram} {
  set offsets [lmap entry $shortfalls {expr {[lindex $entry 1] eq $kind ? -[lindex $entry 2] : [continue]}}]
  puts [format "cts: %s gates against the registers around them: min %.1f  mean %.1f  max %.1f ps" $kind \
    [tcl::mathfunc::min {*}$offsets] [mean $offsets] [tcl::mathfunc::max {*}$offsets]]
}
