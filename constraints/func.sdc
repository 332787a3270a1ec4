# pws_slice, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name ts_clk -period 8000 [get_ports ts_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The test controls are tied low in mission mode.
# scan_mode low selects the functional clocks at the scan muxes and lets the resets through the
# synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low holds every scan flop on its D input and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# The tester parks scan_clk low in mission mode, and the clock muxes do not select it anyway.
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads. The parser, the traffic manager, the fabric and the timing card sit next to
# the slice, so every input, clocks included, is driven by a 4x buffer and every output sees 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress and egress
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports {in_valid in_sop in_eop in_bytes[*] in_data[*] in_meta[*]}]
set egress_outputs [get_ports {out_valid out_sop out_eop out_bytes[*] out_data[*] out_meta[*]}]
set_input_delay {*}$core_outside -max 330 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 300 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Backpressure runs against the data. in_ready goes back to the parser and gets the egress budget
# (300 ps), and out_ready comes from the traffic manager and gets the ingress budget (330 ps).
set_output_delay {*}$core_outside -max 300 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
set_input_delay {*}$core_outside -max 330 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# host port
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$host_outside -max 1250 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1250 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# timing card, against the ts_clk pin since the card launches ts_sync with that clock
set_input_delay -clock ts_clk -max 4400 [get_ports ts_sync]
set_input_delay -clock ts_clk -min 0 [get_ports ts_sync]

# Scan ports in mission mode. Chains 0 to 15 are on core_clk, chain 16 on hclk and chain 17 on
# ts_clk. A scan output follows the last flop of its chain here, so each scan port gets half
# a period of its chain's clock (370, 1250 and 4000 ps).
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 370 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 370 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host_outside -max 1250 [get_ports {scan_in[16]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$host_outside -max 1250 [get_ports {scan_out[16]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[16]}]
set ts_outside [at_mean_arrival ts_clk]
set_input_delay {*}$ts_outside -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ts_outside -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[17]}]

# Resets assert asynchronously and reach only the clear pins of reset synchronizers, which release
# them on their own clock. Each is bounded by one period of its clock, so that the release lands
# within one cycle. The ports have no input delay, so no hold or removal check starts at them.
# core_rst_n reaches the core synchronizer and the copy of the core reset that the host side
# keeps, and one core_clk period bounds both.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
# hresetn reaches only the host synchronizer, bounded by one hclk period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# ts_rst_n reaches only the timing-card synchronizer, bounded by one ts_clk period.
set_max_delay 8000 -ignore_clock_latency -from [get_ports ts_rst_n]

# Clock crossings. core_clk, hclk and ts_clk are asynchronous. Every signal between them enters a
# two-flop synchronizer, or is held stable by a handshake until a synchronized request or
# acknowledge picks it up. Each direction is bounded by one period of the faster clock, without
# clock latency, and has no hold check.

# The host request into the table port's synchronizer, and the write, address, data, mask and
# parity flip that the request holds into the table port's command registers
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold check into that synchronizer or the held command registers
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The table port's acknowledge and interrupt toggles into the host port's synchronizers, and the
# read data that the acknowledge holds into core_rdata
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold check into those synchronizers or core_rdata
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# The Gray timestamp count and ts_ready into the receiver's synchronizers. The count's bits must
# land within one core_clk period of each other, so the bound is that period.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
# no hold check into the receiver's synchronizers
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
# The rate request into the timestamp's synchronizer, and the rate that the request holds
set_max_delay 2500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ts_clk]
# no hold check into that synchronizer or the held rate register
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ts_clk]
# The rate acknowledge and ts_ready into the host port's synchronizers
set_max_delay 2500 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks hclk]
# no hold check into those synchronizers
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks hclk]
