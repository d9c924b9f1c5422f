# honeyeater_vtx derates, port budgets and crossings

# Derate 5% for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the typical-only SRAM views by 10% because no slow view exists
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Port groups
set clock_ports [get_ports {clk pclk}]
set reset_ports [get_ports {rst_n presetn}]
set link_inputs [get_ports {trk*_tdata* trk*_tvalid trk*_tlast}]
set link_outputs [get_ports trk*_tready]
set vertex_inputs [get_ports vtx_tready]
set vertex_outputs [get_ports {vtx_tdata* vtx_tvalid vtx_tlast}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set apb_scan_inputs [get_ports {scan_in[19]}]
set apb_scan_outputs [get_ports {scan_out[19]}]

# Drivers and loads: the link neighbour abuts with BUFx4 drivers, and
# the vertex, APB and scan ports see a longer route. The abstract's
# session leaves the clocks undriven, because write_timing_model would
# add that driver to every arc.
set driven {}
foreach port [all_inputs] {
  if {![info exists ::abstract_view] || [get_full_name $port] ni {clk pclk}} {
    lappend driven $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 4 $link_outputs
set_load 8 [concat $vertex_outputs $apb_outputs $core_scan_outputs $apb_scan_outputs]

# Port budgets from the mean register clock arrival of each clock
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Track links
set_input_delay {*}$core -max 420 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 420 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Vertex stream
set_input_delay {*}$core -max 520 $vertex_inputs
set_input_delay {*}$core -min 0 $vertex_inputs
set_output_delay {*}$core -max 520 $vertex_outputs
set_output_delay {*}$core -min 0 $vertex_outputs

# APB
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan, chains 0 to 18 on clk and chain 19 on pclk
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $scan_budget $apb_scan_inputs
set_input_delay {*}$apb -min 0 $apb_scan_inputs
set_output_delay {*}$apb -max $scan_budget $apb_scan_outputs
set_output_delay {*}$apb -min 0 $apb_scan_outputs

# Hold the top bit of each engine's slot index at 0. With one lane an
# engine has 24 slots, so synthesis ties that candidate bit, and the
# engine's timing view gives the pin no arc for the relay to time.
set_case_analysis 0 [get_pins {u_engine*/cand_data[116]}]

# Bound the APB bridge both ways instead of cutting it. Requests reach
# clk within one clk period, ahead of their two-flop synchronizer, and
# responses reach pclk within 2,000 ps, far inside two pclk periods.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 2000
# Drop hold across the bridge because the handshake holds the data
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound both asynchronous resets to their synchronizers within one clk
# period, so that the copies of a synchronizer resolve one edge at most
# one cycle apart
set_max_delay -ignore_clock_latency -from $reset_ports 1000
# Drop hold on the resets because they are sampled, never timed
set_false_path -hold -from $reset_ports
