# Functional mode constraints of the 1.25 GHz grade (ps, fF)

# Clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Hold scan off so that the clock muxes pass the functional clocks and the reset synchronizers are used.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The tester leaves scan_clk and the chain inputs low outside scan.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Loads and drivers
set_load 10 [get_ports ts_*]
set_load 5 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ahb_clock [at_mean_arrival hclk]

# Sample bus
set_input_delay {*}$core_clock -max 400 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0 [get_ports smp_*]

# Event port
set_output_delay {*}$core_clock -max 550 [get_ports ts_*]
set_output_delay {*}$core_clock -min 0 [get_ports ts_*]

# AHB-Lite slave
set_input_delay {*}$ahb_clock -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$ahb_clock -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Resets
# Both resets assert asynchronously into their synchronizers, so they get a bound to the registers instead of a clocked budget.
# The bound is the crossings' 600 ps, which the reset overlap of the integration guide assumes.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_core_n rst_ahb_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# Scan outputs
# The last chain is the hclk chain, so its output is referred to hclk and no crossing is made at the port.
set_output_delay {*}$core_clock 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$ahb_clock 0 [get_ports {scan_out[15]}]
# The chain outputs carry no data while scan_en is low, and shift mode times them against scan_clk.
set_false_path -to [get_ports scan_out*]

# Crossings between clk_core and hclk
# The clocks are asynchronous. Each crossing is bounded at 600 ps, so that two bits of a Gray count that steps every
# 800 ps differ by less than a period even with the launch and capture skew added.
set_max_delay -ignore_clock_latency 600 -from [get_clocks clk_core] -to [get_clocks hclk]
# The configuration request and bundle cross the other way under the same bound.
set_max_delay -ignore_clock_latency 600 -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold across the crossings has no meaning, because the synchronizers and the handshake absorb any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
