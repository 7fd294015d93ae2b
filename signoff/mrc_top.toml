# Siracusa-MRC top level: sign-off configuration
include = "signoff/mrc_top.limits.toml"
design  = "design.json"

[[mode]]
name = "func"
sdc  = ["flow/constraints/mrc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mrc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Outline derived from the netlists of both levels at 52% starting
# utilization in the partitions and the strip: 3825.60 x 1912.80 um, 2:1,
# or 7,317,608 um2
[[goal]]
figure = "die_area_um2"
max = 7317700

# The hardened partition, by the hand-off views that make views writes and
# the partition's run compares with the committed ones (flow/views.mk). Each
# timing view was written in a session with its mode and corner alone. The
# functional views serve both modes, since the two modes' views hold the same
# arcs.
[[macro]]
name = "mrc_channel"
lef  = "build/views/mrc_channel/mrc_channel.lef"
gds  = "build/views/mrc_channel/mrc_channel.gds"
lib  = { slow = "build/views/mrc_channel/mrc_channel_slow.lib", typical = "build/views/mrc_channel/mrc_channel_typ.lib", fast = "build/views/mrc_channel/mrc_channel_fast.lib" }

# Routed top after the closing stage (flow/eco.mk). The stage reads the
# parasitics that a parasitics-only run of this file extracts from the back
# end's database, named by -D results=... (flow/eco.mk).
[vars]
results = "build/top/eco/results/ihp-sg13g2/mrc_top/eco"

[files]
synth = "build/top/flow/results/ihp-sg13g2/mrc_top/base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Scan flops, chains and lockup latches are added by the flow after
# synthesis, and the chains are threaded through the partitions' scan ports.
[[inserted]]
hold   = { scan_en = 0, "u_chan*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lockup latches and chains are added by the flow after synthesis; the chains are threaded through the partitions' scan inputs, which the partitions read only with scan_en high and the RTL ties low"

# Lockup latches at the partition scan inputs (flow/mrc_top/global_place_post.tcl)
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "each core chain changes clock branch at every partition scan input, and the latch holds the shifted bit for half a cycle"

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------
# The AXI clock phase comes from the chip clock generator with the epoch's
# budget. Scan data ports keep half the core period in the functional mode.
[[timing.port]]
name = "aclk_phase"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks and asynchronous resets take the same port driver
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*rst*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "aresetn"
modes = ["func"]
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

# ------------------------------------------------------------------------------
# Extra benches
# ------------------------------------------------------------------------------
# No locked run commits a new PSHIFT while a channel runs, so the partitions'
# prompt scale register may load in every cycle instead of at the epoch
# capture and no run fails. This bench commits a new shift inside a frame and
# at the frame boundary, and checks each spectrum against the prompt sums of
# the dumps.
[[extra_bench]]
top      = "mrc_commit_shift_tb"
files    = ["model/mrc_model_pkg.sv", "tests/extra/mrc_commit_shift_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------
# Release 1.1 target at the typical corner, 20% under release 1.0.4's
# 205.18 mW (Siracusa-MRC Specification, section 9.2)
[[goal]]
figure = "power_mw"
max = 164.14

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
# Register outputs merged by synthesis
# ------------------------------------------------------------------------------
[[retimed]]
registers = ["s_axi_rresp"]
reason = "the RTL loads the read and write response registers with the same value in every branch, and synthesis keeps one flip-flop for bit 1 of both"

# ------------------------------------------------------------------------------
# AXI4-Lite signals that the specification ignores or ties
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "the interface ignores the protection bits and the write strobes and decodes word addresses only"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The three resets are asynchronous in the specification and each is released
# through a reset synchronizer. Other crossings use two-stage synchronizers,
# and the sample words are read under the synchronized write pointer.
[[crossing]]
scheme = "synchroniser"
from   = ["aresetn"]
to     = ["u_axil.u_axi_live_sync.stage1"]
modes  = ["func"]
reason = "the core sees the AXI reset through a synchronizer and blocks requests from then on"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn", "smp_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_smp.stage2", "fifo_overflow", "u_smp_fifo.u_write_gray_sync.d", "u_smp_fifo.read_gray", "u_smp_fifo.read_binary[3]"]
modes  = ["func"]
reason = "sample reset state, overflow flag and the sample FIFO's Gray pointers; synthesis merged the read pointer's top Gray bit with its binary twin"

[[crossing]]
scheme = "qualified"
from   = ["u_smp_fifo.storage"]
to     = ["u_bcast.read_sample"]
modes  = ["func"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The committed abstract and timing views (make views-update) equal the ones
# that make views writes from this run's database and its extraction
# (flow/views.mk); Liberty figures may differ by 1% or 0.5 ps.
[[rebuilt]]
committed = "views/mrc_top/mrc_top.lef"
built     = "build/views/mrc_top/mrc_top.lef"

[[rebuilt]]
committed = "views/mrc_top/mrc_top_*.lib"
built     = "build/views/mrc_top/mrc_top_*.lib"
