# Flat design of both levels

# The caller sets check (its report prefix) and defines fail. Inputs are
# the sign-off outputs of each level: the final netlist, the parasitics of
# one corner and the report that names the database they came from.
source flow/lib/platform.tcl
set corner $::env(CORNER)
set top_out build/signoff/honeyeater_vtx
if {[info exists ::env(TOP_OUT)]} {
  set top_out $::env(TOP_OUT)
}
set engine_out build/signoff/vtx_engine
if {[info exists ::env(ENGINE_OUT)]} {
  set engine_out $::env(ENGINE_OUT)
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner]} {
  fail inputs "unknown corner $corner, use SS, TT or FF"
  exit 1
}

# Stop at the first input that is missing or stale, since timing a
# layout other than the final one would prove nothing
proc cannot_read {message} {
  fail inputs $message
  exit 1
}
package require json
foreach {level folder} [list honeyeater_vtx $top_out vtx_engine $engine_out] {
  foreach file [list $folder/report.json $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file]} {
      cannot_read "$file is missing; run signoff on $level first"
    }
  }
  if {[file mtime $folder/parasitics/$corner.spef] < [file mtime $folder/layout/final.v]} {
    cannot_read "$folder/parasitics/$corner.spef is older than the netlist beside it"
  }
  set channel [open $folder/report.json]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report inputs] || [dict get $report top] ne $level} {
    cannot_read "$folder/report.json is not a sign-off report of $level"
  }
  dict set level_reports $level $report
  set databases 0
  dict for {path hash} [dict get $report inputs] {
    if {[file extension $path] ne ".odb"} {
      continue
    }
    incr databases
    if {![file readable $path] || [lindex [exec sha256sum $path] 0] ne $hash} {
      cannot_read "$path changed after the sign-off run in $folder; run signoff on $level again"
    }
    puts "$check: $level from $path"
  }
  if {!$databases} {
    cannot_read "$folder/report.json names no database"
  }
}

# Read the corner's cell and SRAM views. The clock gate's timing arc loses
# its condition, because OpenSTA passes no edge through an ICG whose ENA
# or SE is held at 1 and would leave its registers untimed in shift mode.
suppress_msg 1212
set library_dir $out_dir/liberty
file mkdir $library_dir
foreach library [cell_libraries [dict get $corner_names $corner]] {
  if {[string match *_SEQ_* [file tail $library]]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set dropped [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set library [file join $library_dir [file tail $library]]
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
    if {!$dropped} {
      cannot_read "[file tail $library] has no clock gate condition to drop"
    }
    puts "$check: dropped $dropped clock gate conditions in [file tail $library]"
  }
  read_liberty $library
}
foreach sram $project_srams {
  read_liberty [macro_liberty $sram]
}

# Link the top over the engine's own netlist
read_verilog $engine_out/layout/final.v
read_verilog $top_out/layout/final.v
if {[catch {link_design honeyeater_vtx} message]} {
  cannot_read "the two netlists do not link: $message"
}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    cannot_read "[get_full_name $instance] has no Liberty view"
  }
}
set engines [lsort [lmap engine [get_cells -filter "ref_name == vtx_engine" *] { get_full_name $engine }]]
if {[llength $engines] != 4} {
  cannot_read "the top holds [llength $engines] engines, not 4"
}
puts "$check: linked [llength [sta::network_leaf_instances]] cells, engines $engines"

# Read the parasitics, the top's first: each engine's then joins the
# top's nets at the engine's pins. Read the other way round, the top's
# file replaces the engine's part of every net that crosses a pin. A file
# whose names hold slashes comes with another divider, which the reader
# must take for that file.
proc read_spef_file {file args} {
  if {[catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
    cannot_read "$file has no DIVIDER line"
  }
  set divider [lindex $line 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
proc read_parasitics {} {
  global top_out engine_out engines corner
  read_spef_file $top_out/parasitics/$corner.spef
  foreach engine $engines {
    read_spef_file $engine_out/parasitics/$corner.spef -path $engine
  }
}
read_parasitics

# Fail on a loaded net without parasitics. Drivers with no load (unread
# SRAM outputs, unused inputs) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  cannot_read "report_parasitic_annotation gave no counts"
}
set section ""
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    cannot_read "report_parasitic_annotation named $name, which is no pin or port"
  }
  if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded $name
  }
}
puts "$check: $unannotated drivers without parasitics, [llength $loaded] of them loaded, $partial partly annotated"
if {$partial || [llength $loaded]} {
  cannot_read "[expr {$partial + [llength $loaded]}] loaded nets lack parasitics, first [lindex [concat $loaded {{}}] 0]"
}

# Read the mode's constraints as sign-off applied them to the top at
# this corner (the effective SDC of its timing run), with clocks
# propagated and on-chip variation as sign-off times them. The project's
# own SDC would choose each port's reference register again in this
# session, nearest the mean clock arrival of every register, the
# four engines' included; the top's port budgets count from the mean
# of the top's own registers, which is where sign-off, timing the top on
# the engine's views, puts them. That file searches no arrivals, so the
# parasitics read above stand. Read a second time with no search
# between, the engines' nets came out with twice their wire capacitance
# (u_engine0/_06250_ 26.6 fF against 13.3 fF).
proc read_mode {mode} {
  global top_out corner
  set sdc $top_out/timing/$mode/$corner/effective.sdc
  if {![file readable $sdc]} {
    cannot_read "$sdc is missing; run signoff on honeyeater_vtx with its timing group first"
  }
  if {[file mtime $sdc] < [file mtime $top_out/layout/final.v]} {
    cannot_read "$sdc is older than the netlist $top_out/layout/final.v"
  }
  puts "$::check: constraints of mode $mode from $sdc"
  set ::clock_tree_built 1
  # Sign-off writes it in ns, fF and kohm; the session reports in ps
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $sdc
  set_cmd_units -time ps -capacitance fF -resistance kohm
  set period [[sta::find_clock clk] period]
  if {$period < 0.1e-9 || $period > 100e-9} {
    cannot_read "$sdc gives clk a period of $period s, so its time unit is not ns"
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}
