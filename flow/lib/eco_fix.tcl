# Last slew and hold repair on the clock fixes' database (the
# threshold-swapped database where a level has no clock fixes of its
# own), and again on its own route, keeping the wires of every net that
# it does not change
#
# The last hold repair routes every signal net again, and that route can
# leave a pin over the slew limit that no later stage sees: on the eighth
# pass's top, sign-off read 0.3882 ns against 0.32 ns at
# u_router.g_pending[3].pending_word[104]/D, a net that the repair had
# not changed. This stage repairs the pins over the slew limit less the
# margin, and the hold misses, with new buffers and resized cells only,
# every placed cell locked, and routes only the changed nets and the
# signal nets of the cells beside them (take_wires_off changed). A trial
# of its slew repair on the eighth pass's threshold-swapped top (runs
# record of the eighth pass) inserted two buffers, routed 35 nets and
# kept 54,353: 280, 162, 161 and 0 violations in four rounds, 58.5
# minutes at 8 threads, no pin over the slew limit after it.
#
# Hold out of a hard block is timed here with the block's arcs derated
# to 0.90 on the early side, in place of the constraints' 0.95. The
# views' register-to-output arcs come from one analysis, and flat timing
# of the eighth pass's top read the path from u_engine0's cand_data[49]
# register into g_relay[0].u_candidate.data_stage[166] at -14.4 ps at SS
# where the top on the views read +7.7 ps (the engine's pin reached
# 23.6 ps earlier than the slow view's 410.3 ps: its register is clocked
# 12.6 ps later in the engine's max analysis than in its min, from the
# Liberty's min and max pin capacitances), and cand_data[104] into
# data_stage[221] at -10.2 ps at FF against +2.4 ps. With the engine's
# arcs at 0.90 the same session read -13.9 ps and -10.7 ps on those two
# paths; at 0.90, 56 endpoints missed hold at SS and 244 at FF, against
# none at 0.95 (a trial session on that top's threshold-swapped
# database). Setup keeps the views as they are.

# A level with no hold miss (on the derated arcs), no pin over the slew
# limit and no setup under its own fixes' target keeps its source stage's
# database and extraction as they are, byte for byte.

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
source flow/lib/eco_route.tcl
# The clock fixes' database on their extraction (the last hold repair's,
# copied, where they change nothing: the threshold swaps keep every wire
# and write no extraction of their own). Its procedures and the shared
# setup stay unchanged, since every stage that sources them is stamped
# with them.
#
# The same script runs twice: as the last fixes (eco_fix, on the clock
# fixes' database) and again on the last fixes' own route (eco_refix, on
# eco_fix's database and extraction), named by FIX_STAGE and FIX_SOURCE.
# The last fixes' clock-gate delays and hold repair time the new clock
# buffers' nets on placement estimates, which read clock wires short: on
# the fourteenth pass's top the gate delay of link 0's track FIFO left
# hold at +5.4 ps before the route and -6.2 ps at FF after it, on scan
# paths into that FIFO. The second run repairs what the route left, on
# the routed wires, and keeps its source's database where nothing is
# left.
set fix_stage eco_fix
set fix_source port_fix
if {[info exists ::env(FIX_STAGE)]} {
  set fix_stage $::env(FIX_STAGE)
  set fix_source $::env(FIX_SOURCE)
}
set resume [load_resumable_stage $fix_source $fix_source]

set hard_block_hold_derate 0.90
if {[llength $hard_blocks]} {
  foreach hard_block $hard_blocks {
    set_timing_derate -early -cell_delay $hard_block_hold_derate [get_lib_cells */$hard_block]
  }
  puts "$fix_stage: hard blocks' arcs derated by $hard_block_hold_derate on the early side"
}
if {$resume eq ""} {
  report_stage ${fix_stage}_start

  # The same share of the slew limit as the last hold repair leaves to the
  # routes (280 ps against 320 ps), and a hold margin for the new routes of
  # the changed nets and their neighbours (the trial above moved hold by
  # 0.7 ps at SS on a path through neither new buffer)
  set slew_margin 12.5
  set fix_hold_margin 5
  set hold [sta::worst_slack -min]
  set slew_violations [sta::max_slew_violation_count]
  puts [format "%s: hold %.1f ps, %d pins over the slew limit" $fix_stage $hold $slew_violations]
  report_check_types -max_slew -violators
  # A level's own last fixes (flow/LEVEL/eco_fix.tcl) run where setup
  # lies under the setup target; a level without them keeps the stage as
  # above. The target covers the difference between this stage's timing
  # and sign-off's: on the fourteenth pass's top this stage's second run
  # read +1.1 ps of setup at SS into g_link[3].u_link_rx.main_data[35]
  # and kept its source, and sign-off read -0.9 ps there (the same
  # required time, an arrival 2.0 ps later on its own extraction).
  set fix_setup_target 5.0
  set level_fix_script [file join flow $::env(BLOCK) eco_fix.tcl]
  set level_fix [expr {[file exists $level_fix_script] && [sta::worst_slack -max] < $fix_setup_target}]
  if {$hold >= 0 && $slew_violations == 0 && !$level_fix} {
    keep_stage_files [list [file join $build_dir $fix_source.odb] [file join $build_dir $fix_stage.odb] \
                        [stage_spef $fix_source] [file join $build_dir $fix_stage.spef]]
    puts "$fix_stage: kept the $fix_source stage's database and extraction"
    exit
  }

  note_layout
  global_route -start_incremental
  set locked [lock_placed_cells]
  if {$level_fix} {
    source $level_fix_script
  }
  repair_design -slew_margin $slew_margin
  repair_timing -hold -hold_margin $fix_hold_margin -max_buffer_percent 5
  unlock_cells $locked
  legalize_changes 1
  check_placement -verbose
  global_connect
  report_stage ${fix_stage}_repair
  set changed [changed_cells]
  puts "$fix_stage: [llength $changed] cells new, resized or moved"

  route_changed_nets $fix_stage [info script]
}
finish_routed_stage $fix_stage $resume
puts [format "%s: hold %.1f ps (hard blocks' arcs derated), %d pins over the slew limit after the route" \
  $fix_stage [sta::worst_slack -min] [sta::max_slew_violation_count]]
report_check_types -max_slew -violators
