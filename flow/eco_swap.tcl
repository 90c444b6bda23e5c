# Threshold ECO on the routed database
# The last setup, hold and slew misses after routing are repaired by moving
# cells between the kit's three thresholds. Each cell has the same footprint in
# the LVT, RVT and SLVT libraries, which differ only in the threshold layer
# of its obstruction, so a swap keeps every pin and wire where it was routed
# and no net is routed again. ECO routing of new buffers stopped on pins
# without access points next to rerouted nets (runs/e1_routed_eco.rst).
# Clock cells, macros and physical cells are left alone.
source flow/load.tcl
set swap_from 6_route
if {[info exists ::env(SWAP_FROM)]} {
  set swap_from $::env(SWAP_FROM)
}
read_db $build_dir/$swap_from.odb
set block [ord::get_db_block]

read_timing {slow fast}
set_parasitics
set ::clock_tree_built 1
read_constraints

# Extract the routed wires in a session of their own
# The extractor rewrites the wires that it reads (run E1), so this session
# writes the SPEF and leaves the database alone. The kit has one set of
# extraction rules, so both corners read the same SPEF.
set swap_spef $build_dir/6_1_swap_routed.spef
if {[info exists ::env(SWAP_EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $swap_spef
  puts "swap: wrote $swap_spef"
  exit
}

if {[info exists ::env(SWAP_TRIAL)]} {
  # Trial of the script on an unrouted database: SWAP_TRIAL=grt routes it
  # globally again for its parasitics, any other value takes placement's.
  # The estimates are written as SPEF and read back, so that a swap leaves
  # the wires' parasitics alone as on the routed database: estimated
  # incrementally after a swap, the nets at the swapped cell took hold at SS
  # from +25.2 to -11.7 ps on one path, against +25.7 ps estimated afresh.
  set trial_spef $build_dir/6_1_swap_trial
  if {$::env(SWAP_TRIAL) eq "grt"} {
    set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-$max_signal_layer 0.2
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing -spef_file $trial_spef.spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $trial_spef.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${trial_spef}_$corner.spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $swap_spef
  }
}

# Margins (ps)
# A swap toward a slower threshold for hold keeps at least swap_setup_guard
# of setup slack through the cell at SS; a swap toward a faster threshold
# for setup keeps at least swap_hold_guard of hold slack through the cell at
# both corners. Hold is repaired to swap_hold_target above zero; how this
# session's figures compare with sign-off's on a routed database has not
# been measured yet.
set swap_setup_guard 5.0
set swap_hold_guard 2.0
set swap_hold_target 2.0
set swap_setup_target 0.0
# Trials on other databases set the targets higher to find work
if {[info exists ::env(SWAP_HOLD_TARGET)]} {
  set swap_hold_target $::env(SWAP_HOLD_TARGET)
}
if {[info exists ::env(SWAP_SETUP_TARGET)]} {
  set swap_setup_target $::env(SWAP_SETUP_TARGET)
}
# Each kind of swap runs until a pass finds nothing to swap, at most
# swap_passes times. On run R5's routes the setup swaps were still gaining
# at the fourth pass (3 swaps) and stopped there with 2 clock-gate enable
# endpoints at -1.9 ps, so the cap was 8. On run R6's routes (the larger
# scheduler) the eighth pass still made 16 swaps at 10 endpoints and left
# -14.7 ps at SS with RVT and LVT cells on the worst path, so the cap is 24.
set swap_passes 24
# A trial sets a tighter slew limit on the design (ps) to find work
if {[info exists ::env(SWAP_SLEW_LIMIT)]} {
  set_max_transition $::env(SWAP_SLEW_LIMIT) [current_design]
}

proc report_swap {label} {
  foreach corner {slow fast} {
    puts [format "swap: %-12s %-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts "swap: $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Thresholds from the fastest to the slowest
set ::vt_order {SL L R}
proc vt_swapped {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set name $base[lindex $::vt_order $index]
  set cells [get_lib_cells -quiet *_SS_*/$name]
  if {[llength $cells] != 1} {
    return ""
  }
  return [lindex $cells 0]
}

# Cells that may be swapped: standard cells on data paths only
proc swappable {inst_name} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Worst slack of the paths through a pin or to an endpoint
# Setup counts at SS only; hold at both corners. Pin slack properties are
# not read here, since they do not name the corner they come from.
proc path_slack {kind option object} {
  if {$kind eq "max"} {
    set paths [find_timing_paths -path_delay max -scenes slow $option $object -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min $option $object -group_path_count 1]
  }
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of the paths that a swap can change
# Through the instance's output pins, and for a register also the paths that
# end at its data inputs, whose setup and hold times change with the
# threshold: a trial whose guard read the outputs alone swapped header
# registers to SLVT for slew and took hold from +7.0 to -11.7 ps at SS.
proc cell_slack {inst_name kind} {
  set worst 1e9
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set register [[$inst getMaster] isSequential]
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set slack [path_slack $kind -through $pin]
    } elseif {$register && [$iterm isInputSignal]} {
      set slack [path_slack $kind -to $pin]
    } else {
      continue
    }
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The endpoint and the driving instances along each path, by name
# Paths are read before any swap, since a swap invalidates them.
proc path_names {paths} {
  set result {}
  foreach path $paths {
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set insts [get_cells -quiet -of_objects $pin]
      if {[llength $insts] == 1} {
        set name [get_full_name [lindex $insts 0]]
        if {$name ni $drivers} {
          lappend drivers $name
        }
      }
    }
    lappend result [list [get_full_name [get_property $path endpoint]] $drivers]
  }
  return $result
}

proc endpoint_slack {name kind} {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports $name]
  }
  return [path_slack $kind -to $object]
}

set ::swaps 0
set ::swap_log {}
set ::reverted 0
proc try_swap {inst_name step guard_kind guard} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set old [[$inst getMaster] getName]
  set new_cell [vt_swapped $old $step]
  if {$new_cell eq ""} {
    return 0
  }
  set new [get_name $new_cell]
  set old_cell [get_lib_cells *_SS_*/$old]
  replace_cell [get_cells $inst_name] $new_cell
  if {[cell_slack $inst_name $guard_kind] < $guard} {
    replace_cell [get_cells $inst_name] $old_cell
    incr ::reverted
    return 0
  }
  incr ::swaps
  lappend ::swap_log $inst_name $old $new
  return 1
}

report_swap "routed"

# Setup at SS: faster thresholds along failing paths
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $swap_setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set before $::swaps
  foreach item [path_names $paths] {
    lassign $item endpoint drivers
    foreach inst $drivers {
      if {[endpoint_slack $endpoint max] >= $swap_setup_target} {
        break
      }
      if {[swappable $inst]} {
        while {[endpoint_slack $endpoint max] < $swap_setup_target &&
               [try_swap $inst -1 min $swap_hold_guard]} {}
      }
    }
  }
  puts "swap: setup pass $pass, [llength $paths] endpoints, [expr {$::swaps - $before}] swaps"
  if {$::swaps == $before} {
    break
  }
}
report_swap "setup swaps"

# Hold at both corners: slower thresholds along failing paths
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $swap_hold_target]
  if {[llength $paths] == 0} {
    break
  }
  set before $::swaps
  foreach item [path_names $paths] {
    lassign $item endpoint drivers
    foreach inst $drivers {
      if {[endpoint_slack $endpoint min] >= $swap_hold_target} {
        break
      }
      if {[swappable $inst]} {
        while {[endpoint_slack $endpoint min] < $swap_hold_target &&
               [try_swap $inst 1 max $swap_setup_guard]} {}
      }
    }
  }
  puts "swap: hold pass $pass, [llength $paths] endpoints, [expr {$::swaps - $before}] swaps"
  if {$::swaps == $before} {
    break
  }
}
report_swap "hold swaps"

# Slew: faster thresholds at the drivers of pins over their limit
# A faster threshold drives the same wire harder. Each pass swaps the driver
# of every pin over its limit one step, where hold through the driver keeps
# swap_hold_guard at both corners; the hold swaps before it count in that
# guard. A line of the violator report that names a pin but is not read
# stops the stage, as does a count that the report does not account for.
proc slew_report_pins {text count} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew violator line not read: $line"
    }
  }
  if {[llength $pins] != $count} {
    error "slew report lists [llength $pins] pins, the timer counts $count"
  }
  return $pins
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [slew_report_pins $text [sta::max_slew_violation_count]]
}

proc slew_driver {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    if {[get_property $pin direction] eq "output"} {
      return [get_full_name [get_cells -of_objects $pin]]
    }
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    set net [get_nets -quiet [[$bterm getNet] getName]]
  }
  if {[llength $net] != 1} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set pins [slew_violators]
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set driver [slew_driver $pin]
    if {$driver ne "" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  set before $::swaps
  foreach inst $drivers {
    if {[swappable $inst]} {
      try_swap $inst -1 min $swap_hold_guard
    }
  }
  puts "swap: slew pass $pass, [llength $pins] pins, [llength $drivers] drivers, [expr {$::swaps - $before}] swaps"
  if {$::swaps == $before} {
    break
  }
}
report_swap "slew swaps"
puts "swap: $::swaps cells swapped, $::reverted trial swaps taken back"

# Every swapped cell kept its footprint and pin names
# SWAP_LOG_EXTRA adds one "instance old new" entry, to see the check fail
if {[info exists ::env(SWAP_LOG_EXTRA)]} {
  lappend ::swap_log {*}$::env(SWAP_LOG_EXTRA)
}
set swap_list [open $report_dir/6_1_swap_cells.txt w]
foreach {inst_name old new} $::swap_log {
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  set old_pins [lsort [lmap m [$old_master getMTerms] {$m getName}]]
  set new_pins [lsort [lmap m [$new_master getMTerms] {$m getName}]]
  if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight] ||
      $old_pins ne $new_pins} {
    error "swap of $inst_name from $old to $new changes its footprint"
  }
  puts $swap_list "$inst_name $old $new"
}
close $swap_list

set report [open $report_dir/6_1_swap.txt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report "swaps $::swaps"
close $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_1_swap_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/6_1_swap_setup.txt

write_stage 6_1_swap
