# Last hold and slew repair on the routed database
#
# The ECO stage repairs on the detailed route's wires and then routes
# every signal net again (the engine: every net), which moves hold: in
# the fifth pass the clean clone's top went from +10.0 ps after the ECO's
# repair to -20.6 ps at FF on the new wires (paths between the relays'
# registers and the register tree), and in the seventh pass from +10.0 ps
# to -20.1 ps. The ECO also changes clock nets there (leaf splits, the
# engines' clock feed, clock buffers for setup), whose new routes move
# the registers' clock arrivals. This stage repairs the hold misses left
# on the ECO's own wires, and the pins over the slew limit less a margin
# (sign-off read one pin at 0.3225 ns against 0.32 ns on the seventh
# pass's top, after the ECO's route), with new buffers and resized cells
# only: every other cell stays where it is and the clock nets keep their
# wires. A level with neither a hold miss nor a pin over the slew limit
# on those wires keeps the ECO's database and extraction as they are.
#
# Every signal net is then routed again on its kept global route, as the
# ECO's own route does. Routes that kept the wires of the unchanged
# signal nets stopped twice: the sixth pass's top ECO stayed at 1,509
# violations from its sixth round on, and the seventh pass's trial of
# this stage (7,341 nets routed again, 44,443 kept) stopped in its third
# round with DRT-1231 and, routed again in the same session, stayed at
# 551 violations from its fifth round to its 48th with no work done in a
# round. Its first round alone took 41 minutes, as long as a route of
# every net.

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
load_routed_stage eco
apply_dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set eco_spef [stage_spef eco]

time_scan_port_hold
report_stage eco_hold_start

# Pins over Liberty's slew limit (320 ps), and the share of the limit
# that repair leaves to the new routes (280 ps)
set slew_margin 12.5
# In ps, the constraints' unit
set hold [sta::worst_slack -min]
set slew_violations [sta::max_slew_violation_count]
puts [format "eco_hold: hold %.1f ps, %d pins over the slew limit on the ECO's wires" $hold $slew_violations]
if {$hold >= 0 && $slew_violations == 0} {
  # A copy keeps its source's date, older than this stage's stamp, and
  # make then ran the stage again on every call (the sixth pass's clean
  # engine): the copies are dated now
  foreach {source target} [list [file join $build_dir eco.odb] [file join $build_dir eco_hold.odb] \
                              $eco_spef [file join $build_dir eco_hold.spef]] {
    file copy -force $source $target
    file mtime $target [clock seconds]
  }
  puts "eco_hold: kept the ECO's database"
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
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
unlock_cells $locked
legalize_changes 1
check_placement -verbose
global_connect
report_stage eco_hold_repair

# Route again every signal net and the clock nets that changed
take_wires_off changed_clock
global_route -end_incremental -congestion_report_file [file join $report_dir eco_hold_congestion.rpt]
route_eco [file join $report_dir eco_hold_drc.rpt] 1
save_stage eco_hold

# Report on the new extraction
annotate_routed eco_hold
report_stage eco_hold
