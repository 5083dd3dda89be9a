set max_delay 943

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
# cfg_clk is core_clk divided by two in the SoC with aligned rising edges, so the two are timed as related clocks
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan mode is a TAP register that is set before the test clocks start, so it is held at its named buffer
set_case_analysis $test_mode [get_pins *u_scan_mode_buf*/Y]
# scan_en is held for the whole mode. the flow, which runs without SIGNOFF_MODE, leaves it free so that its net is
# buffered and the shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their arcs get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tck_outside [at_mean_arrival tck]

# the functional interfaces have budgets outside scan mode, and the scan ports in it. a port without a budget in a
# mode counts from its clock with no outside delay
if {!$test_mode} {
  # stream input, west edge
  set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
  set_input_delay {*}$core_outside -min 0 $stream_in
  set_input_delay {*}$core_outside -max 425 $stream_in
  set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
  set_output_delay {*}$core_outside -max 425 [get_ports s_axis_tready]

  # stream output, east edge
  set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
  set_output_delay {*}$core_outside -min 0 $stream_out
  set_output_delay {*}$core_outside -max 380 $stream_out
  set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
  set_input_delay {*}$core_outside -max 380 [get_ports m_axis_tready]

  # AXI4-Lite and interrupt, north edge
  set cfg_budget [expr {0.5 * $cfg_period}]
  set axil_in [get_ports -filter "direction == input" s_axil_*]
  set axil_out [get_ports -filter "direction == output" {s_axil_* irq}]
  set_input_delay {*}$cfg_outside -min 0 $axil_in
  set_input_delay {*}$cfg_outside -max $cfg_budget $axil_in
  set_output_delay {*}$cfg_outside -min 0 $axil_out
  set_output_delay {*}$cfg_outside -max $cfg_budget $axil_out

  # scan ports, which the tester leaves idle outside the test modes, keep their shift budget
  set scan_budget [expr {0.5 * $core_period}]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
} else {
  # scan, south edge
  set scan_budget [expr {0.5 * $core_period}]
  set scan_inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
  set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
  set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]

  # held functional interfaces
  set stream_in [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
  set stream_out [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
  set axil_in [get_ports -filter "direction == input" s_axil_*]
  set axil_out [get_ports -filter "direction == output" {s_axil_* irq}]
  set_input_delay {*}$core_outside 0 $stream_in
  set_output_delay {*}$core_outside 0 $stream_out
  set_input_delay {*}$cfg_outside 0 $axil_in
  set_output_delay {*}$cfg_outside 0 $axil_out
  # the tester holds the stream and AXI4-Lite ports in scan mode, where they have no budget
  set_max_delay $max_delay -ignore_clock_latency -from [concat $stream_in $axil_in]
  set_max_delay $max_delay -ignore_clock_latency -to [concat $stream_out $axil_out]
}

# TAP, south edge
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -max 5000 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -min 0 [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -max 5000 [get_ports {tdo tdo_en}]

# resets
# the reset pins count from their clock's source edge, with no reference pin: a reference pin's arrival is data
# arrival, which -ignore_clock_latency below does not remove, and it put the whole tree latency (427 ps in the third
# run) at the start of every reset path
set_input_delay -clock tck 0 [get_ports trst_n]
# trst_n changes at any time and is the TAP flops' asynchronous reset. one core period with no hold check keeps its
# wire short
set_max_delay $max_delay -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
if {!$test_mode} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
  # outside scan mode core_rst_n and cfg_rst_n change at any time and end at the D pin of the first reset_sync
  # flop, which samples both edges. the u_gate_* cells take the synchronized resets, so no reset pin reaches an
  # output. one core period with no hold check keeps each pin's wire to its first flop short
  set core_resets [get_ports {core_rst_n cfg_rst_n}]
  set_max_delay $max_delay -ignore_clock_latency -from $core_resets
  set_false_path -hold -from $core_resets
} else {
  # scan mode hands each pin straight to its domain as the synchronous reset of every flop and the D input of the
  # reset copies, and a capture pattern may toggle it. the tester drives it like scan_en, with half the shift
  # period, and it is timed for setup and hold
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  set_input_delay {*}$core_outside -max $scan_budget [get_ports core_rst_n]
  set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
  set_input_delay {*}$cfg_outside -max $scan_budget [get_ports cfg_rst_n]
  # each pin also reaches the first flop of its reset_sync, whose stages scan mode bypasses into the domain and
  # the copies, so no flop or port reads them (tests/formal/reset_bypass.sby). that first flop has no hold check
  set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] \
    -to [get_pins {u_core_reset_sync.u_first/D u_cfg_reset_sync.u_first/D}]
}

# TAP and core crossings
# tck is asynchronous to core_clk. only the BIST request and acknowledge cross, each through sync_2ff, with the seed,
# mask and results that they qualify, so these paths get one core period and no hold check
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
