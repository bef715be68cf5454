# Bauchite-BPP scan shift mode

source /opt/signoff/sdc.tcl

# Shift runs at 100 MHz on both clocks. Test mode holds every clock gate
# open, so the divided clocks are the core clock itself and need no
# definition of their own.
create_clock -name core -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# The tap clock port carries the core clock in test mode.
set tap_gate [get_full_name [get_cells -filter "ref_name =~ ICG*" u_clocks.*tap*]]
create_generated_clock -name tap_clk -master_clock core -divide_by 1 \
  -source [get_pins $tap_gate/GCLK] [get_ports tap_clk]

# Hold the test controls for shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# margins, derates, clock slew, drivers and loads
source [file join [file dirname [info script]] bpp_margins.sdc]

# core chains
set core_outside [at_mean_arrival core]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# hclk chain
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 300 [get_ports scan_in[16]]
set_input_delay {*}$ahb_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$ahb_outside -max 300 [get_ports scan_out[16]]
set_output_delay {*}$ahb_outside -min 0 [get_ports scan_out[16]]

# Every other port is timed against its shift clock with the budget of
# the scan ports. test_mode and scan_en are held above, so their budget
# times no path.
set core_inputs [get_ports {rx_valid rx_data[*] rx_burst_id[*] burst_window tap_ready test_mode scan_en}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {timing_* tap_valid tap_addr[*] tap_data[*] tap_timing[*] tap_burst_id[*]}]
set_output_delay {*}$core_outside -max 300 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$ahb_outside -max 300 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 300 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# reset ports
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ahb_outside -max 300 [get_ports hresetn]
set_input_delay {*}$ahb_outside -min 0 [get_ports hresetn]

# The core reset is asynchronous and enters only through reset
# synchronizers. Bound it to one core period, and check no hold. The bus
# reset is released on an hclk edge and sampled by the AHB slave, so it
# keeps its input delay and hold check.
set_max_delay -ignore_clock_latency 740.7 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The bridge crosses between hclk and core through toggle synchronizers
# with held data. Bound each direction as in functional mode, so that the
# held data settles before the toggle leaves its synchronizer.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks hclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core] -to [get_clocks hclk]
