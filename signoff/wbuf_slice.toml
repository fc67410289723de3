# Segovia-WBUF slice: the implementation's part of the sign-off configuration
include = "signoff/wbuf_slice.limits.toml"
design = "designs/wbuf_slice.json"
patience = 4

[files]
synth = "build/wbuf_slice/orfs/results/asap7/wbuf_slice/base/1_2_yosys.v"
odb = "build/wbuf_slice/6_final.odb"
gds = "build/wbuf_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wbuf_slice/wbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wbuf_slice/wbuf_slice_shift.sdc"]

# Macros without a usable kit model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Port budgets that the top gives the slice, derived in doc/plan.rst from the NE context
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["fill_*", "free_*", "error"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches four chains after global placement"

# The top's directory macro, needed only by the bench, which tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
