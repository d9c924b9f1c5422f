# Top's own clock fixes on the routed wires, sourced by
# flow/lib/port_fix.tcl on the threshold-swapped top with the last hold
# repair's extraction at SS and FF
#
# A port register later than the band after the mean arrival of all the
# clock's registers, at either corner, is made earlier in one step
# decided on those wires alone:
# - the lowest delay buffer on its clock path, the tree stage's
#   (port_clkbuf_N) or the ECO stage's (port_delay_N), comes out, where
#   no register below it then falls more than the band before the mean
#   (the ECO stage's rule);
# - a copy of a leaf's parent that the tree or ECO stage placed among
#   late leaves (port_leafbuf_N, eco_port_leafbuf_N), lying more than
#   feed_wire_length um from the buffer that drives it once the cut above
#   is made, moves to the midpoint between that buffer and its own loads,
#   where half the input wire's delay, taken off every register below the
#   copy after the cut, leaves none of them more than the band before the
#   mean. A wire's delay grows with the square of its length, so that a
#   copy at the midpoint of its input wire is taken to save about half of
#   it.
# On the thirteenth pass's top, vtx_tlast, collector_tvalid and
# u_collector.u_output.skid_valid came 100.1 ps after the mean at SS and
# 84.2 ps at FF (sign-off), behind the ECO stage's port_delay_8 and the
# tree stage's port_leafbuf_1 at the end of a 175 um wire from
# clkbuf_3_7_1_clk_regs (90.6 ps at SS, 87.4 ps at FF, routed).
# Early port registers are reported and left: no port register of that
# top lay more than the band before the mean.

source flow/lib/feed.tcl
source flow/honeyeater_vtx/procs.tcl
source flow/honeyeater_vtx/read_eco_procs.tcl
read_eco_procs {corner_arrivals mean_offsets branch_offsets clock_buffer_delay remove_clock_buffer
  extracted_net_changed report_port_offsets}
# The ECO stage's net bookkeeping, which remove_clock_buffer feeds; this
# stage routes every changed net and extracts again instead
set port_balance_nets {}
set eco_changed_nets {}

set port_fix_band 40.0
set feed_wire_length 100.0

# Clock arrival in ps at a pin, the larger of rise and fall at the
# loaded corners
proc clock_pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The buffer's input wire once the named buffers above it are taken
# out: {driver length_um delay_ps}, from the first buffer above it that
# stays, or "" where none does. The delay runs from that buffer's output
# to the input of the highest buffer taken out, where the wire then ends.
proc input_wire {inst cut_names} {
  set point $inst
  set driver [clock_parent [clock_input $inst]]
  while {$driver ne "" && [$driver getName] in $cut_names} {
    set point $driver
    set driver [clock_parent [clock_input $driver]]
  }
  if {$driver eq ""} {
    return ""
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] dx dy
  set length [microns [expr {abs($x - $dx) + abs($y - $dy)}]]
  set delay [expr {[clock_pin_arrival [$point getName]/A] - [clock_pin_arrival [$driver getName]/Y]}]
  return [list $driver $length $delay]
}

# The midpoint between a buffer's driver and the centre of its own loads,
# in database units
proc wire_midpoint {inst driver} {
  set xs {}
  set ys {}
  foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [$driver getLocation] dx dy
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $dx) / 2}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $dy) / 2}]
  return [list $x $y]
}

proc level_port_fix {} {
  global below port_fix_band feed_wire_length
  set block [ord::get_db_block]
  set band $port_fix_band
  set port_regs [port_registers]
  array unset below
  set offsets [mean_offsets [corner_arrivals]]
  report_port_offsets $port_regs $offsets "port_fix stage, on the last hold repair's extraction"
  set cuts {}
  set moves {}
  dict for {clock names} $port_regs {
    set ports {}
    foreach name $names {
      dict set ports $name 1
    }
    foreach name $names {
      lassign [dict get $offsets $clock $name] low high
      if {$low < -$band} {
        puts [format "port_fix: %s %.1f ps before the mean is left" $name [expr {-$low}]]
        continue
      }
      if {$high <= $band} {
        continue
      }
      # Its clock path from the register up, the lowest delay buffer and
      # feed copy on it
      set cut ""
      set copy ""
      set node [clock_parent [[$block findInst $name] findITerm CLK]]
      while {$node ne ""} {
        set node_name [$node getName]
        if {$cut eq "" && ([string match port_clkbuf* $node_name] || [string match port_delay_* $node_name])} {
          set cut $node
        }
        if {$copy eq "" && ([string match port_leafbuf_* $node_name] || [string match eco_port_leafbuf_* $node_name])} {
          set copy $node
        }
        set node [clock_parent [clock_input $node]]
      }
      set cut_delay 0.0
      if {$cut ne ""} {
        set cut_delay [clock_buffer_delay $cut]
        lassign [branch_offsets $cut $clock $offsets $ports] branch_low
        if {[dict exists $cuts [$cut getName]]} {
          # taken out for another register
        } elseif {$branch_low - $cut_delay < -$band} {
          puts [format "port_fix: %s %.1f ps after the mean keeps %s (%.1f ps): a register below it is %.1f ps before the mean" \
            $name $high [$cut getName] $cut_delay [expr {-$branch_low}]]
          set cut_delay 0.0
        } else {
          dict set cuts [$cut getName] [list $name $high $cut_delay]
        }
      }
      if {$copy eq "" || [dict exists $moves [$copy getName]]} {
        continue
      }
      set wire [input_wire $copy [dict keys $cuts]]
      if {$wire eq ""} {
        continue
      }
      lassign $wire driver length delay
      if {$length <= $feed_wire_length} {
        continue
      }
      lassign [branch_offsets $copy $clock $offsets $ports] branch_low
      if {$branch_low - $cut_delay - $delay / 2 < -$band} {
        puts [format "port_fix: %s %.1f ps after the mean keeps %s in place: half its %.1f um input wire's %.1f ps would bring a register below it %.1f ps before the mean" \
          $name $high [$copy getName] $length $delay [expr {-($branch_low - $cut_delay - $delay / 2)}]]
        continue
      }
      dict set moves [$copy getName] [list $name $high $driver $length $delay]
    }
  }
  # The cuts change the copies' input nets: the moves are placed first
  set moved {}
  dict for {copy_name entry} $moves {
    lassign $entry name high driver length delay
    set copy [$block findInst $copy_name]
    lassign [wire_midpoint $copy $driver] x y
    puts [format "port_fix: %s %.1f ps after the mean: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, midway along its %.1f um input wire from %s (%.1f ps)" \
      $name $high $copy_name {*}[lmap value [$copy getLocation] {microns $value}] [microns $x] [microns $y] \
      $length [$driver getName] $delay]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend moved $copy
  }
  dict for {cut_name entry} $cuts {
    lassign $entry name high cut_delay
    puts [format "port_fix: %s %.1f ps after the mean: delay buffer %s (%.1f ps) taken out" $name $high $cut_name $cut_delay]
    remove_clock_buffer [$block findInst $cut_name]
  }
  array unset below
  return [list $moved [expr {[dict size $cuts] + [dict size $moves]}]]
}

# The port registers' spread about the mean, and the three latest and
# earliest of each clock, at the loaded corners
proc level_port_report {label} {
  global below
  array unset below
  set port_regs [port_registers]
  set offsets [mean_offsets [corner_arrivals]]
  report_port_offsets $port_regs $offsets "port_fix stage, $label"
  dict for {clock names} $port_regs {
    set ranked [lsort -real -index 2 [lmap name $names {list $name {*}[dict get $offsets $clock $name]}]]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
      puts [format "port_fix:   %s %s from %.1f to %.1f ps off the mean" $clock {*}$entry]
    }
  }
}
