# gemv_slice scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {code_credit ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the memories to 10% because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# The timer still checks the functional ports in shift, so they keep their functional budgets.

# Activation link
set_input_delay {*}$core -max 376 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 376 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Pass-through bus
set_input_delay {*}$core -max 470 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# Code link
set_input_delay {*}$core -max 470 [get_ports {code_valid code_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {code_valid code_data[*]}]
set_output_delay {*}$core -max 470 [get_ports code_credit]
set_output_delay {*}$core -min 0 [get_ports code_credit]

# Result link
set_input_delay {*}$core -max 376 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 376 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The tester drives and samples the chains through the chip's scan routing, which has no timing
# target of its own, so each side gets 3 ns of the 10 ns shift cycle and the block keeps 4 ns.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Scan enable
# The tester lowers scan_en after the last shift edge and raises it again before the next shift edge
# that follows the capture edge, so scan_en is not held in this mode: it is timed into the scan enable
# of every scan flop and the test enable of every clock gate, which then passes its clock. It has the
# scan ports' 3 ns outside, against each clock for that clock's registers and gates.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# The fabric_clk registers and gates take their setup and hold from the fabric_clk budget of scan_en.
# Its core_clk arrival there crosses clocks: bound it to one shift cycle, and the hold of that crossing
# is dropped with the others below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
# The core_clk registers and gates take their setup and hold from the core_clk budget of scan_en.
# Its fabric_clk arrival there crosses clocks: bound it to one shift cycle, and the hold of that
# crossing is dropped with the others below.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
# Bound the raw core reset to one core cycle. It only enters a two-flop synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the raw core reset's hold check, since the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the raw fabric reset to one fabric cycle. It only enters a two-flop synchronizer.
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Drop the raw fabric reset's hold check, since the synchronizer absorbs any arrival time.
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossing
# Bound core to fabric paths to one core period. Read data and the error bit are held stable under
# the acknowledge, and the acknowledge and the synchronized core reset pass two-flop synchronizers.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Drop hold on core to fabric paths, because the receiving side samples only after synchronization.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Bound fabric to core paths to one core period. Address, write data and direction are held stable
# under the request, which reaches the core through a two-flop synchronizer, as does the fabric reset.
set_max_delay 941 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Drop hold on fabric to core paths, because the core samples the held data only after synchronization.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
