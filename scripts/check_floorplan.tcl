# Floorplan and scan check
source flow/settings.tcl
set database $build_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
puts "check: $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A check that fails stops the script unless signoff/pending lists it under
# its own name (a key without a colon, first word of a line) with its figure;
# it is then reported as a listed miss. A listed check that passes fails, so
# that the row is taken out. PENDING_FILE names another file (a test input).
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}
if {![file readable $pending_file]} {
  error "check: cannot read $pending_file"
}
set pending_keys {}
set handle [open $pending_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $handle
set listed_misses 0

proc result {name ok detail} {
  set listed [expr {[lsearch -exact $::pending_keys $name] >= 0}]
  if {$ok && !$listed} {
    puts [format "  %-22s pass  %s" $name $detail]
  } elseif {$ok} {
    puts [format "  %-22s FAIL  %s (passes, but signoff/pending lists it: take the row out)" $name $detail]
    incr ::failures
  } elseif {$listed} {
    puts [format "  %-22s MISS  %s (listed in signoff/pending)" $name $detail]
    incr ::listed_misses
  } else {
    puts [format "  %-22s FAIL  %s" $name $detail]
    incr ::failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.005}]
}

# Read the core and the macros
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set width [expr {[um [$core xMax]] - $core_x0}]
set height [expr {[um [$core yMax]] - $core_y0}]
set macros {}
set banks {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [dict create inst $inst name [$inst getName] orient [$inst getOrient] \
    x0 [expr {[um [$box xMin]] - $core_x0}] y0 [expr {[um [$box yMin]] - $core_y0}] \
    x1 [expr {[um [$box xMax]] - $core_x0}] y1 [expr {[um [$box yMax]] - $core_y0}]]
  lappend macros $entry
  if {[regexp $bank_pattern [$inst getName] -> bank]} {
    dict set banks $bank $entry
  } elseif {[regexp $table_pattern [$inst getName] -> engine table]} {
    dict set tables $engine $table $entry
  }
}

# Core size
result core_size [expr {$width >= $min_core_width_um && $height >= $min_core_height_um}] \
  "[format %.2f $width] x [format %.2f $height] um, at least $min_core_width_um x $min_core_height_um"

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {$outline_from_cells} {
  result utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 2.0}] \
    "[format %.1f $utilization]% against [expr {100.0 * $target_utilization}]% at RTL freeze, within 2 points (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
} else {
  result utilization 1 "[format %.1f $utilization]% on the trial outline (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
}

# Macro count and legality
set placed [llength [lsearch -all -not [lmap entry $macros {[dict get $entry inst] getPlacementStatus}] UNPLACED]]
result macro_count [expr {[llength $macros] == 24 && [dict size $banks] == 12 && [dict size $tables] == 4 && $placed == 24}] \
  "[llength $macros] macros, [dict size $banks] banks, [dict size $tables] engines, $placed placed"
set problems {}
foreach entry $macros {
  dict with entry {
    if {$x0 < -0.001 || $y0 < -0.001 || $x1 > $width + 0.001 || $y1 > $height + 0.001} {
      lappend problems "$name outside the core"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[dict get $a x0] < [dict get $b x1] - 0.001 && [dict get $b x0] < [dict get $a x1] - 0.001 &&
        [dict get $a y0] < [dict get $b y1] - 0.001 && [dict get $b y0] < [dict get $a y1] - 0.001} {
      lappend problems "[dict get $a name] overlaps [dict get $b name]"
    }
  }
}
result macro_legal [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "inside the core, no overlap"}]

# Channels between macros and to the core edge
set problems {}
foreach a $macros {
  dict with a {
    foreach gap [list $x0 [expr {$width - $x1}] $y0 [expr {$height - $y1}]] side {west east south north} {
      if {$gap > 0.005 && $gap < $channel_um - 0.005} {
        lappend problems "$name [format %.2f $gap] um from the $side edge"
      }
    }
  }
  foreach b $macros {
    set overlap_y [expr {[dict get $a y0] < [dict get $b y1] - 0.005 && [dict get $b y0] < [dict get $a y1] - 0.005}]
    set overlap_x [expr {[dict get $a x0] < [dict get $b x1] - 0.005 && [dict get $b x0] < [dict get $a x1] - 0.005}]
    set gap_x [expr {[dict get $b x0] - [dict get $a x1]}]
    set gap_y [expr {[dict get $b y0] - [dict get $a y1]}]
    if {$overlap_y && $gap_x > 0.005 && $gap_x < $channel_um - 0.005} {
      lappend problems "[dict get $a name] and [dict get $b name] [format %.2f $gap_x] um apart"
    }
    # Stacked field tables stand table_stack_gap_um apart
    set stacked [expr {[regexp $table_pattern [dict get $a name]] && [regexp $table_pattern [dict get $b name]] \
      && abs($gap_y - $table_stack_gap_um) < 0.002}]
    if {$overlap_x && $gap_y > 0.005 && $gap_y < $channel_um - 0.005 && !$stacked} {
      lappend problems "[dict get $a name] and [dict get $b name] [format %.2f $gap_y] um apart"
    }
  }
}
result channels [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "every gap is 0, at least $channel_um um, or $table_stack_gap_um um between stacked field tables"}]

# Keep-outs: the corridor and the macro halos
set corridor_south [expr {$corridor_low * $height}]
set corridor_north [expr {$corridor_high * $height}]
set problems {}
foreach entry $macros {
  if {[dict get $entry y0] < $corridor_north && [dict get $entry y1] > $corridor_south} {
    lappend problems "[dict get $entry name] in the corridor"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_x0}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $core_y0}]
  foreach entry $macros {
    if {$cx > [dict get $entry x0] - $macro_row_halo_um && $cx < [dict get $entry x1] + $macro_row_halo_um &&
        $cy > [dict get $entry y0] - $macro_row_halo_um && $cy < [dict get $entry y1] + $macro_row_halo_um} {
      incr intruders
      if {$intruders <= 5} {
        lappend problems "[$inst getName] inside the halo of [dict get $entry name]"
      }
    }
  }
}
if {$intruders > 5} {
  lappend problems "[expr {$intruders - 5}] more cells in halos"
}
result keepouts [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "corridor free of macros, no cell within $macro_row_halo_um um of a macro"}]

# Header stages at their own edges
# The output stage's registers lie in their bound, the east header_out_bound_um
# of the corridor; the input stage's mean x is reported beside them.
set problems {}
set out_count 0
set mid_count 0
set mid_x 0.0
set bound_x0 [expr {$width - $header_out_bound_um}]
set bound_y0 [expr {$corridor_low * $height}]
set bound_y1 [expr {$corridor_high * $height}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_out [regexp {^hdr_out_(data|ctrl)\\?\[[0-9]+\\?\]_reg$} $name]
  set is_mid [regexp {^hdr_mid_(data|ctrl)\\?\[[0-9]+\\?\]_reg$} $name]
  if {!$is_out && !$is_mid} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_x0}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $core_y0}]
  if {$is_mid} {
    incr mid_count
    set mid_x [expr {$mid_x + $cx}]
    continue
  }
  incr out_count
  if {$cx < $bound_x0 - 0.005 || $cy < $bound_y0 - 0.005 || $cy > $bound_y1 + 0.005} {
    if {[llength $problems] < 5} {
      lappend problems "$name at [format %.2f $cx] [format %.2f $cy] um"
    } else {
      lappend problems more
    }
  }
}
if {$out_count != 520 || $mid_count != 520} {
  lappend problems "$out_count output and $mid_count input stage registers, expected 520 each"
}
set outside [llength [lsearch -all -not $problems more]]
set mid_mean [expr {$mid_count ? $mid_x / $mid_count : 0.0}]
result header_stages [expr {![llength $problems]}] [expr {[llength $problems] ? "outside the east bound: [join [lsearch -all -inline -not $problems more] {; }][expr {[lsearch $problems more] >= 0 ? { and more} : {}}]" : "520 output stage registers in the east [format %.1f $header_out_bound_um] um of the corridor, input stage at mean x [format %.1f $mid_mean] um"}]

# Bank orientation and placement
set problems {}
foreach row {north south} first {0 6} {
  set row_banks {}
  for {set bank $first} {$bank < $first + 6} {incr bank} {
    if {[dict exists $banks $bank]} {
      lappend row_banks [dict get $banks $bank]
    }
  }
  set row_banks [lsort -command {apply {{a b} {expr {[dict get $a x0] < [dict get $b x0] ? -1 : 1}}}} $row_banks]
  foreach {west east} $row_banks {
    if {[dict get $west orient] ne "MY" || [dict get $east orient] ne "R0"} {
      lappend problems "pair [dict get $west name] [dict get $west orient], [dict get $east name] [dict get $east orient]"
    }
    if {![near [expr {[dict get $east x0] - [dict get $west x1]}] $bank_channel_um]} {
      lappend problems "[dict get $west name] channel [format %.2f [expr {[dict get $east x0] - [dict get $west x1]}]] um"
    }
  }
  foreach entry $row_banks {
    set flush [expr {$row eq "north" ? [near [dict get $entry y1] $height] : [near [dict get $entry y0] 0]}]
    if {!$flush} {
      lappend problems "[dict get $entry name] not flush with the $row edge"
    }
  }
  if {[llength $row_banks] && ![near [dict get [lindex $row_banks end] x1] $width]} {
    lappend problems "$row banks not flush with the east edge"
  }
}
result bank_orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "west bank MY, east bank R0, $bank_channel_um um channels, flush"}]

# Field-table columns
set problems {}
dict for {engine entries} $tables {
  set bucket [dict get $entries bucket]
  set index [dict get $entries index]
  set label [dict get $entries label]
  set index_x [expr {[dict get $bucket x1] + $channel_um}]
  if {[dict get $bucket orient] ne "MY" || ![near [dict get $bucket x0] 0]} {
    lappend problems "[dict get $bucket name] [dict get $bucket orient] at x [format %.2f [dict get $bucket x0]]"
  }
  if {[dict get $index orient] ne "R0" || ![near [dict get $index x0] $index_x]} {
    lappend problems "[dict get $index name] [dict get $index orient] at x [format %.2f [dict get $index x0]]"
  }
  if {[dict get $label orient] ne "MY" || ![near [dict get $label x0] [dict get $index x1]]} {
    lappend problems "[dict get $label name] [dict get $label orient] at x [format %.2f [dict get $label x0]]"
  }
  set north [expr {$engine < 2}]
  set level [expr {$engine % 2}]
  foreach entry [list $bucket $index $label] {
    set tall [expr {[dict get $entry y1] - [dict get $entry y0]}]
    set gap [expr {$level * $table_stack_gap_um}]
    set expected [expr {$north ? $height - ($level + 1) * $tall - $gap : $level * $tall + $gap}]
    if {![near [dict get $entry y0] $expected]} {
      lappend problems "[dict get $entry name] at y [format %.2f [dict get $entry y0]], expected [format %.2f $expected]"
    }
  }
}
result table_columns [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "buckets MY at the west edge, index R0, label set MY, flush, stacked $table_stack_gap_um um apart"}]

# Pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set die [$::block getDieArea]
  if {$x0 <= [um [$die xMin]] + 0.001} { return west }
  if {$x1 >= [um [$die xMax]] - 0.001} { return east }
  if {$y0 <= [um [$die yMin]] + 0.001} { return south }
  if {$y1 >= [um [$die yMax]] - 0.001} { return north }
  return inside
}
set sides {
  {key_.*} west
  {hdr_in_.*} west
  {res_.*} east
  {hdr_out_.*} east
  {apb_.*} south
  {(clk|pclk|rst_n|presetn|test_mode|scan_en|scan_in.*|scan_out.*)} south
}
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[regexp "^($pattern)$" $name]} {
      set expected $side
      break
    }
  }
  set actual [side_of $bterm]
  incr counted
  if {$expected eq "" || $actual ne $expected} {
    lappend problems "$name on $actual, expected [expr {$expected eq {} ? {no side} : $expected}]"
  }
}
result pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$counted signal pins on their edges"}]

# Header pins at matching heights in the corridor
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^hdr_in_(.*)$} $name -> bit]} {
    continue
  }
  set partner [$block findBTerm hdr_out_$bit]
  set in_box [$bterm getBBox]
  set out_box [$partner getBBox]
  set in_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set out_layer [[[lindex [[lindex [$partner getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set y [expr {([um [$in_box yMin]] + [um [$in_box yMax]]) / 2 - $core_y0}]
  if {$in_layer ne $out_layer || $in_layer ni {M4 M6} || [$in_box yMin] != [$out_box yMin] || $y < $corridor_south || $y > $corridor_north} {
    lappend problems "$name on $in_layer at y [format %.3f $y]"
  }
}
result header_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "hdr_in and hdr_out at one height on M4 or M6, in the corridor"}]

# South pins in their channels
set south_banks {}
dict for {bank entry} $banks {
  if {$bank >= 6} {
    lappend south_banks $entry
  }
}
set south_banks [lsort -command {apply {{a b} {expr {[dict get $a x0] < [dict get $b x0] ? -1 : 1}}}} $south_banks]
set pair_channels {}
foreach {west east} $south_banks {
  lappend pair_channels [list [dict get $west x1] [dict get $east x0]]
}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_x0}]
  if {[regexp {^(apb_.*|pclk|presetn)$} $name]} {
    if {$x > [dict get [lindex $south_banks 0] x0]} {
      lappend problems "$name at x [format %.2f $x], east of the port engines"
    }
  } elseif {[regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $name]} {
    set inside 0
    foreach channel $pair_channels {
      lassign $channel low high
      if {$x > $low && $x < $high} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend problems "$name at x [format %.2f $x], outside the bank pair channels"
    }
  }
}
result south_pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "APB and pclk below the port engines, clk and test pins in the bank pair channels"}]

# Pins clear of the supply straps
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $straps $layer]} {
        continue
      }
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
          lappend problems "[$bterm getName] on a $layer strap"
        }
      }
    }
  }
}
result pin_clearance [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "no signal pin touches a supply strap"}]

# Routing layers
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set problems {}
if {$max_signal_layer ne "M7"} {
  lappend problems "flow settings route signals up to $max_signal_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && $level > $max_level} {
        lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
      }
      if {$supply && [[$box getTechLayer] getName] ne "M9"} {
        lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires} {
  lappend problems "$high_wires signal wire shapes above $max_signal_layer"
}
foreach layer {M8 M9} {
  if {![dict exists $straps $layer]} {
    lappend problems "no supply straps on $layer"
  }
}
result routing_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals on M1 to $max_signal_layer, supply straps on M8 and M9, supply pins on M9"}]

# Scan chains
set heads {}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  incr scan_flops
  set net [$si getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr stitched
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set heads [$bterm getName] 1
    }
  }
}
if {$stitched} {
  result scan_chains [expr {[dict size $heads] <= 16 && $stitched == $scan_flops}] \
    "[dict size $heads] chains from scan_in, $stitched of $scan_flops scan flops stitched, at most 16"
} else {
  result scan_chains 1 "$scan_flops scan flops, not stitched yet"
}

if {$listed_misses} {
  puts "check: $listed_misses listed misses (signoff/pending)"
}
if {$failures} {
  error "check: $failures checks failed"
}
if {$listed_misses} {
  puts "check: all others passed"
} else {
  puts "check: all passed"
}
