# Hand-off constraints of one mode and corner

source flow/lib/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set corner_name [dict get {slow ss typical tt fast ff} $corner]
set clock_tree_built 1
set loaded_corners [list $corner]
read_views $corner
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]

# Read the flow's constraints, whose port budgets count from the
# register nearest the mean clock arrival of this layout
read_constraints $mode
set_propagated_clock [all_clocks]

# Return the early and late clock arrival at a register clock pin, in ps
proc reference_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock} {
        dict set arrival $side [expr {$seconds * 1e12}]
      }
    }
  }
  if {[dict size $arrival] != 2} {
    error "views_sdc: no early and late arrival of $clock at [get_full_name $pin]"
  }
  return $arrival
}

# Measure each budget's reference arrival
sta::worst_slack_cmd max
set references {}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  dict set references $clock [reference_arrival $::clock_arrival::chosen($name) $clock]
  puts [format "views_sdc: %s reference %s, early %.2f ps, late %.2f ps" $clock $label \
    [dict get $references $clock min] [dict get $references $clock max]]
}

# Record every port's worst slacks under the flow's constraints
set slack_file [file join $build_dir views_slack_${mode}_$corner_name.txt]
set slack_lines {}
foreach port [concat [all_inputs] [all_outputs]] {
  lappend slack_lines [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
set channel [open $slack_file w]
puts $channel [join [lsort -index 0 $slack_lines] "\n"]
close $channel

# Return a file's lines
proc file_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Fold the ports file into the mode file. The helper that finds the
# reference register is not delivered, so each budget that counts from
# it is written as a delay from the clock edge: an input's arrival adds
# the reference arrival, and an output's required time subtracts it.
set variables {}
set budget_clocks {}
set out [list "# $block $mode mode at $corner_name, written by flow/lib/views_sdc.tcl from the final layout" ""]
foreach line [file_lines [file join constraints ${block}_$mode.sdc]] {
  if {[regexp {^set (\w+) (\S+)$} $line -> name value]} {
    dict set variables $name $value
  }
  if {![regexp {^source (constraints/\S+_ports.sdc)$} $line -> ports_file]} {
    lappend out $line
    continue
  }
  foreach port_line [file_lines $ports_file] {
    if {$port_line eq "source /opt/signoff/sdc.tcl"} {
      lappend out "# Time the routed block with its clock tree propagated, since the budgets"
      lappend out "# below count from the clock arrival at its registers"
      lappend out "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $port_line -> name clock]} {
      dict set budget_clocks $name $clock
      set early [dict get $references $clock min]
      set late [dict get $references $clock max]
      lappend out [format "# Mean register arrival of %s on the final layout at %s: early %.2f ps, late %.2f ps" $clock $corner_name $early $late]
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $port_line -> command name side value ports]} {
      if {[regexp {^\$(\w+)$} $value -> variable]} {
        set value [dict get $variables $variable]
      }
      set clock [dict get $budget_clocks $name]
      set arrival [dict get $references $clock $side]
      if {$command eq "set_input_delay"} {
        set delay [expr {$value + $arrival}]
      } else {
        set delay [expr {$value - $arrival}]
      }
      lappend out [format "%s -clock %s -%s %.2f %s" $command $clock $side $delay $ports]
      continue
    }
    set budget_reference [expr {[regexp {\{\*\}\$(\w+)} $port_line -> name] && [dict exists $budget_clocks $name]}]
    if {$budget_reference || [regexp {at_mean_arrival|mean_clock_arrival|^source } $port_line]} {
      error "views_sdc: no standalone form for the line '$port_line' of $ports_file"
    }
    lappend out $port_line
  }
}
file mkdir $view_dir
set sdc_file [file join $view_dir ${block}_${mode}_$corner_name.sdc]
set channel [open $sdc_file w]
puts $channel [join $out "\n"]
close $channel
puts "views_sdc: wrote $sdc_file and $slack_file"
