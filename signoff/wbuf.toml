# Segovia-WBUF top: the implementation's part of the sign-off configuration
include = "signoff/wbuf.limits.toml"
design = "designs/wbuf.json"
patience = 6

[files]
synth = "build/wbuf/orfs/results/asap7/wbuf/base/1_2_yosys.v"
odb = "build/wbuf/6_final.odb"
gds = "build/wbuf/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wbuf/wbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wbuf/wbuf_shift.sdc"]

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

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The hardened slice, placed four times
[[macro]]
name = "wbuf_slice"
lef = "build/wbuf_slice/abstract/wbuf_slice.lef"
gds = "build/wbuf_slice/6_final.gds"
lib = { slow = "build/wbuf_slice/abstract/wbuf_slice_slow.lib", typical = "build/wbuf_slice/abstract/wbuf_slice_typical.lib", fast = "build/wbuf_slice/abstract/wbuf_slice_fast.lib" }

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches three chains of the top's own after global placement"
