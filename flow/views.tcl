# Hand-off views
source flow/load.tcl
set views_dir [file join [file dirname $build_dir] views]
file mkdir $views_dir
set source_db $build_dir/6_final.odb

proc header {title} {
  return "$title\n# Written by flow/views.tcl from [file tail $::source_db]."
}

# Read an SDC with its input drivers stubbed out
# write_timing_model counts a port's driving cell into every arc of the
# model, about 25 ps on the clock port, so the integrator would see the
# block's hold as better than it is. The timing models are read without them.
proc read_sdc_undriven {file} {
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {}
  set failed [catch {read_sdc $file} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_kept ::set_driving_cell
  if {$failed} {
    error $message
  }
}

# Timing model of one corner
# Each corner runs in a session of its own, because with both corners loaded
# the fast model took the slow corner's clock-to-output delay.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  read_db $source_db
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  set_parasitics
  read_sdc_undriven $views_dir/${design}_func.sdc
  read_spef $views_dir/${design}_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  set written $build_dir/views_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $written

  # Time the clock-to-output tables again
  # write_timing_model takes the driver's delay at each table load alone and
  # leaves out the port net's own wire, which made the model up to 16 ps
  # early at the header outputs and gave the driver's slew, not the port's.
  # Each entry is timed again on the routed block with that load on the
  # port, as the model builder times it, without derates.
  set handle [open $written]
  set lines [split [read $handle] \n]
  close $handle
  set tables {}
  set pin ""
  set timing_type ""
  foreach line $lines {
    if {[regexp {^\s+pin\("(.*)"\) \{$} $line -> pin]} {
    } elseif {[regexp {related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> timing_type]} {
    } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s+index_1\("(.*)"\);} $line -> index] && $timing_type eq "rising_edge"} {
      dict set tables [list $pin $related $table] [lmap value [split $index ,] {string trim $value}]
    }
  }
  set loads [lsort -real -unique [concat {*}[dict values $tables]]]
  set ports [lsort -unique [lmap key [dict keys $tables] {lindex $key 0}]]
  puts "views: timing [llength $ports] outputs again at [llength $loads] loads"

  # Copy the parasitics of the output nets
  # OpenSTA keeps the reduced parasitics of a net after set_load changes its
  # load, so the output nets are annotated again at each load, from a SPEF
  # that holds them and the names that they use.
  set spef [open $views_dir/${design}_$corner.spef]
  set header {}
  set nets {}
  set used {}
  set section ""
  set port_lines ""
  set state header
  while {[gets $spef line] >= 0} {
    if {$state eq "header"} {
      if {[string match {\*NAME_MAP*} $line]} {
        set state map
      } else {
        append header $line \n
      }
    } elseif {$state eq "map" && [string match {\*D_NET*} $line]} {
      set state nets
    } elseif {$state eq "map" && [string match {\*PORTS*} $line]} {
      set state ports
    } elseif {$state eq "ports"} {
      if {[string match {\*D_NET*} $line]} {
        set state nets
      } else {
        append port_lines $line \n
        continue
      }
    }
    if {$state eq "nets"} {
      append section $line \n
      if {[string match {\*END*} $line]} {
        if {[regexp -line {^\*P (\S+) O} $section -> port] && $port in $ports} {
          append nets $section \n
          foreach {all id} [regexp -all -inline {\*([0-9]+)[ :]} $section] {
            dict set used $id 1
          }
        }
        set section ""
      }
    }
  }
  close $spef
  set spef [open $views_dir/${design}_$corner.spef]
  set name_map "*NAME_MAP\n"
  while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET*} $line] || [string match {\*PORTS*} $line]} {
      break
    }
    if {[regexp {^\*([0-9]+) } $line -> id] && [dict exists $used $id]} {
      append name_map $line \n
    }
  }
  close $spef
  set port_spef $build_dir/views_${corner}_ports.spef
  set output [open $port_spef w]
  puts $output "$header$name_map\n*PORTS\n$port_lines\n$nets"
  close $output

  unset_timing_derate
  set arrivals {}
  foreach load $loads {
    set_load -pin_load $load [get_ports $ports]
    read_spef $port_spef
    set timed {}
    dict for {key index} $tables {
      lassign $key port clock table
      if {$load ni $index} {
        continue
      }
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {![dict exists $timed $port $clock $edge]} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
          -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          error "no path from $clock to $port for its $table table"
        }
        set delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        set slew [get_property [get_ports $port] slew_max_$edge]
        dict set timed $port $clock $edge [list $delay $slew]
      }
      lassign [dict get $timed $port $clock $edge] delay slew
      dict lappend arrivals $key [format %.5f [expr {[string match cell_* $table] ? $delay : $slew}]]
    }
  }

  # Write the model with the new tables
  # The tables now hold the port net's own load, and OpenSTA adds an output
  # pin's capacitance to the load that it looks up, so the output pins get
  # none.
  set output [open $views_dir/${design}_$corner.lib w]
  set pin ""
  set direction ""
  set timing_type ""
  set largest 0.0
  set largest_slew 0.0
  foreach line $lines {
    if {[regexp {^\s+pin\("(.*)"\) \{$} $line -> pin]} {
    } elseif {[regexp {^\s+direction : (\S+);} $line -> direction]} {
    } elseif {[regexp {^(\s+)capacitance : } $line -> indent] && $direction eq "output"} {
      set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> timing_type]} {
    } elseif {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^(\s+)values\("(.*)"\);} $line -> indent old] && $timing_type eq "rising_edge"
              && [dict exists $arrivals [list $pin $related $table]]} {
      set new [dict get $arrivals [list $pin $related $table]]
      foreach before [split $old ,] after $new {
        if {[string match cell_* $table]} {
          set largest [expr {max($largest, $after - $before)}]
        } else {
          set largest_slew [expr {max($largest_slew, $after - $before)}]
        }
      }
      set line "${indent}values(\"[join $new ,]\");"
    }
    puts $output $line
  }
  close $output
  file delete $written $port_spef
  puts "views: clock-to-output delays moved by up to [format %.2f $largest] ps, output slews by up to [format %.2f $largest_slew] ps"
  puts "views: wrote $views_dir/${design}_$corner.lib"
  exit
}

# Constraints of one sign-off mode
# The mode's own SDC is read as sign-off reads it, with scan_en and test_mode
# held, and written back with every number resolved. write_sdc drops
# comments, so each exception is given the reason written above it in the
# source, and an exception without a reason stops the view.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_db $source_db
  read_timing {slow fast}
  set_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1

  # Record the source line of every exception
  set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
  # OpenSTA reads every frame's command as a list to name the SDC line of a
  # fault, so the wrapper's own commands must read as lists too.
  set exceptions {}
  proc record_exception {command frame arguments} {
    if {[dict exists $frame file] && [dict exists $frame line]} {
      lappend ::exceptions [list $command [file normalize [dict get $frame file]] [dict get $frame line] $arguments]
    } else {
      lappend ::exceptions [list $command {} 0 $arguments]
    }
  }
  foreach command $exception_commands {
    rename ::$command ::${command}_kept
    proc ::$command {args} [string map [list COMMAND $command] {
      record_exception COMMAND [info frame -1] $args
      uplevel 1 [linsert $args 0 ::COMMAND_kept]
    }]
  }
  read_sdc constraints/${design}_$mode.sdc
  foreach command $exception_commands {
    rename ::$command {}
    rename ::${command}_kept ::$command
  }
  puts "views: $mode mode has [llength $exceptions] exceptions"

  # Find the reason above each exception
  # The reason is the comment block right above the exception, or above the
  # run of exceptions that it belongs to. A label of up to five words is no
  # reason.
  proc reason_above {file line} {
    if {![info exists ::source_lines($file)]} {
      set handle [open $file]
      set ::source_lines($file) [split [read $handle] \n]
      close $handle
    }
    set lines $::source_lines($file)
    set index [expr {$line - 2}]
    while {$index >= 0 && [regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M} [lindex $lines $index]]} {
      incr index -1
    }
    set comment {}
    while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
      set comment [linsert $comment 0 $text]
      incr index -1
    }
    if {[regexp -all {\S+} [join $comment]] <= 5} {
      return {}
    }
    return $comment
  }

  # Key an exception by command, flags and objects
  proc object_names {objects} {
    set names {}
    foreach object $objects {
      if {![catch {get_full_name $object} name] || ![catch {get_name $object} name]} {
        lappend names $name
      } else {
        lappend names $object
      }
    }
    return [lsort $names]
  }

  proc exception_key {command arguments} {
    set flags {}
    set groups {}
    set index 0
    while {$index < [llength $arguments]} {
      set word [lindex $arguments $index]
      if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
        incr index
        lappend groups $word [object_names [lindex $arguments $index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      }
      incr index
    }
    return [list $command [lsort $flags] $groups]
  }

  # Find the source exceptions that a written one came from
  # write_sdc can split the objects of one command or merge commands that
  # differ only in their objects, so a written exception comes from every
  # source exception of its kind that shares objects with it, and together
  # they must cover its objects.
  proc sources_of {key} {
    lassign $key command flags groups
    set indices {}
    set covered {}
    set index -1
    foreach source $::sources {
      incr index
      lassign [lindex $source 0] source_command source_flags source_groups
      if {$source_command ne $command || $source_flags ne $flags || [dict keys $source_groups] ne [dict keys $groups]} {
        continue
      }
      set shared 1
      dict for {option names} $groups {
        set common [lmap name $names {expr {$name in [dict get $source_groups $option] ? $name : [continue]}}]
        if {![llength $common]} {
          set shared 0
        }
      }
      if {$shared} {
        lappend indices $index
        dict for {option names} $groups {
          foreach name $names {
            if {$name in [dict get $source_groups $option]} {
              dict set covered $option $name 1
            }
          }
        }
      }
    }
    dict for {option names} $groups {
      foreach name $names {
        if {![dict exists $covered $option $name]} {
          return {}
        }
      }
    }
    return $indices
  }

  # Check every exception written in the constraints
  set missing 0
  foreach file [glob constraints/*.sdc constraints/*.tcl] {
    set handle [open $file]
    set number 0
    foreach text [split [read $handle] \n] {
      incr number
      if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M} $text -> command]
          && ![llength [reason_above [file normalize $file] $number]]} {
        puts "views: [file tail $file]:$number $command has no written reason"
        incr missing
      }
    }
    close $handle
  }

  if {$missing} {
    error "$missing exceptions in the constraints have no written reason"
  }

  set sources {}
  foreach exception $exceptions {
    lassign $exception command file line arguments
    set reason [expr {$file eq "" ? {} : [reason_above $file $line]}]
    if {![llength $reason]} {
      error "$command $arguments has no written reason"
    }
    lappend sources [list [exception_key $command $arguments] $reason "[file tail $file]:$line"]
  }

  # Write the constraints with their reasons
  set written $build_dir/views_$mode.sdc
  write_sdc -no_timestamp $written
  set handle [open $written]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  file delete $written
  set output [open $views_dir/${design}_$mode.sdc w]
  puts $output [header "# Chalcedony-PCL $mode mode constraints"]
  puts $output "# Source: constraints/${design}_$mode.sdc and constraints/pcl_common.tcl, resolved on the routed tree."
  puts $output "set_units -time ps -capacitance fF"
  set carried 0
  set unmatched 0
  set used {}
  # Join the lines that write_sdc continues with a backslash
  set commands {}
  set pending ""
  foreach line $lines {
    append pending $line \n
    if {![string match {*\\} $line]} {
      lappend commands [string trimright $pending \n]
      set pending ""
    }
  }
  foreach line $commands {
    set joined [string map [list \\\n " "] $line]
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)\M(.*)$} $joined -> command rest]} {
      set indices [sources_of [exception_key $command [uplevel #0 "list $rest"]]]
      if {![llength $indices]} {
        puts "views: no source exception matches: $joined"
        incr unmatched
      } else {
        set reasons {}
        set origins {}
        foreach index $indices {
          lassign [lindex $sources $index] key reason origin
          if {$reason ni $reasons} {
            lappend reasons $reason
          }
          lappend origins $origin
          dict set used $index 1
        }
        puts $output ""
        foreach reason $reasons {
          foreach text $reason {
            puts $output "# $text"
          }
        }
        puts $output "# (from [join $origins {, }])"
        incr carried
      }
    }
    puts $output $line
  }
  close $output
  set unused [expr {[llength $sources] - [dict size $used]}]
  if {$unmatched || $unused} {
    error "$unmatched written exceptions match no source exception, and $unused source exceptions were not written"
  }
  puts "views: wrote $views_dir/${design}_$mode.sdc, $carried exceptions with their reasons"
  exit
}

read_db $source_db
read_timing {slow fast}
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Copy the layout and the netlist
file copy -force $build_dir/6_final.gds $views_dir/$design.gds
file copy -force $build_dir/6_final.v $views_dir/$design.v
foreach copy [list $views_dir/$design.gds $views_dir/$design.v] {
  file mtime $copy [clock seconds]
}
puts "views: copied 6_final.gds and 6_final.v"

# Write the abstract
# write_abstract_lef covers every layer up to M9 with one bloated rectangle,
# implants included, which would hide the supply pins. The obstructions are
# rewritten as the full outline on M1 to M7 and the block's own straps on M8,
# so that the chip's mesh can land on the M9 pins.
set raw_lef $build_dir/views_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set lef_text [read $handle]
close $handle
file delete $raw_lef
set obs_start [string first "  OBS\n" $lef_text]
set obs_end [string first "  END\nEND $design" $lef_text]
if {$obs_start < 0 || $obs_end < 0} {
  error "write_abstract_lef gave no obstruction section"
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
  if {[$layer getName] eq $max_signal_layer} {
    break
  }
}
set obs "  OBS\n"
foreach layer $routing_layers {
  append obs "    LAYER $layer ;\n"
  append obs [format "     RECT  0 0 %g %g ;\n" $die_width $die_height]
}
append obs "    LAYER M8 ;\n"
set strap_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        append obs [format "     RECT  %g %g %g %g ;\n" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        incr strap_count
      }
    }
  }
}
set lef_text "[string range $lef_text 0 [expr {$obs_start - 1}]]$obs[string range $lef_text $obs_end end]"
set output [open $views_dir/$design.lef w]
puts -nonewline $output $lef_text
close $output
puts "views: wrote $views_dir/$design.lef, obstructions on [join $routing_layers {, }] and $strap_count M8 straps"

# Check the abstract against the database
# Every signal port needs one pin on its layer at its place, and the supplies
# need pins on M9.
set lef_pins {}
set pin_name ""
foreach line [split $lef_text \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    set layer ""
  } elseif {$pin_name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin_name ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend lef_pins $pin_name [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name ""
  }
}
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set expected [lsearch -all -inline -index 0 $expected M9]
  }
  set found [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {}}]
  if {![llength $expected] || [lsort $found] ne [lsort $expected]} {
    puts "  $name: LEF shapes {$found} differ from the database's {$expected}"
    incr faults
  }
}
if {[dict size $lef_pins] != [llength [$block getBTerms]]} {
  puts "  LEF has [dict size $lef_pins] pins, database [llength [$block getBTerms]] ports"
  incr faults
}
if {![regexp [format {SIZE %g BY %g ;} $die_width $die_height] $lef_text]} {
  puts "  LEF size differs from the die ($die_width by $die_height um)"
  incr faults
}
if {$faults} {
  error "the abstract differs from the database in $faults places"
}
puts "views: abstract matches the database, [dict size $lef_pins] pins"

# Write the pin order
# Pins are counted along each edge from its west or south end.
set pins_by_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [lmap bpin [$bterm getBPins] {$bpin getBoxes}]
  if {[llength [join $boxes]] != 1} {
    error "[$bterm getName] has [llength [join $boxes]] pin shapes"
  }
  set box [lindex $boxes 0 0]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "[$bterm getName] is not on the die edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend pins_by_edge $edge [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}
set output [open $views_dir/${design}_pins.txt w]
puts $output [header "# Chalcedony-PCL pin order"]
puts $output "# Positions are pin centres in um from the die's south-west corner ($die_width by $die_height um)."
puts $output "# Order counts from the south end of the west and east edges and the west end of the south and north edges."
puts $output [format "%-20s %-6s %-6s %-5s %5s %10s %10s" port dir edge layer order x y]
set pin_count 0
foreach edge {west east south north} {
  if {![dict exists $pins_by_edge $edge]} {
    continue
  }
  set axis [expr {$edge in {west east} ? 4 : 3}]
  set order 0
  foreach pin [lsort -real -index $axis [lsort -dictionary -index 0 [dict get $pins_by_edge $edge]]] {
    lassign $pin name direction layer x y
    puts $output [format "%-20s %-6s %-6s %-5s %5d %10.3f %10.3f" $name [string map {input in output out} $direction] $edge $layer [incr order] $x $y]
    incr pin_count
  }
  puts "views: $edge edge, $order pins"
}
close $output
puts "views: wrote $views_dir/${design}_pins.txt, $pin_count ports"

# Trace the scan chains
# Each flop shifts from SI to QN, and repair may have put buffers or
# inverters into the chain nets, so the trace follows both and keeps count of
# the inversions.
proc chain_successors {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net parity
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst $parity]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Find the clock port behind a clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  set visited {}
  set port ""
  while {$net ne "NULL" && [llength $visited] < 200} {
    if {[dict exists $::clock_of_net [$net getId]]} {
      set port [dict get $::clock_of_net [$net getId]]
      break
    }
    lappend visited [$net getId]
    set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $inputs]} {
      set port [lindex $inputs 0]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach id $visited {
    dict set ::clock_of_net $id $port
  }
  return $port
}
set clock_of_net {}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set chained 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set cells {}
  set clocks {}
  set scan_out ""
  while {1} {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      error "chain $chain: [llength $successors] scan inputs or ports follow [expr {[llength $cells] ? [[lindex $cells end 0] getName] : $scan_in}]"
    }
    lassign [lindex $successors 0] kind object parity
    set parity [expr {$parity ^ ([llength $cells] ? [lindex $cells end 1] : 0)}]
    if {$kind eq "port"} {
      set scan_out $object
      set out_parity $parity
      break
    }
    # Count the flop's own inversion from SI to QN
    lappend cells [list $object [expr {$parity ^ 1}] $parity]
    dict set clocks [clock_port [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$scan_out ne "scan_out\[$chain\]" || [dict size $clocks] != 1} {
    error "chain $chain from $scan_in ends at '$scan_out' with clocks [dict keys $clocks]"
  }
  lappend chains [list $chain $scan_in $scan_out [dict keys $clocks] $cells $out_parity]
  incr chained [llength $cells]
  puts "views: chain $chain, $scan_in to $scan_out on [dict keys $clocks], [llength $cells] flops"
}
if {$chained != $scan_flops} {
  error "the chains hold $chained flops of $scan_flops scan flops"
}

# Write the chains
# Inverted marks a cell whose SI receives the complement of the bit at
# scan_in, so that patterns can be mapped through the QN outputs.
set output [open $views_dir/${design}_scan_chains.txt w]
puts $output [header "# Chalcedony-PCL scan chains"]
puts $output "# Every cell shifts from SI to QN on the rising edge of its clock while scan_en is 1 (test_mode 1)."
puts $output "# Cells are listed from scan_in to scan_out, by their names in ${design}.v."
puts $output ""
puts $output [format "%-6s %-12s %-13s %-6s %7s  %s" chain scan_in scan_out clock length scan_out_inverted]
foreach entry $chains {
  lassign $entry chain scan_in scan_out clock cells out_parity
  puts $output [format "%-6d %-12s %-13s %-6s %7d  %s" $chain $scan_in $scan_out $clock [llength $cells] [expr {$out_parity ? "yes" : "no"}]]
}
foreach entry $chains {
  lassign $entry chain scan_in scan_out clock cells out_parity
  puts $output ""
  puts $output "chain $chain $scan_in $scan_out $clock [llength $cells]"
  puts $output [format "  %5s  %-60s %-22s %s" position cell master si_inverted]
  set position 0
  foreach cell $cells {
    lassign $cell inst qn_parity si_parity
    set name [string map {\\ {}} [$inst getName]]
    puts $output [format "  %5d  %-60s %-22s %s" [incr position] $name [[$inst getMaster] getName] [expr {$si_parity ? "yes" : "no"}]]
  }
}
close $output
puts "views: wrote $views_dir/${design}_scan_chains.txt, $chained flops in [llength $chains] chains"

# Extract the parasitics
# The kit has one set of extraction rules, so both corners get the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_slow.spef
file copy -force $views_dir/${design}_slow.spef $views_dir/${design}_fast.spef
puts "views: wrote $views_dir/${design}_slow.spef and ${design}_fast.spef"

# Report the routed timing
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}
set summary [open $report_dir/6_final_slack.txt w]
foreach corner {slow fast} {
  set line [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  puts $summary $line
  puts "views: $line"
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/6_final_timing.txt
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/6_final_timing.txt
