# Alstonite-FMT slice partition
include = "signoff/fmt_slice.limits.toml"
design = "designs/fmt_slice.json"

[files]
synth = "build/fmt_slice/synth/1_synth.v"
odb = "build/fmt_slice/final/6_final.odb"
gds = "build/fmt_slice/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fmt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fmt_slice_shift.sdc"]

# spine-side budgets, held in all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the merger's handshake logic follows ev_valid, and the chains run on to the top's scan_out ports
[[timing.port]]
name = "ev_valid"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# write-data bits above the widest register field
[[allow]]
what = "unread_input"
names = ["cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the widest register field (a region center) has 23 bits and the specification ignores write-data bits above a field; the port keeps 32 bits so that the planned change's registers need no new pins"
