# Floorplan
source flow/load.tcl
read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops
source flow/scan_swap.tcl

# Size the outline
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$outline_from_cells} {
  set core_area [expr {($macro_area + $placed_cell_area_um2) / $target_utilization}]
  set width [expr {sqrt($core_area / $aspect_ratio)}]
  set height [expr {$aspect_ratio * $width}]
} else {
  set width $trial_width_um
  set height $trial_height_um
}
set width [expr {round($width / $site_width_um) * $site_width_um}]
set height [expr {round($height / $height_step_um) * $height_step_um}]
set width [format %.3f $width]
set height [format %.3f $height]
puts "floorplan: macro area [format %.0f $macro_area] um2, core $width x $height um"

# Check the outline against the macro arrangement
if {$width < $min_core_width_um || $height < $min_core_height_um} {
  error "core $width x $height um is smaller than the macros need ($min_core_width_um x $min_core_height_um um)"
}

# Make the die, rows and tracks
set core_x0 $die_margin_x_um
set core_y0 $die_margin_y_um
set die_width [format %.3f [expr {$width + 2 * $die_margin_x_um}]]
set die_height [format %.3f [expr {$height + 2 * $die_margin_y_um}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $width}] [expr {$core_y0 + $height}]] -site asap7sc7p5t
set aspect [expr {$die_height / $die_width}]
puts "floorplan: die $die_width x $die_height um, aspect [format %.4f $aspect]"
if {abs($aspect - $aspect_ratio) > 0.01} {
  error "die aspect [format %.4f $aspect] is more than 0.01 from $aspect_ratio"
}
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros
set banks {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $bank_pattern $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp $table_pattern $name -> engine table]} {
    dict set tables $engine $table $inst
  } else {
    error "macro $name ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}
if {[dict size $banks] != 12 || [dict size $tables] != 4} {
  error "found [dict size $banks] banks and [dict size $tables] field engines, expected 12 and 4"
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Place a macro by its lower left corner in core coordinates
proc place {inst x y orientation} {
  set location [list [expr {$::core_x0 + $x}] [expr {$::core_y0 + $y}]]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place the banks
# Banks 0 to 5 are flush with the north edge and 6 to 11 with the south edge,
# in three abutting facing pairs flush with the east edge. The west bank of a
# pair is mirrored so that both face the pair's channel.
lassign [size_of [dict get $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel_um}]
set banks_west [expr {$width - 3 * $pair_width}]
dict for {bank inst} $banks {
  set slot [expr {$bank % 6}]
  set pair [expr {$slot / 2}]
  set x [expr {$banks_west + $pair * $pair_width}]
  if {$slot % 2} {
    set x [expr {$x + $bank_width + $bank_channel_um}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$bank < 6 ? $height - $bank_height : 0.0}]
  place $inst $x $y $orientation
}

# Place the field tables
# Address engines (0, 1) sit in the north-west corner and port engines (2, 3)
# in the south-west corner, the outer engine against the edge. Buckets form a
# mirrored column at the west edge. Index tables face them across a channel,
# and label-set tables face east. The inner engine's tables stand
# table_stack_gap_um from the outer engine's; the narrow gap is blocked below.
lassign [size_of [dict get $tables 0 bucket]] bucket_width bucket_height
lassign [size_of [dict get $tables 0 index]] table_width table_height
set index_x [expr {$bucket_width + $channel_um}]
set label_x [expr {$index_x + $table_width}]
dict for {engine inst_by_table} $tables {
  set north [expr {$engine < 2}]
  set level [expr {$engine % 2}]
  set gap [expr {$level * $table_stack_gap_um}]
  if {$north} {
    set bucket_y [expr {$height - ($level + 1) * $bucket_height - $gap}]
    set table_y [expr {$height - ($level + 1) * $table_height - $gap}]
  } else {
    set bucket_y [expr {$level * $bucket_height + $gap}]
    set table_y [expr {$level * $table_height + $gap}]
  }
  place [dict get $inst_by_table bucket] 0.0 $bucket_y MY
  place [dict get $inst_by_table index] $index_x $table_y R0
  place [dict get $inst_by_table label] $label_x $table_y MY
}
set field_east [expr {$label_x + $table_width}]
puts "floorplan: field tables end at x [format %.2f $field_east], banks start at x [format %.2f $banks_west]"

# Block narrow gaps
# A gap under the channel width between a macro and the core edge or another
# macro gets a hard placement blockage, since its short rows get no taps.
set macros [concat [dict values $banks] [lmap {engine inst_by_table} $tables {dict values $inst_by_table}]]
set macros [join $macros]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set narrow {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set left $core_x0
  set bottom $core_y0
  set right [expr {$core_x0 + $width}]
  set top [expr {$core_y0 + $height}]
  foreach {gap area} [list [expr {$x0 - $left}] [list $left $y0 $x0 $y1] [expr {$right - $x1}] [list $x1 $y0 $right $y1] \
    [expr {$y0 - $bottom}] [list $x0 $bottom $x1 $y0] [expr {$top - $y1}] [list $x0 $y1 $x1 $top]] {
    if {$gap > 1e-3 && $gap < $channel_um} {
      lappend narrow $area
    }
  }
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x1 && $u0 - $x1 > 1e-3 && $u0 - $x1 < $channel_um} {
      lappend narrow [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    }
    if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1 && $v0 - $y1 > 1e-3 && $v0 - $y1 < $channel_um} {
      lappend narrow [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
    }
  }
}
foreach area $narrow {
  lassign $area x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
puts "floorplan: [llength $narrow] narrow gaps blocked"

# Place taps and cut the rows around the macros
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo_um -halo_width_y $macro_row_halo_um

# Place the pins
source flow/pins.tcl

# Report the utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set report [open $report_dir/2_floorplan.txt w]
puts $report "core_width_um $width"
puts $report "core_height_um $height"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_pct [format %.2f $utilization]"
close $report
puts "floorplan: cells [format %.0f $cell_area] um2, utilization [format %.1f $utilization]%"

write_stage 2_floorplan
