# Fill and final views

source flow/lib/common.tcl
load_stage eco_refix

# Fill every gap in the rows, with fillers of each threshold flavour so
# that every implant region can be filled
set filler_cells {}
foreach {vt suffix} $vt_flavours {
  lappend filler_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the final database, layout and netlist before any extraction,
# which would drop the router's patches
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $filler_cells [file join $build_dir final.v]

# Extract the routed wires for the hand-off parasitics
annotate_routed final
puts "final: wrote [file join $build_dir final.odb] after [expr {[clock seconds] - $::session_start}] s"
