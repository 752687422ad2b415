# rcm_slice in revision B0 of release 1.4: release 1.0's slice with the patch of eco/event_order (the
# slice emptied while BIST holds its SRAMs) and spare cell groups inserted by the layout flow, built at
# 833 ps in the footprint of the 1.2 GHz grade's routed slice, signed off alone before B0's top. The
# RTL, bench and constraints are the patched copies that make eco-copy-revision_b writes.
include = "signoff/rcm_slice.limits.toml"
design = "designs/rcm_slice_b0.json"

[files]
synth = "build/rcm_slice_b0/synth/rcm_slice.v"
def = "build/rcm_slice_b0/out/rcm_slice.def"
gds = "build/rcm_slice_b0/out/rcm_slice.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/eco/revision_b/constraints/rcm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/revision_b/constraints/rcm_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/revision_b/constraints/rcm_slice_mbist.sdc"]

# Slice ports: every port is registered next to its pin, and the top's spine register sits at most one
# channel away, so the slice keeps 40% of the period for the pin-to-register wire and the top takes 60%.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order"

[[allow]]
what = "unread_input"
names = ["cfg_req_data[43]", "ev_data[32]"]
reason = "reserved bits of the event kind and the access request; the top drives them 0 and the slice ignores them"

# Revision B0 keeps the outline, pins and pin order of the 1.2 GHz grade's routed slice; the SRAM
# locations, which these keeps do not cover, are held by the project's floorplan check
# (make check-floorplan-b0).
[frozen]
start = "build/rcm_slice/out/rcm_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B0 is a drop-in for release 1.1's slice in the chip's floorplan: the same outline, pin shapes, places and order"
