include = ["signoff/slice.limits.toml", "signoff/slice_bumps.toml"]
design = "designs/slice.json"

[vars]
plane_views = "build/plane/views"

[files]
synth = "build/slice/synth/xbar_slice.v"
def = "build/slice/final/xbar_slice.def"
gds = "build/slice/final/xbar_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_drivers.sdc", "constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_drivers.sdc", "constraints/slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/slice_drivers.sdc", "constraints/slice.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "xbar_plane"
lef = "$plane_views/xbar_plane.lef"
gds = "build/plane/final/xbar_plane.gds"
lib = { slow = "$plane_views/xbar_plane_ss.lib", typical = "$plane_views/xbar_plane_tt.lib", fast = "$plane_views/xbar_plane_ff.lib" }

# the lane PCS ports in shift, at their functional budget
[[timing.port]]
name = ["in*", "out*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan pins beside the TAP pins, with the same share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses u_reset_sync, so the tester drives the core reset directly and holds it high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the two stages of u_reset_sync, and into tck through the two stages of u_tap.u_core_reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1: the controller stays in Test-Logic-Reset after the release while tms is high, so no TAP register changes on the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap*mbist_start*"]
to = ["u_mbist_seq*u_sync_start*"]
reason = "MBIST start level, held in tck and taken into clk by the sequencer's sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_seq*"]
to = ["u_tap*u_sync_running*", "u_tap*u_sync_done*"]
reason = "MBIST running and done levels, taken into tck by the TAP's sync_cells"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_seq*"]
to = ["u_tap*held_*"]
reason = "MBIST results, held in clk while done is high and sampled in tck on the rise of the synchronized done"
