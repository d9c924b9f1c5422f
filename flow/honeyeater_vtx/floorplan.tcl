# Top floorplan

source flow/lib/common.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

# Read the netlist on the engine's abstract
read_views slow
read_verilog [file join $build_dir synth.v]
link_design $top
read_constraints func

# Size the core from the row of macros: at the west end two event
# buffers with a channel after each, four engines with 10.8 um between
# them, and a channel with the candidate list at the east end. The
# height gives 5:1, which leaves a spine above the engines for the link
# logic, the relays and the buses to the engines; it must be at least
# 50 um to carry them.
set core_margin 2.16
set buffer_channel 14.0
set engine_gap 10.8
set list_channel 14.0
set spine_minimum 50.0
lassign [master_size fakeram_256x128] buffer_width buffer_height
lassign [master_size vtx_engine] engine_width engine_height
lassign [master_size fakeram7_64x256] list_width list_height
set row_width [expr {2 * ($buffer_width + $buffer_channel) + 4 * $engine_width + 3 * $engine_gap + $list_channel + $list_width}]
set core_width [expr {ceil($row_width / 0.054) * 0.054}]
set core_height [expr {max($core_width / 5.0, $engine_height + $spine_minimum)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set outline [format "core %.3f x %.3f um, %.2f:1, spine %.1f um" $core_width $core_height [expr {$core_width / $core_height}] [expr {$core_height - $engine_height}]]
puts "floorplan: $outline"
set channel [open [file join $report_dir outline.txt] w]
puts $channel $outline
close $channel

# Set the outline
set die_x1 [expr {$core_width + 2 * $core_margin}]
set die_y1 [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Place the event buffers at the west end, pins facing east toward the
# link logic and the router, with the sine and cosine table above the
# first one on the west edge
set buffers [macros_of fakeram_256x128]
place_fixed [lindex $buffers 0] $core_x0 $core_y0 MY
set second_x [on_site [expr {$core_x0 + $buffer_width + $buffer_channel}]]
place_fixed [lindex $buffers 1] $second_x $core_y0 MY
place_fixed [lindex [macros_of fakeram7_256x32] 0] $core_x0 [on_step [expr {$core_y0 + $buffer_height}]] MY

# Place the engines in one row on the south edge, ports up to the spine.
# The detailed router found no access to an engine pin off the top's M5
# tracks (DRT-0073).
set engine_x [on_m5_track [expr {$second_x + $buffer_width + $buffer_channel}]]
foreach engine [macros_of vtx_engine] {
  place_fixed $engine $engine_x $core_y0 R0
  set engine_x [on_m5_track [expr {$engine_x + $engine_width + $engine_gap}]]
}

# Place the candidate list at the north-east corner, pins facing west
# into the collector
set list_x [on_site [expr {$core_x1 - $list_width}]]
set list_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $list_height) / $macro_step) * $macro_step}]
place_fixed [lindex [macros_of fakeram7_64x256] 0] $list_x $list_y R0

# Keep the rows clear of the band just above each engine. The grid's M5
# straps are blocked over the engines and start one rail pair above an
# engine's top edge, so the VSS rail of a row that begins within that band
# met no strap: in the second pass the first row above engine 2 read a
# 12.85% VSS drop. The band also holds the tap cells' halo below.
set engine_row_keepout 0.81
set block [ord::get_db_block]
foreach engine [macros_of vtx_engine] {
  set box [[$block findInst $engine] getBBox]
  set keepout_y [expr {[$box yMax] + round($engine_row_keepout * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] || [$row_box yMin] >= $keepout_y ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    # Keep the parts of the row west and east of the engine
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    set west_sites [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    set east_x [expr {[$row_box xMin] + int(ceil(double([$box xMax] - [$row_box xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $site_width}]
    set west_x [$row_box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $west_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Add taps and cut rows under and beside the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 0.5

# Put the link and vertex pins on the north edge in the neighbour's
# order, links from the west end and the vertex stream at the east end
set north [list]
set channel [open flow/$top/north_pins.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend north [string trim $line]
  }
}
close $channel
set pin_pitch 0.576
set links [lrange $north 0 end-67]
set vertex [lrange $north end-66 end]
place_edge_pins north $links $core_x0 [expr {$core_x0 + $pin_pitch * [llength $links]}]
place_edge_pins north $vertex [expr {$core_x1 - $pin_pitch * [llength $vertex]}] $core_x1

# Put APB, clocks, resets and scan on the west edge above the SRAMs,
# clocks in the middle of the group
set west [concat \
  [port_names {scan_en scan_in* scan_out*}] \
  [port_names {clk rst_n pclk presetn}] \
  [port_names {apb_*}]]
lassign [master_size fakeram7_256x32] table_width table_height
set west_from [expr {[on_step [expr {$core_y0 + $buffer_height}]] + $table_height + 1.0}]
place_edge_pins west $west $west_from $core_y1

# Swap flops for their scan twins before placement sees them
swap_scan_flops scan_en

report_stage floorplan
save_stage floorplan
