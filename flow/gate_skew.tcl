# Delay the clock of gates whose enable fails
# Sourced by flow/cts_repair.tcl after its setup repair, with the clock
# buffer, the launch margin, the slack a buffer takes and the most buffers
# a gate gets in gate_buffer, gate_launch_ps, gate_stage_ps and
# gate_max_stages.
proc gate_sinks {pin} {
  set sinks {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend sinks {*}[gate_sinks [get_pins -of_objects $cell -filter "direction==output"]]
    } else {
      lappend sinks $cell
    }
  }
  return $sinks
}
set gate_moves {}
foreach cell [get_cells -quiet -filter "ref_name=~ICG*" *] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
  set enable_slack [get_property $enable slack_max]
  if {$enable_slack eq "INF" || $enable_slack >= 0} {
    continue
  }
  set sinks [gate_sinks [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
  if {$sinks eq ""} {
    continue
  }
  set launch 1e9
  foreach path [find_timing_paths -path_delay max -from $sinks -group_path_count 1] {
    set launch [get_property $path slack]
  }
  set stages [expr {min($gate_max_stages, int(floor(($launch - $gate_launch_ps) / $gate_stage_ps)))}]
  if {$stages > 0} {
    lappend gate_moves [list [sta::sta_to_db_inst $cell] $stages $enable_slack $launch]
  }
}
set gate_buffers 0
foreach move $gate_moves {
  lassign $move inst stages enable_slack launch
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clk_gate_skew_buf_${gate_buffers}"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_buffer] $name]
    set stage_net [odb::dbNet_create $block "${name}_net"]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $stage_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $stage_net
    incr gate_buffers
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "cts: gate %s enable %.1f ps, launch %.1f ps, %d buffers" [$inst getName] $enable_slack $launch $stages]
}
puts "cts: [llength $gate_moves] clock gates delayed by $gate_buffers buffers"
