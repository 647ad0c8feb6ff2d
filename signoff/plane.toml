include = "signoff/plane.limits.toml"
design = "designs/plane.json"

[files]
synth = "build/plane/synth/xbar_plane.v"
def = "build/plane/final/xbar_plane.def"
gds = "build/plane/final/xbar_plane.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane_drivers.sdc", "constraints/plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane_drivers.sdc", "constraints/plane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/plane_drivers.sdc", "constraints/plane.sdc"]

# the plane alone, for what the slice never makes it do: two cells in a crosspoint, resets of its own
[[extra_bench]]
top = "xbar_plane_tb"
files = ["tb/xbar_plane_tb.sv"]
plusargs = ["+test=traffic", "+test=longest", "+test=mbist", "+test=mbist_fault +ram_fault=ubank5", "+test=reset"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the egress banks stand in the rest of the slice, which the plane's bench runs around it
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# port budgets: 45% of the period inside the plane, 55% for the top
[[timing.port]]
name = ["xin_*", "rst_n", "mbist_run", "scan_in*"]
input_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["xout_*", "xcredit_*", "mbist_done", "mbist_fail*"]
output_pct = [0.0, 55.0]
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 55.0]
load_ff = 10.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the plane has no reset synchronizer or other test-mode logic, and keeps the port so that its test interface matches the slice's"
