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
modes  = ["func"]
reason = "handshake request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["control_word"]
to     = ["refresh_enable"]
modes  = ["func"]
reason = "held control word, loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_word", "u_core_regs.held_ready"]
to     = ["u_reg_file.snapshot"]
modes  = ["func"]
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
sources.VDD = [["M9", 5.705, 18.205], ["M9", 5.705, 24.455], ["M9", 5.705, 30.705], ["M9", 11.955, 18.205], ["M9", 11.955, 24.455], ["M9", 11.955, 30.705], ["M9", 18.205, 18.205], ["M9", 18.205, 24.455], ["M9", 18.205, 30.705], ["M9", 5.705, 68.205], ["M9", 5.705, 74.455], ["M9", 5.705, 80.705], ["M9", 11.955, 68.205], ["M9", 11.955, 74.455], ["M9", 11.955, 80.705], ["M9", 18.205, 68.205], ["M9", 18.205, 74.455], ["M9", 18.205, 80.705], ["M9", 5.705, 118.205], ["M9", 5.705, 124.455], ["M9", 5.705, 130.705], ["M9", 11.955, 118.205], ["M9", 11.955, 124.455], ["M9", 11.955, 130.705], ["M9", 18.205, 118.205], ["M9", 18.205, 124.455], ["M9", 18.205, 130.705], ["M9", 5.705, 168.205], ["M9", 5.705, 174.455], ["M9", 5.705, 180.705], ["M9", 11.955, 168.205], ["M9", 11.955, 174.455], ["M9", 11.955, 180.705], ["M9", 18.205, 168.205], ["M9", 18.205, 174.455], ["M9", 18.205, 180.705], ["M9", 5.705, 218.205], ["M9", 5.705, 224.455], ["M9", 5.705, 230.705], ["M9", 11.955, 218.205], ["M9", 11.955, 224.455], ["M9", 11.955, 230.705], ["M9", 18.205, 218.205], ["M9", 18.205, 224.455], ["M9", 18.205, 230.705], ["M9", 5.705, 268.205], ["M9", 5.705, 274.455], ["M9", 5.705, 280.705], ["M9", 11.955, 268.205], ["M9", 11.955, 274.455], ["M9", 11.955, 280.705], ["M9", 18.205, 268.205], ["M9", 18.205, 274.455], ["M9", 18.205, 280.705], ["M9", 5.705, 318.205], ["M9", 5.705, 324.455], ["M9", 5.705, 330.705], ["M9", 11.955, 318.205], ["M9", 11.955, 324.455], ["M9", 11.955, 330.705], ["M9", 18.205, 318.205], ["M9", 18.205, 324.455], ["M9", 18.205, 330.705], ["M9", 5.705, 368.205], ["M9", 5.705, 374.455], ["M9", 5.705, 380.705], ["M9", 11.955, 368.205], ["M9", 11.955, 374.455], ["M9", 11.955, 380.705], ["M9", 18.205, 368.205], ["M9", 18.205, 374.455], ["M9", 18.205, 380.705], ["M9", 55.705, 18.205], ["M9", 55.705, 24.455], ["M9", 55.705, 30.705], ["M9", 61.955, 18.205], ["M9", 61.955, 24.455], ["M9", 61.955, 30.705], ["M9", 68.205, 18.205], ["M9", 68.205, 24.455], ["M9", 68.205, 30.705], ["M9", 55.705, 68.205], ["M9", 55.705, 74.455], ["M9", 55.705, 80.705], ["M9", 61.955, 68.205], ["M9", 61.955, 74.455], ["M9", 61.955, 80.705], ["M9", 68.205, 68.205], ["M9", 68.205, 74.455], ["M9", 68.205, 80.705], ["M9", 55.705, 118.205], ["M9", 55.705, 124.455], ["M9", 55.705, 130.705], ["M9", 61.955, 118.205], ["M9", 61.955, 124.455], ["M9", 61.955, 130.705], ["M9", 68.205, 118.205], ["M9", 68.205, 124.455], ["M9", 68.205, 130.705], ["M9", 55.705, 168.205], ["M9", 55.705, 174.455], ["M9", 55.705, 180.705], ["M9", 61.955, 168.205], ["M9", 61.955, 174.455], ["M9", 61.955, 180.705], ["M9", 68.205, 168.205], ["M9", 68.205, 174.455], ["M9", 68.205, 180.705], ["M9", 55.705, 218.205], ["M9", 55.705, 224.455], ["M9", 55.705, 230.705], ["M9", 61.955, 218.205], ["M9", 61.955, 224.455], ["M9", 61.955, 230.705], ["M9", 68.205, 218.205], ["M9", 68.205, 224.455], ["M9", 68.205, 230.705], ["M9", 55.705, 268.205], ["M9", 55.705, 274.455], ["M9", 55.705, 280.705], ["M9", 61.955, 268.205], ["M9", 61.955, 274.455], ["M9", 61.955, 280.705], ["M9", 68.205, 268.205], ["M9", 68.205, 274.455], ["M9", 68.205, 280.705], ["M9", 55.705, 318.205], ["M9", 55.705, 324.455], ["M9", 55.705, 330.705], ["M9", 61.955, 318.205], ["M9", 61.955, 324.455], ["M9", 61.955, 330.705], ["M9", 68.205, 318.205], ["M9", 68.205, 324.455], ["M9", 68.205, 330.705], ["M9", 55.705, 368.205], ["M9", 55.705, 374.455], ["M9", 55.705, 380.705], ["M9", 61.955, 368.205], ["M9", 61.955, 374.455], ["M9", 61.955, 380.705], ["M9", 68.205, 368.205], ["M9", 68.205, 374.455], ["M9", 68.205, 380.705], ["M9", 105.705, 18.205], ["M9", 105.705, 24.455], ["M9", 105.705, 30.705], ["M9", 111.955, 18.205], ["M9", 111.955, 24.455], ["M9", 111.955, 30.705], ["M9", 118.205, 18.205], ["M9", 118.205, 24.455], ["M9", 118.205, 30.705], ["M9", 105.705, 68.205], ["M9", 105.705, 74.455], ["M9", 105.705, 80.705], ["M9", 111.955, 68.205], ["M9", 111.955, 74.455], ["M9", 111.955, 80.705], ["M9", 118.205, 68.205], ["M9", 118.205, 74.455], ["M9", 118.205, 80.705], ["M9", 105.705, 118.205], ["M9", 105.705, 124.455], ["M9", 105.705, 130.705], ["M9", 111.955, 118.205], ["M9", 111.955, 124.455], ["M9", 111.955, 130.705], ["M9", 118.205, 118.205], ["M9", 118.205, 124.455], ["M9", 118.205, 130.705], ["M9", 105.705, 168.205], ["M9", 105.705, 174.455], ["M9", 105.705, 180.705], ["M9", 111.955, 168.205], ["M9", 111.955, 174.455], ["M9", 111.955, 180.705], ["M9", 118.205, 168.205], ["M9", 118.205, 174.455], ["M9", 118.205, 180.705], ["M9", 105.705, 218.205], ["M9", 105.705, 224.455], ["M9", 105.705, 230.705], ["M9", 111.955, 218.205], ["M9", 111.955, 224.455], ["M9", 111.955, 230.705], ["M9", 118.205, 218.205], ["M9", 118.205, 224.455], ["M9", 118.205, 230.705], ["M9", 105.705, 268.205], ["M9", 105.705, 274.455], ["M9", 105.705, 280.705], ["M9", 111.955, 268.205], ["M9", 111.955, 274.455], ["M9", 111.955, 280.705], ["M9", 118.205, 268.205], ["M9", 118.205, 274.455], ["M9", 118.205, 280.705], ["M9", 105.705, 318.205], ["M9", 105.705, 324.455], ["M9", 105.705, 330.705], ["M9", 111.955, 318.205], ["M9", 111.955, 324.455], ["M9", 111.955, 330.705], ["M9", 118.205, 318.205], ["M9", 118.205, 324.455], ["M9", 118.205, 330.705], ["M9", 105.705, 368.205], ["M9", 105.705, 374.455], ["M9", 105.705, 380.705], ["M9", 111.955, 368.205], ["M9", 111.955, 374.455], ["M9", 111.955, 380.705], ["M9", 118.205, 368.205], ["M9", 118.205, 374.455], ["M9", 118.205, 380.705], ["M9", 155.705, 18.205], ["M9", 155.705, 24.455], ["M9", 155.705, 30.705], ["M9", 161.955, 18.205], ["M9", 161.955, 24.455], ["M9", 161.955, 30.705], ["M9", 168.205, 18.205], ["M9", 168.205, 24.455], ["M9", 168.205, 30.705], ["M9", 155.705, 68.205], ["M9", 155.705, 74.455], ["M9", 155.705, 80.705], ["M9", 161.955, 68.205], ["M9", 161.955, 74.455], ["M9", 161.955, 80.705], ["M9", 168.205, 68.205], ["M9", 168.205, 74.455], ["M9", 168.205, 80.705], ["M9", 155.705, 118.205], ["M9", 155.705, 124.455], ["M9", 155.705, 130.705], ["M9", 161.955, 118.205], ["M9", 161.955, 124.455], ["M9", 161.955, 130.705], ["M9", 168.205, 118.205], ["M9", 168.205, 124.455], ["M9", 168.205, 130.705], ["M9", 155.705, 168.205], ["M9", 155.705, 174.455], ["M9", 155.705, 180.705], ["M9", 161.955, 168.205], ["M9", 161.955, 174.455], ["M9", 161.955, 180.705], ["M9", 168.205, 168.205], ["M9", 168.205, 174.455], ["M9", 168.205, 180.705], ["M9", 155.705, 218.205], ["M9", 155.705, 224.455], ["M9", 155.705, 230.705], ["M9", 161.955, 218.205], ["M9", 161.955, 224.455], ["M9", 161.955, 230.705], ["M9", 168.205, 218.205], ["M9", 168.205, 224.455], ["M9", 168.205, 230.705], ["M9", 155.705, 268.205], ["M9", 155.705, 274.455], ["M9", 155.705, 280.705], ["M9", 161.955, 268.205], ["M9", 161.955, 274.455], ["M9", 161.955, 280.705], ["M9", 168.205, 268.205], ["M9", 168.205, 274.455], ["M9", 168.205, 280.705], ["M9", 155.705, 318.205], ["M9", 155.705, 324.455], ["M9", 155.705, 330.705], ["M9", 161.955, 318.205], ["M9", 161.955, 324.455], ["M9", 161.955, 330.705], ["M9", 168.205, 318.205], ["M9", 168.205, 324.455], ["M9", 168.205, 330.705], ["M9", 155.705, 368.205], ["M9", 155.705, 374.455], ["M9", 155.705, 380.705], ["M9", 161.955, 368.205], ["M9", 161.955, 374.455], ["M9", 161.955, 380.705], ["M9", 168.205, 368.205], ["M9", 168.205, 374.455], ["M9", 168.205, 380.705], ["M9", 205.705, 18.205], ["M9", 205.705, 24.455], ["M9", 205.705, 30.705], ["M9", 211.955, 18.205], ["M9", 211.955, 24.455], ["M9", 211.955, 30.705], ["M9", 218.205, 18.205], ["M9", 218.205, 24.455], ["M9", 218.205, 30.705], ["M9", 205.705, 68.205], ["M9", 205.705, 74.455], ["M9", 205.705, 80.705], ["M9", 211.955, 68.205], ["M9", 211.955, 74.455], ["M9", 211.955, 80.705], ["M9", 218.205, 68.205], ["M9", 218.205, 74.455], ["M9", 218.205, 80.705], ["M9", 205.705, 118.205], ["M9", 205.705, 124.455], ["M9", 205.705, 130.705], ["M9", 211.955, 118.205], ["M9", 211.955, 124.455], ["M9", 211.955, 130.705], ["M9", 218.205, 118.205], ["M9", 218.205, 124.455], ["M9", 218.205, 130.705], ["M9", 205.705, 168.205], ["M9", 205.705, 174.455], ["M9", 205.705, 180.705], ["M9", 211.955, 168.205], ["M9", 211.955, 174.455], ["M9", 211.955, 180.705], ["M9", 218.205, 168.205], ["M9", 218.205, 174.455], ["M9", 218.205, 180.705], ["M9", 205.705, 218.205], ["M9", 205.705, 224.455], ["M9", 205.705, 230.705], ["M9", 211.955, 218.205], ["M9", 211.955, 224.455], ["M9", 211.955, 230.705], ["M9", 218.205, 218.205], ["M9", 218.205, 224.455], ["M9", 218.205, 230.705], ["M9", 205.705, 268.205], ["M9", 205.705, 274.455], ["M9", 205.705, 280.705], ["M9", 211.955, 268.205], ["M9", 211.955, 274.455], ["M9", 211.955, 280.705], ["M9", 218.205, 268.205], ["M9", 218.205, 274.455], ["M9", 218.205, 280.705], ["M9", 205.705, 318.205], ["M9", 205.705, 324.455], ["M9", 205.705, 330.705], ["M9", 211.955, 318.205], ["M9", 211.955, 324.455], ["M9", 211.955, 330.705], ["M9", 218.205, 318.205], ["M9", 218.205, 324.455], ["M9", 218.205, 330.705], ["M9", 205.705, 368.205], ["M9", 205.705, 374.455], ["M9", 205.705, 380.705], ["M9", 211.955, 368.205], ["M9", 211.955, 374.455], ["M9", 211.955, 380.705], ["M9", 218.205, 368.205], ["M9", 218.205, 374.455], ["M9", 218.205, 380.705], ["M9", 255.705, 18.205], ["M9", 255.705, 24.455], ["M9", 255.705, 30.705], ["M9", 261.955, 18.205], ["M9", 261.955, 24.455], ["M9", 261.955, 30.705], ["M9", 268.205, 18.205], ["M9", 268.205, 24.455], ["M9", 268.205, 30.705], ["M9", 255.705, 68.205], ["M9", 255.705, 74.455], ["M9", 255.705, 80.705], ["M9", 261.955, 68.205], ["M9", 261.955, 74.455], ["M9", 261.955, 80.705], ["M9", 268.205, 68.205], ["M9", 268.205, 74.455], ["M9", 268.205, 80.705], ["M9", 255.705, 118.205], ["M9", 255.705, 124.455], ["M9", 255.705, 130.705], ["M9", 261.955, 118.205], ["M9", 261.955, 124.455], ["M9", 261.955, 130.705], ["M9", 268.205, 118.205], ["M9", 268.205, 124.455], ["M9", 268.205, 130.705], ["M9", 255.705, 168.205], ["M9", 255.705, 174.455], ["M9", 255.705, 180.705], ["M9", 261.955, 168.205], ["M9", 261.955, 174.455], ["M9", 261.955, 180.705], ["M9", 268.205, 168.205], ["M9", 268.205, 174.455], ["M9", 268.205, 180.705], ["M9", 255.705, 218.205], ["M9", 255.705, 224.455], ["M9", 255.705, 230.705], ["M9", 261.955, 218.205], ["M9", 261.955, 224.455], ["M9", 261.955, 230.705], ["M9", 268.205, 218.205], ["M9", 268.205, 224.455], ["M9", 268.205, 230.705], ["M9", 255.705, 268.205], ["M9", 255.705, 274.455], ["M9", 255.705, 280.705], ["M9", 261.955, 268.205], ["M9", 261.955, 274.455], ["M9", 261.955, 280.705], ["M9", 268.205, 268.205], ["M9", 268.205, 274.455], ["M9", 268.205, 280.705], ["M9", 255.705, 318.205], ["M9", 255.705, 324.455], ["M9", 255.705, 330.705], ["M9", 261.955, 318.205], ["M9", 261.955, 324.455], ["M9", 261.955, 330.705], ["M9", 268.205, 318.205], ["M9", 268.205, 324.455], ["M9", 268.205, 330.705], ["M9", 255.705, 368.205], ["M9", 255.705, 374.455], ["M9", 255.705, 380.705], ["M9", 261.955, 368.205], ["M9", 261.955, 374.455], ["M9", 261.955, 380.705], ["M9", 268.205, 368.205], ["M9", 268.205, 374.455], ["M9", 268.205, 380.705], ["M9", 305.705, 18.205], ["M9", 305.705, 24.455], ["M9", 305.705, 30.705], ["M9", 311.955, 18.205], ["M9", 311.955, 24.455], ["M9", 311.955, 30.705], ["M9", 318.205, 18.205], ["M9", 318.205, 24.455], ["M9", 318.205, 30.705], ["M9", 305.705, 68.205], ["M9", 305.705, 74.455], ["M9", 305.705, 80.705], ["M9", 311.955, 68.205], ["M9", 311.955, 74.455], ["M9", 311.955, 80.705], ["M9", 318.205, 68.205], ["M9", 318.205, 74.455], ["M9", 318.205, 80.705], ["M9", 305.705, 118.205], ["M9", 305.705, 124.455], ["M9", 305.705, 130.705], ["M9", 311.955, 118.205], ["M9", 311.955, 124.455], ["M9", 311.955, 130.705], ["M9", 318.205, 118.205], ["M9", 318.205, 124.455], ["M9", 318.205, 130.705], ["M9", 305.705, 168.205], ["M9", 305.705, 174.455], ["M9", 305.705, 180.705], ["M9", 311.955, 168.205], ["M9", 311.955, 174.455], ["M9", 311.955, 180.705], ["M9", 318.205, 168.205], ["M9", 318.205, 174.455], ["M9", 318.205, 180.705], ["M9", 305.705, 218.205], ["M9", 305.705, 224.455], ["M9", 305.705, 230.705], ["M9", 311.955, 218.205], ["M9", 311.955, 224.455], ["M9", 311.955, 230.705], ["M9", 318.205, 218.205], ["M9", 318.205, 224.455], ["M9", 318.205, 230.705], ["M9", 305.705, 268.205], ["M9", 305.705, 274.455], ["M9", 305.705, 280.705], ["M9", 311.955, 268.205], ["M9", 311.955, 274.455], ["M9", 311.955, 280.705], ["M9", 318.205, 268.205], ["M9", 318.205, 274.455], ["M9", 318.205, 280.705], ["M9", 305.705, 318.205], ["M9", 305.705, 324.455], ["M9", 305.705, 330.705], ["M9", 311.955, 318.205], ["M9", 311.955, 324.455], ["M9", 311.955, 330.705], ["M9", 318.205, 318.205], ["M9", 318.205, 324.455], ["M9", 318.205, 330.705], ["M9", 305.705, 368.205], ["M9", 305.705, 374.455], ["M9", 305.705, 380.705], ["M9", 311.955, 368.205], ["M9", 311.955, 374.455], ["M9", 311.955, 380.705], ["M9", 318.205, 368.205], ["M9", 318.205, 374.455], ["M9", 318.205, 380.705], ["M9", 355.705, 18.205], ["M9", 355.705, 24.455], ["M9", 355.705, 30.705], ["M9", 361.955, 18.205], ["M9", 361.955, 24.455], ["M9", 361.955, 30.705], ["M9", 368.205, 18.205], ["M9", 368.205, 24.455], ["M9", 368.205, 30.705], ["M9", 355.705, 68.205], ["M9", 355.705, 74.455], ["M9", 355.705, 80.705], ["M9", 361.955, 68.205], ["M9", 361.955, 74.455], ["M9", 361.955, 80.705], ["M9", 368.205, 68.205], ["M9", 368.205, 74.455], ["M9", 368.205, 80.705], ["M9", 355.705, 118.205], ["M9", 355.705, 124.455], ["M9", 355.705, 130.705], ["M9", 361.955, 118.205], ["M9", 361.955, 124.455], ["M9", 361.955, 130.705], ["M9", 368.205, 118.205], ["M9", 368.205, 124.455], ["M9", 368.205, 130.705], ["M9", 355.705, 168.205], ["M9", 355.705, 174.455], ["M9", 355.705, 180.705], ["M9", 361.955, 168.205], ["M9", 361.955, 174.455], ["M9", 361.955, 180.705], ["M9", 368.205, 168.205], ["M9", 368.205, 174.455], ["M9", 368.205, 180.705], ["M9", 355.705, 218.205], ["M9", 355.705, 224.455], ["M9", 355.705, 230.705], ["M9", 361.955, 218.205], ["M9", 361.955, 224.455], ["M9", 361.955, 230.705], ["M9", 368.205, 218.205], ["M9", 368.205, 224.455], ["M9", 368.205, 230.705], ["M9", 355.705, 268.205], ["M9", 355.705, 274.455], ["M9", 355.705, 280.705], ["M9", 361.955, 268.205], ["M9", 361.955, 274.455], ["M9", 361.955, 280.705], ["M9", 368.205, 268.205], ["M9", 368.205, 274.455], ["M9", 368.205, 280.705], ["M9", 355.705, 318.205], ["M9", 355.705, 324.455], ["M9", 355.705, 330.705], ["M9", 361.955, 318.205], ["M9", 361.955, 324.455], ["M9", 361.955, 330.705], ["M9", 368.205, 318.205], ["M9", 368.205, 324.455], ["M9", 368.205, 330.705], ["M9", 355.705, 368.205], ["M9", 355.705, 374.455], ["M9", 355.705, 380.705], ["M9", 361.955, 368.205], ["M9", 361.955, 374.455], ["M9", 361.955, 380.705], ["M9", 368.205, 368.205], ["M9", 368.205, 374.455], ["M9", 368.205, 380.705], ["M9", 405.705, 18.205], ["M9", 405.705, 24.455], ["M9", 405.705, 30.705], ["M9", 411.955, 18.205], ["M9", 411.955, 24.455], ["M9", 411.955, 30.705], ["M9", 418.205, 18.205], ["M9", 418.205, 24.455], ["M9", 418.205, 30.705], ["M9", 405.705, 68.205], ["M9", 405.705, 74.455], ["M9", 405.705, 80.705], ["M9", 411.955, 68.205], ["M9", 411.955, 74.455], ["M9", 411.955, 80.705], ["M9", 418.205, 68.205], ["M9", 418.205, 74.455], ["M9", 418.205, 80.705], ["M9", 405.705, 118.205], ["M9", 405.705, 124.455], ["M9", 405.705, 130.705], ["M9", 411.955, 118.205], ["M9", 411.955, 124.455], ["M9", 411.955, 130.705], ["M9", 418.205, 118.205], ["M9", 418.205, 124.455], ["M9", 418.205, 130.705], ["M9", 405.705, 168.205], ["M9", 405.705, 174.455], ["M9", 405.705, 180.705], ["M9", 411.955, 168.205], ["M9", 411.955, 174.455], ["M9", 411.955, 180.705], ["M9", 418.205, 168.205], ["M9", 418.205, 174.455], ["M9", 418.205, 180.705], ["M9", 405.705, 218.205], ["M9", 405.705, 224.455], ["M9", 405.705, 230.705], ["M9", 411.955, 218.205], ["M9", 411.955, 224.455], ["M9", 411.955, 230.705], ["M9", 418.205, 218.205], ["M9", 418.205, 224.455], ["M9", 418.205, 230.705], ["M9", 405.705, 268.205], ["M9", 405.705, 274.455], ["M9", 405.705, 280.705], ["M9", 411.955, 268.205], ["M9", 411.955, 274.455], ["M9", 411.955, 280.705], ["M9", 418.205, 268.205], ["M9", 418.205, 274.455], ["M9", 418.205, 280.705], ["M9", 405.705, 318.205], ["M9", 405.705, 324.455], ["M9", 405.705, 330.705], ["M9", 411.955, 318.205], ["M9", 411.955, 324.455], ["M9", 411.955, 330.705], ["M9", 418.205, 318.205], ["M9", 418.205, 324.455], ["M9", 418.205, 330.705], ["M9", 405.705, 368.205], ["M9", 405.705, 374.455], ["M9", 405.705, 380.705], ["M9", 411.955, 368.205], ["M9", 411.955, 374.455], ["M9", 411.955, 380.705], ["M9", 418.205, 368.205], ["M9", 418.205, 374.455], ["M9", 418.205, 380.705], ["M9", 455.705, 18.205], ["M9", 455.705, 24.455], ["M9", 455.705, 30.705], ["M9", 461.955, 18.205], ["M9", 461.955, 24.455], ["M9", 461.955, 30.705], ["M9", 468.205, 18.205], ["M9", 468.205, 24.455], ["M9", 468.205, 30.705], ["M9", 455.705, 68.205], ["M9", 455.705, 74.455], ["M9", 455.705, 80.705], ["M9", 461.955, 68.205], ["M9", 461.955, 74.455], ["M9", 461.955, 80.705], ["M9", 468.205, 68.205], ["M9", 468.205, 74.455], ["M9", 468.205, 80.705], ["M9", 455.705, 118.205], ["M9", 455.705, 124.455], ["M9", 455.705, 130.705], ["M9", 461.955, 118.205], ["M9", 461.955, 124.455], ["M9", 461.955, 130.705], ["M9", 468.205, 118.205], ["M9", 468.205, 124.455], ["M9", 468.205, 130.705], ["M9", 455.705, 168.205], ["M9", 455.705, 174.455], ["M9", 455.705, 180.705], ["M9", 461.955, 168.205], ["M9", 461.955, 174.455], ["M9", 461.955, 180.705], ["M9", 468.205, 168.205], ["M9", 468.205, 174.455], ["M9", 468.205, 180.705], ["M9", 455.705, 218.205], ["M9", 455.705, 224.455], ["M9", 455.705, 230.705], ["M9", 461.955, 218.205], ["M9", 461.955, 224.455], ["M9", 461.955, 230.705], ["M9", 468.205, 218.205], ["M9", 468.205, 224.455], ["M9", 468.205, 230.705], ["M9", 455.705, 268.205], ["M9", 455.705, 274.455], ["M9", 455.705, 280.705], ["M9", 461.955, 268.205], ["M9", 461.955, 274.455], ["M9", 461.955, 280.705], ["M9", 468.205, 268.205], ["M9", 468.205, 274.455], ["M9", 468.205, 280.705], ["M9", 455.705, 318.205], ["M9", 455.705, 324.455], ["M9", 455.705, 330.705], ["M9", 461.955, 318.205], ["M9", 461.955, 324.455], ["M9", 461.955, 330.705], ["M9", 468.205, 318.205], ["M9", 468.205, 324.455], ["M9", 468.205, 330.705], ["M9", 455.705, 368.205], ["M9", 455.705, 374.455], ["M9", 455.705, 380.705], ["M9", 461.955, 368.205], ["M9", 461.955, 374.455], ["M9", 461.955, 380.705], ["M9", 468.205, 368.205], ["M9", 468.205, 374.455], ["M9", 468.205, 380.705], ["M9", 505.705, 18.205], ["M9", 505.705, 24.455], ["M9", 505.705, 30.705], ["M9", 511.955, 18.205], ["M9", 511.955, 24.455], ["M9", 511.955, 30.705], ["M9", 518.205, 18.205], ["M9", 518.205, 24.455], ["M9", 518.205, 30.705], ["M9", 505.705, 68.205], ["M9", 505.705, 74.455], ["M9", 505.705, 80.705], ["M9", 511.955, 68.205], ["M9", 511.955, 74.455], ["M9", 511.955, 80.705], ["M9", 518.205, 68.205], ["M9", 518.205, 74.455], ["M9", 518.205, 80.705], ["M9", 505.705, 118.205], ["M9", 505.705, 124.455], ["M9", 505.705, 130.705], ["M9", 511.955, 118.205], ["M9", 511.955, 124.455], ["M9", 511.955, 130.705], ["M9", 518.205, 118.205], ["M9", 518.205, 124.455], ["M9", 518.205, 130.705], ["M9", 505.705, 168.205], ["M9", 505.705, 174.455], ["M9", 505.705, 180.705], ["M9", 511.955, 168.205], ["M9", 511.955, 174.455], ["M9", 511.955, 180.705], ["M9", 518.205, 168.205], ["M9", 518.205, 174.455], ["M9", 518.205, 180.705], ["M9", 505.705, 218.205], ["M9", 505.705, 224.455], ["M9", 505.705, 230.705], ["M9", 511.955, 218.205], ["M9", 511.955, 224.455], ["M9", 511.955, 230.705], ["M9", 518.205, 218.205], ["M9", 518.205, 224.455], ["M9", 518.205, 230.705], ["M9", 505.705, 268.205], ["M9", 505.705, 274.455], ["M9", 505.705, 280.705], ["M9", 511.955, 268.205], ["M9", 511.955, 274.455], ["M9", 511.955, 280.705], ["M9", 518.205, 268.205], ["M9", 518.205, 274.455], ["M9", 518.205, 280.705], ["M9", 505.705, 318.205], ["M9", 505.705, 324.455], ["M9", 505.705, 330.705], ["M9", 511.955, 318.205], ["M9", 511.955, 324.455], ["M9", 511.955, 330.705], ["M9", 518.205, 318.205], ["M9", 518.205, 324.455], ["M9", 518.205, 330.705], ["M9", 505.705, 368.205], ["M9", 505.705, 374.455], ["M9", 505.705, 380.705], ["M9", 511.955, 368.205], ["M9", 511.955, 374.455], ["M9", 511.955, 380.705], ["M9", 518.205, 368.205], ["M9", 518.205, 374.455], ["M9", 518.205, 380.705], ["M9", 555.705, 18.205], ["M9", 555.705, 24.455], ["M9", 555.705, 30.705], ["M9", 561.955, 18.205], ["M9", 561.955, 24.455], ["M9", 561.955, 30.705], ["M9", 568.205, 18.205], ["M9", 568.205, 24.455], ["M9", 568.205, 30.705], ["M9", 555.705, 68.205], ["M9", 555.705, 74.455], ["M9", 555.705, 80.705], ["M9", 561.955, 68.205], ["M9", 561.955, 74.455], ["M9", 561.955, 80.705], ["M9", 568.205, 68.205], ["M9", 568.205, 74.455], ["M9", 568.205, 80.705], ["M9", 555.705, 118.205], ["M9", 555.705, 124.455], ["M9", 555.705, 130.705], ["M9", 561.955, 118.205], ["M9", 561.955, 124.455], ["M9", 561.955, 130.705], ["M9", 568.205, 118.205], ["M9", 568.205, 124.455], ["M9", 568.205, 130.705], ["M9", 555.705, 168.205], ["M9", 555.705, 174.455], ["M9", 555.705, 180.705], ["M9", 561.955, 168.205], ["M9", 561.955, 174.455], ["M9", 561.955, 180.705], ["M9", 568.205, 168.205], ["M9", 568.205, 174.455], ["M9", 568.205, 180.705], ["M9", 555.705, 218.205], ["M9", 555.705, 224.455], ["M9", 555.705, 230.705], ["M9", 561.955, 218.205], ["M9", 561.955, 224.455], ["M9", 561.955, 230.705], ["M9", 568.205, 218.205], ["M9", 568.205, 224.455], ["M9", 568.205, 230.705], ["M9", 555.705, 268.205], ["M9", 555.705, 274.455], ["M9", 555.705, 280.705], ["M9", 561.955, 268.205], ["M9", 561.955, 274.455], ["M9", 561.955, 280.705], ["M9", 568.205, 268.205], ["M9", 568.205, 274.455], ["M9", 568.205, 280.705], ["M9", 555.705, 318.205], ["M9", 555.705, 324.455], ["M9", 555.705, 330.705], ["M9", 561.955, 318.205], ["M9", 561.955, 324.455], ["M9", 561.955, 330.705], ["M9", 568.205, 318.205], ["M9", 568.205, 324.455], ["M9", 568.205, 330.705], ["M9", 555.705, 368.205], ["M9", 555.705, 374.455], ["M9", 555.705, 380.705], ["M9", 561.955, 368.205], ["M9", 561.955, 374.455], ["M9", 561.955, 380.705], ["M9", 568.205, 368.205], ["M9", 568.205, 374.455], ["M9", 568.205, 380.705]]
sources.VSS = [["M9", 27.580, 46.330], ["M9", 27.580, 52.580], ["M9", 27.580, 58.830], ["M9", 33.830, 46.330], ["M9", 33.830, 52.580], ["M9", 33.830, 58.830], ["M9", 40.080, 46.330], ["M9", 40.080, 52.580], ["M9", 40.080, 58.830], ["M9", 27.580, 96.330], ["M9", 27.580, 102.580], ["M9", 27.580, 108.830], ["M9", 33.830, 96.330], ["M9", 33.830, 102.580], ["M9", 33.830, 108.830], ["M9", 40.080, 96.330], ["M9", 40.080, 102.580], ["M9", 40.080, 108.830], ["M9", 27.580, 146.330], ["M9", 27.580, 152.580], ["M9", 27.580, 158.830], ["M9", 33.830, 146.330], ["M9", 33.830, 152.580], ["M9", 33.830, 158.830], ["M9", 40.080, 146.330], ["M9", 40.080, 152.580], ["M9", 40.080, 158.830], ["M9", 27.580, 196.330], ["M9", 27.580, 202.580], ["M9", 27.580, 208.830], ["M9", 33.830, 196.330], ["M9", 33.830, 202.580], ["M9", 33.830, 208.830], ["M9", 40.080, 196.330], ["M9", 40.080, 202.580], ["M9", 40.080, 208.830], ["M9", 27.580, 246.330], ["M9", 27.580, 252.580], ["M9", 27.580, 258.830], ["M9", 33.830, 246.330], ["M9", 33.830, 252.580], ["M9", 33.830, 258.830], ["M9", 40.080, 246.330], ["M9", 40.080, 252.580], ["M9", 40.080, 258.830], ["M9", 27.580, 296.330], ["M9", 27.580, 302.580], ["M9", 27.580, 308.830], ["M9", 33.830, 296.330], ["M9", 33.830, 302.580], ["M9", 33.830, 308.830], ["M9", 40.080, 296.330], ["M9", 40.080, 302.580], ["M9", 40.080, 308.830], ["M9", 27.580, 346.330], ["M9", 27.580, 352.580], ["M9", 27.580, 358.830], ["M9", 33.830, 346.330], ["M9", 33.830, 352.580], ["M9", 33.830, 358.830], ["M9", 40.080, 346.330], ["M9", 40.080, 352.580], ["M9", 40.080, 358.830], ["M9", 27.580, 396.330], ["M9", 27.580, 402.580], ["M9", 27.580, 408.830], ["M9", 33.830, 396.330], ["M9", 33.830, 402.580], ["M9", 33.830, 408.830], ["M9", 40.080, 396.330], ["M9", 40.080, 402.580], ["M9", 40.080, 408.830], ["M9", 77.580, 46.330], ["M9", 77.580, 52.580], ["M9", 77.580, 58.830], ["M9", 83.830, 46.330], ["M9", 83.830, 52.580], ["M9", 83.830, 58.830], ["M9", 90.080, 46.330], ["M9", 90.080, 52.580], ["M9", 90.080, 58.830], ["M9", 77.580, 96.330], ["M9", 77.580, 102.580], ["M9", 77.580, 108.830], ["M9", 83.830, 96.330], ["M9", 83.830, 102.580], ["M9", 83.830, 108.830], ["M9", 90.080, 96.330], ["M9", 90.080, 102.580], ["M9", 90.080, 108.830], ["M9", 77.580, 146.330], ["M9", 77.580, 152.580], ["M9", 77.580, 158.830], ["M9", 83.830, 146.330], ["M9", 83.830, 152.580], ["M9", 83.830, 158.830], ["M9", 90.080, 146.330], ["M9", 90.080, 152.580], ["M9", 90.080, 158.830], ["M9", 77.580, 196.330], ["M9", 77.580, 202.580], ["M9", 77.580, 208.830], ["M9", 83.830, 196.330], ["M9", 83.830, 202.580], ["M9", 83.830, 208.830], ["M9", 90.080, 196.330], ["M9", 90.080, 202.580], ["M9", 90.080, 208.830], ["M9", 77.580, 246.330], ["M9", 77.580, 252.580], ["M9", 77.580, 258.830], ["M9", 83.830, 246.330], ["M9", 83.830, 252.580], ["M9", 83.830, 258.830], ["M9", 90.080, 246.330], ["M9", 90.080, 252.580], ["M9", 90.080, 258.830], ["M9", 77.580, 296.330], ["M9", 77.580, 302.580], ["M9", 77.580, 308.830], ["M9", 83.830, 296.330], ["M9", 83.830, 302.580], ["M9", 83.830, 308.830], ["M9", 90.080, 296.330], ["M9", 90.080, 302.580], ["M9", 90.080, 308.830], ["M9", 77.580, 346.330], ["M9", 77.580, 352.580], ["M9", 77.580, 358.830], ["M9", 83.830, 346.330], ["M9", 83.830, 352.580], ["M9", 83.830, 358.830], ["M9", 90.080, 346.330], ["M9", 90.080, 352.580], ["M9", 90.080, 358.830], ["M9", 77.580, 396.330], ["M9", 77.580, 402.580], ["M9", 77.580, 408.830], ["M9", 83.830, 396.330], ["M9", 83.830, 402.580], ["M9", 83.830, 408.830], ["M9", 90.080, 396.330], ["M9", 90.080, 402.580], ["M9", 90.080, 408.830], ["M9", 127.580, 46.330], ["M9", 127.580, 52.580], ["M9", 127.580, 58.830], ["M9", 133.830, 46.330], ["M9", 133.830, 52.580], ["M9", 133.830, 58.830], ["M9", 140.080, 46.330], ["M9", 140.080, 52.580], ["M9", 140.080, 58.830], ["M9", 127.580, 96.330], ["M9", 127.580, 102.580], ["M9", 127.580, 108.830], ["M9", 133.830, 96.330], ["M9", 133.830, 102.580], ["M9", 133.830, 108.830], ["M9", 140.080, 96.330], ["M9", 140.080, 102.580], ["M9", 140.080, 108.830], ["M9", 127.580, 146.330], ["M9", 127.580, 152.580], ["M9", 127.580, 158.830], ["M9", 133.830, 146.330], ["M9", 133.830, 152.580], ["M9", 133.830, 158.830], ["M9", 140.080, 146.330], ["M9", 140.080, 152.580], ["M9", 140.080, 158.830], ["M9", 127.580, 196.330], ["M9", 127.580, 202.580], ["M9", 127.580, 208.830], ["M9", 133.830, 196.330], ["M9", 133.830, 202.580], ["M9", 133.830, 208.830], ["M9", 140.080, 196.330], ["M9", 140.080, 202.580], ["M9", 140.080, 208.830], ["M9", 127.580, 246.330], ["M9", 127.580, 252.580], ["M9", 127.580, 258.830], ["M9", 133.830, 246.330], ["M9", 133.830, 252.580], ["M9", 133.830, 258.830], ["M9", 140.080, 246.330], ["M9", 140.080, 252.580], ["M9", 140.080, 258.830], ["M9", 127.580, 296.330], ["M9", 127.580, 302.580], ["M9", 127.580, 308.830], ["M9", 133.830, 296.330], ["M9", 133.830, 302.580], ["M9", 133.830, 308.830], ["M9", 140.080, 296.330], ["M9", 140.080, 302.580], ["M9", 140.080, 308.830], ["M9", 127.580, 346.330], ["M9", 127.580, 352.580], ["M9", 127.580, 358.830], ["M9", 133.830, 346.330], ["M9", 133.830, 352.580], ["M9", 133.830, 358.830], ["M9", 140.080, 346.330], ["M9", 140.080, 352.580], ["M9", 140.080, 358.830], ["M9", 127.580, 396.330], ["M9", 127.580, 402.580], ["M9", 127.580, 408.830], ["M9", 133.830, 396.330], ["M9", 133.830, 402.580], ["M9", 133.830, 408.830], ["M9", 140.080, 396.330], ["M9", 140.080, 402.580], ["M9", 140.080, 408.830], ["M9", 177.580, 46.330], ["M9", 177.580, 52.580], ["M9", 177.580, 58.830], ["M9", 183.830, 46.330], ["M9", 183.830, 52.580], ["M9", 183.830, 58.830], ["M9", 190.080, 46.330], ["M9", 190.080, 52.580], ["M9", 190.080, 58.830], ["M9", 177.580, 96.330], ["M9", 177.580, 102.580], ["M9", 177.580, 108.830], ["M9", 183.830, 96.330], ["M9", 183.830, 102.580], ["M9", 183.830, 108.830], ["M9", 190.080, 96.330], ["M9", 190.080, 102.580], ["M9", 190.080, 108.830], ["M9", 177.580, 146.330], ["M9", 177.580, 152.580], ["M9", 177.580, 158.830], ["M9", 183.830, 146.330], ["M9", 183.830, 152.580], ["M9", 183.830, 158.830], ["M9", 190.080, 146.330], ["M9", 190.080, 152.580], ["M9", 190.080, 158.830], ["M9", 177.580, 196.330], ["M9", 177.580, 202.580], ["M9", 177.580, 208.830], ["M9", 183.830, 196.330], ["M9", 183.830, 202.580], ["M9", 183.830, 208.830], ["M9", 190.080, 196.330], ["M9", 190.080, 202.580], ["M9", 190.080, 208.830], ["M9", 177.580, 246.330], ["M9", 177.580, 252.580], ["M9", 177.580, 258.830], ["M9", 183.830, 246.330], ["M9", 183.830, 252.580], ["M9", 183.830, 258.830], ["M9", 190.080, 246.330], ["M9", 190.080, 252.580], ["M9", 190.080, 258.830], ["M9", 177.580, 296.330], ["M9", 177.580, 302.580], ["M9", 177.580, 308.830], ["M9", 183.830, 296.330], ["M9", 183.830, 302.580], ["M9", 183.830, 308.830], ["M9", 190.080, 296.330], ["M9", 190.080, 302.580], ["M9", 190.080, 308.830], ["M9", 177.580, 346.330], ["M9", 177.580, 352.580], ["M9", 177.580, 358.830], ["M9", 183.830, 346.330], ["M9", 183.830, 352.580], ["M9", 183.830, 358.830], ["M9", 190.080, 346.330], ["M9", 190.080, 352.580], ["M9", 190.080, 358.830], ["M9", 177.580, 396.330], ["M9", 177.580, 402.580], ["M9", 177.580, 408.830], ["M9", 183.830, 396.330], ["M9", 183.830, 402.580], ["M9", 183.830, 408.830], ["M9", 190.080, 396.330], ["M9", 190.080, 402.580], ["M9", 190.080, 408.830], ["M9", 227.580, 46.330], ["M9", 227.580, 52.580], ["M9", 227.580, 58.830], ["M9", 233.830, 46.330], ["M9", 233.830, 52.580], ["M9", 233.830, 58.830], ["M9", 240.080, 46.330], ["M9", 240.080, 52.580], ["M9", 240.080, 58.830], ["M9", 227.580, 96.330], ["M9", 227.580, 102.580], ["M9", 227.580, 108.830], ["M9", 233.830, 96.330], ["M9", 233.830, 102.580], ["M9", 233.830, 108.830], ["M9", 240.080, 96.330], ["M9", 240.080, 102.580], ["M9", 240.080, 108.830], ["M9", 227.580, 146.330], ["M9", 227.580, 152.580], ["M9", 227.580, 158.830], ["M9", 233.830, 146.330], ["M9", 233.830, 152.580], ["M9", 233.830, 158.830], ["M9", 240.080, 146.330], ["M9", 240.080, 152.580], ["M9", 240.080, 158.830], ["M9", 227.580, 196.330], ["M9", 227.580, 202.580], ["M9", 227.580, 208.830], ["M9", 233.830, 196.330], ["M9", 233.830, 202.580], ["M9", 233.830, 208.830], ["M9", 240.080, 196.330], ["M9", 240.080, 202.580], ["M9", 240.080, 208.830], ["M9", 227.580, 246.330], ["M9", 227.580, 252.580], ["M9", 227.580, 258.830], ["M9", 233.830, 246.330], ["M9", 233.830, 252.580], ["M9", 233.830, 258.830], ["M9", 240.080, 246.330], ["M9", 240.080, 252.580], ["M9", 240.080, 258.830], ["M9", 227.580, 296.330], ["M9", 227.580, 302.580], ["M9", 227.580, 308.830], ["M9", 233.830, 296.330], ["M9", 233.830, 302.580], ["M9", 233.830, 308.830], ["M9", 240.080, 296.330], ["M9", 240.080, 302.580], ["M9", 240.080, 308.830], ["M9", 227.580, 346.330], ["M9", 227.580, 352.580], ["M9", 227.580, 358.830], ["M9", 233.830, 346.330], ["M9", 233.830, 352.580], ["M9", 233.830, 358.830], ["M9", 240.080, 346.330], ["M9", 240.080, 352.580], ["M9", 240.080, 358.830], ["M9", 227.580, 396.330], ["M9", 227.580, 402.580], ["M9", 227.580, 408.830], ["M9", 233.830, 396.330], ["M9", 233.830, 402.580], ["M9", 233.830, 408.830], ["M9", 240.080, 396.330], ["M9", 240.080, 402.580], ["M9", 240.080, 408.830], ["M9", 277.580, 46.330], ["M9", 277.580, 52.580], ["M9", 277.580, 58.830], ["M9", 283.830, 46.330], ["M9", 283.830, 52.580], ["M9", 283.830, 58.830], ["M9", 290.080, 46.330], ["M9", 290.080, 52.580], ["M9", 290.080, 58.830], ["M9", 277.580, 96.330], ["M9", 277.580, 102.580], ["M9", 277.580, 108.830], ["M9", 283.830, 96.330], ["M9", 283.830, 102.580], ["M9", 283.830, 108.830], ["M9", 290.080, 96.330], ["M9", 290.080, 102.580], ["M9", 290.080, 108.830], ["M9", 277.580, 146.330], ["M9", 277.580, 152.580], ["M9", 277.580, 158.830], ["M9", 283.830, 146.330], ["M9", 283.830, 152.580], ["M9", 283.830, 158.830], ["M9", 290.080, 146.330], ["M9", 290.080, 152.580], ["M9", 290.080, 158.830], ["M9", 277.580, 196.330], ["M9", 277.580, 202.580], ["M9", 277.580, 208.830], ["M9", 283.830, 196.330], ["M9", 283.830, 202.580], ["M9", 283.830, 208.830], ["M9", 290.080, 196.330], ["M9", 290.080, 202.580], ["M9", 290.080, 208.830], ["M9", 277.580, 246.330], ["M9", 277.580, 252.580], ["M9", 277.580, 258.830], ["M9", 283.830, 246.330], ["M9", 283.830, 252.580], ["M9", 283.830, 258.830], ["M9", 290.080, 246.330], ["M9", 290.080, 252.580], ["M9", 290.080, 258.830], ["M9", 277.580, 296.330], ["M9", 277.580, 302.580], ["M9", 277.580, 308.830], ["M9", 283.830, 296.330], ["M9", 283.830, 302.580], ["M9", 283.830, 308.830], ["M9", 290.080, 296.330], ["M9", 290.080, 302.580], ["M9", 290.080, 308.830], ["M9", 277.580, 346.330], ["M9", 277.580, 352.580], ["M9", 277.580, 358.830], ["M9", 283.830, 346.330], ["M9", 283.830, 352.580], ["M9", 283.830, 358.830], ["M9", 290.080, 346.330], ["M9", 290.080, 352.580], ["M9", 290.080, 358.830], ["M9", 277.580, 396.330], ["M9", 277.580, 402.580], ["M9", 277.580, 408.830], ["M9", 283.830, 396.330], ["M9", 283.830, 402.580], ["M9", 283.830, 408.830], ["M9", 290.080, 396.330], ["M9", 290.080, 402.580], ["M9", 290.080, 408.830], ["M9", 327.580, 46.330], ["M9", 327.580, 52.580], ["M9", 327.580, 58.830], ["M9", 333.830, 46.330], ["M9", 333.830, 52.580], ["M9", 333.830, 58.830], ["M9", 340.080, 46.330], ["M9", 340.080, 52.580], ["M9", 340.080, 58.830], ["M9", 327.580, 96.330], ["M9", 327.580, 102.580], ["M9", 327.580, 108.830], ["M9", 333.830, 96.330], ["M9", 333.830, 102.580], ["M9", 333.830, 108.830], ["M9", 340.080, 96.330], ["M9", 340.080, 102.580], ["M9", 340.080, 108.830], ["M9", 327.580, 146.330], ["M9", 327.580, 152.580], ["M9", 327.580, 158.830], ["M9", 333.830, 146.330], ["M9", 333.830, 152.580], ["M9", 333.830, 158.830], ["M9", 340.080, 146.330], ["M9", 340.080, 152.580], ["M9", 340.080, 158.830], ["M9", 327.580, 196.330], ["M9", 327.580, 202.580], ["M9", 327.580, 208.830], ["M9", 333.830, 196.330], ["M9", 333.830, 202.580], ["M9", 333.830, 208.830], ["M9", 340.080, 196.330], ["M9", 340.080, 202.580], ["M9", 340.080, 208.830], ["M9", 327.580, 246.330], ["M9", 327.580, 252.580], ["M9", 327.580, 258.830], ["M9", 333.830, 246.330], ["M9", 333.830, 252.580], ["M9", 333.830, 258.830], ["M9", 340.080, 246.330], ["M9", 340.080, 252.580], ["M9", 340.080, 258.830], ["M9", 327.580, 296.330], ["M9", 327.580, 302.580], ["M9", 327.580, 308.830], ["M9", 333.830, 296.330], ["M9", 333.830, 302.580], ["M9", 333.830, 308.830], ["M9", 340.080, 296.330], ["M9", 340.080, 302.580], ["M9", 340.080, 308.830], ["M9", 327.580, 346.330], ["M9", 327.580, 352.580], ["M9", 327.580, 358.830], ["M9", 333.830, 346.330], ["M9", 333.830, 352.580], ["M9", 333.830, 358.830], ["M9", 340.080, 346.330], ["M9", 340.080, 352.580], ["M9", 340.080, 358.830], ["M9", 327.580, 396.330], ["M9", 327.580, 402.580], ["M9", 327.580, 408.830], ["M9", 333.830, 396.330], ["M9", 333.830, 402.580], ["M9", 333.830, 408.830], ["M9", 340.080, 396.330], ["M9", 340.080, 402.580], ["M9", 340.080, 408.830], ["M9", 377.580, 46.330], ["M9", 377.580, 52.580], ["M9", 377.580, 58.830], ["M9", 383.830, 46.330], ["M9", 383.830, 52.580], ["M9", 383.830, 58.830], ["M9", 390.080, 46.330], ["M9", 390.080, 52.580], ["M9", 390.080, 58.830], ["M9", 377.580, 96.330], ["M9", 377.580, 102.580], ["M9", 377.580, 108.830], ["M9", 383.830, 96.330], ["M9", 383.830, 102.580], ["M9", 383.830, 108.830], ["M9", 390.080, 96.330], ["M9", 390.080, 102.580], ["M9", 390.080, 108.830], ["M9", 377.580, 146.330], ["M9", 377.580, 152.580], ["M9", 377.580, 158.830], ["M9", 383.830, 146.330], ["M9", 383.830, 152.580], ["M9", 383.830, 158.830], ["M9", 390.080, 146.330], ["M9", 390.080, 152.580], ["M9", 390.080, 158.830], ["M9", 377.580, 196.330], ["M9", 377.580, 202.580], ["M9", 377.580, 208.830], ["M9", 383.830, 196.330], ["M9", 383.830, 202.580], ["M9", 383.830, 208.830], ["M9", 390.080, 196.330], ["M9", 390.080, 202.580], ["M9", 390.080, 208.830], ["M9", 377.580, 246.330], ["M9", 377.580, 252.580], ["M9", 377.580, 258.830], ["M9", 383.830, 246.330], ["M9", 383.830, 252.580], ["M9", 383.830, 258.830], ["M9", 390.080, 246.330], ["M9", 390.080, 252.580], ["M9", 390.080, 258.830], ["M9", 377.580, 296.330], ["M9", 377.580, 302.580], ["M9", 377.580, 308.830], ["M9", 383.830, 296.330], ["M9", 383.830, 302.580], ["M9", 383.830, 308.830], ["M9", 390.080, 296.330], ["M9", 390.080, 302.580], ["M9", 390.080, 308.830], ["M9", 377.580, 346.330], ["M9", 377.580, 352.580], ["M9", 377.580, 358.830], ["M9", 383.830, 346.330], ["M9", 383.830, 352.580], ["M9", 383.830, 358.830], ["M9", 390.080, 346.330], ["M9", 390.080, 352.580], ["M9", 390.080, 358.830], ["M9", 377.580, 396.330], ["M9", 377.580, 402.580], ["M9", 377.580, 408.830], ["M9", 383.830, 396.330], ["M9", 383.830, 402.580], ["M9", 383.830, 408.830], ["M9", 390.080, 396.330], ["M9", 390.080, 402.580], ["M9", 390.080, 408.830], ["M9", 427.580, 46.330], ["M9", 427.580, 52.580], ["M9", 427.580, 58.830], ["M9", 433.830, 46.330], ["M9", 433.830, 52.580], ["M9", 433.830, 58.830], ["M9", 440.080, 46.330], ["M9", 440.080, 52.580], ["M9", 440.080, 58.830], ["M9", 427.580, 96.330], ["M9", 427.580, 102.580], ["M9", 427.580, 108.830], ["M9", 433.830, 96.330], ["M9", 433.830, 102.580], ["M9", 433.830, 108.830], ["M9", 440.080, 96.330], ["M9", 440.080, 102.580], ["M9", 440.080, 108.830], ["M9", 427.580, 146.330], ["M9", 427.580, 152.580], ["M9", 427.580, 158.830], ["M9", 433.830, 146.330], ["M9", 433.830, 152.580], ["M9", 433.830, 158.830], ["M9", 440.080, 146.330], ["M9", 440.080, 152.580], ["M9", 440.080, 158.830], ["M9", 427.580, 196.330], ["M9", 427.580, 202.580], ["M9", 427.580, 208.830], ["M9", 433.830, 196.330], ["M9", 433.830, 202.580], ["M9", 433.830, 208.830], ["M9", 440.080, 196.330], ["M9", 440.080, 202.580], ["M9", 440.080, 208.830], ["M9", 427.580, 246.330], ["M9", 427.580, 252.580], ["M9", 427.580, 258.830], ["M9", 433.830, 246.330], ["M9", 433.830, 252.580], ["M9", 433.830, 258.830], ["M9", 440.080, 246.330], ["M9", 440.080, 252.580], ["M9", 440.080, 258.830], ["M9", 427.580, 296.330], ["M9", 427.580, 302.580], ["M9", 427.580, 308.830], ["M9", 433.830, 296.330], ["M9", 433.830, 302.580], ["M9", 433.830, 308.830], ["M9", 440.080, 296.330], ["M9", 440.080, 302.580], ["M9", 440.080, 308.830], ["M9", 427.580, 346.330], ["M9", 427.580, 352.580], ["M9", 427.580, 358.830], ["M9", 433.830, 346.330], ["M9", 433.830, 352.580], ["M9", 433.830, 358.830], ["M9", 440.080, 346.330], ["M9", 440.080, 352.580], ["M9", 440.080, 358.830], ["M9", 427.580, 396.330], ["M9", 427.580, 402.580], ["M9", 427.580, 408.830], ["M9", 433.830, 396.330], ["M9", 433.830, 402.580], ["M9", 433.830, 408.830], ["M9", 440.080, 396.330], ["M9", 440.080, 402.580], ["M9", 440.080, 408.830], ["M9", 477.580, 46.330], ["M9", 477.580, 52.580], ["M9", 477.580, 58.830], ["M9", 483.830, 46.330], ["M9", 483.830, 52.580], ["M9", 483.830, 58.830], ["M9", 490.080, 46.330], ["M9", 490.080, 52.580], ["M9", 490.080, 58.830], ["M9", 477.580, 96.330], ["M9", 477.580, 102.580], ["M9", 477.580, 108.830], ["M9", 483.830, 96.330], ["M9", 483.830, 102.580], ["M9", 483.830, 108.830], ["M9", 490.080, 96.330], ["M9", 490.080, 102.580], ["M9", 490.080, 108.830], ["M9", 477.580, 146.330], ["M9", 477.580, 152.580], ["M9", 477.580, 158.830], ["M9", 483.830, 146.330], ["M9", 483.830, 152.580], ["M9", 483.830, 158.830], ["M9", 490.080, 146.330], ["M9", 490.080, 152.580], ["M9", 490.080, 158.830], ["M9", 477.580, 196.330], ["M9", 477.580, 202.580], ["M9", 477.580, 208.830], ["M9", 483.830, 196.330], ["M9", 483.830, 202.580], ["M9", 483.830, 208.830], ["M9", 490.080, 196.330], ["M9", 490.080, 202.580], ["M9", 490.080, 208.830], ["M9", 477.580, 246.330], ["M9", 477.580, 252.580], ["M9", 477.580, 258.830], ["M9", 483.830, 246.330], ["M9", 483.830, 252.580], ["M9", 483.830, 258.830], ["M9", 490.080, 246.330], ["M9", 490.080, 252.580], ["M9", 490.080, 258.830], ["M9", 477.580, 296.330], ["M9", 477.580, 302.580], ["M9", 477.580, 308.830], ["M9", 483.830, 296.330], ["M9", 483.830, 302.580], ["M9", 483.830, 308.830], ["M9", 490.080, 296.330], ["M9", 490.080, 302.580], ["M9", 490.080, 308.830], ["M9", 477.580, 346.330], ["M9", 477.580, 352.580], ["M9", 477.580, 358.830], ["M9", 483.830, 346.330], ["M9", 483.830, 352.580], ["M9", 483.830, 358.830], ["M9", 490.080, 346.330], ["M9", 490.080, 352.580], ["M9", 490.080, 358.830], ["M9", 477.580, 396.330], ["M9", 477.580, 402.580], ["M9", 477.580, 408.830], ["M9", 483.830, 396.330], ["M9", 483.830, 402.580], ["M9", 483.830, 408.830], ["M9", 490.080, 396.330], ["M9", 490.080, 402.580], ["M9", 490.080, 408.830], ["M9", 527.580, 46.330], ["M9", 527.580, 52.580], ["M9", 527.580, 58.830], ["M9", 533.830, 46.330], ["M9", 533.830, 52.580], ["M9", 533.830, 58.830], ["M9", 540.080, 46.330], ["M9", 540.080, 52.580], ["M9", 540.080, 58.830], ["M9", 527.580, 96.330], ["M9", 527.580, 102.580], ["M9", 527.580, 108.830], ["M9", 533.830, 96.330], ["M9", 533.830, 102.580], ["M9", 533.830, 108.830], ["M9", 540.080, 96.330], ["M9", 540.080, 102.580], ["M9", 540.080, 108.830], ["M9", 527.580, 146.330], ["M9", 527.580, 152.580], ["M9", 527.580, 158.830], ["M9", 533.830, 146.330], ["M9", 533.830, 152.580], ["M9", 533.830, 158.830], ["M9", 540.080, 146.330], ["M9", 540.080, 152.580], ["M9", 540.080, 158.830], ["M9", 527.580, 196.330], ["M9", 527.580, 202.580], ["M9", 527.580, 208.830], ["M9", 533.830, 196.330], ["M9", 533.830, 202.580], ["M9", 533.830, 208.830], ["M9", 540.080, 196.330], ["M9", 540.080, 202.580], ["M9", 540.080, 208.830], ["M9", 527.580, 246.330], ["M9", 527.580, 252.580], ["M9", 527.580, 258.830], ["M9", 533.830, 246.330], ["M9", 533.830, 252.580], ["M9", 533.830, 258.830], ["M9", 540.080, 246.330], ["M9", 540.080, 252.580], ["M9", 540.080, 258.830], ["M9", 527.580, 296.330], ["M9", 527.580, 302.580], ["M9", 527.580, 308.830], ["M9", 533.830, 296.330], ["M9", 533.830, 302.580], ["M9", 533.830, 308.830], ["M9", 540.080, 296.330], ["M9", 540.080, 302.580], ["M9", 540.080, 308.830], ["M9", 527.580, 346.330], ["M9", 527.580, 352.580], ["M9", 527.580, 358.830], ["M9", 533.830, 346.330], ["M9", 533.830, 352.580], ["M9", 533.830, 358.830], ["M9", 540.080, 346.330], ["M9", 540.080, 352.580], ["M9", 540.080, 358.830], ["M9", 527.580, 396.330], ["M9", 527.580, 402.580], ["M9", 527.580, 408.830], ["M9", 533.830, 396.330], ["M9", 533.830, 402.580], ["M9", 533.830, 408.830], ["M9", 540.080, 396.330], ["M9", 540.080, 402.580], ["M9", 540.080, 408.830], ["M9", 577.580, 46.330], ["M9", 577.580, 52.580], ["M9", 577.580, 58.830], ["M9", 583.830, 46.330], ["M9", 583.830, 52.580], ["M9", 583.830, 58.830], ["M9", 590.080, 46.330], ["M9", 590.080, 52.580], ["M9", 590.080, 58.830], ["M9", 577.580, 96.330], ["M9", 577.580, 102.580], ["M9", 577.580, 108.830], ["M9", 583.830, 96.330], ["M9", 583.830, 102.580], ["M9", 583.830, 108.830], ["M9", 590.080, 96.330], ["M9", 590.080, 102.580], ["M9", 590.080, 108.830], ["M9", 577.580, 146.330], ["M9", 577.580, 152.580], ["M9", 577.580, 158.830], ["M9", 583.830, 146.330], ["M9", 583.830, 152.580], ["M9", 583.830, 158.830], ["M9", 590.080, 146.330], ["M9", 590.080, 152.580], ["M9", 590.080, 158.830], ["M9", 577.580, 196.330], ["M9", 577.580, 202.580], ["M9", 577.580, 208.830], ["M9", 583.830, 196.330], ["M9", 583.830, 202.580], ["M9", 583.830, 208.830], ["M9", 590.080, 196.330], ["M9", 590.080, 202.580], ["M9", 590.080, 208.830], ["M9", 577.580, 246.330], ["M9", 577.580, 252.580], ["M9", 577.580, 258.830], ["M9", 583.830, 246.330], ["M9", 583.830, 252.580], ["M9", 583.830, 258.830], ["M9", 590.080, 246.330], ["M9", 590.080, 252.580], ["M9", 590.080, 258.830], ["M9", 577.580, 296.330], ["M9", 577.580, 302.580], ["M9", 577.580, 308.830], ["M9", 583.830, 296.330], ["M9", 583.830, 302.580], ["M9", 583.830, 308.830], ["M9", 590.080, 296.330], ["M9", 590.080, 302.580], ["M9", 590.080, 308.830], ["M9", 577.580, 346.330], ["M9", 577.580, 352.580], ["M9", 577.580, 358.830], ["M9", 583.830, 346.330], ["M9", 583.830, 352.580], ["M9", 583.830, 358.830], ["M9", 590.080, 346.330], ["M9", 590.080, 352.580], ["M9", 590.080, 358.830], ["M9", 577.580, 396.330], ["M9", 577.580, 402.580], ["M9", 577.580, 408.830], ["M9", 583.830, 396.330], ["M9", 583.830, 402.580], ["M9", 583.830, 408.830], ["M9", 590.080, 396.330], ["M9", 590.080, 402.580], ["M9", 590.080, 408.830]]
