# the chip top's checks, shared by the release and its metal-only ECO

[[mode]]
name = "func"
sdc = ["constraints/svendborg_aoi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svendborg_aoi_shift.sdc"]

# the kit's cells with its pads and bond pads, which the layout holds

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# the kit's corners, with the pads' views

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories and the partition

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "aoi_tracker"
lef = "build/aoi_tracker/aoi_tracker.lef"
gds = "build/aoi_tracker/final.gds"
lib = { slow = "build/aoi_tracker/aoi_tracker_slow.lib", typical = "build/aoi_tracker/aoi_tracker_typ.lib", fast = "build/aoi_tracker/aoi_tracker_fast.lib" }

# ports beyond the specification's: status in every mode, and the tester's
# budgets in shift, against the scan clock at its pin (inputs change 5 to 8 ns
# after its edge)

[[timing.port]]
name = "status*"
load_ff = 10000

[[timing.port]]
name = "prof_*"
modes = ["shift"]
input_ns = [5.0, 8.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [-1.0, 8.0]
load_ff = 10000

[[timing.port]]
name = "clk_out"
modes = ["shift"]
output_ns = [-1.0, 8.0]
load_ff = 10000

# board loads on the output pads

[[timing.macro_pin]]
name = ["u_pad_clk_out/pad", "u_pad_out_valid/pad", "u_pad_out_data_*/pad", "u_pad_status_*/pad"]
reason = "the board's 10 pF lies above the pads' Liberty max_capacitance (0.66 to 2.6 pF), and inside their delay tables (to 30 pF for the 30 mA pads, to 10 pF for the 4 mA ones)"

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from a pad, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan takes the reset straight from the pad through the synchronizers' bypass, with the clock stopped while it changes"

[[crossing]]
scheme = "synchroniser"
from = ["host_ready"]
reason = "outside pin, taken through a two-stage synchronizer in the output port"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input.u_fifo.wr_gray_q"]
reason = "Gray-coded write pointer of the crossing FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input.u_fifo.rd_gray_q"]
reason = "Gray-coded read pointer of the crossing FIFO into clk_prof"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input.u_fifo.store_q*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_core.u_tracker.scan_in"]
modes = ["func"]
reason = "scan chains that enter the partition from a profile-domain lockup latch; its first scan flops take scan_in only while scan_en is high, in shift, where both domains run on the scan clock, but the partition's timing view hides that mux from the case analysis"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held by case analysis in every mode and changed only with the clocks stopped"

# scan

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core.u_tracker/scan_in*" = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chains stitched after global placement, and a mux ahead of out_data[3:0] selected by test_mode; the stitch rewires the partition's scan inputs, which no register inside reads while scan_en is low"

# power less the pads on the workload at the typical corner: a quarter off
# release 1.0's 76.67 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 57.5

# the host past four outstanding reads, the crossing FIFO filled with
# clk_core stopped, short frames back to back, the output port through soft
# resets, frames in scan shift and soft resets at the host's least spacing;
# counts in the bench's checks but not at a release
[[extra_bench]]
top = "tb_overload"
files = ["tb/tb_overload.sv"]
plusargs = ["+test=reply_flood", "+test=fifo_overflow", "+test=short_lines", "+test=short_writes", "+test=soft_reset_port", "+test=shift_frames", "+test=soft_reset_spacing"]
