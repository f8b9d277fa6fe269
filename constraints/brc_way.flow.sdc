# UNITS
set_units -time ps -capacitance fF

# CLOCK
# The core period comes from the flow or the sign-off mode (BRC_CLK_PERIOD_PS).
set clk_period $::env(BRC_CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST MODE
# scan_en is left free so that the flow also repairs hold on the shift paths.
# test_mode is held at 0 because it only bypasses the reset register and is
# static in both sign-off modes. Left free, its pin reached 3,000 reset inputs
# as the flow's worst path and was buffered for nothing.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SPINE CROSSINGS
# The top owns 60% of the period on each crossing, rounded up to 1 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {int(ceil(0.6 * $clk_period))}]
set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SRAM CLOCK PLAN
# Before the tree the SRAM clock pins carry the lateness that the tree step
# builds for them (flow/brc_way/cts.mk), so that placement times the address
# and read paths as they will be. The built tree replaces it.
if {![info exists ::clock_tree_built]} {
  set_clock_latency $::env(WAY_SRAM_CLOCK_PLACED_LATENCY) [get_pins u_bank*u_ram/clk]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
