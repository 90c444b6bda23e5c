# Routing of the ECO's changed nets
# The repairs run in a session of their own, so that the router does not
# share memory with both corners' timing and the extracted parasitics. Run
# E1's first attempt in one session was stopped by the kernel at 47 GB.
source flow/load.tcl
read_db $build_dir/6_1_eco_repair.odb
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Route the changed nets in detail
# Nets that kept their wires count as routed, and the router's first three
# passes are meant to route only the others. In run E1 the first pass still
# reported 1.1 million violations at 20% of the die, with or without the
# main routing's guides, and grew past 40 GB, so this stage does not finish
# yet and the flow finishes from 6_route.odb.
set eco_route_end_iteration 20
set drc_report $report_dir/6_1_eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $eco_route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left, listed in $drc_report"

write_stage 6_1_eco
