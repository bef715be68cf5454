# Bauchite-BPP functional clocks and port budgets

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core -period 740.7 [get_ports core_clk]

# The divided clocks are defined on the clock gates' outputs, so that the
# tree builder balances them as branches of core.
set half_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_clocks.*half*]]
create_generated_clock -name half -master_clock core -edges {1 2 5} \
  -source [get_pins $half_gate/CLK] [get_pins $half_gate/GCLK]

# quarter clock, also on its gate's output
set quarter_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_clocks.*quarter*]]
create_generated_clock -name quarter -master_clock core -edges {1 2 9} \
  -source [get_pins $quarter_gate/CLK] [get_pins $quarter_gate/GCLK]

# The tap port is timed against the quarter clock as the neighbour sees it,
# so the forwarded clock is defined on the output port.
set tap_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_clocks.*tap*]]
create_generated_clock -name tap_clk -master_clock core -edges {1 2 9} \
  -source [get_pins $tap_gate/GCLK] [get_ports tap_clk]

# AHB clock
create_clock -name hclk -period 4000 [get_ports hclk]

# margins, derates, clock slew, drivers and loads
source [file join [file dirname [info script]] bpp_margins.sdc]

# sample bus and burst strobe
set core_outside [at_mean_arrival core]
set_input_delay {*}$core_outside -max 300 [get_ports {rx_valid rx_data[*] rx_burst_id[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_valid rx_data[*] rx_burst_id[*]}]
set_input_delay {*}$core_outside -max 330 [get_ports burst_window]
set_input_delay {*}$core_outside -min 0 [get_ports burst_window]

# timing result
set_output_delay {*}$core_outside -max 330 [get_ports timing_*]
set_output_delay {*}$core_outside -min 0 [get_ports timing_*]

# tap port
set tap_outside [at_mean_arrival tap_clk]
set_input_delay {*}$tap_outside -max 1480 [get_ports tap_ready]
set_input_delay {*}$tap_outside -min 0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_addr[*] tap_data[*] tap_timing[*] tap_burst_id[*]}]
set_output_delay {*}$tap_outside -max 1480 $tap_outputs
set_output_delay {*}$tap_outside -min 0 $tap_outputs

# AHB-Lite slave
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 2200 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2200 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# Test controls. Both sign-off modes hold them by case analysis, so this
# budget times no path there.
set_input_delay {*}$core_outside -max 300 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# core scan chains
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Chain 16 shifts on hclk, so its ports are timed against that clock.
set_input_delay {*}$ahb_outside -max 300 [get_ports scan_in[16]]
set_input_delay {*}$ahb_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$ahb_outside -max 300 [get_ports scan_out[16]]
set_output_delay {*}$ahb_outside -min 0 [get_ports scan_out[16]]

# reset ports
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside -max 2200 [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0 [get_ports hresetn]

# The core reset is asynchronous and enters only through reset
# synchronizers. Bound it to one core period, and check no hold. The bus
# reset is released on an hclk edge and sampled by the AHB slave, so it
# keeps its input delay and hold check.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The bridge crosses between hclk and core through toggle synchronizers
# with held data. Bound each direction to one core period, so that the
# held data settles before the toggle leaves its synchronizer.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks hclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks hclk]
