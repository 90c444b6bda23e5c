# Finishing
source flow/load.tcl

# The routed database, or the ECO stage's when FINISH_FROM names it
set finish_from 6_route
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
}
read_db $build_dir/$finish_from.odb
read_timing {slow fast}
set_parasitics
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Rename clock delay buffers that share their net's name
# The clock balance named each buffer and its output net alike until the
# names were set apart, and a Verilog netlist cannot hold both (run B8).
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkdelay([0-9]+)$} $name -> number] && [$block findNet $name] ne "NULL"} {
    $inst rename clkdelay_buf$number
    incr renamed
  }
}
puts "finish: $renamed clock delay buffers renamed apart from their nets"

# Fill the rows
# Only filler cells go in after routing, since decap cells can break the
# spacing to wires already routed over their sites. Each threshold's implant
# needs fillers of its own.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fill_cells
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after filling: $message"
}
global_connect

write_stage 6_final

# Write the DEF and the netlist
# The netlist leaves out taps and fillers, which have no function.
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.def and $build_dir/6_final.v"

# Stream the GDS
# KLayout reads the LEF files of a technology file relative to the DEF's
# folder, and a GDS streamed with paths that miss loses its vias with only a
# warning. The technology file is therefore written with absolute paths.
set klayout_tech $build_dir/klayout.lyt
set template [open $platform_dir/KLayout/asap7.lyt]
set tech_text [read $template]
close $template
set lef_entries [join [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $tech_text $lef_entries tech_text
set out [open $klayout_tech w]
puts -nonewline $out $tech_text
close $out
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
# The SRAMs have no layout in the kit and stay empty cells in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$build_dir/6_final.gds -rd tech_file=$klayout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $build_dir/6_final.gds"
