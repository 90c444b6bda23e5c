# Global routing
source flow/load.tcl
read_db $build_dir/5_cts.odb
read_timing {slow fast}
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use [get_lib_cells $resize_dont_use_cells]

# Keep signals on M2 to M7
# M8 and M9 carry the chip's power straps, and M1 serves pin access only.
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Reserve tracks for detailed routing
# M2 and M3 carry most pin access, so they give up more capacity than the
# layers above, which the M5 to M7 straps already thin out.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_signal_layer 0.2

# Route globally and stop on overflow
# Pin access is left to the detailed router, which computes it again anyway
# (12 minutes in run B2).
set congestion_report $report_dir/6_route_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "global routing overflows, see $congestion_report: $message"
}
puts "route: global routing has no overflow"

# Repair on global-route parasitics
estimate_parasitics -global_routing
puts "route: at global routing, before repair"
foreach corner {slow fast} {
  puts [format "route: %-5s setup %7.1f ps  hold %7.1f ps" $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
set clock_period_ps [sta::time_sta_ui [[sta::find_clock clk] period]]
set setup_floor_ps [expr {-0.05 * $clock_period_ps}]

# Repair setup at every failing endpoint
# This repair ran only within 5% of the period, taking larger misses for
# logic depth; the repairs at placement and after the tree (run P9) showed
# that they yield to sizing and buffering. Each move here updates the global
# routes' parasitics. -max_iterations does not stop the repair (run P34's
# went past iteration 1,500). The last-gasp and critical-threshold phases
# are skipped as after the tree, where they lost 39 ps in run P34.
set grt_setup_margin_ps 5
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_passes 100 -max_iterations 500 -skip_last_gasp -skip_crit_vt_swap -verbose
puts [format "route: after setup repair, slow setup %.1f ps" [sta::worst_slack -max -scene slow]]

# Repair slew and capacitance after the setup repair
# The setup repairs after the tree and here come after the last slew repair,
# and run B8 had 184 pins over the slew limit at global routing and 425 at
# SS after routing. The margin is the one used after the tree.
set grt_design_margin_percent 20
repair_design -slew_margin $grt_design_margin_percent -cap_margin $grt_design_margin_percent
puts "route: after design repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair the hold misses left after the tree
# Most hold is repaired after the clock tree, on placement parasitics. On
# global-route parasitics the repair inserts buffers slowly (about 35 a
# minute in run R3), so it is capped at 2% of the cells here, and its margin
# is the exact pass's after the tree. A margin of 25 ps, for what hold lost
# from global routing to the extracted wires in run B8, took 77 minutes and
# 2,633 buffers in R3, reached its cap, cost 13.5 ps of setup and left the
# worst endpoint at FF at +0.2 ps; at 5 ps (trial R3G) the repair took 4
# minutes and 237 buffers. What the routed wires take from hold is left to
# the threshold ECO (flow/eco_swap.tcl), which routes nothing again.
set route_hold_margin_ps 5
if {[catch {repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent 2 -verbose} message]} {
  puts "route: hold repair stopped: $message"
}

# Legalize and route the moved nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after repair: $message"
}
global_connect

# Report at global routing
estimate_parasitics -global_routing
set summary [open $report_dir/5_1_grt_slack.txt w]
foreach corner {slow fast} {
  set line [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  puts $summary $line
  puts "route: $line"
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/5_1_grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/5_1_grt_timing.txt

# Hold detailed routing for a design far from closure
# Detailed routing takes most of an hour, and a setup miss of more than 5% of
# the period at global routing does not close in it.
# The first full pass routes anyway, so that every sign-off check gets a
# figure; set route_far_from_closure to 0 to stop here instead.
set route_far_from_closure 1
set setup_slack_ps [sta::worst_slack -max -scene slow]
if {$setup_slack_ps < $setup_floor_ps} {
  if {!$route_far_from_closure} {
    error "setup slack [format %.1f $setup_slack_ps] ps is below [format %.1f $setup_floor_ps] ps, so detailed routing is not started"
  }
  puts "route: setup slack [format %.1f $setup_slack_ps] ps is below [format %.1f $setup_floor_ps] ps; routing anyway for the first full pass"
}

write_stage 5_1_grt
