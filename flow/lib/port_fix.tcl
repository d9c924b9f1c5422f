# Clock fixes decided on the routed wires, ahead of the last fixes
#
# The ECO stage moves port registers' clock arrivals on the detailed
# route's extraction, but each of its rounds after the first reads the
# nets that the one before changed on placement estimates. On the
# thirteenth pass's top the estimate of a 175 um clock wire read three
# port registers 44.5 ps before the mean arrival, the step delayed them by
# a buffer, and on the routed wires they came 100.1 ps after the mean at
# SS (sign-off's port skew limit is 51.98 ps). This stage reads the
# threshold-swapped database on the last hold repair's extraction, which
# the swaps keep, and runs the level's own clock fixes
# (flow/LEVEL/port_fix.tcl) on those wires alone. Their changes are
# legalized around every other cell, and only the changed nets and the
# signal nets of the cells beside them are routed again. The last fixes
# stage then repairs setup, slew and hold on this stage's extraction, so
# that the paths of the moved registers are repaired on routed clock
# wires, not on estimates.
#
# A level without its own fixes, or whose fixes change nothing, keeps the
# threshold swaps' database and the last hold repair's extraction, byte
# for byte.

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
source flow/lib/eco_route.tcl
# The threshold swaps' database on the last hold repair's extraction, as
# the last fixes stage loaded it before this stage
set resume [load_resumable_stage vt_swap eco_hold]
set start_spef [stage_spef eco_hold]

# The level's fixes define level_port_fix, which makes the changes and
# returns the cells that it moved and the count of its changes, and
# level_port_report, which reports on the wires loaded
set level_fix_script [file join flow $::env(BLOCK) port_fix.tcl]
set level_fix [file exists $level_fix_script]
if {$level_fix} {
  source $level_fix_script
}
if {$resume eq ""} {
  report_stage port_fix_start
  set moved {}
  set changes 0
  if {$level_fix} {
    note_layout
    global_route -start_incremental
    lassign [level_port_fix] moved changes
  }
  if {!$changes} {
    keep_stage_files [list [file join $build_dir vt_swap.odb] [file join $build_dir port_fix.odb] \
                        $start_spef [file join $build_dir port_fix.spef]]
    puts "port_fix: kept the threshold swaps' database and the last hold repair's extraction"
    exit
  }

  # Legalize the new and moved cells around every cell that keeps its
  # master and place
  set locked [lock_placed_cells 1]
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  unlock_cells $locked
  check_placement -verbose
  global_connect
  set changed [changed_cells]
  puts "port_fix: [llength $changed] cells new, resized or moved"
  foreach inst $changed {
    puts [format "port_fix: %s (%s) at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
      {*}[lmap value [$inst getLocation] {microns $value}]]
  }

  route_changed_nets port_fix [info script]
}
# The last fixes stage reads this stage's extraction
finish_routed_stage port_fix $resume
if {$level_fix} {
  level_port_report "on the new extraction"
}
