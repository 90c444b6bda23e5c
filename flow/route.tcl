# Detailed routing
# The global routes come from 5_1_grt.odb, which holds the guides; the
# decision to route a design far from closure is made at its end.
source flow/load.tcl
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set route_far_from_closure 1

# Keep signals on M2 to M7
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Route in detail
# The layers come from set_routing_layers above. The router stops after the
# pass numbered route_end_iteration, so that a run that does not converge
# still leaves a database and a violation report. Passes count from 0. The
# first three rip up and route the whole die (27 and 40 minutes for the
# first two at 12 threads in run B6, which stopped there with 5,832
# violations); the later ones work only where violations are left.
set route_end_iteration 4
set drc_report $report_dir/6_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations routing violations left"
if {$violations} {
  if {!$route_far_from_closure} {
    write_db $build_dir/6_route_failed.odb
    error "$violations routing violations, listed in $drc_report"
  }
  puts "route: $violations routing violations left for the first full pass, listed in $drc_report"
}

write_stage 6_route
