# Last hold repair on the routed database
#
# The ECO stage repairs on the detailed route's wires and then routes
# every signal net again (the engine: every net), which moves hold: in
# the fifth pass the clean clone's top went from +10.0 ps after the ECO's
# repair to -20.6 ps at FF on the new wires (paths between the relays'
# registers and the register tree). This stage repairs the hold misses
# left on the ECO's own wires, and routes again only the nets that its
# buffers change and their neighbours' signal nets, so that every other
# wire stays as it was timed. A level with no hold miss
# on those wires keeps the ECO's database and extraction as they are.

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
load_routed_stage eco
apply_dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set eco_spef [stage_spef eco]

time_scan_port_hold
report_stage eco_hold_start

set hold [sta::worst_slack -min]
if {$hold >= 0} {
  # A copy keeps its source's date, older than this stage's stamp, and
  # make then ran the stage again on every call (the sixth pass's clean
  # engine): the copies are dated now
  foreach {source target} [list [file join $build_dir eco.odb] [file join $build_dir eco_hold.odb] \
                              $eco_spef [file join $build_dir eco_hold.spef]] {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }
  puts [format "eco_hold: hold %.1f ps on the ECO's wires; kept the ECO's database" [expr {$hold * 1e12}]]
  exit
}

note_layout
global_route -start_incremental
# The repair legalizes the whole block as it inserts buffers: on the
# seventh pass's top it moved 18,959 of 52,173 cells, whose nets then
# lost their wires (17,157 nets taken off and 33,705 already bare, a full
# route). With every placed cell locked, the same repair in a trial
# session inserted the same 1,240 buffers to the same hold (+10.0 ps)
# and moved no cell.
set locked [lock_placed_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
unlock_cells $locked
legalize_changes 1
check_placement -verbose
global_connect
report_stage eco_hold_repair

# Route again only the nets whose pins or cells the repair changed
take_wires_off changed
global_route -end_incremental -congestion_report_file [file join $report_dir eco_hold_congestion.rpt]
route_eco [file join $report_dir eco_hold_drc.rpt] 1
save_stage eco_hold

# Report on the new extraction
annotate_routed eco_hold
report_stage eco_hold
