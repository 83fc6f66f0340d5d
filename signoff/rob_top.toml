include = "signoff/rob_top.limits.toml"
patience = 3
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "rob_port"
lef = "build/rob_port/views/rob_port.lef"
gds = "build/rob_port/final.gds"
lib = { slow = "build/rob_port/views/rob_port_slow.lib", typical = "build/rob_port/views/rob_port_typical.lib", fast = "build/rob_port/views/rob_port_fast.lib" }

# The design's bench already has the twelve runs that sign-off takes, so these run in the coverage and mutant
# checks only. Seeds 9 and 11 of the registers run disable port 5 between the two words of a flit. The workload
# at a 1.0 ns core period brings a flit every 2.86 cycles, which fills the write queues to four entries with pops.
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_model.sv", "tb/rob_peer.sv", "tb/rob_ahb_master.sv", "tb/rob_tb.sv"]
plusargs = ["+test=registers +seed=9", "+test=registers +seed=11", "+test=workload +period_ns=1.0"]

# A lane reset placed within a few core cycles of a LANE_UP_0 read fixes the cycle in which the register block
# samples the register, which the design's bench leaves open.
[[extra_bench]]
top = "rob_top_read_tb"
files = ["tests/regs/rob_top_read_tb.sv"]

# A reset of the lanes of port 4 on the lane edge where lanes 0 to 6, running 15 words ahead of lane 7, would
# overwrite their oldest word must keep every word that the core side still pops.
[[extra_bench]]
top = "rob_top_lane_reset_tb"
files = ["tests/eb/rob_top_lane_reset_tb.sv"]

# The buffer's own bench adds coverage only. The draw mutates the top as one flattened module, and a lone buffer
# is built from the unchanged RTL, so this bench cannot catch a mutant of the draw.
[[extra_bench]]
top = "rob_eb_word_tb"
files = ["tests/eb/rob_eb_word_tb.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top.shift.sdc"]

[[timing.port]]
name = ["p*_tx_ready"]
modes = ["func"]
input_ns = [0.020, 0.305]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL ties scan_out[23:16] low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches at the ends of the top's own chains, where each chain leaves its clock domain"

[[allow]]
what = "unread_input"
names = ["ing_tlast", "ahb_htrans[0]"]
reason = "ing_tlast is accepted and not used, since flit bit 28 marks a chunk's last flit; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["u_port*.scan_out"]
to = ["u_port*.scan_in"]
reason = "partition scan chain links, which carry nothing in functional mode: scan_en is low, and every partition scan_in reaches only scan inputs of flops enabled by scan_en (checks/scan_links.py)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.irq"]
reason = "register access handshake: the request level into core_clk, the acknowledge level and the interrupt level into fab_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "access words held stable by the bridge from the request until the acknowledge, taken in the core domain behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.phase", "u_ahb.ahb_hrdata"]
reason = "response words held stable by the register block from its acknowledge until the request falls, taken in the fabric domain behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "core reset input, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage1", "u_fab_rst_sync.stage2"]
reason = "fabric reset input, asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_tree.east_rst"]
reason = "core reset level seen by the bridge through a synchronizer, so that an access during a core reset gets an ERROR response"

[[crossing]]
scheme = "other"
from = ["p*_rx_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "lane reset inputs, wired straight to the partition pins, where each reaches only the lane's reset synchronizers (the partition's own reset crossing, judged at its level)"
