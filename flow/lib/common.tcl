# OpenROAD session setup

set block $::env(BLOCK)
set session_start [clock seconds]
set build_dir [file join build $block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir
source flow/lib/platform.tcl
source flow/$block/setup.tcl

# Pin the thread count
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Read the views of one corner, or of several as named corners. The
# engine's own view comes from its abstract at the top.
proc read_views {corners} {
  global macros hard_blocks platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
  foreach hard_block $hard_blocks {
    read_lef [file join build $hard_block $::hard_block_views abstract.lef]
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach lib [cell_libraries $corner] {
      read_liberty {*}$options $lib
    }
    foreach macro $macros {
      read_liberty {*}$options [macro_liberty $macro]
    }
    foreach hard_block $hard_blocks {
      read_liberty {*}$options [file join build $hard_block $::hard_block_views abstract_$corner.lib]
    }
  }
}

# Wire parasitics for estimates before routing
proc set_wire_parasitics {} {
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
}

# Read the mode's constraints
proc read_constraints {mode} {
  global block
  read_sdc [file join constraints ${block}_$mode.sdc]
}

# Load a saved stage with its constraints. After the tree, the port
# budgets count from the propagated clock arrivals, and the wires are
# estimated from placement before the constraints are read: the budgets'
# reference register is chosen once, from the clock arrivals of that
# moment. Chosen with no wires, on the trial of the last hold repair on
# the fifth pass's top, it arrived 44.3 ps before the mean at the slow
# corner and 40.3 ps before it at the fast on the extracted wires, so
# that every clk port path was timed 40 ps early (the sixth pass's
# record). The routed stages read their extraction instead
# (flow/lib/eco_procs.tcl).
proc load_stage {stage {mode func} {corners slow}} {
  global build_dir
  if {$stage ni {floorplan pdn global_place place}} {
    set ::clock_tree_built 1
  }
  set ::loaded_corners $corners
  read_views $corners
  read_db [file join $build_dir $stage.odb]
  set_wire_parasitics
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints $mode
}

# Save a stage and its reports
proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  puts "$stage: wrote [file join $build_dir $stage.odb] after [expr {[clock seconds] - $::session_start}] s"
}

# Apply the cells kept out of repair
proc apply_dont_use {} {
  foreach pattern $::dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Length in microns from database units
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

source flow/lib/report.tcl

# Extract the routed wires once and annotate every loaded corner from the
# one SPEF. The technology LEF has no via resistance, so the platform's
# values are set first, in ohms.
proc annotate_routed {name} {
  global build_dir platform_dir
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef [file join $build_dir $name.spef]
  write_spef $spef
  if {[llength $::loaded_corners] > 1} {
    foreach corner $::loaded_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
