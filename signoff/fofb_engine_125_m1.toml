# Fast orbit feedback engine, 125 MHz grade, metal revision 1

include = "signoff/fofb_engine_125.limits.toml"
design = "design_125_m1.json"
name = "fofb_engine_125_m1"

# Build folders of metal revision 1 and of the grade, which a trial may replace with -D
[vars]
m1_dir = "build/m1"
grade_dir = "build/grade_125/pnr"

# The resynthesized patched RTL is the reference, since the change alters the function
[files]
synth = "$m1_dir/synth/fofb_engine.v"
def = "$m1_dir/final.def"
gds = "$m1_dir/final.gds"

# Metal-only change on a copy of the grade's routed design
[frozen]
start = "$grade_dir/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "Metal revision 1 is a metal-only change on the grade's routed layout. It rewires spare cells that the base layers already hold, so the same cells stay in the same places with the same fill, the clock tree stays as built, and the block takes the same place on the chip with the same ports, pin shapes, pin order and outline."

# SRAM macros, all from the kit
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = "constraints/fofb_engine_125_m1_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/fofb_engine_125_shift.sdc"

# Scan chains, stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The eight scan chains are stitched after placement, so the synthesized netlist ties scan_out low and leaves scan_in unread. With scan_en low every flop takes its functional input."

# Kit's DRC rules without the extra ones, as at a release of a block over
# 10,000 cells. One part of the extra rules ran for over an hour on one core.
[decks]
extra_rules = false

# The grade's read queue bench, beside the twelve released runs
# It reads ID through the model, so it takes the patched model with the
# grade's own bench file.
[[extra_bench]]
top = "fofb_engine_125_queue_tb"
files = ["build/m1/src/model/fofb_model_pkg.sv", "tb/fofb_engine_125_queue_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# The metal revision run, beside the twelve released runs that the design file
# names. The command allows twelve runs in a design file, so this one is an
# extra bench of the same patched testbench.
[[extra_bench]]
top = "fofb_engine_tb"
files = ["build/m1/src/model/fofb_model_pkg.sv", "build/m1/src/tb/fofb_engine_tb.sv"]
plusargs = ["+test=metal_revision"]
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
