include = "signoff/pws_slice.limits.toml"
design = "eco/design.json"

[files]
synth = "build/pws_eco/synth.v"
def = "build/pws_eco/final.def"
gds = "build/pws_eco/final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops after the floorplan and are stitched by placement; the RTL ties scan_out low"

# Port budgets of the specification that the locked limits leave open

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["in_*", "out_*", "ahb_*", "ts_sync"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.host_req", "u_host_port.ts_rate_req", "u_table_port.host_ack", "u_table_port.irq_toggle", "u_timestamp.ts_gray", "u_timestamp.ts_rate_ack", "u_timestamp.ts_ready"]
reason = "four-phase request and acknowledge of the host crossing and of the timestamp rate, interrupt toggles held for at least 8 core cycles, the ready level, and the timestamp count in Gray code, whose bits change one at a time"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_clocking.u_core_reset_hclk_sync.first_stage_n", "u_clocking.u_core_reset_hclk_sync.second_stage_n", "u_clocking.u_core_reset_sync.first_stage_n", "u_clocking.u_core_reset_sync.second_stage_n"]
reason = "the datapath reset is synchronized on core_clk, and on hclk for the host port's view of the core in reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_clocking.u_host_reset_sync.first_stage_n", "u_clocking.u_host_reset_sync.second_stage_n"]
reason = "the host reset is synchronized on hclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ts_rst_n"]
to = ["u_clocking.u_ts_reset_sync.first_stage_n", "u_clocking.u_ts_reset_sync.second_stage_n"]
reason = "the timing-card reset is synchronized on ts_clk"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.host_write", "u_host_port.host_addr", "u_host_port.host_wdata", "u_host_port.host_data", "u_host_port.mask_hi", "u_host_port.mask_lo", "u_host_port.parity_flip"]
to = ["u_table_port.command_write", "u_table_port.command_addr", "u_table_port.command_wdata", "u_table_port.command_data", "u_table_port.command_wmask", "u_table_port.command_parity_flip"]
reason = "the host port holds the access stable while host_req is high; the table port captures it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.host_rdata"]
to = ["u_host_port.core_rdata"]
reason = "the table port holds the read data while host_ack is high; the host port captures it when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.ts_rate"]
to = ["u_timestamp.rate"]
reason = "the rate is held while ts_rate_req is high and captured when the synchronized request is seen"

# Inputs the function ignores

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "in_meta[24]", "in_meta[25]", "in_meta[26]", "in_meta[27]", "in_meta[28]", "in_meta[29]", "in_meta[30]", "in_meta[31]", "in_meta[32]", "in_meta[33]", "in_meta[34]", "in_meta[35]", "in_meta[36]", "in_meta[37]", "in_meta[38]", "in_meta[39]"]
reason = "in_meta bits 39:24 are reserved and ignored on ingress (interface document, section Ingress); the host port only needs htrans bit 1 to tell an active transfer, since it treats NONSEQ and SEQ alike"

# Clock gates at idle. The run watches every clock gate cell, which the design's own bench may
# not reach into, so it is a bench of its own. The random runs are packets that enter just
# after a dip of out_ready, and random seed 2, whose place in the design's runs the engine rate
# at 8-byte payloads takes. The engine runs give the rate at 16 to 256-byte payloads against
# the bounds of the specification (section Engine rate in release 1.1).
[[extra_bench]]
top = "pws_tb"
files = ["build/pws_eco/src/tb/pws_reference.sv", "build/pws_eco/src/tb/pws_gate_watch.sv", "build/pws_eco/src/tb/pws_tb.sv"]
plusargs = ["+test=idle_clocks", "+test=random +seed=115", "+test=random +seed=132", "+test=random +seed=7 +spell_max=4", "+test=random +seed=2", "+test=engine_sizes +sizes_units=2 +long_window", "+test=engine_sizes +sizes_units=4 +long_window", "+test=engine_sizes +sizes_units=8 +long_window", "+test=engine_sizes +sizes_units=13 +long_window", "+test=engine_sizes +sizes_units=16 +long_window", "+test=engine_sizes +sizes_units=32 +long_window"]

# Mutants are drawn from the three modules that the ECO changes. The others are the release's,
# whose sign-off drew mutants over every module.

[[mutants.keep]]
module = "pws_clock_gate"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_clocking"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_context"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_egress"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_extract"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_host_port"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_lookup"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_packet_fifo"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_table_port"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_tdm_buffer"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_timestamp"
reason = "unchanged since release 1.0"

[[mutants.keep]]
module = "pws_ts_receiver"
reason = "unchanged since release 1.0"

# The layout starts from release 1.0's final database and keeps its outline, ports, pins and pin
# order. Placement, the netlist and the clock tree change where the ECO replaces the engine's logic.
[frozen]
start = "build/pws_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
