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
# The layers come from set_routing_layers above. Passes count from 0. The
# first three rip up and route the whole die (77, 106 and 51 minutes at 12
# threads in run R4; 28, 36 and 20 in run B8); the later ones work only where
# violations are left, so the router runs until it is clean or reaches the
# last pass. Run R4 reached its last 6 violations at pass 7 and gained nothing
# in the 22 passes after, which took 40 minutes; the router now stops after
# pass 16, which leaves it nine passes past the point where R4 stopped gaining.
set route_end_iteration 16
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
