include = "signoff/hit_buffer.limits.toml"
design = "designs/hit_buffer.json"

[files]
synth = "build/hit_buffer/1_synth.v"
odb = "build/hit_buffer/final.odb"
gds = "build/hit_buffer/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hit_buffer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hit_buffer_shift.sdc"]

# functional ports in shift mode keep their budgets
[[timing.port]]
name = ["col_*"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_rx_*", "ring_tx_*"]
modes = ["shift"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

# scan chain ends while idle in functional operation: clk chains pass to a quadrant's 9 ns, ring_clk chains to its 40 ns
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[13]", "scan_in[14]", "scan_in[15]", "scan_in[16]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[2]", "scan_in[7]", "scan_in[12]", "scan_in[17]", "scan_in[22]"]
modes = ["func"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["scan_out[2]", "scan_out[7]", "scan_out[12]", "scan_out[17]", "scan_out[22]"]
modes = ["func"]
output_ns = [0.0, 30.0]

# scan shift
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# every port, clocks too
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# the memories' 0.04 ns input limit, which no cell meets; the SDC's limit holds there
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/wmask0*", "*u_sram/addr1*"]
reason = "the memory's Liberty asks 0.04 ns of slew at its address and mask inputs, which no cell of the kit can drive"

# macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/hit_buffer/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "quadrant"
lef = "build/hit_buffer/views/quadrant.lef"
gds = "build/quadrant/final.gds"
lib = { slow = "build/quadrant/abstract/quadrant_slow.lib", typical = "build/quadrant/abstract/quadrant_typical.lib", fast = "build/quadrant/abstract/quadrant_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and chains are stitched by location after global placement"

# asynchronous resets, each through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to both clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchroniser stages are scan flip-flops fed from the chain, and the resets are not used"

[[allow]]
what = "drivers"
names = ["clk_root_net", "clk_root_1_net", "clk_root_2_net", "clk_split_left_net", "clk_split_right_net", "clk_split_left_1_net", "clk_split_right_1_net"]
reason = "each trunk and first-split stage is two clkbuf_16 in parallel on one input net and one output net, placed in adjacent rows at one x and switching together"

# clock-domain crossings of the ring master's node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request", "u_ring_master.u_node.acknowledge", "u_ring_master.u_node.main_reset", "u_ring_master.u_node.u_main_reset_sync.out"]
reason = "four-phase request and acknowledge between ring_clk and clk, the main reset flag toward ring_clk and its copy back toward clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.request_latency", "u_ring_master.u_node.request_load", "u_ring_master.u_node.snapshot"]
reason = "held steady while the request or acknowledge that enables their capture passes its synchroniser"

# Sign-off takes twelve runs in the design's bench, so the further runs are an extra bench of the
# same top
[[extra_bench]]
top = "hit_buffer_tb"
files = ["tb/hb_reference.sv", "tb/hit_buffer_tb.sv"]
plusargs = ["+test=number_wrap +seed=13", "+test=number_main_reset +seed=14", "+test=number_other_resets +seed=15", "+test=number_refused +seed=16",
            "+test=ring_full +seed=17", "+test=trigger_depth +seed=18", "+test=run_replace +seed=19", "+test=home_bank_lent +seed=20",
            "+test=late_markers +seed=21", "+test=held_back +seed=22", "+test=held_wait +seed=23", "+test=quiet_quadrant +seed=24",
            "+test=long_gaps +seed=25", "+test=greatest_age +seed=26", "+test=random_overloads +seed=27", "+test=oldest_resets +seed=28",
            "+test=bcid_behind +seed=29", "+test=short_latency +latency=16 +seed=30", "+test=short_latency +latency=280 +quadrant=3 +seed=31",
            "+test=short_latency +latency=250 +quadrant=1 +seed=32",
            "+test=power_up +order=main +seed=33 +verilator+rand+reset+2 +verilator+seed+33",
            "+test=power_up +order=together +seed=34 +verilator+rand+reset+2 +verilator+seed+34",
            "+test=power_up +order=main_first +seed=36 +verilator+rand+reset+2 +verilator+seed+36",
            "+test=power_up +order=ring_first +seed=185 +verilator+rand+reset+2 +verilator+seed+185"]
