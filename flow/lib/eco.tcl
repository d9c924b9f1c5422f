# Timing repair on the routed database

source flow/lib/common.tcl
source flow/lib/eco_procs.tcl
source flow/lib/feed.tcl
load_routed_stage detail_route
apply_dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# Levels whose reroute below keeps the wires of the nets that the changes
# leave alone. The engine was signed off with a full reroute; moving it
# over means laying it out and signing it off again.
set keep_wires [expr {$::env(BLOCK) in {honeyeater_vtx}}]

# Annotate both corners from one extraction. Extracted with both corners
# loaded, the engine read setup 92 ps better than sign-off. Where wires
# are kept, the extraction is the one that the detailed route stage made
# after saving its database, which the loading above read: extracting in
# this session rewrites the wires, and the router then found the kept
# nets' pins unconnected (_00001_ went from 202 wire entries to 38).
if {$keep_wires} {
  set start_spef [stage_spef detail_route]
} else {
  annotate_routed eco_start
  set start_spef [file join $build_dir eco_start.spef]
}
time_scan_port_hold
report_stage eco_start

# Note each cell's master and place and each routed net's pins before
# any change, so that only the nets that the changes touch are routed
# again below
if {$keep_wires} {
  note_layout
}

# The global router follows the changes from here on: without it, the
# first cell swap of repair crashed in its database callback.
global_route -start_incremental

# Split off the registers of each clock leaf whose clock-pin slew on the
# routed wires is over sign-off's limit onto a copy of the leaf buffer
# placed among them. The limit holds at the typical corner; the slow
# corner timed here has the larger slews. In the second pass one leaf of
# the engine, routed round its neighbours, read 88.6 ps at 18 um where
# leaves twice as wide read under 45 ps.
source flow/lib/leaves.tcl
set clock_slew_limit 60
# Nets whose pins the steps below change, whose extracted wires no longer
# hold
set eco_changed_nets {}
set clock_pin_counts {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_pin_counts [$net getName] [llength [$net getITerms]]
  }
}
split_slow_leaves $clock_slew_limit 10.0 eco_leaf_clkbuf
dict for {name count} $clock_pin_counts {
  if {[llength [[$block findNet $name] getITerms]] != $count} {
    lappend eco_changed_nets $name
  }
}

# Size up the drivers of nets whose slew at a cell pin on the routed wires
# is over the limit less a margin for the new routes, a step at a time,
# before the estimates below take up the changes. The flow had
# repaired slew only on placement estimates; repair_design on the routed
# top of the second pass found none of the 18 pins over Liberty's limit
# that sign-off found there.

# Whether a cell is kept out of repair
proc kept_out {cell_name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $cell_name]} {
      return 1
    }
  }
  return 0
}
# The next larger drive of a cell among the sizes of its name, such as
# AO21x1 to AO21x2, on the same threshold voltage, or "" if there is none
proc larger_size {cell} {
  set name [get_name $cell]
  if {![regexp {^(.+x)[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $name -> prefix suffix]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  set best_area 0
  foreach candidate [get_lib_cells -quiet */${prefix}*${suffix}] {
    set candidate_name [get_name $candidate]
    set candidate_area [get_property $candidate area]
    if {![regexp "^[string map {. \\.} $prefix]\[0-9p\]+f?$suffix\$" $candidate_name] ||
        $candidate_area <= $area || [kept_out $candidate_name]} {
      continue
    }
    if {$best eq "" || $candidate_area < $best_area} {
      set best $candidate
      set best_area $candidate_area
    }
  }
  return $best
}

proc upsize_slew_drivers {limit rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach net [get_nets *] {
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set worst 0
      set driver ""
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![string match *_ASAP7_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
          continue
        }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        }
      }
      if {$worst > $limit && $driver ne ""} {
        lappend drivers $driver $worst
      }
    }
    set resized 0
    foreach {driver slew} $drivers {
      set inst [get_cells -of_objects $driver]
      set cell [get_lib_cells -of_objects $inst]
      set name [get_name $cell]
      set best [larger_size $cell]
      if {$best eq ""} {
        puts [format "eco: %s at %.1f ps slew has no larger size" [get_full_name $driver] $slew]
        continue
      }
      replace_cell $inst $best
      puts [format "eco: %s at %.1f ps slew sized %s to %s" [get_full_name $driver] $slew $name [get_name $best]]
      incr resized
    }
    puts "eco: round $round sized up $resized of [expr {[llength $drivers] / 2}] drivers over $limit ps slew"
    if {!$resized} {
      break
    }
  }
}
# Liberty's transition limit is 320 ps; the new routes get 40 ps of it
upsize_slew_drivers 280 3

# Buffer the loads that still read over the limit, which sizing leaves to
# the wire. In the second pass the top's scan inputs ran from the west edge
# to the engines' pins on single M4 wires of up to 10.5 kOhm, 2.7 ns of
# slew at the engine pins, where the engine's view sets no limit for
# sign-off to read. A net with one load gets a chain of repeaters evenly
# on the straight line from driver to load; a net with several gets one
# buffer for its slow loads, half way from the driver to their centre,
# since a weak driver as well as a long wire can be the cause. The
# legalizer below moves them onto rows.
proc db_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}
proc buffer_slow_loads {limit spacing buffer} {
  set added 0
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set slow {}
    set worst 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      lappend loads $pin
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend slow $pin
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver eq "" || ![llength $slow]} {
      continue
    }
    lassign [db_pin_xy $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach pin $slow {
      lassign [db_pin_xy $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $slow]}]
    set load_y [expr {$sum_y / [llength $slow]}]
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count 1
    if {[llength $loads] == 1} {
      set count [expr {max(1, int($length / $spacing))}]
    }
    set targets $slow
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set name eco_repeater_[incr added]
      # The command makes the name unique by a suffix, so the pin is
      # found from the instance that it returns
      set inserted [insert_buffer -buffer_cell $buffer -load_pins $targets -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$driver_x + $fraction * ($load_x - $driver_x)}] [expr {$driver_y + $fraction * ($load_y - $driver_y)}]]]
      set targets [get_pins -of_objects $inserted -filter "direction == input"]
    }
    lappend ::eco_changed_nets [get_full_name $net]
    puts [format "eco: %s read %.1f ps at %d of %d loads %.1f um from its driver, %d buffers" \
      [get_full_name $net] $worst [llength $slow] [llength $loads] $length $count]
  }
  puts "eco: $added buffers for slow loads"
}
buffer_slow_loads 280 100.0 $balance_buffer

# Copy a SPEF without the named nets, whose names may differ from the
# SPEF's in their escapes
proc drop_spef_nets {in out names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ ""} $name] 1
  }
  set ids {}
  set in_map 0
  set skip 0
  set dropped 0
  set source [open $in r]
  set sink [open $out w]
  while {[gets $source line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> id name]} {
      if {[dict exists $wanted [string map {\\ ""} $name]]} {
        dict set ids $id 1
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
      set in_map 0
      if {[dict exists $ids $id]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    }
    puts $sink $line
  }
  close $source
  close $sink
  if {$dropped != [dict size $wanted]} {
    error "drop_spef_nets: dropped $dropped of [dict size $wanted] nets from $in"
  }
}

# Estimate the nets that the split and repair make or change from their
# placement, and time the others on their extracted wires, leaving out
# those whose pins changed above
proc annotate_changed_nets {} {
  global build_dir start_spef eco_changed_nets loaded_corners
  estimate_parasitics -placement
  set kept_spef [file join $build_dir eco_kept.spef]
  drop_spef_nets $start_spef $kept_spef $eco_changed_nets
  puts "eco: [llength $eco_changed_nets] changed nets estimated from placement"
  foreach corner $loaded_corners {
    read_spef -corner $corner $kept_spef
  }
}
annotate_changed_nets

# Bring the registers back to the hardened blocks' clock pins plus the
# blocks' own latency, which the routed blocks' views can have moved
# since the tree was built, with the delay buffers below the feed's tap
# for the registers' tree where it has one.
if {[info exists block_clock_feed] && $block_clock_feed} {
  # The tree stage's register_mean estimates every net from placement
  # before it measures. Here that replaced the routed extraction of the
  # whole top for the match and the repair after it: the fourth pass's
  # ECO read the engine clock pins at 382 ps at SS where the routed
  # wires give 521 ps, put the feed 61 ps later, and read +13.1 ps of
  # setup and +10.0 ps of hold that the routed top then read as -76.1 ps
  # and -62.8 ps. The ECO measures on the extraction read above.
  proc register_mean {clock} [string map {"estimate_parasitics -placement" ""} [info body register_mean]]
  # With both corners loaded, the tree stage's block_arrival takes the
  # early arrival from the fast corner and the late one from the slow
  # corner: on the clean clone's routed top it read the engine clock pins
  # at 426 ps where the slow corner gives 493 ps and the fast 357 ps. The
  # ECO reads them at the first loaded corner, as register_mean reads the
  # registers.
  proc block_arrival {iterms} {
    set skipped [lmap macro [::clock_arrival::macros] {
      if {$macro in $::hard_blocks} continue
      set macro
    }]
    set arrival {}
    dict for {clock pins} [::clock_arrival::latencies $skipped] {
      dict for {pin corners} $pins {
        dict set arrival [get_full_name $pin] [lindex [dict values $corners] 0]
      }
    }
    set times {}
    foreach iterm $iterms {
      lappend times [expr {[dict get $arrival [get_full_name [sta_pin $iterm]]] * 1e12}]
    }
    return $times
  }
  set clock_name [lindex $block_clock_pins 0]
  set port_net [[$block findBTerm $clock_name] getNet]
  lassign [feed_match_loads $port_net] tree_loads feed_load
  set block_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      lappend block_pins [$inst findITerm $clock_name]
    }
  }
  # Number the new delay buffers above every instance count, clear of
  # the tree stage's names
  set feed_buffers [llength [$block getInsts]]
  set first_feed_buffer $feed_buffers
  match_block_latency $clock_name $tree_loads $feed_load $block_pins [block_latency]
  # The clock port's net, whose loads the match moved onto delay buffers,
  # is estimated from placement with the other changed nets
  if {$feed_buffers > $first_feed_buffer} {
    lappend eco_changed_nets [$port_net getName]
    annotate_changed_nets
  }
}

# Run the level's own steps on the routed tree
set level_eco_script [file join flow $::env(BLOCK) eco.tcl]
if {[file exists $level_eco_script]} {
  source $level_eco_script
}

# Repair setup by sizing, threshold and pin swaps. Rebuffering and
# buffer removal on the routed nets stopped with RSZ-0074 (a net whose
# global route reached one of its two pins).
repair_timing -setup -setup_margin 10 -skip_last_gasp -max_passes 5 -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Whether a register's data input or output meets a port, since sign-off
# holds port registers near the mean clock arrival
proc on_port_path {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[string first / [get_full_name $start]] < 0} {
        return 1
      }
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {[string first / [get_full_name $end]] < 0} {
        return 1
      }
    }
  }
  return 0
}

# Clock each register that still misses setup later, by a short chain of
# buffers at its clock pin, where the paths that it launches have room
# for the delay. Port registers, the relays on the blocks' feed and
# macros keep their arrival.
proc delay_late_registers {buffer step margin most} {
  set relays [fed_registers]
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$end pin]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend ends [list [$pin instance] [expr {[$end slack] * 1e12}]]
    }
  }
  set added 0
  foreach entry $ends {
    lassign $entry inst slack
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match *DF* [[$db_inst getMaster] getName]] || [dict exists $relays [$db_inst getName]] || [on_port_path $inst]} {
      continue
    }
    set room 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set room [expr {min($room, [get_property $pin slack_max])}]
    }
    set needed [expr {int(ceil((-$slack + $margin) / $step))}]
    set count [expr {min($needed, int(($room - 2 * $margin) / $step), $most)}]
    if {$count < 1} {
      continue
    }
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    lassign [$db_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name skew_clkbuf_[incr added]
      insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    }
    puts [format "eco: %s clocked later by %d buffers, setup slack %.1f ps, %.1f ps on the paths it starts" \
      [get_full_name $inst] $count $slack $room]
  }
  puts "eco: $added clock buffers for setup"
}
delay_late_registers $balance_buffer $balance_step 10 4
report_checks -path_delay max -format slack_only

# Repair hold
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -allow_setup_violations
}
# Legalize the new and resized cells, around the others where their
# wires are kept
legalize_changes $keep_wires
check_placement -verbose
global_connect
report_stage eco_repair

# Take the wires off the nets to be routed again. Where wires are kept,
# the clock nets whose pins, or whose cells' masters or places, did not
# change keep the wires that the repair above was timed on, and every
# signal net is routed again. Taking the wires off every net laid the
# top's register tree anew: two of its leaf buffers then read 90 to
# 102 ps at FF behind one 2.0 kOhm segment, and hold fell from +10.0 ps
# to -60.1 ps (fourth pass). Keeping the unchanged signal nets' wires too
# was tried twice. In the fourth pass the router stopped in its third
# round with DRT-1231 on the scan input of a register beside a hold
# buffer. In the sixth pass (2,597 nets routed again, 47,992 kept) it
# stopped so twice, on u_router.c_fields[52]/SI and
# engine_cfg_wdata[48]/D, and route_eco took each net's wires off and
# routed again; the third try went through 64 rounds but stayed at 1,509
# violations from the sixth round on (M1 and M2 spacing and M2 shorts,
# many between clock nets and the rails), after 9,117 s in all. The last
# hold repair stage, whose only changes are new buffers, keeps the
# unchanged nets' wires. Two earlier trials kept the wires after this
# session's own extraction had rewritten them: one laid every guide again
# (111,820 violations at 30% of the first round) and the other found the
# kept nets' pins unconnected.
take_wires_off [expr {$keep_wires ? "changed_clock" : "all"}]
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]

route_eco [file join $report_dir eco_drc.rpt] $keep_wires
save_stage eco

# Report on the new extraction
annotate_routed eco
report_stage eco
