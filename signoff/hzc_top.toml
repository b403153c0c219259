# ============================================================================
# hzc_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/hzc_top.limits.toml"
design  = "designs/hzc_top.json"

[files]
synth = "build/hzc_top/results/asap7/hzc_top/base/1_2_yosys.v"
odb   = "build/hzc_top/results/asap7/hzc_top/base/6_final.odb"
gds   = "build/hzc_top/results/asap7/hzc_top/base/6_final.gds"

# ---------------------------------------------------------------- memories and partitions
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "hzc_part"
lef  = "build/hzc_part_views/hzc_part.lef"
gds  = "build/hzc_part/results/asap7/hzc_part/base/6_final.gds"
lib  = { slow = "build/hzc_part_views/hzc_part_slow.lib", typical = "build/hzc_part_views/hzc_part_typical.lib", fast = "build/hzc_part_views/hzc_part_fast.lib" }

# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name      = "prim_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "upd*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- test and clock ports
# Scan ports are budgeted like the primitive link in functional mode, where
# they are held, and by half the 10 ns shift period in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.468]
output_ns = [0.0, 0.468]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.468]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/hzc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hzc_top_shift.sdc"]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "outside resets, released through each domain's own synchronizer"

# Control word and counter snapshot, each under a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from   = ["control_request", "control_ack", "snapshot_request", "snapshot_ack"]
modes  = ["func", "shift"]
reason = "handshake request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["control_word"]
to     = ["refresh_enable"]
modes  = ["func", "shift"]
reason = "held control word, loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_word", "u_core_regs.held_ready"]
to     = ["u_reg_file.snapshot"]
modes  = ["func", "shift"]
reason = "held counter snapshot, loaded through a gate enabled by the synchronized request"

# ---------------------------------------------------------------- structure
# The control register implements bit 0. Writes to the other bits are
# ignored, and bit 1 is kept free for the early-test override.
[[allow]]
what   = "unread_input"
names  = [
  "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
  "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
  "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "reserved bits of the control register"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "hzc_part/scan_in[0]" = 0, "hzc_part/scan_in[1]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after placement, and the partitions' scan inputs are read only in shift"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "hzc_reset_sync"
text   = ["test_mode ? rst_async_n : stage2"]
reason = "test_mode selects the raw reset only in scan test and is held at 0 in functional simulation"

# ---------------------------------------------------------------- power
# Bumps at 50 um per rail, VSS offset by half a pitch, each feeding the M9
# strap crossings of its net under a 16 um pad. Generated with the PSM source
# files by flow/hzc_top/bump_sources.tcl.
[power]
sources.VDD = [["M9", 11.955, 18.205], ["M9", 11.955, 24.455], ["M9", 11.955, 30.705], ["M9", 18.205, 18.205], ["M9", 18.205, 24.455], ["M9", 18.205, 30.705], ["M9", 24.455, 18.205], ["M9", 24.455, 24.455], ["M9", 24.455, 30.705], ["M9", 11.955, 68.205], ["M9", 11.955, 74.455], ["M9", 11.955, 80.705], ["M9", 18.205, 68.205], ["M9", 18.205, 74.455], ["M9", 18.205, 80.705], ["M9", 24.455, 68.205], ["M9", 24.455, 74.455], ["M9", 24.455, 80.705], ["M9", 11.955, 118.205], ["M9", 11.955, 124.455], ["M9", 11.955, 130.705], ["M9", 18.205, 118.205], ["M9", 18.205, 124.455], ["M9", 18.205, 130.705], ["M9", 24.455, 118.205], ["M9", 24.455, 124.455], ["M9", 24.455, 130.705], ["M9", 11.955, 168.205], ["M9", 11.955, 174.455], ["M9", 11.955, 180.705], ["M9", 18.205, 168.205], ["M9", 18.205, 174.455], ["M9", 18.205, 180.705], ["M9", 24.455, 168.205], ["M9", 24.455, 174.455], ["M9", 24.455, 180.705], ["M9", 11.955, 218.205], ["M9", 11.955, 224.455], ["M9", 11.955, 230.705], ["M9", 18.205, 218.205], ["M9", 18.205, 224.455], ["M9", 18.205, 230.705], ["M9", 24.455, 218.205], ["M9", 24.455, 224.455], ["M9", 24.455, 230.705], ["M9", 11.955, 268.205], ["M9", 11.955, 274.455], ["M9", 11.955, 280.705], ["M9", 18.205, 268.205], ["M9", 18.205, 274.455], ["M9", 18.205, 280.705], ["M9", 24.455, 268.205], ["M9", 24.455, 274.455], ["M9", 24.455, 280.705], ["M9", 11.955, 318.205], ["M9", 11.955, 324.455], ["M9", 11.955, 330.705], ["M9", 18.205, 318.205], ["M9", 18.205, 324.455], ["M9", 18.205, 330.705], ["M9", 24.455, 318.205], ["M9", 24.455, 324.455], ["M9", 24.455, 330.705], ["M9", 11.955, 368.205], ["M9", 11.955, 374.455], ["M9", 11.955, 380.705], ["M9", 18.205, 368.205], ["M9", 18.205, 374.455], ["M9", 18.205, 380.705], ["M9", 24.455, 368.205], ["M9", 24.455, 374.455], ["M9", 24.455, 380.705], ["M9", 61.955, 18.205], ["M9", 61.955, 24.455], ["M9", 61.955, 30.705], ["M9", 68.205, 18.205], ["M9", 68.205, 24.455], ["M9", 68.205, 30.705], ["M9", 74.455, 18.205], ["M9", 74.455, 24.455], ["M9", 74.455, 30.705], ["M9", 61.955, 68.205], ["M9", 61.955, 74.455], ["M9", 61.955, 80.705], ["M9", 68.205, 68.205], ["M9", 68.205, 74.455], ["M9", 68.205, 80.705], ["M9", 74.455, 68.205], ["M9", 74.455, 74.455], ["M9", 74.455, 80.705], ["M9", 61.955, 118.205], ["M9", 61.955, 124.455], ["M9", 61.955, 130.705], ["M9", 68.205, 118.205], ["M9", 68.205, 124.455], ["M9", 68.205, 130.705], ["M9", 74.455, 118.205], ["M9", 74.455, 124.455], ["M9", 74.455, 130.705], ["M9", 61.955, 168.205], ["M9", 61.955, 174.455], ["M9", 61.955, 180.705], ["M9", 68.205, 168.205], ["M9", 68.205, 174.455], ["M9", 68.205, 180.705], ["M9", 74.455, 168.205], ["M9", 74.455, 174.455], ["M9", 74.455, 180.705], ["M9", 61.955, 218.205], ["M9", 61.955, 224.455], ["M9", 61.955, 230.705], ["M9", 68.205, 218.205], ["M9", 68.205, 224.455], ["M9", 68.205, 230.705], ["M9", 74.455, 218.205], ["M9", 74.455, 224.455], ["M9", 74.455, 230.705], ["M9", 61.955, 268.205], ["M9", 61.955, 274.455], ["M9", 61.955, 280.705], ["M9", 68.205, 268.205], ["M9", 68.205, 274.455], ["M9", 68.205, 280.705], ["M9", 74.455, 268.205], ["M9", 74.455, 274.455], ["M9", 74.455, 280.705], ["M9", 61.955, 318.205], ["M9", 61.955, 324.455], ["M9", 61.955, 330.705], ["M9", 68.205, 318.205], ["M9", 68.205, 324.455], ["M9", 68.205, 330.705], ["M9", 74.455, 318.205], ["M9", 74.455, 324.455], ["M9", 74.455, 330.705], ["M9", 61.955, 368.205], ["M9", 61.955, 374.455], ["M9", 61.955, 380.705], ["M9", 68.205, 368.205], ["M9", 68.205, 374.455], ["M9", 68.205, 380.705], ["M9", 74.455, 368.205], ["M9", 74.455, 374.455], ["M9", 74.455, 380.705], ["M9", 111.955, 18.205], ["M9", 111.955, 24.455], ["M9", 111.955, 30.705], ["M9", 118.205, 18.205], ["M9", 118.205, 24.455], ["M9", 118.205, 30.705], ["M9", 124.455, 18.205], ["M9", 124.455, 24.455], ["M9", 124.455, 30.705], ["M9", 111.955, 68.205], ["M9", 111.955, 74.455], ["M9", 111.955, 80.705], ["M9", 118.205, 68.205], ["M9", 118.205, 74.455], ["M9", 118.205, 80.705], ["M9", 124.455, 68.205], ["M9", 124.455, 74.455], ["M9", 124.455, 80.705], ["M9", 111.955, 118.205], ["M9", 111.955, 124.455], ["M9", 111.955, 130.705], ["M9", 118.205, 118.205], ["M9", 118.205, 124.455], ["M9", 118.205, 130.705], ["M9", 124.455, 118.205], ["M9", 124.455, 124.455], ["M9", 124.455, 130.705], ["M9", 111.955, 168.205], ["M9", 111.955, 174.455], ["M9", 111.955, 180.705], ["M9", 118.205, 168.205], ["M9", 118.205, 174.455], ["M9", 118.205, 180.705], ["M9", 124.455, 168.205], ["M9", 124.455, 174.455], ["M9", 124.455, 180.705], ["M9", 111.955, 218.205], ["M9", 111.955, 224.455], ["M9", 111.955, 230.705], ["M9", 118.205, 218.205], ["M9", 118.205, 224.455], ["M9", 118.205, 230.705], ["M9", 124.455, 218.205], ["M9", 124.455, 224.455], ["M9", 124.455, 230.705], ["M9", 111.955, 268.205], ["M9", 111.955, 274.455], ["M9", 111.955, 280.705], ["M9", 118.205, 268.205], ["M9", 118.205, 274.455], ["M9", 118.205, 280.705], ["M9", 124.455, 268.205], ["M9", 124.455, 274.455], ["M9", 124.455, 280.705], ["M9", 111.955, 318.205], ["M9", 111.955, 324.455], ["M9", 111.955, 330.705], ["M9", 118.205, 318.205], ["M9", 118.205, 324.455], ["M9", 118.205, 330.705], ["M9", 124.455, 318.205], ["M9", 124.455, 324.455], ["M9", 124.455, 330.705], ["M9", 111.955, 368.205], ["M9", 111.955, 374.455], ["M9", 111.955, 380.705], ["M9", 118.205, 368.205], ["M9", 118.205, 374.455], ["M9", 118.205, 380.705], ["M9", 124.455, 368.205], ["M9", 124.455, 374.455], ["M9", 124.455, 380.705], ["M9", 161.955, 18.205], ["M9", 161.955, 24.455], ["M9", 161.955, 30.705], ["M9", 168.205, 18.205], ["M9", 168.205, 24.455], ["M9", 168.205, 30.705], ["M9", 174.455, 18.205], ["M9", 174.455, 24.455], ["M9", 174.455, 30.705], ["M9", 161.955, 68.205], ["M9", 161.955, 74.455], ["M9", 161.955, 80.705], ["M9", 168.205, 68.205], ["M9", 168.205, 74.455], ["M9", 168.205, 80.705], ["M9", 174.455, 68.205], ["M9", 174.455, 74.455], ["M9", 174.455, 80.705], ["M9", 161.955, 118.205], ["M9", 161.955, 124.455], ["M9", 161.955, 130.705], ["M9", 168.205, 118.205], ["M9", 168.205, 124.455], ["M9", 168.205, 130.705], ["M9", 174.455, 118.205], ["M9", 174.455, 124.455], ["M9", 174.455, 130.705], ["M9", 161.955, 168.205], ["M9", 161.955, 174.455], ["M9", 161.955, 180.705], ["M9", 168.205, 168.205], ["M9", 168.205, 174.455], ["M9", 168.205, 180.705], ["M9", 174.455, 168.205], ["M9", 174.455, 174.455], ["M9", 174.455, 180.705], ["M9", 161.955, 218.205], ["M9", 161.955, 224.455], ["M9", 161.955, 230.705], ["M9", 168.205, 218.205], ["M9", 168.205, 224.455], ["M9", 168.205, 230.705], ["M9", 174.455, 218.205], ["M9", 174.455, 224.455], ["M9", 174.455, 230.705], ["M9", 161.955, 268.205], ["M9", 161.955, 274.455], ["M9", 161.955, 280.705], ["M9", 168.205, 268.205], ["M9", 168.205, 274.455], ["M9", 168.205, 280.705], ["M9", 174.455, 268.205], ["M9", 174.455, 274.455], ["M9", 174.455, 280.705], ["M9", 161.955, 318.205], ["M9", 161.955, 324.455], ["M9", 161.955, 330.705], ["M9", 168.205, 318.205], ["M9", 168.205, 324.455], ["M9", 168.205, 330.705], ["M9", 174.455, 318.205], ["M9", 174.455, 324.455], ["M9", 174.455, 330.705], ["M9", 161.955, 368.205], ["M9", 161.955, 374.455], ["M9", 161.955, 380.705], ["M9", 168.205, 368.205], ["M9", 168.205, 374.455], ["M9", 168.205, 380.705], ["M9", 174.455, 368.205], ["M9", 174.455, 374.455], ["M9", 174.455, 380.705], ["M9", 211.955, 18.205], ["M9", 211.955, 24.455], ["M9", 211.955, 30.705], ["M9", 218.205, 18.205], ["M9", 218.205, 24.455], ["M9", 218.205, 30.705], ["M9", 224.455, 18.205], ["M9", 224.455, 24.455], ["M9", 224.455, 30.705], ["M9", 211.955, 68.205], ["M9", 211.955, 74.455], ["M9", 211.955, 80.705], ["M9", 218.205, 68.205], ["M9", 218.205, 74.455], ["M9", 218.205, 80.705], ["M9", 224.455, 68.205], ["M9", 224.455, 74.455], ["M9", 224.455, 80.705], ["M9", 211.955, 118.205], ["M9", 211.955, 124.455], ["M9", 211.955, 130.705], ["M9", 218.205, 118.205], ["M9", 218.205, 124.455], ["M9", 218.205, 130.705], ["M9", 224.455, 118.205], ["M9", 224.455, 124.455], ["M9", 224.455, 130.705], ["M9", 211.955, 168.205], ["M9", 211.955, 174.455], ["M9", 211.955, 180.705], ["M9", 218.205, 168.205], ["M9", 218.205, 174.455], ["M9", 218.205, 180.705], ["M9", 224.455, 168.205], ["M9", 224.455, 174.455], ["M9", 224.455, 180.705], ["M9", 211.955, 218.205], ["M9", 211.955, 224.455], ["M9", 211.955, 230.705], ["M9", 218.205, 218.205], ["M9", 218.205, 224.455], ["M9", 218.205, 230.705], ["M9", 224.455, 218.205], ["M9", 224.455, 224.455], ["M9", 224.455, 230.705], ["M9", 211.955, 268.205], ["M9", 211.955, 274.455], ["M9", 211.955, 280.705], ["M9", 218.205, 268.205], ["M9", 218.205, 274.455], ["M9", 218.205, 280.705], ["M9", 224.455, 268.205], ["M9", 224.455, 274.455], ["M9", 224.455, 280.705], ["M9", 211.955, 318.205], ["M9", 211.955, 324.455], ["M9", 211.955, 330.705], ["M9", 218.205, 318.205], ["M9", 218.205, 324.455], ["M9", 218.205, 330.705], ["M9", 224.455, 318.205], ["M9", 224.455, 324.455], ["M9", 224.455, 330.705], ["M9", 211.955, 368.205], ["M9", 211.955, 374.455], ["M9", 211.955, 380.705], ["M9", 218.205, 368.205], ["M9", 218.205, 374.455], ["M9", 218.205, 380.705], ["M9", 224.455, 368.205], ["M9", 224.455, 374.455], ["M9", 224.455, 380.705], ["M9", 261.955, 18.205], ["M9", 261.955, 24.455], ["M9", 261.955, 30.705], ["M9", 268.205, 18.205], ["M9", 268.205, 24.455], ["M9", 268.205, 30.705], ["M9", 274.455, 18.205], ["M9", 274.455, 24.455], ["M9", 274.455, 30.705], ["M9", 261.955, 68.205], ["M9", 261.955, 74.455], ["M9", 261.955, 80.705], ["M9", 268.205, 68.205], ["M9", 268.205, 74.455], ["M9", 268.205, 80.705], ["M9", 274.455, 68.205], ["M9", 274.455, 74.455], ["M9", 274.455, 80.705], ["M9", 261.955, 118.205], ["M9", 261.955, 124.455], ["M9", 261.955, 130.705], ["M9", 268.205, 118.205], ["M9", 268.205, 124.455], ["M9", 268.205, 130.705], ["M9", 274.455, 118.205], ["M9", 274.455, 124.455], ["M9", 274.455, 130.705], ["M9", 261.955, 168.205], ["M9", 261.955, 174.455], ["M9", 261.955, 180.705], ["M9", 268.205, 168.205], ["M9", 268.205, 174.455], ["M9", 268.205, 180.705], ["M9", 274.455, 168.205], ["M9", 274.455, 174.455], ["M9", 274.455, 180.705], ["M9", 261.955, 218.205], ["M9", 261.955, 224.455], ["M9", 261.955, 230.705], ["M9", 268.205, 218.205], ["M9", 268.205, 224.455], ["M9", 268.205, 230.705], ["M9", 274.455, 218.205], ["M9", 274.455, 224.455], ["M9", 274.455, 230.705], ["M9", 261.955, 268.205], ["M9", 261.955, 274.455], ["M9", 261.955, 280.705], ["M9", 268.205, 268.205], ["M9", 268.205, 274.455], ["M9", 268.205, 280.705], ["M9", 274.455, 268.205], ["M9", 274.455, 274.455], ["M9", 274.455, 280.705], ["M9", 261.955, 318.205], ["M9", 261.955, 324.455], ["M9", 261.955, 330.705], ["M9", 268.205, 318.205], ["M9", 268.205, 324.455], ["M9", 268.205, 330.705], ["M9", 274.455, 318.205], ["M9", 274.455, 324.455], ["M9", 274.455, 330.705], ["M9", 261.955, 368.205], ["M9", 261.955, 374.455], ["M9", 261.955, 380.705], ["M9", 268.205, 368.205], ["M9", 268.205, 374.455], ["M9", 268.205, 380.705], ["M9", 274.455, 368.205], ["M9", 274.455, 374.455], ["M9", 274.455, 380.705], ["M9", 311.955, 18.205], ["M9", 311.955, 24.455], ["M9", 311.955, 30.705], ["M9", 318.205, 18.205], ["M9", 318.205, 24.455], ["M9", 318.205, 30.705], ["M9", 324.455, 18.205], ["M9", 324.455, 24.455], ["M9", 324.455, 30.705], ["M9", 311.955, 68.205], ["M9", 311.955, 74.455], ["M9", 311.955, 80.705], ["M9", 318.205, 68.205], ["M9", 318.205, 74.455], ["M9", 318.205, 80.705], ["M9", 324.455, 68.205], ["M9", 324.455, 74.455], ["M9", 324.455, 80.705], ["M9", 311.955, 118.205], ["M9", 311.955, 124.455], ["M9", 311.955, 130.705], ["M9", 318.205, 118.205], ["M9", 318.205, 124.455], ["M9", 318.205, 130.705], ["M9", 324.455, 118.205], ["M9", 324.455, 124.455], ["M9", 324.455, 130.705], ["M9", 311.955, 168.205], ["M9", 311.955, 174.455], ["M9", 311.955, 180.705], ["M9", 318.205, 168.205], ["M9", 318.205, 174.455], ["M9", 318.205, 180.705], ["M9", 324.455, 168.205], ["M9", 324.455, 174.455], ["M9", 324.455, 180.705], ["M9", 311.955, 218.205], ["M9", 311.955, 224.455], ["M9", 311.955, 230.705], ["M9", 318.205, 218.205], ["M9", 318.205, 224.455], ["M9", 318.205, 230.705], ["M9", 324.455, 218.205], ["M9", 324.455, 224.455], ["M9", 324.455, 230.705], ["M9", 311.955, 268.205], ["M9", 311.955, 274.455], ["M9", 311.955, 280.705], ["M9", 318.205, 268.205], ["M9", 318.205, 274.455], ["M9", 318.205, 280.705], ["M9", 324.455, 268.205], ["M9", 324.455, 274.455], ["M9", 324.455, 280.705], ["M9", 311.955, 318.205], ["M9", 311.955, 324.455], ["M9", 311.955, 330.705], ["M9", 318.205, 318.205], ["M9", 318.205, 324.455], ["M9", 318.205, 330.705], ["M9", 324.455, 318.205], ["M9", 324.455, 324.455], ["M9", 324.455, 330.705], ["M9", 311.955, 368.205], ["M9", 311.955, 374.455], ["M9", 311.955, 380.705], ["M9", 318.205, 368.205], ["M9", 318.205, 374.455], ["M9", 318.205, 380.705], ["M9", 324.455, 368.205], ["M9", 324.455, 374.455], ["M9", 324.455, 380.705], ["M9", 361.955, 18.205], ["M9", 361.955, 24.455], ["M9", 361.955, 30.705], ["M9", 368.205, 18.205], ["M9", 368.205, 24.455], ["M9", 368.205, 30.705], ["M9", 374.455, 18.205], ["M9", 374.455, 24.455], ["M9", 374.455, 30.705], ["M9", 361.955, 68.205], ["M9", 361.955, 74.455], ["M9", 361.955, 80.705], ["M9", 368.205, 68.205], ["M9", 368.205, 74.455], ["M9", 368.205, 80.705], ["M9", 374.455, 68.205], ["M9", 374.455, 74.455], ["M9", 374.455, 80.705], ["M9", 361.955, 118.205], ["M9", 361.955, 124.455], ["M9", 361.955, 130.705], ["M9", 368.205, 118.205], ["M9", 368.205, 124.455], ["M9", 368.205, 130.705], ["M9", 374.455, 118.205], ["M9", 374.455, 124.455], ["M9", 374.455, 130.705], ["M9", 361.955, 168.205], ["M9", 361.955, 174.455], ["M9", 361.955, 180.705], ["M9", 368.205, 168.205], ["M9", 368.205, 174.455], ["M9", 368.205, 180.705], ["M9", 374.455, 168.205], ["M9", 374.455, 174.455], ["M9", 374.455, 180.705], ["M9", 361.955, 218.205], ["M9", 361.955, 224.455], ["M9", 361.955, 230.705], ["M9", 368.205, 218.205], ["M9", 368.205, 224.455], ["M9", 368.205, 230.705], ["M9", 374.455, 218.205], ["M9", 374.455, 224.455], ["M9", 374.455, 230.705], ["M9", 361.955, 268.205], ["M9", 361.955, 274.455], ["M9", 361.955, 280.705], ["M9", 368.205, 268.205], ["M9", 368.205, 274.455], ["M9", 368.205, 280.705], ["M9", 374.455, 268.205], ["M9", 374.455, 274.455], ["M9", 374.455, 280.705], ["M9", 361.955, 318.205], ["M9", 361.955, 324.455], ["M9", 361.955, 330.705], ["M9", 368.205, 318.205], ["M9", 368.205, 324.455], ["M9", 368.205, 330.705], ["M9", 374.455, 318.205], ["M9", 374.455, 324.455], ["M9", 374.455, 330.705], ["M9", 361.955, 368.205], ["M9", 361.955, 374.455], ["M9", 361.955, 380.705], ["M9", 368.205, 368.205], ["M9", 368.205, 374.455], ["M9", 368.205, 380.705], ["M9", 374.455, 368.205], ["M9", 374.455, 374.455], ["M9", 374.455, 380.705], ["M9", 411.955, 18.205], ["M9", 411.955, 24.455], ["M9", 411.955, 30.705], ["M9", 418.205, 18.205], ["M9", 418.205, 24.455], ["M9", 418.205, 30.705], ["M9", 424.455, 18.205], ["M9", 424.455, 24.455], ["M9", 424.455, 30.705], ["M9", 411.955, 68.205], ["M9", 411.955, 74.455], ["M9", 411.955, 80.705], ["M9", 418.205, 68.205], ["M9", 418.205, 74.455], ["M9", 418.205, 80.705], ["M9", 424.455, 68.205], ["M9", 424.455, 74.455], ["M9", 424.455, 80.705], ["M9", 411.955, 118.205], ["M9", 411.955, 124.455], ["M9", 411.955, 130.705], ["M9", 418.205, 118.205], ["M9", 418.205, 124.455], ["M9", 418.205, 130.705], ["M9", 424.455, 118.205], ["M9", 424.455, 124.455], ["M9", 424.455, 130.705], ["M9", 411.955, 168.205], ["M9", 411.955, 174.455], ["M9", 411.955, 180.705], ["M9", 418.205, 168.205], ["M9", 418.205, 174.455], ["M9", 418.205, 180.705], ["M9", 424.455, 168.205], ["M9", 424.455, 174.455], ["M9", 424.455, 180.705], ["M9", 411.955, 218.205], ["M9", 411.955, 224.455], ["M9", 411.955, 230.705], ["M9", 418.205, 218.205], ["M9", 418.205, 224.455], ["M9", 418.205, 230.705], ["M9", 424.455, 218.205], ["M9", 424.455, 224.455], ["M9", 424.455, 230.705], ["M9", 411.955, 268.205], ["M9", 411.955, 274.455], ["M9", 411.955, 280.705], ["M9", 418.205, 268.205], ["M9", 418.205, 274.455], ["M9", 418.205, 280.705], ["M9", 424.455, 268.205], ["M9", 424.455, 274.455], ["M9", 424.455, 280.705], ["M9", 411.955, 318.205], ["M9", 411.955, 324.455], ["M9", 411.955, 330.705], ["M9", 418.205, 318.205], ["M9", 418.205, 324.455], ["M9", 418.205, 330.705], ["M9", 424.455, 318.205], ["M9", 424.455, 324.455], ["M9", 424.455, 330.705], ["M9", 411.955, 368.205], ["M9", 411.955, 374.455], ["M9", 411.955, 380.705], ["M9", 418.205, 368.205], ["M9", 418.205, 374.455], ["M9", 418.205, 380.705], ["M9", 424.455, 368.205], ["M9", 424.455, 374.455], ["M9", 424.455, 380.705], ["M9", 461.955, 18.205], ["M9", 461.955, 24.455], ["M9", 461.955, 30.705], ["M9", 468.205, 18.205], ["M9", 468.205, 24.455], ["M9", 468.205, 30.705], ["M9", 474.455, 18.205], ["M9", 474.455, 24.455], ["M9", 474.455, 30.705], ["M9", 461.955, 68.205], ["M9", 461.955, 74.455], ["M9", 461.955, 80.705], ["M9", 468.205, 68.205], ["M9", 468.205, 74.455], ["M9", 468.205, 80.705], ["M9", 474.455, 68.205], ["M9", 474.455, 74.455], ["M9", 474.455, 80.705], ["M9", 461.955, 118.205], ["M9", 461.955, 124.455], ["M9", 461.955, 130.705], ["M9", 468.205, 118.205], ["M9", 468.205, 124.455], ["M9", 468.205, 130.705], ["M9", 474.455, 118.205], ["M9", 474.455, 124.455], ["M9", 474.455, 130.705], ["M9", 461.955, 168.205], ["M9", 461.955, 174.455], ["M9", 461.955, 180.705], ["M9", 468.205, 168.205], ["M9", 468.205, 174.455], ["M9", 468.205, 180.705], ["M9", 474.455, 168.205], ["M9", 474.455, 174.455], ["M9", 474.455, 180.705], ["M9", 461.955, 218.205], ["M9", 461.955, 224.455], ["M9", 461.955, 230.705], ["M9", 468.205, 218.205], ["M9", 468.205, 224.455], ["M9", 468.205, 230.705], ["M9", 474.455, 218.205], ["M9", 474.455, 224.455], ["M9", 474.455, 230.705], ["M9", 461.955, 268.205], ["M9", 461.955, 274.455], ["M9", 461.955, 280.705], ["M9", 468.205, 268.205], ["M9", 468.205, 274.455], ["M9", 468.205, 280.705], ["M9", 474.455, 268.205], ["M9", 474.455, 274.455], ["M9", 474.455, 280.705], ["M9", 461.955, 318.205], ["M9", 461.955, 324.455], ["M9", 461.955, 330.705], ["M9", 468.205, 318.205], ["M9", 468.205, 324.455], ["M9", 468.205, 330.705], ["M9", 474.455, 318.205], ["M9", 474.455, 324.455], ["M9", 474.455, 330.705], ["M9", 461.955, 368.205], ["M9", 461.955, 374.455], ["M9", 461.955, 380.705], ["M9", 468.205, 368.205], ["M9", 468.205, 374.455], ["M9", 468.205, 380.705], ["M9", 474.455, 368.205], ["M9", 474.455, 374.455], ["M9", 474.455, 380.705], ["M9", 511.955, 18.205], ["M9", 511.955, 24.455], ["M9", 511.955, 30.705], ["M9", 518.205, 18.205], ["M9", 518.205, 24.455], ["M9", 518.205, 30.705], ["M9", 524.455, 18.205], ["M9", 524.455, 24.455], ["M9", 524.455, 30.705], ["M9", 511.955, 68.205], ["M9", 511.955, 74.455], ["M9", 511.955, 80.705], ["M9", 518.205, 68.205], ["M9", 518.205, 74.455], ["M9", 518.205, 80.705], ["M9", 524.455, 68.205], ["M9", 524.455, 74.455], ["M9", 524.455, 80.705], ["M9", 511.955, 118.205], ["M9", 511.955, 124.455], ["M9", 511.955, 130.705], ["M9", 518.205, 118.205], ["M9", 518.205, 124.455], ["M9", 518.205, 130.705], ["M9", 524.455, 118.205], ["M9", 524.455, 124.455], ["M9", 524.455, 130.705], ["M9", 511.955, 168.205], ["M9", 511.955, 174.455], ["M9", 511.955, 180.705], ["M9", 518.205, 168.205], ["M9", 518.205, 174.455], ["M9", 518.205, 180.705], ["M9", 524.455, 168.205], ["M9", 524.455, 174.455], ["M9", 524.455, 180.705], ["M9", 511.955, 218.205], ["M9", 511.955, 224.455], ["M9", 511.955, 230.705], ["M9", 518.205, 218.205], ["M9", 518.205, 224.455], ["M9", 518.205, 230.705], ["M9", 524.455, 218.205], ["M9", 524.455, 224.455], ["M9", 524.455, 230.705], ["M9", 511.955, 268.205], ["M9", 511.955, 274.455], ["M9", 511.955, 280.705], ["M9", 518.205, 268.205], ["M9", 518.205, 274.455], ["M9", 518.205, 280.705], ["M9", 524.455, 268.205], ["M9", 524.455, 274.455], ["M9", 524.455, 280.705], ["M9", 511.955, 318.205], ["M9", 511.955, 324.455], ["M9", 511.955, 330.705], ["M9", 518.205, 318.205], ["M9", 518.205, 324.455], ["M9", 518.205, 330.705], ["M9", 524.455, 318.205], ["M9", 524.455, 324.455], ["M9", 524.455, 330.705], ["M9", 511.955, 368.205], ["M9", 511.955, 374.455], ["M9", 511.955, 380.705], ["M9", 518.205, 368.205], ["M9", 518.205, 374.455], ["M9", 518.205, 380.705], ["M9", 524.455, 368.205], ["M9", 524.455, 374.455], ["M9", 524.455, 380.705], ["M9", 561.955, 18.205], ["M9", 561.955, 24.455], ["M9", 561.955, 30.705], ["M9", 568.205, 18.205], ["M9", 568.205, 24.455], ["M9", 568.205, 30.705], ["M9", 574.455, 18.205], ["M9", 574.455, 24.455], ["M9", 574.455, 30.705], ["M9", 561.955, 68.205], ["M9", 561.955, 74.455], ["M9", 561.955, 80.705], ["M9", 568.205, 68.205], ["M9", 568.205, 74.455], ["M9", 568.205, 80.705], ["M9", 574.455, 68.205], ["M9", 574.455, 74.455], ["M9", 574.455, 80.705], ["M9", 561.955, 118.205], ["M9", 561.955, 124.455], ["M9", 561.955, 130.705], ["M9", 568.205, 118.205], ["M9", 568.205, 124.455], ["M9", 568.205, 130.705], ["M9", 574.455, 118.205], ["M9", 574.455, 124.455], ["M9", 574.455, 130.705], ["M9", 561.955, 168.205], ["M9", 561.955, 174.455], ["M9", 561.955, 180.705], ["M9", 568.205, 168.205], ["M9", 568.205, 174.455], ["M9", 568.205, 180.705], ["M9", 574.455, 168.205], ["M9", 574.455, 174.455], ["M9", 574.455, 180.705], ["M9", 561.955, 218.205], ["M9", 561.955, 224.455], ["M9", 561.955, 230.705], ["M9", 568.205, 218.205], ["M9", 568.205, 224.455], ["M9", 568.205, 230.705], ["M9", 574.455, 218.205], ["M9", 574.455, 224.455], ["M9", 574.455, 230.705], ["M9", 561.955, 268.205], ["M9", 561.955, 274.455], ["M9", 561.955, 280.705], ["M9", 568.205, 268.205], ["M9", 568.205, 274.455], ["M9", 568.205, 280.705], ["M9", 574.455, 268.205], ["M9", 574.455, 274.455], ["M9", 574.455, 280.705], ["M9", 561.955, 318.205], ["M9", 561.955, 324.455], ["M9", 561.955, 330.705], ["M9", 568.205, 318.205], ["M9", 568.205, 324.455], ["M9", 568.205, 330.705], ["M9", 574.455, 318.205], ["M9", 574.455, 324.455], ["M9", 574.455, 330.705], ["M9", 561.955, 368.205], ["M9", 561.955, 374.455], ["M9", 561.955, 380.705], ["M9", 568.205, 368.205], ["M9", 568.205, 374.455], ["M9", 568.205, 380.705], ["M9", 574.455, 368.205], ["M9", 574.455, 374.455], ["M9", 574.455, 380.705]]
sources.VSS = [["M9", 40.080, 46.330], ["M9", 40.080, 52.580], ["M9", 40.080, 58.830], ["M9", 46.330, 46.330], ["M9", 46.330, 52.580], ["M9", 46.330, 58.830], ["M9", 52.580, 46.330], ["M9", 52.580, 52.580], ["M9", 52.580, 58.830], ["M9", 40.080, 96.330], ["M9", 40.080, 102.580], ["M9", 40.080, 108.830], ["M9", 46.330, 96.330], ["M9", 46.330, 102.580], ["M9", 46.330, 108.830], ["M9", 52.580, 96.330], ["M9", 52.580, 102.580], ["M9", 52.580, 108.830], ["M9", 40.080, 146.330], ["M9", 40.080, 152.580], ["M9", 40.080, 158.830], ["M9", 46.330, 146.330], ["M9", 46.330, 152.580], ["M9", 46.330, 158.830], ["M9", 52.580, 146.330], ["M9", 52.580, 152.580], ["M9", 52.580, 158.830], ["M9", 40.080, 196.330], ["M9", 40.080, 202.580], ["M9", 40.080, 208.830], ["M9", 46.330, 196.330], ["M9", 46.330, 202.580], ["M9", 46.330, 208.830], ["M9", 52.580, 196.330], ["M9", 52.580, 202.580], ["M9", 52.580, 208.830], ["M9", 40.080, 246.330], ["M9", 40.080, 252.580], ["M9", 40.080, 258.830], ["M9", 46.330, 246.330], ["M9", 46.330, 252.580], ["M9", 46.330, 258.830], ["M9", 52.580, 246.330], ["M9", 52.580, 252.580], ["M9", 52.580, 258.830], ["M9", 40.080, 296.330], ["M9", 40.080, 302.580], ["M9", 40.080, 308.830], ["M9", 46.330, 296.330], ["M9", 46.330, 302.580], ["M9", 46.330, 308.830], ["M9", 52.580, 296.330], ["M9", 52.580, 302.580], ["M9", 52.580, 308.830], ["M9", 40.080, 346.330], ["M9", 40.080, 352.580], ["M9", 40.080, 358.830], ["M9", 46.330, 346.330], ["M9", 46.330, 352.580], ["M9", 46.330, 358.830], ["M9", 52.580, 346.330], ["M9", 52.580, 352.580], ["M9", 52.580, 358.830], ["M9", 40.080, 396.330], ["M9", 40.080, 402.580], ["M9", 40.080, 408.830], ["M9", 46.330, 396.330], ["M9", 46.330, 402.580], ["M9", 46.330, 408.830], ["M9", 52.580, 396.330], ["M9", 52.580, 402.580], ["M9", 52.580, 408.830], ["M9", 90.080, 46.330], ["M9", 90.080, 52.580], ["M9", 90.080, 58.830], ["M9", 96.330, 46.330], ["M9", 96.330, 52.580], ["M9", 96.330, 58.830], ["M9", 102.580, 46.330], ["M9", 102.580, 52.580], ["M9", 102.580, 58.830], ["M9", 90.080, 96.330], ["M9", 90.080, 102.580], ["M9", 90.080, 108.830], ["M9", 96.330, 96.330], ["M9", 96.330, 102.580], ["M9", 96.330, 108.830], ["M9", 102.580, 96.330], ["M9", 102.580, 102.580], ["M9", 102.580, 108.830], ["M9", 90.080, 146.330], ["M9", 90.080, 152.580], ["M9", 90.080, 158.830], ["M9", 96.330, 146.330], ["M9", 96.330, 152.580], ["M9", 96.330, 158.830], ["M9", 102.580, 146.330], ["M9", 102.580, 152.580], ["M9", 102.580, 158.830], ["M9", 90.080, 196.330], ["M9", 90.080, 202.580], ["M9", 90.080, 208.830], ["M9", 96.330, 196.330], ["M9", 96.330, 202.580], ["M9", 96.330, 208.830], ["M9", 102.580, 196.330], ["M9", 102.580, 202.580], ["M9", 102.580, 208.830], ["M9", 90.080, 246.330], ["M9", 90.080, 252.580], ["M9", 90.080, 258.830], ["M9", 96.330, 246.330], ["M9", 96.330, 252.580], ["M9", 96.330, 258.830], ["M9", 102.580, 246.330], ["M9", 102.580, 252.580], ["M9", 102.580, 258.830], ["M9", 90.080, 296.330], ["M9", 90.080, 302.580], ["M9", 90.080, 308.830], ["M9", 96.330, 296.330], ["M9", 96.330, 302.580], ["M9", 96.330, 308.830], ["M9", 102.580, 296.330], ["M9", 102.580, 302.580], ["M9", 102.580, 308.830], ["M9", 90.080, 346.330], ["M9", 90.080, 352.580], ["M9", 90.080, 358.830], ["M9", 96.330, 346.330], ["M9", 96.330, 352.580], ["M9", 96.330, 358.830], ["M9", 102.580, 346.330], ["M9", 102.580, 352.580], ["M9", 102.580, 358.830], ["M9", 90.080, 396.330], ["M9", 90.080, 402.580], ["M9", 90.080, 408.830], ["M9", 96.330, 396.330], ["M9", 96.330, 402.580], ["M9", 96.330, 408.830], ["M9", 102.580, 396.330], ["M9", 102.580, 402.580], ["M9", 102.580, 408.830], ["M9", 140.080, 46.330], ["M9", 140.080, 52.580], ["M9", 140.080, 58.830], ["M9", 146.330, 46.330], ["M9", 146.330, 52.580], ["M9", 146.330, 58.830], ["M9", 152.580, 46.330], ["M9", 152.580, 52.580], ["M9", 152.580, 58.830], ["M9", 140.080, 96.330], ["M9", 140.080, 102.580], ["M9", 140.080, 108.830], ["M9", 146.330, 96.330], ["M9", 146.330, 102.580], ["M9", 146.330, 108.830], ["M9", 152.580, 96.330], ["M9", 152.580, 102.580], ["M9", 152.580, 108.830], ["M9", 140.080, 146.330], ["M9", 140.080, 152.580], ["M9", 140.080, 158.830], ["M9", 146.330, 146.330], ["M9", 146.330, 152.580], ["M9", 146.330, 158.830], ["M9", 152.580, 146.330], ["M9", 152.580, 152.580], ["M9", 152.580, 158.830], ["M9", 140.080, 196.330], ["M9", 140.080, 202.580], ["M9", 140.080, 208.830], ["M9", 146.330, 196.330], ["M9", 146.330, 202.580], ["M9", 146.330, 208.830], ["M9", 152.580, 196.330], ["M9", 152.580, 202.580], ["M9", 152.580, 208.830], ["M9", 140.080, 246.330], ["M9", 140.080, 252.580], ["M9", 140.080, 258.830], ["M9", 146.330, 246.330], ["M9", 146.330, 252.580], ["M9", 146.330, 258.830], ["M9", 152.580, 246.330], ["M9", 152.580, 252.580], ["M9", 152.580, 258.830], ["M9", 140.080, 296.330], ["M9", 140.080, 302.580], ["M9", 140.080, 308.830], ["M9", 146.330, 296.330], ["M9", 146.330, 302.580], ["M9", 146.330, 308.830], ["M9", 152.580, 296.330], ["M9", 152.580, 302.580], ["M9", 152.580, 308.830], ["M9", 140.080, 346.330], ["M9", 140.080, 352.580], ["M9", 140.080, 358.830], ["M9", 146.330, 346.330], ["M9", 146.330, 352.580], ["M9", 146.330, 358.830], ["M9", 152.580, 346.330], ["M9", 152.580, 352.580], ["M9", 152.580, 358.830], ["M9", 140.080, 396.330], ["M9", 140.080, 402.580], ["M9", 140.080, 408.830], ["M9", 146.330, 396.330], ["M9", 146.330, 402.580], ["M9", 146.330, 408.830], ["M9", 152.580, 396.330], ["M9", 152.580, 402.580], ["M9", 152.580, 408.830], ["M9", 190.080, 46.330], ["M9", 190.080, 52.580], ["M9", 190.080, 58.830], ["M9", 196.330, 46.330], ["M9", 196.330, 52.580], ["M9", 196.330, 58.830], ["M9", 202.580, 46.330], ["M9", 202.580, 52.580], ["M9", 202.580, 58.830], ["M9", 190.080, 96.330], ["M9", 190.080, 102.580], ["M9", 190.080, 108.830], ["M9", 196.330, 96.330], ["M9", 196.330, 102.580], ["M9", 196.330, 108.830], ["M9", 202.580, 96.330], ["M9", 202.580, 102.580], ["M9", 202.580, 108.830], ["M9", 190.080, 146.330], ["M9", 190.080, 152.580], ["M9", 190.080, 158.830], ["M9", 196.330, 146.330], ["M9", 196.330, 152.580], ["M9", 196.330, 158.830], ["M9", 202.580, 146.330], ["M9", 202.580, 152.580], ["M9", 202.580, 158.830], ["M9", 190.080, 196.330], ["M9", 190.080, 202.580], ["M9", 190.080, 208.830], ["M9", 196.330, 196.330], ["M9", 196.330, 202.580], ["M9", 196.330, 208.830], ["M9", 202.580, 196.330], ["M9", 202.580, 202.580], ["M9", 202.580, 208.830], ["M9", 190.080, 246.330], ["M9", 190.080, 252.580], ["M9", 190.080, 258.830], ["M9", 196.330, 246.330], ["M9", 196.330, 252.580], ["M9", 196.330, 258.830], ["M9", 202.580, 246.330], ["M9", 202.580, 252.580], ["M9", 202.580, 258.830], ["M9", 190.080, 296.330], ["M9", 190.080, 302.580], ["M9", 190.080, 308.830], ["M9", 196.330, 296.330], ["M9", 196.330, 302.580], ["M9", 196.330, 308.830], ["M9", 202.580, 296.330], ["M9", 202.580, 302.580], ["M9", 202.580, 308.830], ["M9", 190.080, 346.330], ["M9", 190.080, 352.580], ["M9", 190.080, 358.830], ["M9", 196.330, 346.330], ["M9", 196.330, 352.580], ["M9", 196.330, 358.830], ["M9", 202.580, 346.330], ["M9", 202.580, 352.580], ["M9", 202.580, 358.830], ["M9", 190.080, 396.330], ["M9", 190.080, 402.580], ["M9", 190.080, 408.830], ["M9", 196.330, 396.330], ["M9", 196.330, 402.580], ["M9", 196.330, 408.830], ["M9", 202.580, 396.330], ["M9", 202.580, 402.580], ["M9", 202.580, 408.830], ["M9", 240.080, 46.330], ["M9", 240.080, 52.580], ["M9", 240.080, 58.830], ["M9", 246.330, 46.330], ["M9", 246.330, 52.580], ["M9", 246.330, 58.830], ["M9", 252.580, 46.330], ["M9", 252.580, 52.580], ["M9", 252.580, 58.830], ["M9", 240.080, 96.330], ["M9", 240.080, 102.580], ["M9", 240.080, 108.830], ["M9", 246.330, 96.330], ["M9", 246.330, 102.580], ["M9", 246.330, 108.830], ["M9", 252.580, 96.330], ["M9", 252.580, 102.580], ["M9", 252.580, 108.830], ["M9", 240.080, 146.330], ["M9", 240.080, 152.580], ["M9", 240.080, 158.830], ["M9", 246.330, 146.330], ["M9", 246.330, 152.580], ["M9", 246.330, 158.830], ["M9", 252.580, 146.330], ["M9", 252.580, 152.580], ["M9", 252.580, 158.830], ["M9", 240.080, 196.330], ["M9", 240.080, 202.580], ["M9", 240.080, 208.830], ["M9", 246.330, 196.330], ["M9", 246.330, 202.580], ["M9", 246.330, 208.830], ["M9", 252.580, 196.330], ["M9", 252.580, 202.580], ["M9", 252.580, 208.830], ["M9", 240.080, 246.330], ["M9", 240.080, 252.580], ["M9", 240.080, 258.830], ["M9", 246.330, 246.330], ["M9", 246.330, 252.580], ["M9", 246.330, 258.830], ["M9", 252.580, 246.330], ["M9", 252.580, 252.580], ["M9", 252.580, 258.830], ["M9", 240.080, 296.330], ["M9", 240.080, 302.580], ["M9", 240.080, 308.830], ["M9", 246.330, 296.330], ["M9", 246.330, 302.580], ["M9", 246.330, 308.830], ["M9", 252.580, 296.330], ["M9", 252.580, 302.580], ["M9", 252.580, 308.830], ["M9", 240.080, 346.330], ["M9", 240.080, 352.580], ["M9", 240.080, 358.830], ["M9", 246.330, 346.330], ["M9", 246.330, 352.580], ["M9", 246.330, 358.830], ["M9", 252.580, 346.330], ["M9", 252.580, 352.580], ["M9", 252.580, 358.830], ["M9", 240.080, 396.330], ["M9", 240.080, 402.580], ["M9", 240.080, 408.830], ["M9", 246.330, 396.330], ["M9", 246.330, 402.580], ["M9", 246.330, 408.830], ["M9", 252.580, 396.330], ["M9", 252.580, 402.580], ["M9", 252.580, 408.830], ["M9", 290.080, 46.330], ["M9", 290.080, 52.580], ["M9", 290.080, 58.830], ["M9", 296.330, 46.330], ["M9", 296.330, 52.580], ["M9", 296.330, 58.830], ["M9", 302.580, 46.330], ["M9", 302.580, 52.580], ["M9", 302.580, 58.830], ["M9", 290.080, 96.330], ["M9", 290.080, 102.580], ["M9", 290.080, 108.830], ["M9", 296.330, 96.330], ["M9", 296.330, 102.580], ["M9", 296.330, 108.830], ["M9", 302.580, 96.330], ["M9", 302.580, 102.580], ["M9", 302.580, 108.830], ["M9", 290.080, 146.330], ["M9", 290.080, 152.580], ["M9", 290.080, 158.830], ["M9", 296.330, 146.330], ["M9", 296.330, 152.580], ["M9", 296.330, 158.830], ["M9", 302.580, 146.330], ["M9", 302.580, 152.580], ["M9", 302.580, 158.830], ["M9", 290.080, 196.330], ["M9", 290.080, 202.580], ["M9", 290.080, 208.830], ["M9", 296.330, 196.330], ["M9", 296.330, 202.580], ["M9", 296.330, 208.830], ["M9", 302.580, 196.330], ["M9", 302.580, 202.580], ["M9", 302.580, 208.830], ["M9", 290.080, 246.330], ["M9", 290.080, 252.580], ["M9", 290.080, 258.830], ["M9", 296.330, 246.330], ["M9", 296.330, 252.580], ["M9", 296.330, 258.830], ["M9", 302.580, 246.330], ["M9", 302.580, 252.580], ["M9", 302.580, 258.830], ["M9", 290.080, 296.330], ["M9", 290.080, 302.580], ["M9", 290.080, 308.830], ["M9", 296.330, 296.330], ["M9", 296.330, 302.580], ["M9", 296.330, 308.830], ["M9", 302.580, 296.330], ["M9", 302.580, 302.580], ["M9", 302.580, 308.830], ["M9", 290.080, 346.330], ["M9", 290.080, 352.580], ["M9", 290.080, 358.830], ["M9", 296.330, 346.330], ["M9", 296.330, 352.580], ["M9", 296.330, 358.830], ["M9", 302.580, 346.330], ["M9", 302.580, 352.580], ["M9", 302.580, 358.830], ["M9", 290.080, 396.330], ["M9", 290.080, 402.580], ["M9", 290.080, 408.830], ["M9", 296.330, 396.330], ["M9", 296.330, 402.580], ["M9", 296.330, 408.830], ["M9", 302.580, 396.330], ["M9", 302.580, 402.580], ["M9", 302.580, 408.830], ["M9", 340.080, 46.330], ["M9", 340.080, 52.580], ["M9", 340.080, 58.830], ["M9", 346.330, 46.330], ["M9", 346.330, 52.580], ["M9", 346.330, 58.830], ["M9", 352.580, 46.330], ["M9", 352.580, 52.580], ["M9", 352.580, 58.830], ["M9", 340.080, 96.330], ["M9", 340.080, 102.580], ["M9", 340.080, 108.830], ["M9", 346.330, 96.330], ["M9", 346.330, 102.580], ["M9", 346.330, 108.830], ["M9", 352.580, 96.330], ["M9", 352.580, 102.580], ["M9", 352.580, 108.830], ["M9", 340.080, 146.330], ["M9", 340.080, 152.580], ["M9", 340.080, 158.830], ["M9", 346.330, 146.330], ["M9", 346.330, 152.580], ["M9", 346.330, 158.830], ["M9", 352.580, 146.330], ["M9", 352.580, 152.580], ["M9", 352.580, 158.830], ["M9", 340.080, 196.330], ["M9", 340.080, 202.580], ["M9", 340.080, 208.830], ["M9", 346.330, 196.330], ["M9", 346.330, 202.580], ["M9", 346.330, 208.830], ["M9", 352.580, 196.330], ["M9", 352.580, 202.580], ["M9", 352.580, 208.830], ["M9", 340.080, 246.330], ["M9", 340.080, 252.580], ["M9", 340.080, 258.830], ["M9", 346.330, 246.330], ["M9", 346.330, 252.580], ["M9", 346.330, 258.830], ["M9", 352.580, 246.330], ["M9", 352.580, 252.580], ["M9", 352.580, 258.830], ["M9", 340.080, 296.330], ["M9", 340.080, 302.580], ["M9", 340.080, 308.830], ["M9", 346.330, 296.330], ["M9", 346.330, 302.580], ["M9", 346.330, 308.830], ["M9", 352.580, 296.330], ["M9", 352.580, 302.580], ["M9", 352.580, 308.830], ["M9", 340.080, 346.330], ["M9", 340.080, 352.580], ["M9", 340.080, 358.830], ["M9", 346.330, 346.330], ["M9", 346.330, 352.580], ["M9", 346.330, 358.830], ["M9", 352.580, 346.330], ["M9", 352.580, 352.580], ["M9", 352.580, 358.830], ["M9", 340.080, 396.330], ["M9", 340.080, 402.580], ["M9", 340.080, 408.830], ["M9", 346.330, 396.330], ["M9", 346.330, 402.580], ["M9", 346.330, 408.830], ["M9", 352.580, 396.330], ["M9", 352.580, 402.580], ["M9", 352.580, 408.830], ["M9", 390.080, 46.330], ["M9", 390.080, 52.580], ["M9", 390.080, 58.830], ["M9", 396.330, 46.330], ["M9", 396.330, 52.580], ["M9", 396.330, 58.830], ["M9", 402.580, 46.330], ["M9", 402.580, 52.580], ["M9", 402.580, 58.830], ["M9", 390.080, 96.330], ["M9", 390.080, 102.580], ["M9", 390.080, 108.830], ["M9", 396.330, 96.330], ["M9", 396.330, 102.580], ["M9", 396.330, 108.830], ["M9", 402.580, 96.330], ["M9", 402.580, 102.580], ["M9", 402.580, 108.830], ["M9", 390.080, 146.330], ["M9", 390.080, 152.580], ["M9", 390.080, 158.830], ["M9", 396.330, 146.330], ["M9", 396.330, 152.580], ["M9", 396.330, 158.830], ["M9", 402.580, 146.330], ["M9", 402.580, 152.580], ["M9", 402.580, 158.830], ["M9", 390.080, 196.330], ["M9", 390.080, 202.580], ["M9", 390.080, 208.830], ["M9", 396.330, 196.330], ["M9", 396.330, 202.580], ["M9", 396.330, 208.830], ["M9", 402.580, 196.330], ["M9", 402.580, 202.580], ["M9", 402.580, 208.830], ["M9", 390.080, 246.330], ["M9", 390.080, 252.580], ["M9", 390.080, 258.830], ["M9", 396.330, 246.330], ["M9", 396.330, 252.580], ["M9", 396.330, 258.830], ["M9", 402.580, 246.330], ["M9", 402.580, 252.580], ["M9", 402.580, 258.830], ["M9", 390.080, 296.330], ["M9", 390.080, 302.580], ["M9", 390.080, 308.830], ["M9", 396.330, 296.330], ["M9", 396.330, 302.580], ["M9", 396.330, 308.830], ["M9", 402.580, 296.330], ["M9", 402.580, 302.580], ["M9", 402.580, 308.830], ["M9", 390.080, 346.330], ["M9", 390.080, 352.580], ["M9", 390.080, 358.830], ["M9", 396.330, 346.330], ["M9", 396.330, 352.580], ["M9", 396.330, 358.830], ["M9", 402.580, 346.330], ["M9", 402.580, 352.580], ["M9", 402.580, 358.830], ["M9", 390.080, 396.330], ["M9", 390.080, 402.580], ["M9", 390.080, 408.830], ["M9", 396.330, 396.330], ["M9", 396.330, 402.580], ["M9", 396.330, 408.830], ["M9", 402.580, 396.330], ["M9", 402.580, 402.580], ["M9", 402.580, 408.830], ["M9", 440.080, 46.330], ["M9", 440.080, 52.580], ["M9", 440.080, 58.830], ["M9", 446.330, 46.330], ["M9", 446.330, 52.580], ["M9", 446.330, 58.830], ["M9", 452.580, 46.330], ["M9", 452.580, 52.580], ["M9", 452.580, 58.830], ["M9", 440.080, 96.330], ["M9", 440.080, 102.580], ["M9", 440.080, 108.830], ["M9", 446.330, 96.330], ["M9", 446.330, 102.580], ["M9", 446.330, 108.830], ["M9", 452.580, 96.330], ["M9", 452.580, 102.580], ["M9", 452.580, 108.830], ["M9", 440.080, 146.330], ["M9", 440.080, 152.580], ["M9", 440.080, 158.830], ["M9", 446.330, 146.330], ["M9", 446.330, 152.580], ["M9", 446.330, 158.830], ["M9", 452.580, 146.330], ["M9", 452.580, 152.580], ["M9", 452.580, 158.830], ["M9", 440.080, 196.330], ["M9", 440.080, 202.580], ["M9", 440.080, 208.830], ["M9", 446.330, 196.330], ["M9", 446.330, 202.580], ["M9", 446.330, 208.830], ["M9", 452.580, 196.330], ["M9", 452.580, 202.580], ["M9", 452.580, 208.830], ["M9", 440.080, 246.330], ["M9", 440.080, 252.580], ["M9", 440.080, 258.830], ["M9", 446.330, 246.330], ["M9", 446.330, 252.580], ["M9", 446.330, 258.830], ["M9", 452.580, 246.330], ["M9", 452.580, 252.580], ["M9", 452.580, 258.830], ["M9", 440.080, 296.330], ["M9", 440.080, 302.580], ["M9", 440.080, 308.830], ["M9", 446.330, 296.330], ["M9", 446.330, 302.580], ["M9", 446.330, 308.830], ["M9", 452.580, 296.330], ["M9", 452.580, 302.580], ["M9", 452.580, 308.830], ["M9", 440.080, 346.330], ["M9", 440.080, 352.580], ["M9", 440.080, 358.830], ["M9", 446.330, 346.330], ["M9", 446.330, 352.580], ["M9", 446.330, 358.830], ["M9", 452.580, 346.330], ["M9", 452.580, 352.580], ["M9", 452.580, 358.830], ["M9", 440.080, 396.330], ["M9", 440.080, 402.580], ["M9", 440.080, 408.830], ["M9", 446.330, 396.330], ["M9", 446.330, 402.580], ["M9", 446.330, 408.830], ["M9", 452.580, 396.330], ["M9", 452.580, 402.580], ["M9", 452.580, 408.830], ["M9", 490.080, 46.330], ["M9", 490.080, 52.580], ["M9", 490.080, 58.830], ["M9", 496.330, 46.330], ["M9", 496.330, 52.580], ["M9", 496.330, 58.830], ["M9", 502.580, 46.330], ["M9", 502.580, 52.580], ["M9", 502.580, 58.830], ["M9", 490.080, 96.330], ["M9", 490.080, 102.580], ["M9", 490.080, 108.830], ["M9", 496.330, 96.330], ["M9", 496.330, 102.580], ["M9", 496.330, 108.830], ["M9", 502.580, 96.330], ["M9", 502.580, 102.580], ["M9", 502.580, 108.830], ["M9", 490.080, 146.330], ["M9", 490.080, 152.580], ["M9", 490.080, 158.830], ["M9", 496.330, 146.330], ["M9", 496.330, 152.580], ["M9", 496.330, 158.830], ["M9", 502.580, 146.330], ["M9", 502.580, 152.580], ["M9", 502.580, 158.830], ["M9", 490.080, 196.330], ["M9", 490.080, 202.580], ["M9", 490.080, 208.830], ["M9", 496.330, 196.330], ["M9", 496.330, 202.580], ["M9", 496.330, 208.830], ["M9", 502.580, 196.330], ["M9", 502.580, 202.580], ["M9", 502.580, 208.830], ["M9", 490.080, 246.330], ["M9", 490.080, 252.580], ["M9", 490.080, 258.830], ["M9", 496.330, 246.330], ["M9", 496.330, 252.580], ["M9", 496.330, 258.830], ["M9", 502.580, 246.330], ["M9", 502.580, 252.580], ["M9", 502.580, 258.830], ["M9", 490.080, 296.330], ["M9", 490.080, 302.580], ["M9", 490.080, 308.830], ["M9", 496.330, 296.330], ["M9", 496.330, 302.580], ["M9", 496.330, 308.830], ["M9", 502.580, 296.330], ["M9", 502.580, 302.580], ["M9", 502.580, 308.830], ["M9", 490.080, 346.330], ["M9", 490.080, 352.580], ["M9", 490.080, 358.830], ["M9", 496.330, 346.330], ["M9", 496.330, 352.580], ["M9", 496.330, 358.830], ["M9", 502.580, 346.330], ["M9", 502.580, 352.580], ["M9", 502.580, 358.830], ["M9", 490.080, 396.330], ["M9", 490.080, 402.580], ["M9", 490.080, 408.830], ["M9", 496.330, 396.330], ["M9", 496.330, 402.580], ["M9", 496.330, 408.830], ["M9", 502.580, 396.330], ["M9", 502.580, 402.580], ["M9", 502.580, 408.830], ["M9", 540.080, 46.330], ["M9", 540.080, 52.580], ["M9", 540.080, 58.830], ["M9", 546.330, 46.330], ["M9", 546.330, 52.580], ["M9", 546.330, 58.830], ["M9", 552.580, 46.330], ["M9", 552.580, 52.580], ["M9", 552.580, 58.830], ["M9", 540.080, 96.330], ["M9", 540.080, 102.580], ["M9", 540.080, 108.830], ["M9", 546.330, 96.330], ["M9", 546.330, 102.580], ["M9", 546.330, 108.830], ["M9", 552.580, 96.330], ["M9", 552.580, 102.580], ["M9", 552.580, 108.830], ["M9", 540.080, 146.330], ["M9", 540.080, 152.580], ["M9", 540.080, 158.830], ["M9", 546.330, 146.330], ["M9", 546.330, 152.580], ["M9", 546.330, 158.830], ["M9", 552.580, 146.330], ["M9", 552.580, 152.580], ["M9", 552.580, 158.830], ["M9", 540.080, 196.330], ["M9", 540.080, 202.580], ["M9", 540.080, 208.830], ["M9", 546.330, 196.330], ["M9", 546.330, 202.580], ["M9", 546.330, 208.830], ["M9", 552.580, 196.330], ["M9", 552.580, 202.580], ["M9", 552.580, 208.830], ["M9", 540.080, 246.330], ["M9", 540.080, 252.580], ["M9", 540.080, 258.830], ["M9", 546.330, 246.330], ["M9", 546.330, 252.580], ["M9", 546.330, 258.830], ["M9", 552.580, 246.330], ["M9", 552.580, 252.580], ["M9", 552.580, 258.830], ["M9", 540.080, 296.330], ["M9", 540.080, 302.580], ["M9", 540.080, 308.830], ["M9", 546.330, 296.330], ["M9", 546.330, 302.580], ["M9", 546.330, 308.830], ["M9", 552.580, 296.330], ["M9", 552.580, 302.580], ["M9", 552.580, 308.830], ["M9", 540.080, 346.330], ["M9", 540.080, 352.580], ["M9", 540.080, 358.830], ["M9", 546.330, 346.330], ["M9", 546.330, 352.580], ["M9", 546.330, 358.830], ["M9", 552.580, 346.330], ["M9", 552.580, 352.580], ["M9", 552.580, 358.830], ["M9", 540.080, 396.330], ["M9", 540.080, 402.580], ["M9", 540.080, 408.830], ["M9", 546.330, 396.330], ["M9", 546.330, 402.580], ["M9", 546.330, 408.830], ["M9", 552.580, 396.330], ["M9", 552.580, 402.580], ["M9", 552.580, 408.830], ["M9", 590.080, 46.330], ["M9", 590.080, 52.580], ["M9", 590.080, 58.830], ["M9", 596.330, 46.330], ["M9", 596.330, 52.580], ["M9", 596.330, 58.830], ["M9", 602.580, 46.330], ["M9", 602.580, 52.580], ["M9", 602.580, 58.830], ["M9", 590.080, 96.330], ["M9", 590.080, 102.580], ["M9", 590.080, 108.830], ["M9", 596.330, 96.330], ["M9", 596.330, 102.580], ["M9", 596.330, 108.830], ["M9", 602.580, 96.330], ["M9", 602.580, 102.580], ["M9", 602.580, 108.830], ["M9", 590.080, 146.330], ["M9", 590.080, 152.580], ["M9", 590.080, 158.830], ["M9", 596.330, 146.330], ["M9", 596.330, 152.580], ["M9", 596.330, 158.830], ["M9", 602.580, 146.330], ["M9", 602.580, 152.580], ["M9", 602.580, 158.830], ["M9", 590.080, 196.330], ["M9", 590.080, 202.580], ["M9", 590.080, 208.830], ["M9", 596.330, 196.330], ["M9", 596.330, 202.580], ["M9", 596.330, 208.830], ["M9", 602.580, 196.330], ["M9", 602.580, 202.580], ["M9", 602.580, 208.830], ["M9", 590.080, 246.330], ["M9", 590.080, 252.580], ["M9", 590.080, 258.830], ["M9", 596.330, 246.330], ["M9", 596.330, 252.580], ["M9", 596.330, 258.830], ["M9", 602.580, 246.330], ["M9", 602.580, 252.580], ["M9", 602.580, 258.830], ["M9", 590.080, 296.330], ["M9", 590.080, 302.580], ["M9", 590.080, 308.830], ["M9", 596.330, 296.330], ["M9", 596.330, 302.580], ["M9", 596.330, 308.830], ["M9", 602.580, 296.330], ["M9", 602.580, 302.580], ["M9", 602.580, 308.830], ["M9", 590.080, 346.330], ["M9", 590.080, 352.580], ["M9", 590.080, 358.830], ["M9", 596.330, 346.330], ["M9", 596.330, 352.580], ["M9", 596.330, 358.830], ["M9", 602.580, 346.330], ["M9", 602.580, 352.580], ["M9", 602.580, 358.830], ["M9", 590.080, 396.330], ["M9", 590.080, 402.580], ["M9", 590.080, 408.830], ["M9", 596.330, 396.330], ["M9", 596.330, 402.580], ["M9", 596.330, 408.830], ["M9", 602.580, 396.330], ["M9", 602.580, 402.580], ["M9", 602.580, 408.830]]
