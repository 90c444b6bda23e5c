# Timing repair after the clock tree
source flow/load.tcl
read_db $build_dir/5_1_cts_tree.odb
read_timing {slow fast}
set_parasitics
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use [get_lib_cells $resize_dont_use_cells]
set_wire_rc -clock -layer M5

# Port budgets count from the registers' mean clock arrival, so the SDC is
# read against the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup at every failing endpoint
# Run B2's repair (20 passes, 10% of the endpoints) moved no worst slack in
# 15 minutes, so this repair ran only within 5% of the period, which no run
# reached after the tree. That reading was wrong: run P8's placement went from
# -150.1 ps to +0.0 ps in 87 s once the repair took every failing endpoint
# (-repair_tns 100) with 100 passes. After the tree, with both corners and
# the built clock, an iteration takes about 1.5 s (run B8's first trial
# reached -103 ps from -233 ps in 400 iterations). -max_iterations does not
# stop this repair: run P34's went on to iteration 1,225 (about 70 minutes)
# and stopped by its own progress test at -35.8 ps. The two phases that
# follow the main loop, the last-gasp repair and the swap of the critical
# cells to the fastest threshold, then resized 376 more cells and left
# -75.1 ps without taking any move back, so both are skipped.
set cts_setup_margin_ps 10
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes 100 -max_iterations 300 -skip_last_gasp -skip_crit_vt_swap -verbose
puts "cts: after setup repair"
report_worst_slack -max
report_tns

# Clock the gates whose enable still fails later, and repair again
# A clock gate's clock pin comes ahead of its registers by the depth of the
# tree below it. After run P34's repair the worst endpoints were the enables
# of the recent-key table's gate and its copies (-69 to -83 ps, clock pin up
# to 225 ps ahead of the launching pick register), the stage-1 generator's
# gates (-35 and -54 ps) and the label queue's entry gates (to -50 ps), while
# the paths that start at the registers below them kept 59 to 640 ps. Each
# gate whose enable fails gets one clock buffer ahead of its clock pin for
# every 25 ps of launch slack that its registers keep above 10 ps, at most
# two. Before the repair the same rule moved only 32 gates of P34's tree and
# left its worst slack where it was, since the launch paths failed too.
set gate_buffer BUFx12_ASAP7_75t_L
set gate_launch_ps 10.0
set gate_stage_ps 25.0
set gate_max_stages 2
source flow/gate_skew.tcl
if {$gate_moves ne ""} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes 100 -max_iterations 300 -skip_last_gasp -skip_crit_vt_swap -verbose
  puts "cts: after the gate moves and a second setup repair"
  report_worst_slack -max
  report_tns
}

# Repair slew and capacitance with a margin
# Placement parasitics read low against the routed wires: run B6 left 780
# pins over the 320 ps slew limit at SS after routing, most of them on the
# key slots' wide enable nets, which passed here without a margin.
set design_margin_percent 20
repair_design -slew_margin $design_margin_percent -cap_margin $design_margin_percent
puts "cts: after design repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair hold without derates or reconvergence pessimism removal
# With both on, each move retimed the tree's tags and hold repair made no
# progress in 40 minutes. With only the removal off it saw the full derate of
# the shared tree and stopped at its buffer limit after 22,000 buffers. The
# margin stands in for the 5% derates on the unshared branches, about 300 ps
# each at the fast corner, and the constraints are read again to restore them.
# Hold buffers are capped at 8% of the instances. Beyond that the repair
# stalled in the first trial, at one buffer an iteration, and what it leaves
# is reported and taken up after routing.
# The margin was 25 ps, for about 300 ps of unshared clock path on each side.
# With the scan chains ordered by clock leaf (run C1), a scan connection on
# one leaf has about 14 ps of hold slack at FF and needs no buffer (doc/plan.rst,
# Skew budget), but that margin still buffered it, and the pass stopped at its
# cap; at 15 ps (run R1) it still stopped there, with 9,669 of the 12,612 hold
# buffers on scan paths. 10 ps stays under those 14 ps and covers the derate
# on 150 ps of unshared path (8 ps); what it leaves goes to the exact pass.
set hold_margin_ps 10
set hold_buffer_percent 8
unset_timing_derate
sta::set_crpr_enabled 0
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  puts "cts: hold repair stopped at its buffer limit: $message"
}
sta::set_crpr_enabled 1
read_constraints

# Repair hold again as sign-off times it
# The first pass leaves the misses that its margin does not cover. With
# derates and pessimism removal on, this pass inserted 1,901 buffers in a
# few minutes on run B6's routed database after a first pass like the one
# above, and cleared hold at both corners.
set exact_hold_margin_ps 5
set exact_hold_buffer_percent 5
if {[catch {repair_timing -hold -hold_margin $exact_hold_margin_ps -max_buffer_percent $exact_hold_buffer_percent -verbose} message]} {
  puts "cts: exact hold repair stopped: $message"
}

# Legalize the repairs
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after the clock tree: $message"
}
global_connect

# Report both corners
estimate_parasitics -placement
set cts_report $report_dir/5_cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count $report_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $cts_report
report_checks -path_delay min -scenes fast -group_path_count $report_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $cts_report
report_clock_skew -digits 1 >> $cts_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $cts_report
set summary [open $report_dir/5_cts_slack.txt w]
foreach corner {slow fast} {
  set line [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  puts $summary $line
  puts "cts: $line"
}
close $summary

write_stage 5_cts
