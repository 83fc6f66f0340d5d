include = "signoff/rob_port.limits.toml"
design = "designs/rob_port.json"

[files]
synth = "build/rob_port/synth.v"
def = "build/rob_port/final.def"
gds = "build/rob_port/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# The design's bench already has the twelve runs that sign-off takes, so these run in the coverage and mutant
# checks only. Seeds 9 and 11 of the registers run disable port 5 between the two words of a flit. The workload
# at a 1.0 ns core period brings a flit every 2.86 cycles, which fills the write queues to four entries with pops.
[[extra_bench]]
top = "rob_tb"
files = ["rtl/rob_ahb_bridge.sv", "rtl/rob_bank.sv", "rtl/rob_bitmap.sv", "rtl/rob_command_pipe.sv", "rtl/rob_egress.sv", "rtl/rob_event_counter.sv", "rtl/rob_gather.sv", "rtl/rob_regs.sv", "rtl/rob_replicator.sv", "rtl/rob_reset_tree.sv", "rtl/rob_scheduler.sv", "rtl/rob_sram.sv", "rtl/rob_top.sv", "tb/rob_model.sv", "tb/rob_peer.sv", "tb/rob_ahb_master.sv", "tb/rob_tb.sv"]
plusargs = ["+test=registers +seed=9", "+test=registers +seed=11", "+test=workload +period_ns=1.0"]

# The partition alone, with resends stale and in the window, fixes the cycle in which the framer takes the
# resend slot, which the design's bench leaves open.
[[extra_bench]]
top = "rob_port_resend_tb"
files = ["tests/framer/rob_port_resend_tb.sv"]

# A reset of the lanes on the lane edge where lanes 0 to 6, running 15 words ahead of lane 7, would
# overwrite their oldest word must keep every word that the core side still pops.
[[extra_bench]]
top = "rob_port_lane_reset_tb"
files = ["tests/eb/rob_port_lane_reset_tb.sv"]

# Lane resets while the port hunts, markers with a bad lane or tag field at the end of the hunt, and lanes skewed
# by the tolerated 12 words. sts_overflow and sts_aligned are checked in every core cycle.
[[extra_bench]]
top = "rob_port_deskew_tb"
files = ["tests/deskew/rob_port_deskew_tb.sv"]

# The buffer's own bench adds coverage only. The draw mutates the partition as one flattened module, and a lone buffer
# is built from the unchanged RTL, so this bench cannot catch a mutant of the draw.
[[extra_bench]]
top = "rob_eb_word_tb"
files = ["tests/eb/rob_eb_word_tb.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_port.shift.sdc"]

# North-edge budgets, flop to flop across the partition boundary; derived in the partition's SDC.
[[timing.port]]
name = ["core_rst", "txf_valid", "txf_data*", "txf_resend", "wr_pop", "rx_next_seq*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["txf_credit", "txf_resend_credit", "wr_valid", "wr_seq*", "wr_data*", "sts_*"]
modes = ["func"]
output_ns = [-0.050, 0.260]

[[timing.port]]
name = ["tx_ready"]
modes = ["func"]
input_ns = [0.020, 0.305]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.1, 2.4]

# The lockup latch at each chain end releases the last bit on the falling edge of test_clk, halfway into
# the 4 ns cycle, so scan_out gets 1.2 ns; the derivation is in the shift SDC.
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches at the chain ends, where each chain leaves its clock domain and the partition"

[[allow]]
what = "unread_input"
names = ["txf_data[480]", "txf_data[481]", "txf_data[482]", "txf_data[483]", "txf_data[484]", "txf_data[485]", "txf_data[486]", "txf_data[487]", "txf_data[488]", "txf_data[489]", "txf_data[490]", "txf_data[491]", "txf_data[492]", "txf_data[493]", "txf_data[494]", "txf_data[495]", "txf_data[496]", "txf_data[497]", "txf_data[498]", "txf_data[499]", "txf_data[500]", "txf_data[501]", "txf_data[502]", "txf_data[503]", "txf_data[504]", "txf_data[505]", "txf_data[506]", "txf_data[507]", "txf_data[508]", "txf_data[509]", "txf_data[510]", "txf_data[511]"]
reason = "the CRC field of a flit to send; the framer computes it afresh"

[[retimed]]
registers = ["u_txq.*", "u_framer.*", "u_check.u_crc.*"]
reason = "synthesis moves bits of the flit between the transmit queue entries and the framer's word registers and restructures the CRC partial sums; the project's equivalence run proves the netlist equal to the RTL at every output"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.write_gray"]
reason = "Gray write pointer of each lane's elastic buffer into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.g_entry[*].held"]
reason = "elastic buffer words, read in the core domain only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_lane*.u_core_rst_sync.stage*", "u_lane*.u_rst_sync.stage*"]
reason = "lane reset from the PHY, synchronized into the lane and the core domain"

[[crossing]]
scheme = "reset"
from = ["u_lane*.buffer_core_rst", "u_lane*.u_buffer.lane_held"]
reason = "reset levels of each buffer's two sides, each seen by the other side through a synchronizer"
