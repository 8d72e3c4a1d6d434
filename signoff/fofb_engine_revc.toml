# Fast orbit feedback engine, revision C

include = "signoff/fofb_engine.limits.toml"
design = "design_revc.json"
name = "fofb_engine_revc"

# Build folders of revisions B and C, which a trial may replace with -D
[vars]
revc_dir = "build/revc"
revb_dir = "build/revb"

# The resynthesized patched RTL is the reference, since the ECO adds the mask
[files]
synth = "$revc_dir/synth/fofb_engine.v"
def = "$revc_dir/final.def"
gds = "$revc_dir/final.gds"

# Functional ECO on a copy of revision B's routed design
[frozen]
start = "$revb_dir/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Revision C takes the same place on the chip as revisions A and B, so its ports, pin shapes, pin order and outline stay as revision B has them. Its logic changes by the mask, and the ECO adds cells, clock leaves and scan links, so logic, placement and the clock tree are not kept; the project's own checks hold the SRAMs' places and orientations, the supply straps and the instance budget against revision B's routed DEF."

# SRAM macros, all from the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes of revision A with revision B's constraints, but for hresetn, which the
# AHB slave now takes directly and which is timed as an AHB input. The mask's
# registers are on clk and written from the access port's core side.
[[mode]]
name = "func"
sdc = "constraints/fofb_engine_revc_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/fofb_engine_revb_shift.sdc"

# Scan chains, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The eight scan chains were stitched after placement in revision A, and the ECO stitches revision C's new flip-flops into four of the clk chains. The resynthesized patched RTL, the reference here, ties scan_out low and leaves scan_in unread, and with scan_en low every flop takes its functional input."

# Kit's DRC rules without the extra ones, as at a release of a block over
# 10,000 cells. One part of the extra rules ran for over an hour on one core.
[decks]
extra_rules = false

# The mask run, beside the twelve released runs that the design file names
# The command allows twelve runs in a design file, so revision C's thirteenth
# run, of the same patched bench, is an extra bench.
[[extra_bench]]
top = "fofb_engine_tb"
files = ["build/revc/src/model/fofb_model_pkg.sv", "build/revc/src/tb/fofb_engine_tb.sv"]
plusargs = ["+test=mask"]
timescale = "1ns/1ps"

# Activity for power from the bench's sustained workload
[power]
workload = "test=workload"

# AHB-Lite signals that the slave does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "The slave takes each transfer as a single word, so burst and protection information is not used, and htrans[1] alone tells a transfer from an idle or busy cycle"

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
reason = "The access request is a level held until the acknowledge is seen, and u_access_port.u_req_sync takes it into clk in two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_port.ack"]
reason = "The acknowledge is a level held until the request falls, and u_ahb_slave.u_ack_sync takes it into hclk in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_wdata", "u_ahb_slave.held_write"]
to = ["u_access_port.host_mem_addr", "u_access_port.host_mem_wdata", "u_access_port.host_mem_write"]
reason = "The held address, write data and direction are stable while the request is high, and the core side copies them only when u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_access_port.held_rdata"]
to = ["u_ahb_slave.hrdata"]
reason = "The read data is held until the request falls, and the fabric side takes it into hrdata only when u_ack_sync shows the acknowledge"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
reason = "The core reset passes through a plain two-flop synchronizer on clk, so both of its edges reach the engine synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb_slave.u_core_reset_set.sync_stage1", "u_ahb_slave.u_core_reset_set.sync_stage2"]
reason = "The core reset sets the core-reset status asynchronously, and its release is taken into hclk in two stages before u_core_reset_status"
