# UNITS
set_units -time ps -capacitance fF

# CLOCKS
# The core period comes from the flow or the sign-off mode (BRC_CLK_PERIOD_PS).
set clk_period $::env(BRC_CLK_PERIOD_PS)
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST MODE
# Scan is held off, so the scan muxes, the clock gates' test enables and the
# synchroniser bypasses are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Lookup (west)
set_input_delay {*}$core -max 380 [get_ports lkup_*]
set_input_delay {*}$core -min 0 [get_ports lkup_*]

# Result (east)
set_output_delay {*}$core -max 430 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# Forwarding-table link (east)
set link_inputs [get_ports -filter "direction == input" ft_*]
set link_outputs [get_ports -filter "direction == output" ft_*]
set_input_delay {*}$core -max 475 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 475 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# APB (south)
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports (south)
# They carry data only while the chains shift, which the shift SDC times at
# 10 ns. Here half of the period is given to the chip's side of scan_in. The
# chip does not read scan_out in this mode, so it gets a fifth of the period:
# the chains end in u_way7, 400 um from the south edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {int(ceil($clk_period / 2.0))}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {int(ceil(0.2 * $clk_period))}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max [expr {$pclk_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max [expr {$pclk_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Scan inputs of the scan flops
# An SDFH flop takes SI only while SE is 1, and every SE pin is driven from
# scan_en, which this mode holds at 0. The partition's and the top's sign-off
# equivalence checks compare the netlists with scan_en at 0 against RTL that
# has no SI path. OpenSTA still checks setup and hold at SI, where the chains
# join registers of different clock gates, so those checks are removed here
# and made in the shift SDC.
# Before the scan flops are swapped in (a synthesised netlist) there are none.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins] > 0} {
  set_false_path -to $scan_data_pins
}

# Partition scan inputs
# With scan_en at 0 a partition's scan_in reaches only the SI pins of scan
# flops whose SE is 0, so it changes no register and no output. The
# partition's sign-off equivalence check proves this: it compares the
# netlist with scan_en at 0 against RTL that never reads scan_in. The
# partition's Liberty view cannot carry that case. Each scan_in comes from a
# lockup latch (brc_lockup) whose data input is scan_en AND the chain, so in
# this mode the latch holds 0 and only its clock-to-output path remains. The
# shift SDC times these paths.
set_false_path -to [get_pins -of_objects [get_cells u_way*] -filter "name=~scan_in*"]

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the first flop
# of their synchronisers here. Each is bounded by one period of its clock,
# and has no hold check because the synchroniser resolves the late edge.
# The bound counts from the pin: an input delay on the mean register arrival
# would add the tree's insertion delay (about 700 ps at SS) to a path that
# -ignore_clock_latency should leave alone, and at 832 ps that left the
# synchroniser's input about 100 ps.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded by one pclk period into its synchroniser, without hold.
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB CROSSING
# The request, write flag, word index and write data cross from pclk to clk,
# and the acknowledge, read data and core-running flag from clk to pclk. No
# other path joins the two clocks. The request, acknowledge and running flag
# pass two-flop synchronisers, and the data are held until the synchronised
# control qualifies them. Each direction is bounded by one period of its
# capturing clock, so that the data settle before the control that qualifies
# them, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ON-CHIP VARIATION
# The partitions' Liberty views are written at the slow and fast corners
# without derates, so the same 5% covers them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
