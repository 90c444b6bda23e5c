# Routing of the ECO's changed nets
# The repairs run in a session of their own, so that the router does not
# share memory with both corners' timing and the extracted parasitics. Run
# E1's first attempt in one session was stopped by the kernel at 47 GB.
# ECO_ROUTE_FROM and ECO_ROUTE_TO name the stages read and written: the
# buffering ECO's by default, the hold ECO's (6_2_hold_repair, 6_2_hold) from
# the Makefile.
source flow/load.tcl
set eco_route_from 6_1_eco_repair
set eco_route_to 6_1_eco
if {[info exists ::env(ECO_ROUTE_FROM)]} {
  set eco_route_from $::env(ECO_ROUTE_FROM)
  set eco_route_to $::env(ECO_ROUTE_TO)
}
read_db $build_dir/$eco_route_from.odb
set_routing_layers -signal $min_route_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free the pins that an earlier attempt found without access
# The router stops with DRT-1231 on a pin whose access points the kept wires
# cover. The nets of the pin's cell and of the cells within 1 um of it lose
# their wires and are routed again, with the guides of the main routing.
set pins {}
if {[info exists ::env(ECO_UNROUTE)]} {
  set pins [lsearch -all -inline -not -exact [split $::env(ECO_UNROUTE) " "] ""]
}
if {[llength $pins]} {
  set boxes {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin"
    }
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
  set freed [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        dict set freed [$net getName] 1
      }
    }
  }
  puts "eco: [dict size $freed] nets freed around [llength $pins] pins without access"
}

# Route the changed nets in detail
# Nets that kept their wires count as routed, and the router's first three
# passes route only the others. Its later passes work around the violations
# that are left, those of the main routing too, so it runs until it is clean
# or reaches the last pass, which ECO_ROUTE_END_ITERATION can set. The first
# pass still works the whole die: on run R4's database with the hold ECO's
# 192 nets it reached 10% after 4.5 minutes at 8 threads and held 35.7 GB
# after 17 minutes, short of 20% (R4's main routing: 10% after 2.4 minutes
# and 27 GB at 20% at 12 threads). So this stage needs the machine's memory
# to itself (runs/r4s_signoff.rst).
set eco_route_end_iteration 20
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  set eco_route_end_iteration $::env(ECO_ROUTE_END_ITERATION)
}
set drc_report $report_dir/${eco_route_to}_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter $eco_route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left, listed in $drc_report"

write_stage $eco_route_to
