# Clock arrivals of both levels

set check check_clocks
set failures 0

proc fail {key message} {
  puts "$::check: FAIL honeyeater_vtx_clock_$key: $message"
  incr ::failures
}

source scripts/flat_design.tcl

# Record the setup uncertainty that the constraints give clk, for the
# boundary skew below. Sign-off writes the effective constraints in ns.
set setup_uncertainties {}
rename set_clock_uncertainty constraints_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  set value ""
  set setup 1
  foreach arg $args {
    if {$arg eq "-hold"} {
      set setup 0
    } elseif {$value eq "" && [string is double -strict $arg]} {
      set value $arg
    }
  }
  if {$setup && $value ne ""} {
    lappend ::setup_uncertainties [list [lindex $args end] $value]
  }
  constraints_set_clock_uncertainty {*}$args
}
read_mode func
rename set_clock_uncertainty ""
rename constraints_set_clock_uncertainty set_clock_uncertainty
set clk_uncertainty ""
foreach entry $setup_uncertainties {
  lassign $entry target value
  if {$target in {clk {[get_clocks clk]} {[get_clocks {clk}]}}} {
    if {$clk_uncertainty ne ""} {
      cannot_read "the constraints set the setup uncertainty of clk more than once"
    }
    set clk_uncertainty [expr {$value * 1e-9}]
  }
}
if {$clk_uncertainty eq ""} {
  cannot_read "the constraints set no setup uncertainty on clk"
}
puts [format "%s: the constraints give clk %.1f ps of setup uncertainty" $check [expr {$clk_uncertainty * 1e12}]]
puts "$check: clock arrivals in mode func at $corner"

# Of the 1,009.6 ps that uncertainty leaves of the period, the engine's
# port budgets take 450 ps on each side of its pins. The rest must cover
# the clock skew between a relay and its port register, with the OCV of
# the clock paths that the two do not share.
set boundary_skew_limit 109.6

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc region {name} {
  foreach engine $::engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return top
}

# Return the late arrival of a rising clock at a pin, or "" where no
# clock reaches it
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [picoseconds [$path arrival]]
}

# Collect the arrival at every register's clock pin by level and clock.
# SRAM clock pins are kept apart, because the tree hangs them on leaves.
worst_slack -max
set arrivals {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$cell in $project_srams ? "SRAM" : "registers"}]
  set time [arrival $pin]
  set clocks [get_property $pin clocks]
  if {$time eq "" || ![llength $clocks]} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [list [region $name] [get_name $clock] $kind] $time
  }
}
if {[llength $unclocked]} {
  fail unclocked_$corner "[llength $unclocked] registers get no clock, first [lindex $unclocked 0]"
}
if {![dict size $arrivals]} {
  cannot_read "no register clock pin has an arrival"
}

# Report insertion delay and spread for each level and clock
proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set mean {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key level clock kind
  lassign [statistics [dict get $arrivals $key]] count least average most
  dict set mean $level $clock $kind $average
  puts [format "%s: %s %s %s %d: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $check $level $clock $kind $count $least $most $average [expr {$most - $least}]]
}

# Read the engine's insertion delay from the view that the top's tree was
# balanced to
set view_dir build/vtx_engine
if {[info exists ::env(ENGINE_VIEWS)]} {
  set view_dir $::env(ENGINE_VIEWS)
}
set view [file join $view_dir abstract_[dict get $corner_names $corner].lib]
if {![file readable $view]} {
  cannot_read "$view is missing"
}
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);} $text -> view_insertion]} {
  cannot_read "$view gives no max_clock_tree_path on its clock"
}
puts [format "%s: the engine's view %s gives %.1f ps of insertion" $check [file tail $view] $view_insertion]

# Compare each copy's tree with the view, from the arrival at its
# clock root, the first cell inside the copy on its clk net
foreach engine $engines {
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets $engine/clk] -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne "" && ($entry eq "" || $time > $entry)} {
      set entry $time
    }
  }
  if {$entry eq ""} {
    cannot_read "no clock reaches the root of $engine"
  }
  set inside [expr {[dict get $mean $engine clk registers] - $entry}]
  puts [format "%s: %s clock root at %.1f ps, own tree %.1f ps to its mean register, %+.1f ps from the view" \
    $check $engine $entry $inside [expr {$inside - $view_insertion}]]
}

# Measure the skew on every path across an engine's pins, with OCV and
# less the common path pessimism, as the timer applies it to setup.
# OpenSTA's clk_skew of a setup path also counts the setup uncertainty in
# (the target's uncertainty, which the slack takes off the required
# time), and the 109.6 ps are what is left after that uncertainty, so
# clk's setup uncertainty, as the constraints set it, comes off the skew
# again here. The worst skew with the uncertainty counted in is reported
# beside it.
foreach engine $engines {
  set skews {}
  set ends {}
  foreach end [find_timing_paths -path_delay max -through [get_pins $engine/*] -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    if {[region $finish] eq $engine} {
      set direction into
      set relay $start
    } else {
      set direction out_of
      set relay $finish
    }
    if {[region $relay] ne "top"} {
      continue
    }
    if {[get_name [$end target_clk]] ne "clk" || [get_name [get_property $end startpoint_clock]] ne "clk"} {
      cannot_read "the path from $start to $finish is not timed from clk to clk"
    }
    set skew [picoseconds [expr {[$end clk_skew] - $clk_uncertainty}]]
    dict lappend skews $direction $skew
    if {![dict exists $ends $direction] || $skew > [lindex [dict get $ends $direction] 0]} {
      dict set ends $direction [list $skew $start $finish]
    }
  }
  foreach direction {into out_of} {
    if {![dict exists $skews $direction]} {
      cannot_read "no register path runs [string map {_ { }} $direction] $engine"
    }
    lassign [statistics [dict get $skews $direction]] count least average most
    lassign [dict get $ends $direction] skew start finish
    set counted [expr {$most + [picoseconds $clk_uncertainty]}]
    puts [format "%s: %s paths %s %s: %d, skew %.1f to %.1f ps, limit %.1f ps (at most %.1f ps with the setup uncertainty counted in)" \
      $check [string map {_ { }} $direction] $engine $corner $count $least $most $boundary_skew_limit $counted]
    puts "$check:   worst from $start to $finish"
    if {$most > $boundary_skew_limit} {
      fail boundary_$corner [format "the skew from %s to %s is %.1f ps, over %.1f ps" $start $finish $most $boundary_skew_limit]
    }
  }
}

if {$failures} {
  puts "$check: $failures failed"
  exit 1
}
puts "$check: PASS"
