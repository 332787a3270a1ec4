# pws_slice, scan shift mode (times in ps, loads in fF)

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds both test controls high.
# scan_mode routes scan_clk through every clock mux and keeps the reset synchronizers released.
set_case_analysis 1 [get_ports scan_mode]
# scan_en puts every scan flop on its SI input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are parked low while the tester shifts, and the clock muxes pass scan_clk alone.
set_case_analysis 0 [get_ports {core_clk hclk ts_clk}]
# The resets are held released during shift. scan_mode keeps the synchronizers released as well.
set_case_analysis 1 [get_ports {core_rst_n hresetn ts_rst_n}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# tester drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports. The tester drives and strobes them at 40% of the shift period.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports. The tester holds the inputs steady and does not strobe the outputs while it
# shifts, so they take the same loose budget against scan_clk and no path is left open.
set functional_inputs [get_ports {in_valid in_sop in_eop in_bytes[*] in_data[*] in_meta[*] out_ready \
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ts_sync}]
set functional_outputs [get_ports {in_ready out_valid out_sop out_eop out_bytes[*] out_data[*] out_meta[*] \
    ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
