# Sign-off of block ctr, common to both speed grades and every layout: port budgets, listed structure, scan, crossings
# and the faults planted for the bench. Each configuration names its layout's SRAM and its grade's modes' constraints.

# Scan shift keeps the functional port budgets, against the same clocks at 20 ns, so that every port stays timed.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports take the channelizer's and equalizers' shares of their chain's clock period in every mode.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 45.0]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses, so apb_paddr[1:0] is ignored, and no writable field holds bits 31 to 29 (specification, Registers)"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the layout swaps every flip-flop for its muxed-D scan twin after the floorplan and stitches nine chains by place"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config.request", "u_apb.u_status.request"]
reason = "configuration and status request toggles from pclk, each through a two-stage ctr_sync in clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config.acknowledge", "u_apb.u_status.acknowledge"]
reason = "configuration and status acknowledge toggles from clk_dsp, each through a two-stage ctr_sync in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config.hold_*"]
reason = "configuration holding register, stable from its request toggle until the acknowledge returns; clk_dsp reads it only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_status.hold_*"]
reason = "status holding register, stable from its acknowledge toggle until the next request; pclk copies it only once the synchronized acknowledge equals the request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through ctr_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so rst_n reaches the flip-flops directly; it is held inactive while the chains shift"

# faults special to this block, each planted in a copy of the project: the bench must catch each
[[fault]]
patch = "tests/faults/no_blanking.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/restart_clears_timing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_mu_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unsigned_borrow.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_blanking.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/narrow_horner.patch"
fails = "bench"

# release 1.0's APB write enable, which release 1.1 mended: the bench's apb run, with its moved writes, must catch it
[[fault]]
patch = "tests/faults/release_1_0_write.patch"
fails = "bench"

# faults of the register bank, the configuration crossing and the reset synchronizers that only the parts of the
# runs apb, reset_restart and sweep_change show: release 1.5's twelve runs pass on each (tools/fault_runs.sh)
[[fault]]
patch = "tests/faults/capture_in_setup_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_read_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_in_dsp_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_sync_first_stage.patch"
fails = "bench"
