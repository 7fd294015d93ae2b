# ==============================================================================
# mrc_top_func.sdc : top level, functional mode
# ==============================================================================

source [file join [expr {[info exists ::env(MRC_ROOT)] ? $::env(MRC_ROOT) : "."}] flow/constraints/mrc_common.tcl]
source [file join [expr {[info exists ::env(MRC_ROOT)] ? $::env(MRC_ROOT) : "."}] flow/constraints/mrc_blocks.tcl]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk -period 8.695 [get_ports clk]

# AXI clock at the output of the clock gate in u_clk_div2. The gate passes
# every other clk pulse, so aclk rises on clk edges 1 and 5 and falls on edge
# 2. The gate cell has no timing arc from its enable, so the clock's latency
# is traced through the clock pin alone.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} [mrc_clock_gate_pin u_clk_div2]

create_clock -name smp_clk -period 61.09 [get_ports smp_clk]
mrc_clock_uncertainty {clk aclk smp_clk}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Sign-off holds the test controls inactive, as the mode requires. The flow
# leaves them free, since repair skips nets held constant and would leave
# these high-fanout nets unbuffered.
if {![mrc_in_flow]} {
  # Functional mode: the test controls are held inactive, as the mode requires.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan shift is off, so the scan multiplexers pass functional data.
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Environment and grade
# ------------------------------------------------------------------------------
mrc_port_environment
mrc_apply_grade
mrc_block_view_derates

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
# AXI4-Lite on aclk
mrc_input_budget  aclk 7.0 0.0 {s_axi_*}
mrc_output_budget aclk 7.0 0.0 {s_axi_*}

# AXI clock phase from the chip clock generator
mrc_input_budget  clk 4.3 0.0 {aclk_phase}

# Output stream on clk
mrc_input_budget  clk 3.9 0.0 {m_axis_*}
mrc_output_budget clk 3.9 0.0 {m_axis_*}

# Millisecond epoch from the timebase
mrc_input_budget  clk 4.3 0.0 {epoch_ms}

# Test controls, in the flow only. Both are static in each mode and held by
# case analysis at sign-off. The flow leaves them free, bounded by one shift
# period, so that their endpoints stay constrained and repair buffers their
# trees.
if {[mrc_in_flow]} {
  mrc_input_budget clk 0.0 0.0 {test_mode scan_en}
  set_max_delay 40.0 -ignore_clock_latency -from [mrc_ports input {test_mode scan_en}]
  set_false_path -hold -from [mrc_ports input {test_mode scan_en}]
}

# Samples on smp_clk
mrc_input_budget  smp_clk 27.0 0.0 {smp_data*}

# Scan data. The chain ports carry nothing in this mode. They keep half the
# period of their chain's clock, so that their paths stay constrained.
mrc_scan_budget 4.3 clk

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset asserts asynchronously and is released through its synchronizer.
# The path from the port keeps a bound of one core period, with no hold check
# since the port has no clock.
set_max_delay 8.695 -ignore_clock_latency -from [mrc_ports input {rst_n aresetn smp_rst_n}]
# Asynchronous resets: no clock at the port, so there is no hold relation.
set_false_path -hold -from [mrc_ports input {rst_n aresetn smp_rst_n}]

# ------------------------------------------------------------------------------
# Sample FIFO crossing
# ------------------------------------------------------------------------------
# smp_clk is asynchronous to clk. Gray pointers and FIFO words between them
# are bounded to one core period, so a pointer's bits arrive within one cycle
# of the synchronizer that samples them.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
# Sample FIFO crossing: the read pointer into smp_clk takes the same bound.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# Sample FIFO crossing: unrelated edges have no hold relation.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# Sample FIFO crossing: the same for the read pointer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# ------------------------------------------------------------------------------
# FIFO overflow flag
# ------------------------------------------------------------------------------
# The sample FIFO's overflow flag passes a two-stage synchronizer into the AXI
# clock domain. The path keeps the bound of the sample FIFO crossing.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks aclk]
# FIFO overflow flag: unrelated edges have no hold relation.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks aclk]
