# Hand-off constraints read from the view folder

source flow/lib/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set corner_name [dict get {slow ss typical tt fast ff} $corner]
set loaded_corners [list $corner]
read_views $corner
read_verilog [file join $view_dir $block.v]
link_design $block
read_spef [file join $view_dir $block.spef]

# Refuse any file that the delivered set does not hold
set sdc_name ${block}_${mode}_$corner_name.sdc
set channel [open [file join $view_dir $sdc_name]]
set text [read $channel]
close $channel
foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {constraints/}} {
  if {[regexp -line $pattern $text line]} {
    error "views_check: $sdc_name still reads another file: '$line'"
  }
}

# Read the constraints from their own folder
set here [pwd]
cd $view_dir
read_sdc $sdc_name
cd $here

# Compare every port's worst slacks with the flow's constraints
set compared 0
set worst 0.0
set misses 0
set channel [open [file join $build_dir views_slack_${mode}_$corner_name.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line port flow_max flow_min
  set ports [get_ports -quiet $port]
  if {[llength $ports] != 1} {
    puts "views_check: $port is missing from the netlist"
    incr misses
    continue
  }
  foreach side {max min} flow [list $flow_max $flow_min] {
    set view [get_property $ports slack_$side]
    if {$flow eq "INF" || $view eq "INF"} {
      if {$flow ne $view} {
        puts "views_check: $port $side slack $view, $flow with the flow's constraints"
        incr misses
      }
      continue
    }
    set difference [expr {abs($view - $flow)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > 0.05} {
      puts [format "views_check: %s %s slack %.2f ps, %.2f ps with the flow's constraints" $port $side $view $flow]
      incr misses
    }
    incr compared
  }
}
close $channel
if {!$compared || $misses} {
  error "views_check: $sdc_name differs from the flow's constraints at $misses port slacks of [expr {$compared + $misses}]"
}
puts [format "views_check: %s gives the flow's slack at %d port slacks, within %.3f ps" $sdc_name $compared $worst]
