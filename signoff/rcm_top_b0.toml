# rcm_top in revision B0 of release 1.4: revision A1's RTL (the core reset asserted with rst_n and no
# clock, the clamp enables, n_pwr_req, the seven stream handshakes and the two clock gates' enables
# following it at once) with the patch of eco/event_order (returns in flight ordered before a context
# access) and ID 0x52434DB0, built on all layers at 833 ps in the footprint of release 1.1's routed
# top, with B0's slices. The RTL, bench, constraints and power intent are the patched copies that
# make eco-copy-revision_b writes.
include = ["signoff/rcm_top.limits.toml", "signoff/rcm_top.sources.toml"]
design = "designs/rcm_top_b0.json"
patience = 4

[files]
synth = "build/rcm_top_b0/synth/rcm_top.v"
def = "build/rcm_top_b0/out/rcm_top.def"
gds = "build/rcm_top_b0/out/rcm_top.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rcm_slice"
lef = "build/rcm_slice_b0/out/rcm_slice.lef"
gds = "build/rcm_slice_b0/out/rcm_slice.gds"
lib = { slow = "build/rcm_slice_b0/out/rcm_slice_slow.lib", typical = "build/rcm_slice_b0/out/rcm_slice_typical.lib", fast = "build/rcm_slice_b0/out/rcm_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["build/eco/revision_b/constraints/rcm_top_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["build/eco/revision_b/constraints/rcm_top_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/revision_b/constraints/rcm_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/eco/revision_b/constraints/rcm_top_mbist.sdc"]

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
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain; rst_n reaches only the core reset's flops with asynchronous set and clear and the first stage of the synchronizer beside them, which scan_mode selects"

[[allow]]
what = "constant_output"
names = [
  "e_work0_data[185]", "e_work0_data[186]", "e_work0_data[187]", "e_work0_data[188]", "e_work0_data[189]", "e_work0_data[190]", "e_work0_data[191]", "e_work1_data[185]",
  "e_work1_data[186]", "e_work1_data[187]", "e_work1_data[188]", "e_work1_data[189]", "e_work1_data[190]", "e_work1_data[191]", "w_fetch_data[75]", "w_fetch_data[76]",
  "w_fetch_data[77]", "w_fetch_data[78]", "w_fetch_data[79]", "w_fetch_data[80]", "w_fetch_data[81]", "w_fetch_data[82]", "w_fetch_data[83]", "w_fetch_data[84]",
  "w_fetch_data[85]", "w_fetch_data[86]", "w_fetch_data[87]", "w_fetch_data[88]", "w_fetch_data[89]", "w_fetch_data[90]", "w_fetch_data[91]", "w_fetch_data[92]",
  "w_fetch_data[93]", "w_fetch_data[94]", "w_fetch_data[95]", "n_axi_rresp[0]", "n_axi_rresp[1]"
]
reason = "reserved output fields, 0 by the interface; read responses are always OKAY, since a register read cannot fail"

[[allow]]
what = "unread_input"
names = [
  "e_cpl0_data[9]", "e_cpl0_data[10]", "e_cpl0_data[11]", "e_cpl0_data[12]", "e_cpl0_data[13]", "e_cpl0_data[14]", "e_cpl0_data[15]", "e_cpl0_data[40]",
  "e_cpl0_data[41]", "e_cpl0_data[42]", "e_cpl0_data[43]", "e_cpl0_data[44]", "e_cpl0_data[45]", "e_cpl0_data[46]", "e_cpl0_data[47]", "e_cpl0_data[48]",
  "e_cpl0_data[49]", "e_cpl0_data[50]", "e_cpl0_data[51]", "e_cpl0_data[52]", "e_cpl0_data[53]", "e_cpl0_data[54]", "e_cpl0_data[55]", "e_cpl0_data[56]",
  "e_cpl0_data[57]", "e_cpl0_data[58]", "e_cpl0_data[59]", "e_cpl0_data[60]", "e_cpl0_data[61]", "e_cpl0_data[62]", "e_cpl0_data[63]", "e_cpl1_data[9]",
  "e_cpl1_data[10]", "e_cpl1_data[11]", "e_cpl1_data[12]", "e_cpl1_data[13]", "e_cpl1_data[14]", "e_cpl1_data[15]", "e_cpl1_data[40]", "e_cpl1_data[41]",
  "e_cpl1_data[42]", "e_cpl1_data[43]", "e_cpl1_data[44]", "e_cpl1_data[45]", "e_cpl1_data[46]", "e_cpl1_data[47]", "e_cpl1_data[48]", "e_cpl1_data[49]",
  "e_cpl1_data[50]", "e_cpl1_data[51]", "e_cpl1_data[52]", "e_cpl1_data[53]", "e_cpl1_data[54]", "e_cpl1_data[55]", "e_cpl1_data[56]", "e_cpl1_data[57]",
  "e_cpl1_data[58]", "e_cpl1_data[59]", "e_cpl1_data[60]", "e_cpl1_data[61]", "e_cpl1_data[62]", "e_cpl1_data[63]", "w_db_data[26]", "w_db_data[27]",
  "w_db_data[28]", "w_db_data[29]", "w_db_data[30]", "w_db_data[31]", "w_ret_data[139]", "w_ret_data[140]", "w_ret_data[141]", "w_ret_data[142]",
  "w_ret_data[143]", "n_axi_awaddr[0]", "n_axi_awaddr[1]", "n_axi_araddr[0]", "n_axi_araddr[1]"
]
reason = "reserved input fields, which the interface says are ignored, and the byte offset of word-aligned AXI addresses"

# Revision B0 keeps the ports, pins, pin order and outline of release 1.0's routed top, which release
# 1.1's ECO kept; the slice and SRAM places and the bumps are held by the project's floorplan check
# (make check-floorplan-b0)
[frozen]
start = "build/rcm_top/out/rcm_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B0 is a drop-in for release 1.1's top in the chip's floorplan: the same outline, pin shapes, places and order"
