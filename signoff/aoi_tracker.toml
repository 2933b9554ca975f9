include = "signoff/aoi_tracker.limits.toml"
design = "designs/aoi_tracker.json"

[files]
synth = "build/aoi_tracker/synth.v"
def = "build/aoi_tracker/final.def"
gds = "build/aoi_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aoi_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aoi_tracker_shift.sdc"]

# the kit's corners, with the pads' views for the chip's testbench

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories: the partition's own, and the calibration banks' of the chip's testbench

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ports, the partition's own share of the chip top's paths

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "edge_*"
modes = ["func", "shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "rst_core_n"
modes = ["func", "shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "run_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "trk_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "stat_*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.1, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; scan_out is tied low in the RTL"

# power on the workload at the typical corner: a quarter off release 1.0's 39.50 mW
[[goal]]
figure = "power_mw"
max = 29.6
