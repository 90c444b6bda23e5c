# IR feed points under the bump pads
source flow/load.tcl
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set bump_pitch_um 50.0
set pad_um 16.0
set point_um 1.6
set point_pitch_um 1.8
set power_layer M9

# Collect the vertical straps of a net on the power layer (centre, bottom, top, half width)
proc straps {net_name} {
  global block dbu power_layer
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $power_layer} {
        continue
      }
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height <= $width} {
        continue
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {$width / 2.0 / $dbu}]]
    }
  }
  if {![llength $found]} {
    error "net $net_name has no straps on $power_layer"
  }
  return [lsort -real -index 0 -unique $found]
}

proc strap_at {straps x} {
  foreach strap $straps {
    if {abs([lindex $strap 0] - $x) < 0.01} {
      return $strap
    }
  }
  return ""
}

# List the feed points of one pad on the strap under it
# Feed the strap along the whole pad, because the IR solver ties the strap
# between two M8 crossings to the northern one only, and a point that stops
# short of the crossing under the pad is charged for the strap up to the next
# one. A pad may overhang the die, and only points wholly on the strap count.
proc pad_points {strap y} {
  global pad_um point_um point_pitch_um
  lassign $strap x low high
  set half [expr {$point_um / 2}]
  set reach [expr {$pad_um / 2 - $half}]
  set points {}
  for {set offset [expr {-$reach}]} {$offset <= $reach + 1e-6} {set offset [expr {$offset + $point_pitch_um}]} {
    set point_y [expr {$y + $offset}]
    if {$point_y - $half >= $low && $point_y + $half <= $high} {
      lappend points [list $x $point_y]
    }
  }
  return $points
}

set vdd_straps [straps VDD]
set vss_straps [straps VSS]

# Register the bump grid on the block
# VDD bumps stand on the westmost VDD strap and every 50 um east of it, in
# rows every 50 um from the die's south edge. Each VSS bump stands on the
# VSS strap just west of a VDD column, half a pitch north of a VDD row. Each
# rail then has a pad within 25 um of every die edge, and every pad but the
# south VDD row covers an M8 crossing of its own net.
set vdd_x0 [lindex $vdd_straps 0 0]
set columns [dict create VDD {} VSS {}]
for {set x $vdd_x0} {$x < $die_x1} {set x [expr {$x + $bump_pitch_um}]} {
  set vdd [strap_at $vdd_straps $x]
  if {$vdd eq ""} {
    error "no VDD strap at x = [format %.3f $x] for the $bump_pitch_um um bump grid"
  }
  dict lappend columns VDD $vdd
  set vss ""
  foreach strap $vss_straps {
    if {[lindex $strap 0] < $x} {
      set vss $strap
    }
  }
  if {$vss ne "" && $x - [lindex $vss 0] < $bump_pitch_um / 2} {
    dict lappend columns VSS $vss
  }
}

# Place the pads and their feed points
set row_offsets [dict create VDD 0.0 VSS [expr {$bump_pitch_um / 2}]]
set points [dict create VDD {} VSS {}]
set pads [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach strap [dict get $columns $net] {
    for {set y [expr {$die_y0 + [dict get $row_offsets $net]}]} {$y - $pad_um / 2 < $die_y1} \
        {set y [expr {$y + $bump_pitch_um}]} {
      set found [pad_points $strap $y]
      if {[llength $found]} {
        dict lappend points $net {*}$found
        dict lappend pads $net [list [lindex $strap 0] $y]
      }
    }
  }
}

# Check that every pad covers only straps of its own net
foreach {net other} {VDD VSS VSS VDD} {
  set other_straps [set [string tolower $other]_straps]
  foreach pad [dict get $pads $net] {
    lassign $pad x y
    foreach strap $other_straps {
      if {abs([lindex $strap 0] - $x) - [lindex $strap 3] < $pad_um / 2} {
        error "$net pad at ([format %.3f $x], [format %.3f $y]) covers a $other strap"
      }
    }
  }
}

# Check that the two grids interleave without touching
foreach vdd [dict get $pads VDD] {
  foreach vss [dict get $pads VSS] {
    if {abs([lindex $vdd 0] - [lindex $vss 0]) < $pad_um && abs([lindex $vdd 1] - [lindex $vss 1]) < $pad_um} {
      error "VDD pad at ([join $vdd ", "]) overlaps VSS pad at ([join $vss ", "])"
    }
  }
}

# Check the feed reach from each die edge
set reach_um [expr {$bump_pitch_um / 2}]
foreach net {VDD VSS} {
  set west 1e9
  set east 1e9
  set south 1e9
  set north 1e9
  foreach point [dict get $points $net] {
    lassign $point x y
    set west [expr {min($west, $x - $die_x0)}]
    set east [expr {min($east, $die_x1 - $x)}]
    set south [expr {min($south, $y - $die_y0)}]
    set north [expr {min($north, $die_y1 - $y)}]
  }
  foreach edge {west east south north} {
    if {[set $edge] > $reach_um} {
      error "$net is fed [format %.1f [set $edge]] um from the $edge edge, more than $reach_um um"
    }
  }
  puts "power: $net fed [format %.1f $west] um from the west edge, [format %.1f $east] east,\
    [format %.1f $south] south, [format %.1f $north] north"
}

set output signoff/pcl.power.toml
if {[info exists ::env(POWER_TOML)]} {
  set output $::env(POWER_TOML)
}
set out [open $output w]
puts $out "# Generated by scripts/power_sources.tcl from the power grid; do not edit."
puts $out "# [llength [dict get $pads VDD]] VDD and [llength [dict get $pads VSS]] VSS bump pads of $pad_um um on interleaved"
puts $out "# $bump_pitch_um um grids, fed every $point_pitch_um um along the $power_layer strap under each pad."
puts $out "\[power\]"
puts $out "mode = \"func\""
puts $out "from_ns = \"traffic_start_ns\""
puts $out "to_ns = \"traffic_end_ns\""
puts $out "# Each bank's SRAM at 2.5 mW and each field table at 1.5 mW on top of Liberty"
puts $out "macro_mw.fakeram_256x128 = 2.5"
puts $out "macro_mw.fakeram_256x64 = 1.5"
puts $out "macro_mw.fakeram7_64x256 = 1.5"
foreach net {VDD VSS} {
  set lines {}
  foreach point [dict get $points $net] {
    lappend lines [format {["%s", %.3f, %.3f]} $power_layer {*}$point]
  }
  puts $out "sources.$net = \["
  puts $out "  [join $lines ",\n  "]"
  puts $out "\]"
}
close $out
puts "power: [llength [dict get $pads VDD]] VDD and [llength [dict get $pads VSS]] VSS bumps,\
  [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points written to $output"
