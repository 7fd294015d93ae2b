# Siracusa-MRC channel partition: sign-off configuration
include = "signoff/mrc_channel.limits.toml"
design  = "designs/mrc_channel.json"

# Routed partition after the closing stage (flow/eco.mk). The stage reads
# the parasitics that a parasitics-only run of this file extracts from the
# back end's database, named by -D results=... (flow/eco.mk).
[vars]
results = "build/backend/eco/results/ihp-sg13g2/mrc_channel/eco"

[files]
synth = "build/backend/flow/results/ihp-sg13g2/mrc_channel/base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Scan flops and chains are stitched after global placement. The RTL declares
# the scan ports, its outputs tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# The partition has no reset synchronizer of its own, and its clock gates take
# scan_en as their test enable.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition port keeps the plan's test interface, and no logic inside reads it"

[[mode]]
name = "func"
sdc  = ["flow/constraints/mrc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mrc_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Outline derived from the netlists of both levels at 52% starting
# utilization: 921.60 x 1186.92 um, or 1,093,865 um2
[[goal]]
figure = "die_area_um2"
max = 1093900

# ------------------------------------------------------------------------------
# Partition port budgets
# ------------------------------------------------------------------------------
# Every partition port is registered on both sides, with the top's register
# within 200 um of the pin, so each side keeps 2.6 ns. The core reset leaves
# the top's synchronizer on clk and keeps 4.3 ns for its distribution there.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift at 25 MHz: every port keeps a quarter of the 40 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The top's frame memories, simulated by the bench around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Extra benches
# ------------------------------------------------------------------------------
# No locked run commits a new PSHIFT while a channel runs, so the prompt scale
# register may load in every cycle instead of at the epoch capture and no run
# fails. This bench commits a new shift inside a frame and at the frame
# boundary, and checks each spectrum against the prompt sums of the dumps.
[[extra_bench]]
top      = "mrc_commit_shift_tb"
files    = ["rtl/mrc_sram_512x64.sv", "rtl/mrc_clk_gate.sv", "rtl/mrc_clk_div2.sv", "rtl/mrc_sync.sv",
            "rtl/mrc_rst_sync.sv", "rtl/mrc_smp_fifo.sv", "rtl/mrc_bcast.sv", "rtl/mrc_fft.sv",
            "rtl/mrc_frame_store.sv", "rtl/mrc_tracker.sv", "rtl/mrc_stream.sv", "rtl/mrc_axil.sv",
            "rtl/mrc_top.sv", "model/mrc_model_pkg.sv", "tests/extra/mrc_commit_shift_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------
# Release 1.1 target at the typical corner, 20% under release 1.0.4's
# 36.45 mW (Siracusa-MRC Specification, section 9.2)
[[goal]]
figure = "power_mw"
max = 29.16

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/fault_aclk_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_late_epoch.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_offset_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_frame_read_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_stale_response.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing views (make views-update) equal the ones
# that make views writes from this run's database and its extraction
# (flow/views.mk); Liberty figures may differ by 1% or 0.5 ps.
[[rebuilt]]
committed = "views/mrc_channel/mrc_channel.lef"
built     = "build/views/mrc_channel/mrc_channel.lef"

[[rebuilt]]
committed = "views/mrc_channel/mrc_channel_*.lib"
built     = "build/views/mrc_channel/mrc_channel_*.lib"
