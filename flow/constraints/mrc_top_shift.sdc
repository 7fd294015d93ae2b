# ==============================================================================
# mrc_top_shift.sdc : top level, scan shift mode
# ==============================================================================

source [file join [expr {[info exists ::env(MRC_ROOT)] ? $::env(MRC_ROOT) : "."}] flow/constraints/mrc_common.tcl]
source [file join [expr {[info exists ::env(MRC_ROOT)] ? $::env(MRC_ROOT) : "."}] flow/constraints/mrc_blocks.tcl]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The tester drives both clocks at 25 MHz. The AXI clock gate is held open by
# test_mode, so the aclk registers shift on clk.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
mrc_clock_uncertainty {clk smp_clk}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the scan multiplexers select the chain.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Environment and grade
# ------------------------------------------------------------------------------
mrc_port_environment
mrc_apply_grade
mrc_block_view_derates

# ------------------------------------------------------------------------------
# Scan data
# ------------------------------------------------------------------------------
mrc_scan_budget 10.0 clk

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------
# Functional ports keep a quarter of the shift period, so every endpoint
# stays constrained in this mode too.
mrc_input_budget  clk 10.0 0.0 {s_axi_* aclk_phase m_axis_tready epoch_ms}
mrc_output_budget clk 10.0 0.0 {s_axi_* m_axis_*}
mrc_input_budget  smp_clk 10.0 0.0 {smp_data*}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# In test mode the raw resets reach the registers through the bypass mux. The
# tester holds all three high while the chains shift, so that shifting never
# resets a loaded flop. Timed as live inputs, rst_n reached the sample domain
# under the crossing bound of 8.695 ns after its 10 ns budget (-7.2 ns).
mrc_input_budget  clk 10.0 0.0 {rst_n aresetn}
mrc_input_budget  smp_clk 10.0 0.0 {smp_rst_n}
# Shift mode: the tester holds the resets inactive.
set_case_analysis 1 [get_ports {rst_n aresetn smp_rst_n}]

# ------------------------------------------------------------------------------
# Sample FIFO crossing
# ------------------------------------------------------------------------------
# smp_clk and clk are separate tester clocks. Functional paths between them
# keep the bound of the functional mode.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
# Sample FIFO crossing: the read pointer into smp_clk takes the same bound.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# Sample FIFO crossing: unrelated tester edges have no hold relation.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# Sample FIFO crossing: the same for the read pointer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
