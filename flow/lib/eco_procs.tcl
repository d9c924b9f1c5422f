# Procedures of the stages that change a routed database: note the
# layout before the changes, legalize the changed cells around the rest,
# take the wires off the nets to be routed again, and route

# Load a routed stage's database at the slow and fast corners on the
# extraction that the stage wrote after saving it, with the scan paths
# timed too, so that shift hops get their hold buffers. The extraction is
# read ahead of the constraints, as sign-off reads them: the port budgets'
# reference register is chosen once, when the constraints are read, from
# the clock arrivals of that moment. On the threshold-swapped database of
# the last hold repair's trial on the fifth pass's top, read with no
# wires, the mean arrival of clk was 614 ps at the slow corner and 363 ps
# at the fast, and the register chosen (g_relay[0].u_track.data_in[46])
# arrives 44.3 ps and 40.3 ps before the mean on the extracted wires
# (852 ps and 532 ps): every clk port path was timed 40 ps early, its
# setup optimistic at the slow corner and its hold pessimistic at the
# fast. Sign-off read vtx_tready's path at -27.9 ps of setup at SS, with
# ten hold buffers on it and +57.3 ps of hold at FF. On the extracted
# wires the register nearest the mean at both corners is 1.0 ps off.
proc load_routed_stage {stage} {
  set ::clock_tree_built 1
  set ::loaded_corners {slow fast}
  read_views $::loaded_corners
  read_db [file join $::build_dir $stage.odb]
  set_wire_parasitics
  read_stage_spef $stage
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  # Time the clock gates' enables and the asynchronous pins as sign-off
  # does. On the fifth pass's top, hold repair had put four hold buffers
  # on the path from vtx_tready to the output clock gate's enable, whose
  # gating check no flow stage timed; sign-off read it at -27.9 ps of
  # setup at SS.
  set ::sta_gated_clock_checks_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
}

# Read into each corner the extraction that a stage wrote after saving its
# database; an extraction in this session would rewrite the wires. A
# second read replaces the first (on the engine's routed database, three
# nets read the same wire capacitance after one, two and three reads).
proc read_stage_spef {stage} {
  set spef [stage_spef $stage]
  foreach corner $::loaded_corners {
    read_spef -corner $corner $spef
  }
  return $spef
}
proc stage_spef {stage} {
  set spef [file join $::build_dir $stage.spef]
  if {![file exists $spef]} {
    error "no extraction of the $stage stage's database at $spef"
  }
  return $spef
}

# Time the scan ports' hold as shift mode does, where the func
# constraints cut the ports (the top's). Both modes give them 0 ps of
# input and output delay at the clock's mean arrival, so their hold
# paths are the same; shift mode times their setup against its 10 ns
# period, and that stays cut here. On the fifth pass's top, sign-off's
# shift mode read -68.8 ps at SS from scan_in[16] into
# u_router.b_fields[3], a path that no flow stage had timed.
proc time_scan_port_hold {} {
  foreach {direction ports} [list -from [get_ports -quiet scan_in*] -to [get_ports -quiet scan_out*]] {
    if {[llength $ports] && ![llength [find_timing_paths -path_delay min $direction $ports]]} {
      unset_path_exceptions $direction $ports
      set_false_path -setup $direction $ports
      puts "eco: timing the hold of [llength $ports] scan ports ($direction)"
    }
  }
}

# Whether the router lays the net's wires
proc routed_net {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]}]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Note each cell's master and place and each routed net's pins
proc note_layout {} {
  set block [ord::get_db_block]
  set ::eco_cells_before {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells_before [$inst getName] [inst_state $inst]
  }
  set ::eco_nets_before {}
  foreach net [$block getNets] {
    if {[routed_net $net]} {
      dict set ::eco_nets_before [$net getName] [net_pins $net]
    }
  }
}

# Lock the placed cells, or with only_seen those whose master
# note_layout saw, and return them
proc lock_placed_cells {{only_seen 0}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && (!$only_seen || ([dict exists $::eco_cells_before $name] &&
        [lindex [dict get $::eco_cells_before $name] 0] eq [[$inst getMaster] getName]))} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new and resized cells; with keep, around the cells whose
# master note_layout saw, which stay where they are
proc legalize_changes {keep} {
  set locked {}
  if {$keep} {
    set locked [lock_placed_cells 1]
  }
  detailed_placement
  unlock_cells $locked
}

# The cells that are new since note_layout, or whose master or place
# changed
proc changed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {!([dict exists $::eco_cells_before $name] && [dict get $::eco_cells_before $name] eq [inst_state $inst])} {
      lappend cells $inst
    }
  }
  return $cells
}

# The standard cells whose outline comes within margin um of one of the
# given cells' outlines
proc neighbour_cells {cells margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int(round($margin * $dbu))}]
  set step [expr {10 * $dbu}]
  set bins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $step}]} {$bx <= [$box xMax] / $step} {incr bx} {
      for {set by [expr {[$box yMin] / $step}]} {$by <= [$box yMax] / $step} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set found {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
      for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set near [$other getBBox]
          if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $found]
}

# The routed nets whose pins, or whose cells' masters or places, changed
# since note_layout, as a dict of names; with neighbours, also the signal
# nets of the standard cells within neighbour_margin um of a changed
# cell (their clock nets keep the wires that the tree was timed on). A
# changed cell can take the access to a neighbour's pin whose net keeps
# its wires, which is taken to be why, in the sixth pass's top ECO that
# kept the wires of every net but the changed ones, the router stopped
# twice in its third round with DRT-1231 (a pin without an access point),
# on u_router.c_fields[52]/SI and engine_cfg_wdata[48]/D, each time after
# about 35 minutes; whether changed cells stood beside those two was not
# seen, and no route has run with this yet. The margin takes the cells
# abutting in the row and those in the rows above and below (0.27 um
# high). On the detailed route's database of that top, 1,000 cells had
# 10,775 within 1.0 um.
set neighbour_margin 0.3
proc changed_routed_nets {neighbours} {
  set block [ord::get_db_block]
  set changed {}
  set cells [changed_cells]
  set near {}
  if {$neighbours} {
    set near [neighbour_cells $cells $::neighbour_margin]
    puts "eco: [llength $cells] changed cells, [llength $near] standard cells within $::neighbour_margin um of them"
  }
  # Each cell with whether all its routed nets count (a changed cell) or
  # only its signal nets (a neighbour)
  set kinds {}
  foreach inst $near {
    dict set kinds $inst 0
  }
  foreach inst $cells {
    dict set kinds $inst 1
  }
  dict for {inst all} $kinds {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [routed_net $net] && ($all || [$net getSigType] eq "SIGNAL")} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[routed_net $net] && !([dict exists $::eco_nets_before $name] && [dict get $::eco_nets_before $name] eq [net_pins $net])} {
      dict set changed $name 1
    }
  }
  return $changed
}

# Take the wires off the nets to be routed again: every net ("all"), or
# every signal net and the clock nets that changed ("changed_clock"), or
# only the nets that changed ("changed")
proc take_wires_off {which} {
  set changed {}
  if {$which ne "all"} {
    # Where every signal net is routed again, no neighbour need be freed
    set changed [changed_routed_nets [expr {$which eq "changed"}]]
  }
  set taken 0
  set kept 0
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      # New nets, and nets whose wires the repair took off itself
      incr bare
      continue
    }
    if {$which eq "all" || [dict exists $changed [$net getName]] ||
        ($which eq "changed_clock" && [$net getSigType] ne "CLOCK")} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    } else {
      incr kept
    }
  }
  puts "eco: took the wires off $taken nets and kept them on $kept; $bare nets had none"
}

# A net whose wires are kept goes back to the router if the router stops
# on one of its pins for want of an access point (DRT-1231). Pin access
# worked out ahead of the route (pin_access) gave a preferred access
# point to every standard-cell pin of the kept nets in the fourth pass's
# trial, so the pin is known only from the router's message.
proc take_wires_off_pin_net {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: took the wires off [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which has no access point"
    return 1
  }
  return 0
}

# Route the block. Where wires are kept and the router stops on a pin
# without an access point, that pin's net loses its wires and the route
# starts again, at most three times.
proc route_eco {report keep} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {!$keep || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL" || ![take_wires_off_pin_net [$inst findITerm [string range $pin [expr {$split + 1}] end]]]} {
      error $message
    }
  }
  error "eco: the router stopped on pins without access points three times"
}
