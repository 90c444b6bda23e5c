# Clock skew and insertion delay
source flow/settings.tcl
set database $build_dir/6_final.odb
if {![file exists $database]} {
  set database $build_dir/5_cts.odb
}
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set report_dir $build_dir/reports
set table $report_dir/clock_tree.txt

# Measure each corner in a session of its own
# Only one corner's Liberty is loaded at a time, so every figure is that corner's.
if {![info exists ::env(CLOCK_CORNER)]} {
  set rows {}
  foreach corner {slow fast} {
    set part $report_dir/clock_tree_$corner.tmp
    exec env CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_PART=$part \
      openroad -no_init -no_splash -exit -threads $threads scripts/clock_report.tcl >@ stdout 2>@ stderr
    set file [open $part]
    lappend rows {*}[split [string trim [read $file]] "\n"]
    close $file
    file delete $part
  }
  set out [open $table w]
  puts $out "Late clock arrival with OCV at the sinks of $database, in ps."
  puts $out "Free registers hang on the free-running tree, gated ones behind a clock gate."
  puts $out "An sram-local row gives each SRAM's arrival less the mean of the registers within 25 um of its clock pin."
  puts $out "A pairs row gives the capture clock's arrival less the launch clock's on each endpoint's worst path"
  puts $out "(setup paths at SS, hold paths at FF)."
  puts $out ""
  puts $out [format "%-6s %-5s %-10s %6s %8s %8s %8s %8s" corner clock sinks count min mean max skew]
  foreach row $rows {
    puts $out $row
  }
  close $out
  puts [exec cat $table]
  exit
}

# Load one corner
set corner $::env(CLOCK_CORNER)
source flow/load.tcl
read_db $database
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated"
}
puts "clock: $corner corner, $source parasitics"

# Collect the late arrival at every sink
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc row {corner clock kind values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-6s %-5s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Find the clock gate above a clock net, or "" for the free-running tree
proc gate_above {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} {
    return $gate_of_net($net)
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set gate [gate_above [$iterm getNet]]
          break
        }
      }
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# Measure registers by group, SRAMs, and each SRAM against the registers around its clock pin
set rows {}
set macro_pins [get_pins -quiet */clk]
set neighbour_um 25.0
foreach clock {clk pclk} {
  set registers {}
  set free {}
  set gated {}
  set places {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set value [arrival $pin]
    if {$value eq "" || [lsearch -exact $macro_pins $pin] >= 0} {
      continue
    }
    lappend registers $value
    lappend places [list {*}[location $pin] $value]
    set clock_arrival([get_full_name $pin]) $value
    set clock_of([get_full_name $pin]) $clock
    if {[gate_above [[sta::sta_to_db_pin $pin] getNet]] eq ""} {
      lappend free $value
    } else {
      lappend gated $value
    }
  }
  set macros {}
  set offsets {}
  foreach pin $macro_pins {
    set value [arrival $pin]
    if {$value eq "" || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    lappend macros $value
    lassign [location $pin] x y
    set near {}
    foreach place $places {
      lassign $place u v time
      if {abs($u - $x) + abs($v - $y) < $neighbour_um} {
        lappend near $time
      }
    }
    if {[llength $near]} {
      lappend offsets [expr {$value - [tcl::mathop::+ {*}$near] / [llength $near]}]
    }
  }
  foreach kind {registers free gated macros offsets} label {registers free gated srams sram-local} {
    if {[llength [set $kind]]} {
      lappend rows [row $corner $clock $label [set $kind]]
    }
  }
}

# Measure the skew between registers that exchange data
# Each endpoint's worst path gives one pair, the capture clock pin's arrival
# less the launch clock pin's. Setup pairs are read at SS, hold pairs at FF.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set pairs {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
  set launch "[file dirname [get_full_name [get_property $path startpoint]]]/CLK"
  set endpoint [get_full_name [get_property $path endpoint]]
  set capture "[file dirname $endpoint]/CLK"
  if {[info exists clock_arrival($launch)] && [info exists clock_arrival($capture)]
      && $clock_of($capture) eq $clock_of($launch)} {
    lappend pairs [expr {$clock_arrival($capture) - $clock_arrival($launch)}]
  }
}
if {![llength $pairs]} {
  error "no register pairs found on the $delay paths"
}
lappend rows [row $corner clk "pairs-$delay" $pairs]
puts "clock: $corner corner, [llength $pairs] register pairs on $delay paths"

set out [open $::env(CLOCK_PART) w]
puts $out [join $rows "\n"]
close $out
