# Hold buffers by endpoint
source flow/settings.tcl
set database $build_dir/5_cts.odb
if {[info exists ::env(HOLD_DB)]} {
  set database $::env(HOLD_DB)
}
source flow/load.tcl
read_db $database
set block [ord::get_db_block]

# Follow a hold buffer's output through buffers to the pins it reaches
proc reached_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend pins port
    }
  }
  return $pins
}

# Count the hold buffers by the pins behind them
# A buffer whose cone ends only at SI pins sits on a scan shift path.
set counts [dict create scan 0 functional 0 mixed 0]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set pins [lsort -unique [reached_pins $inst]]
  if {$pins eq "SI"} {
    dict incr counts scan
  } elseif {"SI" in $pins} {
    dict incr counts mixed
  } else {
    dict incr counts functional
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  error "no hold buffers found in $database"
}
puts "hold: $database"
dict for {kind count} $counts {
  puts [format "hold: %-10s %6d buffers  %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts [format "hold: %-10s %6d buffers" total $total]
