# rcm_top: the always-on top with the eight hardened slices
include = ["signoff/rcm_top.limits.toml", "signoff/rcm_top.sources.toml"]
design = "designs/rcm_top.json"
patience = 4

[files]
synth = "build/rcm_top/synth/rcm_top.v"
def = "build/rcm_top/out/rcm_top.def"
gds = "build/rcm_top/out/rcm_top.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rcm_slice"
lef = "build/rcm_slice/out/rcm_slice.lef"
gds = "build/rcm_slice/out/rcm_slice.gds"
lib = { slow = "build/rcm_slice/out/rcm_slice_slow.lib", typical = "build/rcm_slice/out/rcm_slice_typical.lib", fast = "build/rcm_slice/out/rcm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rcm_top_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/rcm_top_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcm_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rcm_top_mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched in placement order"

# Asynchronous inputs named by the specification
[[crossing]]
scheme = "synchroniser"
from = ["n_pwr_good"]
reason = "power-good comes from the external regulator with no clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "n_axi_aresetn"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"
