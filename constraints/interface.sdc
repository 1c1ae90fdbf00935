source /opt/signoff/sdc.tcl

# port groups
set core_inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*]}]
set core_outputs [get_ports {in_tready}]
set voxel_inputs [get_ports {out_tready}]
set voxel_outputs [get_ports {out_tvalid out_tdata[*] out_tlast out_tuser[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set reset_inputs [get_ports {rst_n reg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
if {$sdc_mode eq "shift"} {
  set_load 5 [all_outputs]
} else {
  set_load 4 $core_outputs
  set_load 10 $voxel_outputs
  set_load 5 $register_outputs
  set_load 5 $scan_outputs
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]

# port budgets
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

if {$sdc_mode eq "shift"} {
  set tester_inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*] out_tready scan_in[*] rst_n reg_rst_n}]
  set tester_outputs [get_ports {in_tready out_tvalid out_tdata[*] out_tlast out_tuser[*] scan_out[*]}]
  set_input_delay {*}$core_clock -max 3000 $tester_inputs
  set_input_delay {*}$core_clock -min 0 $tester_inputs
  set_output_delay {*}$core_clock -max 3000 $tester_outputs
  set_output_delay {*}$core_clock -min 0 $tester_outputs
  set_input_delay {*}$register_clock -max 3000 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 3000 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs

  # clk registers that take reg_clk data
  set crossing_core_pins [get_pins {u_reg_sync.u_core_link.u_sync_*.stage1*/D u_reg_sync.u_sync_status_ack.stage1*/D
    u_reg_sync.u_command.u_sync_request.stage1*/D u_reg_sync.u_config.u_sync_request.stage1*/D
    u_reg_sync.cfg_first*/D u_reg_sync.cfg_k0*/D u_reg_sync.cfg_last*/D u_reg_sync.cfg_shift*/D
    u_reg_sync.run_command*/D u_reg_sync.bist_start*/D u_reg_sync.clear_command*/D u_reg_sync.u_command.result*/D}]
  # in shift every flip-flop takes SI, so these D pins hold nothing, but the timer still checks them with SE held
  # at 1 and the reg_clk tree arrives well before the clk tree. The lockup latch's path into SI keeps its check,
  # and so does every path from clk into reg_clk, which that skew favours.
  set_false_path -hold -from [get_clocks reg_clk] -to $crossing_core_pins

  # the reset pins reach the D pins of their synchronizers' first stages with no logic between; in shift those
  # D pins hold nothing either, for the same reason
  set_false_path -hold -from $reset_inputs -to [get_pins {u_rst_sync.stage1*/D u_reg_rst_sync.stage1*/D}]
} else {
  set_input_delay {*}$core_clock -max 270 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 270 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs

  set_input_delay {*}$core_clock -max 440 $voxel_inputs
  set_input_delay {*}$core_clock -min 0 $voxel_inputs
  set_output_delay {*}$core_clock -max 440 $voxel_outputs
  set_output_delay {*}$core_clock -min 0 $voxel_outputs

  set_input_delay {*}$register_clock -max 2500 $register_inputs
  set_input_delay {*}$register_clock -min 0 $register_inputs
  set_output_delay {*}$register_clock -max 2500 $register_outputs
  set_output_delay {*}$register_clock -min 0 $register_outputs

  # scan data moves only in the shift mode; here the delays only name the clock, and a bound of one period
  # keeps the scan wires short. The output delay takes no reference pin and its bound leaves the tree out,
  # because a reference pin would add the mean insertion delay to the bound's path.
  set_input_delay {*}$core_clock 0 $scan_inputs
  set_output_delay -clock clk 0 $scan_outputs
  # scan input bound
  set_max_delay $core_period_ps -ignore_clock_latency -from $scan_inputs
  # scan output bound
  set_max_delay $core_period_ps -ignore_clock_latency -to $scan_outputs

  # the reset pins are asynchronous: the delay only names their clock, without a reference pin, and the
  # bound below rules
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

  # the resets are asynchronous; they reach the first stage of their synchronizers, and in test mode every register
  set_max_delay $core_period_ps -ignore_clock_latency -from $reset_inputs -to [all_registers -data_pins]
  # the synchronizer absorbs any hold miss of an asynchronous reset
  set_false_path -hold -from $reset_inputs

  # clk and reg_clk are asynchronous: each crossing enters a bf_sync2 first stage or is held data that a
  # synchronized signal qualifies, so bound the wire by the faster period, the core's
  set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # register side bound
  set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # hold between asynchronous clocks has no meaning; the synchronizers and the holding take its place
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  # register side hold
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

