# Scan shift constraints of the 1.25 GHz grade (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Hold scan on so that both clock muxes pass scan_clk and the reset pins reach the registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The clock muxes deselect the functional clocks, which the tester holds low while it shifts.
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports hclk]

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
set shift_clock [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$shift_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$shift_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$shift_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

# Functional ports
# The tester drives and strobes every other port on scan_clk while it shifts.
set_input_delay {*}$shift_clock -max 2000 [get_ports {smp_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$shift_clock -min 0 [get_ports {smp_* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$shift_clock -max 2000 [get_ports {ts_* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$shift_clock -min 0 [get_ports {ts_* ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Resets
# The reset pins stay asynchronous in shift, where they reach the registers through the synchronizer bypass, so they keep the bound.
# It is the 600 ps of the functional mode, since every bound of this grade is at most 600 ps.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_core_n rst_ahb_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]
