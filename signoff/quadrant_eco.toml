include = "signoff/quadrant.limits.toml"
design = "designs/quadrant_eco.json"

# Release 1.3: the arbiter's oldest crossing after an overload, a functional ECO on release 1.1's
# routed quadrant. The limits are release 1.1's, unchanged. The sources are release 1.1's with
# release 1.2's patches and those of eco/release_1_3 applied (make eco2-source), and the layout is
# the quadrant ECO stage's.

[files]
synth = "build/quadrant_eco/1_synth.v"
odb = "build/quadrant_eco/final.odb"
gds = "build/quadrant_eco/final.gds"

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
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.main_reset"]
reason = "four-phase request and acknowledge between ring_clk and clk, and the main reset flag toward ring_clk, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_latency", "u_ring_node.request_load", "u_ring_node.snapshot"]
reason = "held steady while the request or acknowledge that enables their capture passes its synchroniser"

# the ECO against its start, release 1.1's routed quadrant after the route repair and before fill
[frozen]
start = "build/quadrant/7_repair.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

# Sign-off takes twelve runs in the design's bench, and release 1.1's fill them, so the runs of
# releases 1.2 and 1.3 are an extra bench of the same top, with the rest of the top's RTL as in the
# design's bench
[[extra_bench]]
top = "hit_buffer_tb"
files = ["build/eco2/src/rtl/reset_sync.sv", "build/eco2/src/rtl/bank.sv", "build/eco2/src/rtl/bank_crossbar.sv",
         "build/eco2/src/rtl/bank_allocator.sv", "build/eco2/src/rtl/bcid_counter.sv", "build/eco2/src/rtl/trigger_queue.sv",
         "build/eco2/src/rtl/event_builder.sv", "build/eco2/src/rtl/ring_master.sv", "build/eco2/src/rtl/hit_buffer.sv",
         "build/eco2/src/tb/hb_reference.sv", "build/eco2/src/tb/hit_buffer_tb.sv"]
plusargs = ["+test=number_wrap +seed=13", "+test=number_main_reset +seed=14", "+test=number_other_resets +seed=15", "+test=number_refused +seed=16",
            "+test=ring_full +seed=17", "+test=trigger_depth +seed=18", "+test=run_replace +seed=19", "+test=home_bank_lent +seed=20",
            "+test=late_markers +seed=21", "+test=held_back +seed=22", "+test=held_wait +seed=23", "+test=quiet_quadrant +seed=24",
            "+test=long_gaps +seed=25", "+test=greatest_age +seed=26", "+test=random_overloads +seed=27", "+test=oldest_resets +seed=28",
            "+test=bcid_behind +seed=29"]
