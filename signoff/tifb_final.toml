include = "signoff/tifb_final.limits.toml"
design = "eco/final/design.json"
patience = 3

[files]
synth = "build/final/flow/1_synth.v"
odb = "build/final/flow/6_final.odb"
gds = "build/final/flow/6_final.gds"

# The final revision is placed and routed afresh in the base's outline and pins.
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/tifb.sdc", "flow/constraints/tifb_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tifb.sdc", "flow/constraints/tifb_scan.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; test_mode only bypasses reset synchronizers and opens clock gates"

# L1 cell bits 3:2 are reserved and not read (interface specification, L1 stream).
[[allow]]
what = "unread_input"
names = ["ch*_l1_data[2]", "ch*_l1_data[3]"]
reason = "L1 cell bits 3:2 are reserved and not read"

# REGISTER CROSSING
# The ring node holds address, data and direction while its request is high,
# and the register block holds read data and error while its acknowledge is
# high. Each side samples the other's held words only after the level that
# qualifies them has passed its own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req", "u_regs.reg_ack"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_wdata", "u_ring_node.reg_addr"]
reason = "held by the ring node while reg_req is high, taken by the register block after u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "held by the register block while reg_ack is high, taken by the ring node after u_ring_node.u_ack_sync"

# RESETS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_ring_node.u_core_reset.first_stage", "u_ring_node.u_core_reset.second_stage"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
reason = "asserted asynchronously, released through a two-stage synchronizer"
