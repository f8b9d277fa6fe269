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
# scan_en and test_mode are left free, so that the flow also repairs the shift
# paths and the synchroniser bypasses. The func and shift SDCs hold them by
# case analysis.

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
# They carry data only while the chains shift with both clocks at 10 ns, so
# their paths get ten cycles of the core clock here. The tester keeps 40% of
# the shift period at each port, as in the shift SDC, which leaves these
# paths ten core periods less 4,000 ps here (4,320 ps at 832 ps) against
# 6,000 ps there, so the flow is never the kinder of the two. The multicycles
# hold for both modes that this file stands for. With scan_en at 0 (func SDC)
# a scan flop's SE pin selects D, so scan_in reaches no register's Q and
# scan_out only follows QN of the chain's last flop, which no functional path
# reads. The scan shift
# simulation asserts that the tester changes scan_in no later than ten clk
# cycles before the next rising edge. The core chains' scan_out is the
# exception: the func SDC times it in one core cycle with a fifth of the
# period outside, which is the tighter of the two, so the flow takes that
# budget. With ten cycles here the flow left it at -18.2 ps after the tree at
# 832 ps (brc_top_route_13).
set tester [expr {0.4 * 10000}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $tester $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {int(ceil(0.2 * $clk_period))}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $tester [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max $tester [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
set_multicycle_path -setup 10 -from $core_scan_in
set_multicycle_path -hold 9 -from $core_scan_in

# Test controls (south)
# scan_en and test_mode change only between patterns, which shift with both
# clocks at 10 ns, so their paths get ten clk cycles here. The func and shift
# SDCs hold both by case analysis, so only this file times them. The scan
# shift simulation asserts that neither changes within ten clk cycles before
# a rising clock edge.
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]

# Partition scan inputs
# As in the func SDC, a partition's scan_in is no functional path. It carries
# data only while scan_en is 1, when both clocks run at 10 ns, so it gets ten
# clk cycles here against the shift SDC's 10 ns. The scan shift simulation
# asserts that the clock period is at least ten clk cycles while scan_en is 1.
set way_scan_in [get_pins -of_objects [get_cells u_way*] -filter "name=~scan_in*"]
set_multicycle_path -setup 10 -to $way_scan_in
set_multicycle_path -hold 9 -to $way_scan_in

# RESETS
# rst_n and presetn are asserted asynchronously. Each is bounded by one
# period of its clock up to its synchroniser, and has no hold check because
# the synchroniser resolves the late edge. In test mode rst_n also reaches
# every register directly, at the shift clock, so that path gets ten cycles.
# The scan shift simulation asserts that rst_n, while test_mode is 1, changes
# no later than ten clk cycles before a rising edge. In func test_mode is 0,
# so the bypass mux passes only the synchroniser. Both count from the pin, as
# in the func SDC, because the tester and the chip's reset change the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_multicycle_path -setup 10 -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins u_core_reset_sync/u_sync/meta*/D]
set_false_path -hold -from [get_ports rst_n]

set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB CROSSING
# The request bundle crosses from pclk to clk and the acknowledge bundle from
# clk to pclk, through two-flop synchronisers with held data. Each direction is
# bounded by one period of its capturing clock and has no hold check.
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
