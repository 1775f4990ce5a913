include = "signoff/quadrant.limits.toml"
design = "designs/quadrant.json"

[files]
synth = "build/quadrant/1_synth.v"
odb = "build/quadrant/final.odb"
gds = "build/quadrant/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/quadrant_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_shift.sdc"]

# port budgets, from the mean clock arrival at the registers, the same in both modes
[[timing.port]]
name = ["col_valid", "col_data"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["bcid", "bcid_step", "trig_valid", "trig_bcid"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["rd_data", "bank_grant", "bank_grant_id", "match_credit"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["wr_en", "wr_addr", "wr_data", "rd_en", "rd_addr"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["bank_req", "bank_free", "bank_free_id", "match_valid", "match_last", "match_data"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data", "ring_rst_n"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
output_ns = [0.0, 40.0]

# scan chain ends while idle in functional operation: the leg budget of each chain's clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 40.0]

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

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan mode pin is wired to every partition for the test controller, and the quadrant's logic does not use it"

# clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.main_reset", "u_ring_node.u_main_reset_sync.out"]
reason = "four-phase request and acknowledge between ring_clk and clk, the main reset flag toward ring_clk and its copy back toward clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_latency", "u_ring_node.request_load", "u_ring_node.snapshot"]
reason = "held steady while the request or acknowledge that enables their capture passes its synchroniser"

# Sign-off takes twelve runs in the design's bench, so the further runs are an extra bench of the
# same top, with the rest of the top's RTL as in the design's bench
[[extra_bench]]
top = "hit_buffer_tb"
files = ["rtl/reset_sync.sv", "rtl/bank.sv", "rtl/bank_crossbar.sv", "rtl/bank_allocator.sv",
         "rtl/bcid_counter.sv", "rtl/trigger_queue.sv", "rtl/event_builder.sv", "rtl/ring_master.sv", "rtl/hit_buffer.sv",
         "tb/hb_reference.sv", "tb/hit_buffer_tb.sv"]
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
