# Timing model check
source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set views_dir [file join [file dirname $build_dir] views]
set model_lib $views_dir/${design}_$corner.lib
if {[info exists ::env(MODEL_LIB)]} {
  set model_lib $::env(MODEL_LIB)
}
set work_dir $build_dir/model_check
file mkdir $work_dir

# Ports and arcs under test
# A few ports of each interface, both ends of every bus.
set clock_of {
  key_valid clk key_tuple[0] clk key_tuple[103] clk key_handle[15] clk
  res_ready clk
  hdr_in_data[0] clk hdr_in_data[511] clk hdr_in_ctrl[7] clk
  apb_psel pclk apb_pwrite pclk apb_paddr[17] pclk apb_pwdata[0] pclk apb_pstrb[3] pclk
  key_ready clk
  res_valid clk res_data[0] clk res_data[31] clk
  hdr_out_data[0] clk hdr_out_data[511] clk hdr_out_ctrl[7] clk
  apb_prdata[0] pclk apb_prdata[31] pclk apb_pready pclk
}
set inputs {key_valid key_tuple[0] key_tuple[103] key_handle[15] res_ready hdr_in_data[0] hdr_in_data[511]
  hdr_in_ctrl[7] apb_psel apb_pwrite apb_paddr[17] apb_pwdata[0] apb_pstrb[3]}
set outputs {key_ready res_valid res_data[0] res_data[31] hdr_out_data[0] hdr_out_data[511] hdr_out_ctrl[7]
  apb_prdata[0] apb_prdata[31] apb_pready}

# Allow 2 ps, because the linear interpolation between the model's table
# loads costs up to about 0.3 ps, and an error that could move a hold verdict
# by a quarter of the 8 ps hold uncertainty must show.
set tolerance_ps 2.0

proc fail {message} {
  puts "check: $message"
  puts "check: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# Read a Liberty or SDC file and stop at its first warning
proc read_strict {command path} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {$command $path} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$failed} {
    fail "reading $path: $message"
  }
}

# Measure the arcs of every port under test
# Setup and hold are found as the model builder finds them, from a zero
# arrival at the port to the capturing register with the clock's own
# latency. Outputs carry the load that the hand-off SDC gives them.
proc measure_arcs {} {
  set figures {}
  foreach port $::inputs {
    set clock [dict get $::clock_of $port]
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
          -group_path_count 20 -endpoint_path_count 1]
        set worst ""
        foreach path_end $ends {
          if {![$path_end is_check]} {
            continue
          }
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set figures [list $port "$check $edge"] [sta::time_sta_ui $worst]
        }
      }
    }
  }
  foreach port $::outputs {
    set clock [dict get $::clock_of $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        dict set figures [list $port "clock to $edge"] [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
      }
    }
  }
  return $figures
}

# Set the port delays and loads of the ports under test
proc constrain_ports {} {
  foreach port $::inputs {
    set_input_delay 0 -clock [dict get $::clock_of $port] [get_ports $port]
  }
  foreach port $::outputs {
    set_output_delay 0 -clock [dict get $::clock_of $port] [get_ports $port]
    set_load -pin_load [dict get $::loads $port] [get_ports $port]
  }
}

# Read the output loads from the hand-off SDC
set handoff_sdc $views_dir/${design}_func.sdc
need_file $handoff_sdc
set loads {}
set handle [open $handoff_sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.*)\}\]$} $line -> load names]} {
    foreach name $names {
      dict set loads $name $load
    }
  }
}
close $handle
foreach port $outputs {
  if {![dict exists $loads $port]} {
    fail "$handoff_sdc gives no load on $port"
  }
}

# Time the model in a wrapper of its own
# The model and the netlist share the cell name, so the model is timed in a
# second session, which writes its figures for this one.
if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "model"} {
  need_file $model_lib
  puts "check: reading the model $model_lib"
  read_strict read_liberty $model_lib
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    fail "$model_lib has no cell $design"
  }

  # Build the wrapper from the hand-off netlist's ports
  set handle [open $views_dir/$design.v]
  set text [read $handle]
  close $handle
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $text]
  set wrapper [open $work_dir/wrapper.v w]
  set ports {}
  set lines {}
  foreach {all direction range name} $declarations {
    lappend ports $name
    lappend lines "  $direction $range$name;"
  }
  puts $wrapper "module ${design}_wrapper ([join $ports {, }]);"
  puts $wrapper [join $lines \n]
  puts $wrapper "  $design u_block ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  puts "check: wrapper with [llength $ports] ports"
  read_verilog $work_dir/wrapper.v
  if {[catch {link_design ${design}_wrapper} message]} {
    fail "linking the model: $message"
  }

  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
  # Propagate the clocks, because with ideal clocks OpenSTA takes the
  # model's clock tree path off every clock-to-output arc.
  set_propagated_clock [all_clocks]
  constrain_ports
  set figures [measure_arcs]
  set handle [open $work_dir/model_$corner.txt w]
  puts $handle $figures
  close $handle
  puts "check: [dict size $figures] model arcs measured"
  exit 0
}

puts "check: $corner corner, model $model_lib"
puts "check: timing the model"
file delete -force $work_dir/model_$corner.txt
set ::env(CHECK_STEP) model
if {[catch {exec sta -no_init -no_splash -exit -threads 1 [info script] >@ stdout 2>@ stderr} message]} {
  fail "the model session failed: $message"
}
unset ::env(CHECK_STEP)
need_file $work_dir/model_$corner.txt
set handle [open $work_dir/model_$corner.txt]
set model [read $handle]
close $handle

# Time the routed block
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
puts "check: reading the $corner libraries"
suppress_msg 1212
foreach lib [concat $libs $macro_libs] {
  need_file $lib
  read_liberty $lib
}
set netlist $views_dir/$design.v
set spef $views_dir/${design}_$corner.spef
need_file $netlist
need_file $spef
puts "check: reading $netlist"
read_verilog $netlist
link_design $design
puts "check: reading $spef"
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count names partial]} {
  fail "cannot read the parasitic annotation report"
}

# Unread inputs have no wire, and every other net needs parasitics
set bare {}
foreach name $names {
  if {![llength [get_ports -quiet $name]] || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    lappend bare $name
  }
}
if {[llength $bare] || $partial} {
  fail "[llength $bare] nets without and $partial nets with partial parasitics in $spef: [lrange $bare 0 9]"
}
puts "check: parasitics on every net, $count unread inputs without wire"

# Read the hand-off constraints without port delays, loads or derates
# The model builder sets these aside, and the exceptions and case analysis
# stay in force.
puts "check: reading $handoff_sdc"
set stubbed {set_input_delay set_output_delay set_load set_driving_cell set_timing_derate set_input_transition}
foreach command $stubbed {
  rename ::$command ::${command}_kept
  proc ::$command {args} {}
}
read_strict read_sdc $handoff_sdc
foreach command $stubbed {
  rename ::$command {}
  rename ::${command}_kept ::$command
}
set_clock_latency -source 0 [all_clocks]
constrain_ports
puts "check: timing the block"
set block [measure_arcs]

# Compare the arcs
set rows {}
set failures 0
foreach port [concat $inputs $outputs] {
  set arcs [expr {$port in $inputs ? {{setup rise} {setup fall} {hold rise} {hold fall}} : {{clock to rise} {clock to fall}}}]
  foreach arc $arcs {
    set key [list $port $arc]
    set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : ""}]
    set block_value [expr {[dict exists $block $key] ? [dict get $block $key] : ""}]
    if {$model_value eq "" || $block_value eq ""} {
      set difference ""
      set verdict [expr {$model_value eq "" ? "no model arc" : "no block path"}]
    } else {
      set difference [expr {$model_value - $block_value}]
      set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "FAIL"}]
    }
    if {$verdict ne "ok"} {
      incr failures
    }
    lappend rows [list $port $arc $model_value $block_value $difference $verdict]
  }
}

proc number {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}
puts ""
puts [format "%-18s %-14s %10s %10s %8s  %s" port arc model block diff result]
foreach row $rows {
  lassign $row port arc model_value block_value difference verdict
  puts [format "%-18s %-14s %10s %10s %8s  %s" $port $arc [number $model_value] [number $block_value] [number $difference] $verdict]
}
puts ""
set worst [tcl::mathfunc::max 0 {*}[lmap row $rows {expr {[lindex $row 4] eq "" ? [continue] : abs([lindex $row 4])}}]]
puts "check: $corner corner, [llength $rows] arcs, worst difference [format %.2f $worst] ps against $tolerance_ps ps"
if {$failures} {
  puts "check: $failures arcs outside the tolerance or missing"
  puts "check: FAIL"
  exit 1
}
puts "check: PASS"
