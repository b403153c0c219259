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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after placement"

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
sources.VDD = [["M9", 18.205, 11.955], ["M9", 18.205, 18.205], ["M9", 18.205, 24.455], ["M9", 24.455, 11.955], ["M9", 24.455, 18.205], ["M9", 24.455, 24.455], ["M9", 30.705, 11.955], ["M9", 30.705, 18.205], ["M9", 30.705, 24.455], ["M9", 18.205, 61.955], ["M9", 18.205, 68.205], ["M9", 18.205, 74.455], ["M9", 24.455, 61.955], ["M9", 24.455, 68.205], ["M9", 24.455, 74.455], ["M9", 30.705, 61.955], ["M9", 30.705, 68.205], ["M9", 30.705, 74.455], ["M9", 18.205, 111.955], ["M9", 18.205, 118.205], ["M9", 18.205, 124.455], ["M9", 24.455, 111.955], ["M9", 24.455, 118.205], ["M9", 24.455, 124.455], ["M9", 30.705, 111.955], ["M9", 30.705, 118.205], ["M9", 30.705, 124.455], ["M9", 18.205, 161.955], ["M9", 18.205, 168.205], ["M9", 18.205, 174.455], ["M9", 24.455, 161.955], ["M9", 24.455, 168.205], ["M9", 24.455, 174.455], ["M9", 30.705, 161.955], ["M9", 30.705, 168.205], ["M9", 30.705, 174.455], ["M9", 18.205, 211.955], ["M9", 18.205, 218.205], ["M9", 18.205, 224.455], ["M9", 24.455, 211.955], ["M9", 24.455, 218.205], ["M9", 24.455, 224.455], ["M9", 30.705, 211.955], ["M9", 30.705, 218.205], ["M9", 30.705, 224.455], ["M9", 18.205, 261.955], ["M9", 18.205, 268.205], ["M9", 18.205, 274.455], ["M9", 24.455, 261.955], ["M9", 24.455, 268.205], ["M9", 24.455, 274.455], ["M9", 30.705, 261.955], ["M9", 30.705, 268.205], ["M9", 30.705, 274.455], ["M9", 18.205, 311.955], ["M9", 18.205, 318.205], ["M9", 18.205, 324.455], ["M9", 24.455, 311.955], ["M9", 24.455, 318.205], ["M9", 24.455, 324.455], ["M9", 30.705, 311.955], ["M9", 30.705, 318.205], ["M9", 30.705, 324.455], ["M9", 18.205, 361.955], ["M9", 18.205, 368.205], ["M9", 18.205, 374.455], ["M9", 24.455, 361.955], ["M9", 24.455, 368.205], ["M9", 24.455, 374.455], ["M9", 30.705, 361.955], ["M9", 30.705, 368.205], ["M9", 30.705, 374.455], ["M9", 68.205, 11.955], ["M9", 68.205, 18.205], ["M9", 68.205, 24.455], ["M9", 74.455, 11.955], ["M9", 74.455, 18.205], ["M9", 74.455, 24.455], ["M9", 80.705, 11.955], ["M9", 80.705, 18.205], ["M9", 80.705, 24.455], ["M9", 68.205, 61.955], ["M9", 68.205, 68.205], ["M9", 68.205, 74.455], ["M9", 74.455, 61.955], ["M9", 74.455, 68.205], ["M9", 74.455, 74.455], ["M9", 80.705, 61.955], ["M9", 80.705, 68.205], ["M9", 80.705, 74.455], ["M9", 68.205, 111.955], ["M9", 68.205, 118.205], ["M9", 68.205, 124.455], ["M9", 74.455, 111.955], ["M9", 74.455, 118.205], ["M9", 74.455, 124.455], ["M9", 80.705, 111.955], ["M9", 80.705, 118.205], ["M9", 80.705, 124.455], ["M9", 68.205, 161.955], ["M9", 68.205, 168.205], ["M9", 68.205, 174.455], ["M9", 74.455, 161.955], ["M9", 74.455, 168.205], ["M9", 74.455, 174.455], ["M9", 80.705, 161.955], ["M9", 80.705, 168.205], ["M9", 80.705, 174.455], ["M9", 68.205, 211.955], ["M9", 68.205, 218.205], ["M9", 68.205, 224.455], ["M9", 74.455, 211.955], ["M9", 74.455, 218.205], ["M9", 74.455, 224.455], ["M9", 80.705, 211.955], ["M9", 80.705, 218.205], ["M9", 80.705, 224.455], ["M9", 68.205, 261.955], ["M9", 68.205, 268.205], ["M9", 68.205, 274.455], ["M9", 74.455, 261.955], ["M9", 74.455, 268.205], ["M9", 74.455, 274.455], ["M9", 80.705, 261.955], ["M9", 80.705, 268.205], ["M9", 80.705, 274.455], ["M9", 68.205, 311.955], ["M9", 68.205, 318.205], ["M9", 68.205, 324.455], ["M9", 74.455, 311.955], ["M9", 74.455, 318.205], ["M9", 74.455, 324.455], ["M9", 80.705, 311.955], ["M9", 80.705, 318.205], ["M9", 80.705, 324.455], ["M9", 68.205, 361.955], ["M9", 68.205, 368.205], ["M9", 68.205, 374.455], ["M9", 74.455, 361.955], ["M9", 74.455, 368.205], ["M9", 74.455, 374.455], ["M9", 80.705, 361.955], ["M9", 80.705, 368.205], ["M9", 80.705, 374.455], ["M9", 118.205, 11.955], ["M9", 118.205, 18.205], ["M9", 118.205, 24.455], ["M9", 124.455, 11.955], ["M9", 124.455, 18.205], ["M9", 124.455, 24.455], ["M9", 130.705, 11.955], ["M9", 130.705, 18.205], ["M9", 130.705, 24.455], ["M9", 118.205, 61.955], ["M9", 118.205, 68.205], ["M9", 118.205, 74.455], ["M9", 124.455, 61.955], ["M9", 124.455, 68.205], ["M9", 124.455, 74.455], ["M9", 130.705, 61.955], ["M9", 130.705, 68.205], ["M9", 130.705, 74.455], ["M9", 118.205, 111.955], ["M9", 118.205, 118.205], ["M9", 118.205, 124.455], ["M9", 124.455, 111.955], ["M9", 124.455, 118.205], ["M9", 124.455, 124.455], ["M9", 130.705, 111.955], ["M9", 130.705, 118.205], ["M9", 130.705, 124.455], ["M9", 118.205, 161.955], ["M9", 118.205, 168.205], ["M9", 118.205, 174.455], ["M9", 124.455, 161.955], ["M9", 124.455, 168.205], ["M9", 124.455, 174.455], ["M9", 130.705, 161.955], ["M9", 130.705, 168.205], ["M9", 130.705, 174.455], ["M9", 118.205, 211.955], ["M9", 118.205, 218.205], ["M9", 118.205, 224.455], ["M9", 124.455, 211.955], ["M9", 124.455, 218.205], ["M9", 124.455, 224.455], ["M9", 130.705, 211.955], ["M9", 130.705, 218.205], ["M9", 130.705, 224.455], ["M9", 118.205, 261.955], ["M9", 118.205, 268.205], ["M9", 118.205, 274.455], ["M9", 124.455, 261.955], ["M9", 124.455, 268.205], ["M9", 124.455, 274.455], ["M9", 130.705, 261.955], ["M9", 130.705, 268.205], ["M9", 130.705, 274.455], ["M9", 118.205, 311.955], ["M9", 118.205, 318.205], ["M9", 118.205, 324.455], ["M9", 124.455, 311.955], ["M9", 124.455, 318.205], ["M9", 124.455, 324.455], ["M9", 130.705, 311.955], ["M9", 130.705, 318.205], ["M9", 130.705, 324.455], ["M9", 118.205, 361.955], ["M9", 118.205, 368.205], ["M9", 118.205, 374.455], ["M9", 124.455, 361.955], ["M9", 124.455, 368.205], ["M9", 124.455, 374.455], ["M9", 130.705, 361.955], ["M9", 130.705, 368.205], ["M9", 130.705, 374.455], ["M9", 168.205, 11.955], ["M9", 168.205, 18.205], ["M9", 168.205, 24.455], ["M9", 174.455, 11.955], ["M9", 174.455, 18.205], ["M9", 174.455, 24.455], ["M9", 180.705, 11.955], ["M9", 180.705, 18.205], ["M9", 180.705, 24.455], ["M9", 168.205, 61.955], ["M9", 168.205, 68.205], ["M9", 168.205, 74.455], ["M9", 174.455, 61.955], ["M9", 174.455, 68.205], ["M9", 174.455, 74.455], ["M9", 180.705, 61.955], ["M9", 180.705, 68.205], ["M9", 180.705, 74.455], ["M9", 168.205, 111.955], ["M9", 168.205, 118.205], ["M9", 168.205, 124.455], ["M9", 174.455, 111.955], ["M9", 174.455, 118.205], ["M9", 174.455, 124.455], ["M9", 180.705, 111.955], ["M9", 180.705, 118.205], ["M9", 180.705, 124.455], ["M9", 168.205, 161.955], ["M9", 168.205, 168.205], ["M9", 168.205, 174.455], ["M9", 174.455, 161.955], ["M9", 174.455, 168.205], ["M9", 174.455, 174.455], ["M9", 180.705, 161.955], ["M9", 180.705, 168.205], ["M9", 180.705, 174.455], ["M9", 168.205, 211.955], ["M9", 168.205, 218.205], ["M9", 168.205, 224.455], ["M9", 174.455, 211.955], ["M9", 174.455, 218.205], ["M9", 174.455, 224.455], ["M9", 180.705, 211.955], ["M9", 180.705, 218.205], ["M9", 180.705, 224.455], ["M9", 168.205, 261.955], ["M9", 168.205, 268.205], ["M9", 168.205, 274.455], ["M9", 174.455, 261.955], ["M9", 174.455, 268.205], ["M9", 174.455, 274.455], ["M9", 180.705, 261.955], ["M9", 180.705, 268.205], ["M9", 180.705, 274.455], ["M9", 168.205, 311.955], ["M9", 168.205, 318.205], ["M9", 168.205, 324.455], ["M9", 174.455, 311.955], ["M9", 174.455, 318.205], ["M9", 174.455, 324.455], ["M9", 180.705, 311.955], ["M9", 180.705, 318.205], ["M9", 180.705, 324.455], ["M9", 168.205, 361.955], ["M9", 168.205, 368.205], ["M9", 168.205, 374.455], ["M9", 174.455, 361.955], ["M9", 174.455, 368.205], ["M9", 174.455, 374.455], ["M9", 180.705, 361.955], ["M9", 180.705, 368.205], ["M9", 180.705, 374.455], ["M9", 218.205, 11.955], ["M9", 218.205, 18.205], ["M9", 218.205, 24.455], ["M9", 224.455, 11.955], ["M9", 224.455, 18.205], ["M9", 224.455, 24.455], ["M9", 230.705, 11.955], ["M9", 230.705, 18.205], ["M9", 230.705, 24.455], ["M9", 218.205, 61.955], ["M9", 218.205, 68.205], ["M9", 218.205, 74.455], ["M9", 224.455, 61.955], ["M9", 224.455, 68.205], ["M9", 224.455, 74.455], ["M9", 230.705, 61.955], ["M9", 230.705, 68.205], ["M9", 230.705, 74.455], ["M9", 218.205, 111.955], ["M9", 218.205, 118.205], ["M9", 218.205, 124.455], ["M9", 224.455, 111.955], ["M9", 224.455, 118.205], ["M9", 224.455, 124.455], ["M9", 230.705, 111.955], ["M9", 230.705, 118.205], ["M9", 230.705, 124.455], ["M9", 218.205, 161.955], ["M9", 218.205, 168.205], ["M9", 218.205, 174.455], ["M9", 224.455, 161.955], ["M9", 224.455, 168.205], ["M9", 224.455, 174.455], ["M9", 230.705, 161.955], ["M9", 230.705, 168.205], ["M9", 230.705, 174.455], ["M9", 218.205, 211.955], ["M9", 218.205, 218.205], ["M9", 218.205, 224.455], ["M9", 224.455, 211.955], ["M9", 224.455, 218.205], ["M9", 224.455, 224.455], ["M9", 230.705, 211.955], ["M9", 230.705, 218.205], ["M9", 230.705, 224.455], ["M9", 218.205, 261.955], ["M9", 218.205, 268.205], ["M9", 218.205, 274.455], ["M9", 224.455, 261.955], ["M9", 224.455, 268.205], ["M9", 224.455, 274.455], ["M9", 230.705, 261.955], ["M9", 230.705, 268.205], ["M9", 230.705, 274.455], ["M9", 218.205, 311.955], ["M9", 218.205, 318.205], ["M9", 218.205, 324.455], ["M9", 224.455, 311.955], ["M9", 224.455, 318.205], ["M9", 224.455, 324.455], ["M9", 230.705, 311.955], ["M9", 230.705, 318.205], ["M9", 230.705, 324.455], ["M9", 218.205, 361.955], ["M9", 218.205, 368.205], ["M9", 218.205, 374.455], ["M9", 224.455, 361.955], ["M9", 224.455, 368.205], ["M9", 224.455, 374.455], ["M9", 230.705, 361.955], ["M9", 230.705, 368.205], ["M9", 230.705, 374.455], ["M9", 268.205, 11.955], ["M9", 268.205, 18.205], ["M9", 268.205, 24.455], ["M9", 274.455, 11.955], ["M9", 274.455, 18.205], ["M9", 274.455, 24.455], ["M9", 280.705, 11.955], ["M9", 280.705, 18.205], ["M9", 280.705, 24.455], ["M9", 268.205, 61.955], ["M9", 268.205, 68.205], ["M9", 268.205, 74.455], ["M9", 274.455, 61.955], ["M9", 274.455, 68.205], ["M9", 274.455, 74.455], ["M9", 280.705, 61.955], ["M9", 280.705, 68.205], ["M9", 280.705, 74.455], ["M9", 268.205, 111.955], ["M9", 268.205, 118.205], ["M9", 268.205, 124.455], ["M9", 274.455, 111.955], ["M9", 274.455, 118.205], ["M9", 274.455, 124.455], ["M9", 280.705, 111.955], ["M9", 280.705, 118.205], ["M9", 280.705, 124.455], ["M9", 268.205, 161.955], ["M9", 268.205, 168.205], ["M9", 268.205, 174.455], ["M9", 274.455, 161.955], ["M9", 274.455, 168.205], ["M9", 274.455, 174.455], ["M9", 280.705, 161.955], ["M9", 280.705, 168.205], ["M9", 280.705, 174.455], ["M9", 268.205, 211.955], ["M9", 268.205, 218.205], ["M9", 268.205, 224.455], ["M9", 274.455, 211.955], ["M9", 274.455, 218.205], ["M9", 274.455, 224.455], ["M9", 280.705, 211.955], ["M9", 280.705, 218.205], ["M9", 280.705, 224.455], ["M9", 268.205, 261.955], ["M9", 268.205, 268.205], ["M9", 268.205, 274.455], ["M9", 274.455, 261.955], ["M9", 274.455, 268.205], ["M9", 274.455, 274.455], ["M9", 280.705, 261.955], ["M9", 280.705, 268.205], ["M9", 280.705, 274.455], ["M9", 268.205, 311.955], ["M9", 268.205, 318.205], ["M9", 268.205, 324.455], ["M9", 274.455, 311.955], ["M9", 274.455, 318.205], ["M9", 274.455, 324.455], ["M9", 280.705, 311.955], ["M9", 280.705, 318.205], ["M9", 280.705, 324.455], ["M9", 268.205, 361.955], ["M9", 268.205, 368.205], ["M9", 268.205, 374.455], ["M9", 274.455, 361.955], ["M9", 274.455, 368.205], ["M9", 274.455, 374.455], ["M9", 280.705, 361.955], ["M9", 280.705, 368.205], ["M9", 280.705, 374.455], ["M9", 318.205, 11.955], ["M9", 318.205, 18.205], ["M9", 318.205, 24.455], ["M9", 324.455, 11.955], ["M9", 324.455, 18.205], ["M9", 324.455, 24.455], ["M9", 330.705, 11.955], ["M9", 330.705, 18.205], ["M9", 330.705, 24.455], ["M9", 318.205, 61.955], ["M9", 318.205, 68.205], ["M9", 318.205, 74.455], ["M9", 324.455, 61.955], ["M9", 324.455, 68.205], ["M9", 324.455, 74.455], ["M9", 330.705, 61.955], ["M9", 330.705, 68.205], ["M9", 330.705, 74.455], ["M9", 318.205, 111.955], ["M9", 318.205, 118.205], ["M9", 318.205, 124.455], ["M9", 324.455, 111.955], ["M9", 324.455, 118.205], ["M9", 324.455, 124.455], ["M9", 330.705, 111.955], ["M9", 330.705, 118.205], ["M9", 330.705, 124.455], ["M9", 318.205, 161.955], ["M9", 318.205, 168.205], ["M9", 318.205, 174.455], ["M9", 324.455, 161.955], ["M9", 324.455, 168.205], ["M9", 324.455, 174.455], ["M9", 330.705, 161.955], ["M9", 330.705, 168.205], ["M9", 330.705, 174.455], ["M9", 318.205, 211.955], ["M9", 318.205, 218.205], ["M9", 318.205, 224.455], ["M9", 324.455, 211.955], ["M9", 324.455, 218.205], ["M9", 324.455, 224.455], ["M9", 330.705, 211.955], ["M9", 330.705, 218.205], ["M9", 330.705, 224.455], ["M9", 318.205, 261.955], ["M9", 318.205, 268.205], ["M9", 318.205, 274.455], ["M9", 324.455, 261.955], ["M9", 324.455, 268.205], ["M9", 324.455, 274.455], ["M9", 330.705, 261.955], ["M9", 330.705, 268.205], ["M9", 330.705, 274.455], ["M9", 318.205, 311.955], ["M9", 318.205, 318.205], ["M9", 318.205, 324.455], ["M9", 324.455, 311.955], ["M9", 324.455, 318.205], ["M9", 324.455, 324.455], ["M9", 330.705, 311.955], ["M9", 330.705, 318.205], ["M9", 330.705, 324.455], ["M9", 318.205, 361.955], ["M9", 318.205, 368.205], ["M9", 318.205, 374.455], ["M9", 324.455, 361.955], ["M9", 324.455, 368.205], ["M9", 324.455, 374.455], ["M9", 330.705, 361.955], ["M9", 330.705, 368.205], ["M9", 330.705, 374.455], ["M9", 368.205, 11.955], ["M9", 368.205, 18.205], ["M9", 368.205, 24.455], ["M9", 374.455, 11.955], ["M9", 374.455, 18.205], ["M9", 374.455, 24.455], ["M9", 380.705, 11.955], ["M9", 380.705, 18.205], ["M9", 380.705, 24.455], ["M9", 368.205, 61.955], ["M9", 368.205, 68.205], ["M9", 368.205, 74.455], ["M9", 374.455, 61.955], ["M9", 374.455, 68.205], ["M9", 374.455, 74.455], ["M9", 380.705, 61.955], ["M9", 380.705, 68.205], ["M9", 380.705, 74.455], ["M9", 368.205, 111.955], ["M9", 368.205, 118.205], ["M9", 368.205, 124.455], ["M9", 374.455, 111.955], ["M9", 374.455, 118.205], ["M9", 374.455, 124.455], ["M9", 380.705, 111.955], ["M9", 380.705, 118.205], ["M9", 380.705, 124.455], ["M9", 368.205, 161.955], ["M9", 368.205, 168.205], ["M9", 368.205, 174.455], ["M9", 374.455, 161.955], ["M9", 374.455, 168.205], ["M9", 374.455, 174.455], ["M9", 380.705, 161.955], ["M9", 380.705, 168.205], ["M9", 380.705, 174.455], ["M9", 368.205, 211.955], ["M9", 368.205, 218.205], ["M9", 368.205, 224.455], ["M9", 374.455, 211.955], ["M9", 374.455, 218.205], ["M9", 374.455, 224.455], ["M9", 380.705, 211.955], ["M9", 380.705, 218.205], ["M9", 380.705, 224.455], ["M9", 368.205, 261.955], ["M9", 368.205, 268.205], ["M9", 368.205, 274.455], ["M9", 374.455, 261.955], ["M9", 374.455, 268.205], ["M9", 374.455, 274.455], ["M9", 380.705, 261.955], ["M9", 380.705, 268.205], ["M9", 380.705, 274.455], ["M9", 368.205, 311.955], ["M9", 368.205, 318.205], ["M9", 368.205, 324.455], ["M9", 374.455, 311.955], ["M9", 374.455, 318.205], ["M9", 374.455, 324.455], ["M9", 380.705, 311.955], ["M9", 380.705, 318.205], ["M9", 380.705, 324.455], ["M9", 368.205, 361.955], ["M9", 368.205, 368.205], ["M9", 368.205, 374.455], ["M9", 374.455, 361.955], ["M9", 374.455, 368.205], ["M9", 374.455, 374.455], ["M9", 380.705, 361.955], ["M9", 380.705, 368.205], ["M9", 380.705, 374.455], ["M9", 418.205, 11.955], ["M9", 418.205, 18.205], ["M9", 418.205, 24.455], ["M9", 424.455, 11.955], ["M9", 424.455, 18.205], ["M9", 424.455, 24.455], ["M9", 430.705, 11.955], ["M9", 430.705, 18.205], ["M9", 430.705, 24.455], ["M9", 418.205, 61.955], ["M9", 418.205, 68.205], ["M9", 418.205, 74.455], ["M9", 424.455, 61.955], ["M9", 424.455, 68.205], ["M9", 424.455, 74.455], ["M9", 430.705, 61.955], ["M9", 430.705, 68.205], ["M9", 430.705, 74.455], ["M9", 418.205, 111.955], ["M9", 418.205, 118.205], ["M9", 418.205, 124.455], ["M9", 424.455, 111.955], ["M9", 424.455, 118.205], ["M9", 424.455, 124.455], ["M9", 430.705, 111.955], ["M9", 430.705, 118.205], ["M9", 430.705, 124.455], ["M9", 418.205, 161.955], ["M9", 418.205, 168.205], ["M9", 418.205, 174.455], ["M9", 424.455, 161.955], ["M9", 424.455, 168.205], ["M9", 424.455, 174.455], ["M9", 430.705, 161.955], ["M9", 430.705, 168.205], ["M9", 430.705, 174.455], ["M9", 418.205, 211.955], ["M9", 418.205, 218.205], ["M9", 418.205, 224.455], ["M9", 424.455, 211.955], ["M9", 424.455, 218.205], ["M9", 424.455, 224.455], ["M9", 430.705, 211.955], ["M9", 430.705, 218.205], ["M9", 430.705, 224.455], ["M9", 418.205, 261.955], ["M9", 418.205, 268.205], ["M9", 418.205, 274.455], ["M9", 424.455, 261.955], ["M9", 424.455, 268.205], ["M9", 424.455, 274.455], ["M9", 430.705, 261.955], ["M9", 430.705, 268.205], ["M9", 430.705, 274.455], ["M9", 418.205, 311.955], ["M9", 418.205, 318.205], ["M9", 418.205, 324.455], ["M9", 424.455, 311.955], ["M9", 424.455, 318.205], ["M9", 424.455, 324.455], ["M9", 430.705, 311.955], ["M9", 430.705, 318.205], ["M9", 430.705, 324.455], ["M9", 418.205, 361.955], ["M9", 418.205, 368.205], ["M9", 418.205, 374.455], ["M9", 424.455, 361.955], ["M9", 424.455, 368.205], ["M9", 424.455, 374.455], ["M9", 430.705, 361.955], ["M9", 430.705, 368.205], ["M9", 430.705, 374.455], ["M9", 468.205, 11.955], ["M9", 468.205, 18.205], ["M9", 468.205, 24.455], ["M9", 474.455, 11.955], ["M9", 474.455, 18.205], ["M9", 474.455, 24.455], ["M9", 480.705, 11.955], ["M9", 480.705, 18.205], ["M9", 480.705, 24.455], ["M9", 468.205, 61.955], ["M9", 468.205, 68.205], ["M9", 468.205, 74.455], ["M9", 474.455, 61.955], ["M9", 474.455, 68.205], ["M9", 474.455, 74.455], ["M9", 480.705, 61.955], ["M9", 480.705, 68.205], ["M9", 480.705, 74.455], ["M9", 468.205, 111.955], ["M9", 468.205, 118.205], ["M9", 468.205, 124.455], ["M9", 474.455, 111.955], ["M9", 474.455, 118.205], ["M9", 474.455, 124.455], ["M9", 480.705, 111.955], ["M9", 480.705, 118.205], ["M9", 480.705, 124.455], ["M9", 468.205, 161.955], ["M9", 468.205, 168.205], ["M9", 468.205, 174.455], ["M9", 474.455, 161.955], ["M9", 474.455, 168.205], ["M9", 474.455, 174.455], ["M9", 480.705, 161.955], ["M9", 480.705, 168.205], ["M9", 480.705, 174.455], ["M9", 468.205, 211.955], ["M9", 468.205, 218.205], ["M9", 468.205, 224.455], ["M9", 474.455, 211.955], ["M9", 474.455, 218.205], ["M9", 474.455, 224.455], ["M9", 480.705, 211.955], ["M9", 480.705, 218.205], ["M9", 480.705, 224.455], ["M9", 468.205, 261.955], ["M9", 468.205, 268.205], ["M9", 468.205, 274.455], ["M9", 474.455, 261.955], ["M9", 474.455, 268.205], ["M9", 474.455, 274.455], ["M9", 480.705, 261.955], ["M9", 480.705, 268.205], ["M9", 480.705, 274.455], ["M9", 468.205, 311.955], ["M9", 468.205, 318.205], ["M9", 468.205, 324.455], ["M9", 474.455, 311.955], ["M9", 474.455, 318.205], ["M9", 474.455, 324.455], ["M9", 480.705, 311.955], ["M9", 480.705, 318.205], ["M9", 480.705, 324.455], ["M9", 468.205, 361.955], ["M9", 468.205, 368.205], ["M9", 468.205, 374.455], ["M9", 474.455, 361.955], ["M9", 474.455, 368.205], ["M9", 474.455, 374.455], ["M9", 480.705, 361.955], ["M9", 480.705, 368.205], ["M9", 480.705, 374.455], ["M9", 518.205, 11.955], ["M9", 518.205, 18.205], ["M9", 518.205, 24.455], ["M9", 524.455, 11.955], ["M9", 524.455, 18.205], ["M9", 524.455, 24.455], ["M9", 530.705, 11.955], ["M9", 530.705, 18.205], ["M9", 530.705, 24.455], ["M9", 518.205, 61.955], ["M9", 518.205, 68.205], ["M9", 518.205, 74.455], ["M9", 524.455, 61.955], ["M9", 524.455, 68.205], ["M9", 524.455, 74.455], ["M9", 530.705, 61.955], ["M9", 530.705, 68.205], ["M9", 530.705, 74.455], ["M9", 518.205, 111.955], ["M9", 518.205, 118.205], ["M9", 518.205, 124.455], ["M9", 524.455, 111.955], ["M9", 524.455, 118.205], ["M9", 524.455, 124.455], ["M9", 530.705, 111.955], ["M9", 530.705, 118.205], ["M9", 530.705, 124.455], ["M9", 518.205, 161.955], ["M9", 518.205, 168.205], ["M9", 518.205, 174.455], ["M9", 524.455, 161.955], ["M9", 524.455, 168.205], ["M9", 524.455, 174.455], ["M9", 530.705, 161.955], ["M9", 530.705, 168.205], ["M9", 530.705, 174.455], ["M9", 518.205, 211.955], ["M9", 518.205, 218.205], ["M9", 518.205, 224.455], ["M9", 524.455, 211.955], ["M9", 524.455, 218.205], ["M9", 524.455, 224.455], ["M9", 530.705, 211.955], ["M9", 530.705, 218.205], ["M9", 530.705, 224.455], ["M9", 518.205, 261.955], ["M9", 518.205, 268.205], ["M9", 518.205, 274.455], ["M9", 524.455, 261.955], ["M9", 524.455, 268.205], ["M9", 524.455, 274.455], ["M9", 530.705, 261.955], ["M9", 530.705, 268.205], ["M9", 530.705, 274.455], ["M9", 518.205, 311.955], ["M9", 518.205, 318.205], ["M9", 518.205, 324.455], ["M9", 524.455, 311.955], ["M9", 524.455, 318.205], ["M9", 524.455, 324.455], ["M9", 530.705, 311.955], ["M9", 530.705, 318.205], ["M9", 530.705, 324.455], ["M9", 518.205, 361.955], ["M9", 518.205, 368.205], ["M9", 518.205, 374.455], ["M9", 524.455, 361.955], ["M9", 524.455, 368.205], ["M9", 524.455, 374.455], ["M9", 530.705, 361.955], ["M9", 530.705, 368.205], ["M9", 530.705, 374.455]]
sources.VSS = [["M9", 46.330, 40.080], ["M9", 46.330, 46.330], ["M9", 46.330, 52.580], ["M9", 52.580, 40.080], ["M9", 52.580, 46.330], ["M9", 52.580, 52.580], ["M9", 58.830, 40.080], ["M9", 58.830, 46.330], ["M9", 58.830, 52.580], ["M9", 46.330, 90.080], ["M9", 46.330, 96.330], ["M9", 46.330, 102.580], ["M9", 52.580, 90.080], ["M9", 52.580, 96.330], ["M9", 52.580, 102.580], ["M9", 58.830, 90.080], ["M9", 58.830, 96.330], ["M9", 58.830, 102.580], ["M9", 46.330, 140.080], ["M9", 46.330, 146.330], ["M9", 46.330, 152.580], ["M9", 52.580, 140.080], ["M9", 52.580, 146.330], ["M9", 52.580, 152.580], ["M9", 58.830, 140.080], ["M9", 58.830, 146.330], ["M9", 58.830, 152.580], ["M9", 46.330, 190.080], ["M9", 46.330, 196.330], ["M9", 46.330, 202.580], ["M9", 52.580, 190.080], ["M9", 52.580, 196.330], ["M9", 52.580, 202.580], ["M9", 58.830, 190.080], ["M9", 58.830, 196.330], ["M9", 58.830, 202.580], ["M9", 46.330, 240.080], ["M9", 46.330, 246.330], ["M9", 46.330, 252.580], ["M9", 52.580, 240.080], ["M9", 52.580, 246.330], ["M9", 52.580, 252.580], ["M9", 58.830, 240.080], ["M9", 58.830, 246.330], ["M9", 58.830, 252.580], ["M9", 46.330, 290.080], ["M9", 46.330, 296.330], ["M9", 46.330, 302.580], ["M9", 52.580, 290.080], ["M9", 52.580, 296.330], ["M9", 52.580, 302.580], ["M9", 58.830, 290.080], ["M9", 58.830, 296.330], ["M9", 58.830, 302.580], ["M9", 46.330, 340.080], ["M9", 46.330, 346.330], ["M9", 46.330, 352.580], ["M9", 52.580, 340.080], ["M9", 52.580, 346.330], ["M9", 52.580, 352.580], ["M9", 58.830, 340.080], ["M9", 58.830, 346.330], ["M9", 58.830, 352.580], ["M9", 46.330, 390.080], ["M9", 46.330, 396.330], ["M9", 46.330, 402.580], ["M9", 52.580, 390.080], ["M9", 52.580, 396.330], ["M9", 52.580, 402.580], ["M9", 58.830, 390.080], ["M9", 58.830, 396.330], ["M9", 58.830, 402.580], ["M9", 96.330, 40.080], ["M9", 96.330, 46.330], ["M9", 96.330, 52.580], ["M9", 102.580, 40.080], ["M9", 102.580, 46.330], ["M9", 102.580, 52.580], ["M9", 108.830, 40.080], ["M9", 108.830, 46.330], ["M9", 108.830, 52.580], ["M9", 96.330, 90.080], ["M9", 96.330, 96.330], ["M9", 96.330, 102.580], ["M9", 102.580, 90.080], ["M9", 102.580, 96.330], ["M9", 102.580, 102.580], ["M9", 108.830, 90.080], ["M9", 108.830, 96.330], ["M9", 108.830, 102.580], ["M9", 96.330, 140.080], ["M9", 96.330, 146.330], ["M9", 96.330, 152.580], ["M9", 102.580, 140.080], ["M9", 102.580, 146.330], ["M9", 102.580, 152.580], ["M9", 108.830, 140.080], ["M9", 108.830, 146.330], ["M9", 108.830, 152.580], ["M9", 96.330, 190.080], ["M9", 96.330, 196.330], ["M9", 96.330, 202.580], ["M9", 102.580, 190.080], ["M9", 102.580, 196.330], ["M9", 102.580, 202.580], ["M9", 108.830, 190.080], ["M9", 108.830, 196.330], ["M9", 108.830, 202.580], ["M9", 96.330, 240.080], ["M9", 96.330, 246.330], ["M9", 96.330, 252.580], ["M9", 102.580, 240.080], ["M9", 102.580, 246.330], ["M9", 102.580, 252.580], ["M9", 108.830, 240.080], ["M9", 108.830, 246.330], ["M9", 108.830, 252.580], ["M9", 96.330, 290.080], ["M9", 96.330, 296.330], ["M9", 96.330, 302.580], ["M9", 102.580, 290.080], ["M9", 102.580, 296.330], ["M9", 102.580, 302.580], ["M9", 108.830, 290.080], ["M9", 108.830, 296.330], ["M9", 108.830, 302.580], ["M9", 96.330, 340.080], ["M9", 96.330, 346.330], ["M9", 96.330, 352.580], ["M9", 102.580, 340.080], ["M9", 102.580, 346.330], ["M9", 102.580, 352.580], ["M9", 108.830, 340.080], ["M9", 108.830, 346.330], ["M9", 108.830, 352.580], ["M9", 96.330, 390.080], ["M9", 96.330, 396.330], ["M9", 96.330, 402.580], ["M9", 102.580, 390.080], ["M9", 102.580, 396.330], ["M9", 102.580, 402.580], ["M9", 108.830, 390.080], ["M9", 108.830, 396.330], ["M9", 108.830, 402.580], ["M9", 146.330, 40.080], ["M9", 146.330, 46.330], ["M9", 146.330, 52.580], ["M9", 152.580, 40.080], ["M9", 152.580, 46.330], ["M9", 152.580, 52.580], ["M9", 158.830, 40.080], ["M9", 158.830, 46.330], ["M9", 158.830, 52.580], ["M9", 146.330, 90.080], ["M9", 146.330, 96.330], ["M9", 146.330, 102.580], ["M9", 152.580, 90.080], ["M9", 152.580, 96.330], ["M9", 152.580, 102.580], ["M9", 158.830, 90.080], ["M9", 158.830, 96.330], ["M9", 158.830, 102.580], ["M9", 146.330, 140.080], ["M9", 146.330, 146.330], ["M9", 146.330, 152.580], ["M9", 152.580, 140.080], ["M9", 152.580, 146.330], ["M9", 152.580, 152.580], ["M9", 158.830, 140.080], ["M9", 158.830, 146.330], ["M9", 158.830, 152.580], ["M9", 146.330, 190.080], ["M9", 146.330, 196.330], ["M9", 146.330, 202.580], ["M9", 152.580, 190.080], ["M9", 152.580, 196.330], ["M9", 152.580, 202.580], ["M9", 158.830, 190.080], ["M9", 158.830, 196.330], ["M9", 158.830, 202.580], ["M9", 146.330, 240.080], ["M9", 146.330, 246.330], ["M9", 146.330, 252.580], ["M9", 152.580, 240.080], ["M9", 152.580, 246.330], ["M9", 152.580, 252.580], ["M9", 158.830, 240.080], ["M9", 158.830, 246.330], ["M9", 158.830, 252.580], ["M9", 146.330, 290.080], ["M9", 146.330, 296.330], ["M9", 146.330, 302.580], ["M9", 152.580, 290.080], ["M9", 152.580, 296.330], ["M9", 152.580, 302.580], ["M9", 158.830, 290.080], ["M9", 158.830, 296.330], ["M9", 158.830, 302.580], ["M9", 146.330, 340.080], ["M9", 146.330, 346.330], ["M9", 146.330, 352.580], ["M9", 152.580, 340.080], ["M9", 152.580, 346.330], ["M9", 152.580, 352.580], ["M9", 158.830, 340.080], ["M9", 158.830, 346.330], ["M9", 158.830, 352.580], ["M9", 146.330, 390.080], ["M9", 146.330, 396.330], ["M9", 146.330, 402.580], ["M9", 152.580, 390.080], ["M9", 152.580, 396.330], ["M9", 152.580, 402.580], ["M9", 158.830, 390.080], ["M9", 158.830, 396.330], ["M9", 158.830, 402.580], ["M9", 196.330, 40.080], ["M9", 196.330, 46.330], ["M9", 196.330, 52.580], ["M9", 202.580, 40.080], ["M9", 202.580, 46.330], ["M9", 202.580, 52.580], ["M9", 208.830, 40.080], ["M9", 208.830, 46.330], ["M9", 208.830, 52.580], ["M9", 196.330, 90.080], ["M9", 196.330, 96.330], ["M9", 196.330, 102.580], ["M9", 202.580, 90.080], ["M9", 202.580, 96.330], ["M9", 202.580, 102.580], ["M9", 208.830, 90.080], ["M9", 208.830, 96.330], ["M9", 208.830, 102.580], ["M9", 196.330, 140.080], ["M9", 196.330, 146.330], ["M9", 196.330, 152.580], ["M9", 202.580, 140.080], ["M9", 202.580, 146.330], ["M9", 202.580, 152.580], ["M9", 208.830, 140.080], ["M9", 208.830, 146.330], ["M9", 208.830, 152.580], ["M9", 196.330, 190.080], ["M9", 196.330, 196.330], ["M9", 196.330, 202.580], ["M9", 202.580, 190.080], ["M9", 202.580, 196.330], ["M9", 202.580, 202.580], ["M9", 208.830, 190.080], ["M9", 208.830, 196.330], ["M9", 208.830, 202.580], ["M9", 196.330, 240.080], ["M9", 196.330, 246.330], ["M9", 196.330, 252.580], ["M9", 202.580, 240.080], ["M9", 202.580, 246.330], ["M9", 202.580, 252.580], ["M9", 208.830, 240.080], ["M9", 208.830, 246.330], ["M9", 208.830, 252.580], ["M9", 196.330, 290.080], ["M9", 196.330, 296.330], ["M9", 196.330, 302.580], ["M9", 202.580, 290.080], ["M9", 202.580, 296.330], ["M9", 202.580, 302.580], ["M9", 208.830, 290.080], ["M9", 208.830, 296.330], ["M9", 208.830, 302.580], ["M9", 196.330, 340.080], ["M9", 196.330, 346.330], ["M9", 196.330, 352.580], ["M9", 202.580, 340.080], ["M9", 202.580, 346.330], ["M9", 202.580, 352.580], ["M9", 208.830, 340.080], ["M9", 208.830, 346.330], ["M9", 208.830, 352.580], ["M9", 196.330, 390.080], ["M9", 196.330, 396.330], ["M9", 196.330, 402.580], ["M9", 202.580, 390.080], ["M9", 202.580, 396.330], ["M9", 202.580, 402.580], ["M9", 208.830, 390.080], ["M9", 208.830, 396.330], ["M9", 208.830, 402.580], ["M9", 246.330, 40.080], ["M9", 246.330, 46.330], ["M9", 246.330, 52.580], ["M9", 252.580, 40.080], ["M9", 252.580, 46.330], ["M9", 252.580, 52.580], ["M9", 258.830, 40.080], ["M9", 258.830, 46.330], ["M9", 258.830, 52.580], ["M9", 246.330, 90.080], ["M9", 246.330, 96.330], ["M9", 246.330, 102.580], ["M9", 252.580, 90.080], ["M9", 252.580, 96.330], ["M9", 252.580, 102.580], ["M9", 258.830, 90.080], ["M9", 258.830, 96.330], ["M9", 258.830, 102.580], ["M9", 246.330, 140.080], ["M9", 246.330, 146.330], ["M9", 246.330, 152.580], ["M9", 252.580, 140.080], ["M9", 252.580, 146.330], ["M9", 252.580, 152.580], ["M9", 258.830, 140.080], ["M9", 258.830, 146.330], ["M9", 258.830, 152.580], ["M9", 246.330, 190.080], ["M9", 246.330, 196.330], ["M9", 246.330, 202.580], ["M9", 252.580, 190.080], ["M9", 252.580, 196.330], ["M9", 252.580, 202.580], ["M9", 258.830, 190.080], ["M9", 258.830, 196.330], ["M9", 258.830, 202.580], ["M9", 246.330, 240.080], ["M9", 246.330, 246.330], ["M9", 246.330, 252.580], ["M9", 252.580, 240.080], ["M9", 252.580, 246.330], ["M9", 252.580, 252.580], ["M9", 258.830, 240.080], ["M9", 258.830, 246.330], ["M9", 258.830, 252.580], ["M9", 246.330, 290.080], ["M9", 246.330, 296.330], ["M9", 246.330, 302.580], ["M9", 252.580, 290.080], ["M9", 252.580, 296.330], ["M9", 252.580, 302.580], ["M9", 258.830, 290.080], ["M9", 258.830, 296.330], ["M9", 258.830, 302.580], ["M9", 246.330, 340.080], ["M9", 246.330, 346.330], ["M9", 246.330, 352.580], ["M9", 252.580, 340.080], ["M9", 252.580, 346.330], ["M9", 252.580, 352.580], ["M9", 258.830, 340.080], ["M9", 258.830, 346.330], ["M9", 258.830, 352.580], ["M9", 246.330, 390.080], ["M9", 246.330, 396.330], ["M9", 246.330, 402.580], ["M9", 252.580, 390.080], ["M9", 252.580, 396.330], ["M9", 252.580, 402.580], ["M9", 258.830, 390.080], ["M9", 258.830, 396.330], ["M9", 258.830, 402.580], ["M9", 296.330, 40.080], ["M9", 296.330, 46.330], ["M9", 296.330, 52.580], ["M9", 302.580, 40.080], ["M9", 302.580, 46.330], ["M9", 302.580, 52.580], ["M9", 308.830, 40.080], ["M9", 308.830, 46.330], ["M9", 308.830, 52.580], ["M9", 296.330, 90.080], ["M9", 296.330, 96.330], ["M9", 296.330, 102.580], ["M9", 302.580, 90.080], ["M9", 302.580, 96.330], ["M9", 302.580, 102.580], ["M9", 308.830, 90.080], ["M9", 308.830, 96.330], ["M9", 308.830, 102.580], ["M9", 296.330, 140.080], ["M9", 296.330, 146.330], ["M9", 296.330, 152.580], ["M9", 302.580, 140.080], ["M9", 302.580, 146.330], ["M9", 302.580, 152.580], ["M9", 308.830, 140.080], ["M9", 308.830, 146.330], ["M9", 308.830, 152.580], ["M9", 296.330, 190.080], ["M9", 296.330, 196.330], ["M9", 296.330, 202.580], ["M9", 302.580, 190.080], ["M9", 302.580, 196.330], ["M9", 302.580, 202.580], ["M9", 308.830, 190.080], ["M9", 308.830, 196.330], ["M9", 308.830, 202.580], ["M9", 296.330, 240.080], ["M9", 296.330, 246.330], ["M9", 296.330, 252.580], ["M9", 302.580, 240.080], ["M9", 302.580, 246.330], ["M9", 302.580, 252.580], ["M9", 308.830, 240.080], ["M9", 308.830, 246.330], ["M9", 308.830, 252.580], ["M9", 296.330, 290.080], ["M9", 296.330, 296.330], ["M9", 296.330, 302.580], ["M9", 302.580, 290.080], ["M9", 302.580, 296.330], ["M9", 302.580, 302.580], ["M9", 308.830, 290.080], ["M9", 308.830, 296.330], ["M9", 308.830, 302.580], ["M9", 296.330, 340.080], ["M9", 296.330, 346.330], ["M9", 296.330, 352.580], ["M9", 302.580, 340.080], ["M9", 302.580, 346.330], ["M9", 302.580, 352.580], ["M9", 308.830, 340.080], ["M9", 308.830, 346.330], ["M9", 308.830, 352.580], ["M9", 296.330, 390.080], ["M9", 296.330, 396.330], ["M9", 296.330, 402.580], ["M9", 302.580, 390.080], ["M9", 302.580, 396.330], ["M9", 302.580, 402.580], ["M9", 308.830, 390.080], ["M9", 308.830, 396.330], ["M9", 308.830, 402.580], ["M9", 346.330, 40.080], ["M9", 346.330, 46.330], ["M9", 346.330, 52.580], ["M9", 352.580, 40.080], ["M9", 352.580, 46.330], ["M9", 352.580, 52.580], ["M9", 358.830, 40.080], ["M9", 358.830, 46.330], ["M9", 358.830, 52.580], ["M9", 346.330, 90.080], ["M9", 346.330, 96.330], ["M9", 346.330, 102.580], ["M9", 352.580, 90.080], ["M9", 352.580, 96.330], ["M9", 352.580, 102.580], ["M9", 358.830, 90.080], ["M9", 358.830, 96.330], ["M9", 358.830, 102.580], ["M9", 346.330, 140.080], ["M9", 346.330, 146.330], ["M9", 346.330, 152.580], ["M9", 352.580, 140.080], ["M9", 352.580, 146.330], ["M9", 352.580, 152.580], ["M9", 358.830, 140.080], ["M9", 358.830, 146.330], ["M9", 358.830, 152.580], ["M9", 346.330, 190.080], ["M9", 346.330, 196.330], ["M9", 346.330, 202.580], ["M9", 352.580, 190.080], ["M9", 352.580, 196.330], ["M9", 352.580, 202.580], ["M9", 358.830, 190.080], ["M9", 358.830, 196.330], ["M9", 358.830, 202.580], ["M9", 346.330, 240.080], ["M9", 346.330, 246.330], ["M9", 346.330, 252.580], ["M9", 352.580, 240.080], ["M9", 352.580, 246.330], ["M9", 352.580, 252.580], ["M9", 358.830, 240.080], ["M9", 358.830, 246.330], ["M9", 358.830, 252.580], ["M9", 346.330, 290.080], ["M9", 346.330, 296.330], ["M9", 346.330, 302.580], ["M9", 352.580, 290.080], ["M9", 352.580, 296.330], ["M9", 352.580, 302.580], ["M9", 358.830, 290.080], ["M9", 358.830, 296.330], ["M9", 358.830, 302.580], ["M9", 346.330, 340.080], ["M9", 346.330, 346.330], ["M9", 346.330, 352.580], ["M9", 352.580, 340.080], ["M9", 352.580, 346.330], ["M9", 352.580, 352.580], ["M9", 358.830, 340.080], ["M9", 358.830, 346.330], ["M9", 358.830, 352.580], ["M9", 346.330, 390.080], ["M9", 346.330, 396.330], ["M9", 346.330, 402.580], ["M9", 352.580, 390.080], ["M9", 352.580, 396.330], ["M9", 352.580, 402.580], ["M9", 358.830, 390.080], ["M9", 358.830, 396.330], ["M9", 358.830, 402.580], ["M9", 396.330, 40.080], ["M9", 396.330, 46.330], ["M9", 396.330, 52.580], ["M9", 402.580, 40.080], ["M9", 402.580, 46.330], ["M9", 402.580, 52.580], ["M9", 408.830, 40.080], ["M9", 408.830, 46.330], ["M9", 408.830, 52.580], ["M9", 396.330, 90.080], ["M9", 396.330, 96.330], ["M9", 396.330, 102.580], ["M9", 402.580, 90.080], ["M9", 402.580, 96.330], ["M9", 402.580, 102.580], ["M9", 408.830, 90.080], ["M9", 408.830, 96.330], ["M9", 408.830, 102.580], ["M9", 396.330, 140.080], ["M9", 396.330, 146.330], ["M9", 396.330, 152.580], ["M9", 402.580, 140.080], ["M9", 402.580, 146.330], ["M9", 402.580, 152.580], ["M9", 408.830, 140.080], ["M9", 408.830, 146.330], ["M9", 408.830, 152.580], ["M9", 396.330, 190.080], ["M9", 396.330, 196.330], ["M9", 396.330, 202.580], ["M9", 402.580, 190.080], ["M9", 402.580, 196.330], ["M9", 402.580, 202.580], ["M9", 408.830, 190.080], ["M9", 408.830, 196.330], ["M9", 408.830, 202.580], ["M9", 396.330, 240.080], ["M9", 396.330, 246.330], ["M9", 396.330, 252.580], ["M9", 402.580, 240.080], ["M9", 402.580, 246.330], ["M9", 402.580, 252.580], ["M9", 408.830, 240.080], ["M9", 408.830, 246.330], ["M9", 408.830, 252.580], ["M9", 396.330, 290.080], ["M9", 396.330, 296.330], ["M9", 396.330, 302.580], ["M9", 402.580, 290.080], ["M9", 402.580, 296.330], ["M9", 402.580, 302.580], ["M9", 408.830, 290.080], ["M9", 408.830, 296.330], ["M9", 408.830, 302.580], ["M9", 396.330, 340.080], ["M9", 396.330, 346.330], ["M9", 396.330, 352.580], ["M9", 402.580, 340.080], ["M9", 402.580, 346.330], ["M9", 402.580, 352.580], ["M9", 408.830, 340.080], ["M9", 408.830, 346.330], ["M9", 408.830, 352.580], ["M9", 396.330, 390.080], ["M9", 396.330, 396.330], ["M9", 396.330, 402.580], ["M9", 402.580, 390.080], ["M9", 402.580, 396.330], ["M9", 402.580, 402.580], ["M9", 408.830, 390.080], ["M9", 408.830, 396.330], ["M9", 408.830, 402.580], ["M9", 446.330, 40.080], ["M9", 446.330, 46.330], ["M9", 446.330, 52.580], ["M9", 452.580, 40.080], ["M9", 452.580, 46.330], ["M9", 452.580, 52.580], ["M9", 458.830, 40.080], ["M9", 458.830, 46.330], ["M9", 458.830, 52.580], ["M9", 446.330, 90.080], ["M9", 446.330, 96.330], ["M9", 446.330, 102.580], ["M9", 452.580, 90.080], ["M9", 452.580, 96.330], ["M9", 452.580, 102.580], ["M9", 458.830, 90.080], ["M9", 458.830, 96.330], ["M9", 458.830, 102.580], ["M9", 446.330, 140.080], ["M9", 446.330, 146.330], ["M9", 446.330, 152.580], ["M9", 452.580, 140.080], ["M9", 452.580, 146.330], ["M9", 452.580, 152.580], ["M9", 458.830, 140.080], ["M9", 458.830, 146.330], ["M9", 458.830, 152.580], ["M9", 446.330, 190.080], ["M9", 446.330, 196.330], ["M9", 446.330, 202.580], ["M9", 452.580, 190.080], ["M9", 452.580, 196.330], ["M9", 452.580, 202.580], ["M9", 458.830, 190.080], ["M9", 458.830, 196.330], ["M9", 458.830, 202.580], ["M9", 446.330, 240.080], ["M9", 446.330, 246.330], ["M9", 446.330, 252.580], ["M9", 452.580, 240.080], ["M9", 452.580, 246.330], ["M9", 452.580, 252.580], ["M9", 458.830, 240.080], ["M9", 458.830, 246.330], ["M9", 458.830, 252.580], ["M9", 446.330, 290.080], ["M9", 446.330, 296.330], ["M9", 446.330, 302.580], ["M9", 452.580, 290.080], ["M9", 452.580, 296.330], ["M9", 452.580, 302.580], ["M9", 458.830, 290.080], ["M9", 458.830, 296.330], ["M9", 458.830, 302.580], ["M9", 446.330, 340.080], ["M9", 446.330, 346.330], ["M9", 446.330, 352.580], ["M9", 452.580, 340.080], ["M9", 452.580, 346.330], ["M9", 452.580, 352.580], ["M9", 458.830, 340.080], ["M9", 458.830, 346.330], ["M9", 458.830, 352.580], ["M9", 446.330, 390.080], ["M9", 446.330, 396.330], ["M9", 446.330, 402.580], ["M9", 452.580, 390.080], ["M9", 452.580, 396.330], ["M9", 452.580, 402.580], ["M9", 458.830, 390.080], ["M9", 458.830, 396.330], ["M9", 458.830, 402.580], ["M9", 496.330, 40.080], ["M9", 496.330, 46.330], ["M9", 496.330, 52.580], ["M9", 502.580, 40.080], ["M9", 502.580, 46.330], ["M9", 502.580, 52.580], ["M9", 508.830, 40.080], ["M9", 508.830, 46.330], ["M9", 508.830, 52.580], ["M9", 496.330, 90.080], ["M9", 496.330, 96.330], ["M9", 496.330, 102.580], ["M9", 502.580, 90.080], ["M9", 502.580, 96.330], ["M9", 502.580, 102.580], ["M9", 508.830, 90.080], ["M9", 508.830, 96.330], ["M9", 508.830, 102.580], ["M9", 496.330, 140.080], ["M9", 496.330, 146.330], ["M9", 496.330, 152.580], ["M9", 502.580, 140.080], ["M9", 502.580, 146.330], ["M9", 502.580, 152.580], ["M9", 508.830, 140.080], ["M9", 508.830, 146.330], ["M9", 508.830, 152.580], ["M9", 496.330, 190.080], ["M9", 496.330, 196.330], ["M9", 496.330, 202.580], ["M9", 502.580, 190.080], ["M9", 502.580, 196.330], ["M9", 502.580, 202.580], ["M9", 508.830, 190.080], ["M9", 508.830, 196.330], ["M9", 508.830, 202.580], ["M9", 496.330, 240.080], ["M9", 496.330, 246.330], ["M9", 496.330, 252.580], ["M9", 502.580, 240.080], ["M9", 502.580, 246.330], ["M9", 502.580, 252.580], ["M9", 508.830, 240.080], ["M9", 508.830, 246.330], ["M9", 508.830, 252.580], ["M9", 496.330, 290.080], ["M9", 496.330, 296.330], ["M9", 496.330, 302.580], ["M9", 502.580, 290.080], ["M9", 502.580, 296.330], ["M9", 502.580, 302.580], ["M9", 508.830, 290.080], ["M9", 508.830, 296.330], ["M9", 508.830, 302.580], ["M9", 496.330, 340.080], ["M9", 496.330, 346.330], ["M9", 496.330, 352.580], ["M9", 502.580, 340.080], ["M9", 502.580, 346.330], ["M9", 502.580, 352.580], ["M9", 508.830, 340.080], ["M9", 508.830, 346.330], ["M9", 508.830, 352.580], ["M9", 496.330, 390.080], ["M9", 496.330, 396.330], ["M9", 496.330, 402.580], ["M9", 502.580, 390.080], ["M9", 502.580, 396.330], ["M9", 502.580, 402.580], ["M9", 508.830, 390.080], ["M9", 508.830, 396.330], ["M9", 508.830, 402.580], ["M9", 546.330, 40.080], ["M9", 546.330, 46.330], ["M9", 546.330, 52.580], ["M9", 552.580, 40.080], ["M9", 552.580, 46.330], ["M9", 552.580, 52.580], ["M9", 558.830, 40.080], ["M9", 558.830, 46.330], ["M9", 558.830, 52.580], ["M9", 546.330, 90.080], ["M9", 546.330, 96.330], ["M9", 546.330, 102.580], ["M9", 552.580, 90.080], ["M9", 552.580, 96.330], ["M9", 552.580, 102.580], ["M9", 558.830, 90.080], ["M9", 558.830, 96.330], ["M9", 558.830, 102.580], ["M9", 546.330, 140.080], ["M9", 546.330, 146.330], ["M9", 546.330, 152.580], ["M9", 552.580, 140.080], ["M9", 552.580, 146.330], ["M9", 552.580, 152.580], ["M9", 558.830, 140.080], ["M9", 558.830, 146.330], ["M9", 558.830, 152.580], ["M9", 546.330, 190.080], ["M9", 546.330, 196.330], ["M9", 546.330, 202.580], ["M9", 552.580, 190.080], ["M9", 552.580, 196.330], ["M9", 552.580, 202.580], ["M9", 558.830, 190.080], ["M9", 558.830, 196.330], ["M9", 558.830, 202.580], ["M9", 546.330, 240.080], ["M9", 546.330, 246.330], ["M9", 546.330, 252.580], ["M9", 552.580, 240.080], ["M9", 552.580, 246.330], ["M9", 552.580, 252.580], ["M9", 558.830, 240.080], ["M9", 558.830, 246.330], ["M9", 558.830, 252.580], ["M9", 546.330, 290.080], ["M9", 546.330, 296.330], ["M9", 546.330, 302.580], ["M9", 552.580, 290.080], ["M9", 552.580, 296.330], ["M9", 552.580, 302.580], ["M9", 558.830, 290.080], ["M9", 558.830, 296.330], ["M9", 558.830, 302.580], ["M9", 546.330, 340.080], ["M9", 546.330, 346.330], ["M9", 546.330, 352.580], ["M9", 552.580, 340.080], ["M9", 552.580, 346.330], ["M9", 552.580, 352.580], ["M9", 558.830, 340.080], ["M9", 558.830, 346.330], ["M9", 558.830, 352.580], ["M9", 546.330, 390.080], ["M9", 546.330, 396.330], ["M9", 546.330, 402.580], ["M9", 552.580, 390.080], ["M9", 552.580, 396.330], ["M9", 552.580, 402.580], ["M9", 558.830, 390.080], ["M9", 558.830, 396.330], ["M9", 558.830, 402.580]]
