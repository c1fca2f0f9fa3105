# Flow settings by stage

# Platform
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set bank_master fakeram_256x128
set extrema_master fakeram_256x64
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan outline
# The core is sized for 53% utilization (cells, taps and macros over the core) at 3:2, long side east-west.
# Cell area is the synthesized netlist's plus 10% for scan flops and repair buffers.
set target_utilization 0.53
set aspect_ratio 1.5
set scan_repair_margin 0.10
set utilization_tolerance 0.02
set core_margin 1.08
# Outline frozen at RTL freeze (ba3a9fb), from build/floorplan/outline.tcl of that netlist: 58,049 cells of
# 8,702.0 um2, plus 10%, plus 12,640.3 um2 of macros is 22,212.5 um2, which at 53% less 0.43% of taps needs
# about 42,260 um2 of core, or 251.802 x 167.940 um on the site and row grid. The die adds 1.08 um each side.
set core_width 251.802
set core_height 167.940

# Macros
# Banks stand in one row on the south core edge, in pairs that face a channel of their own.
set macro_halo 2.0
set bank_row_start 28.0
set bank_channel 12.0
set extrema_channel 12.0

# Pins
set pin_layer_east_west M4
set pin_layer_north_south M5
set ahb_pin_start 48.0
set ahb_pin_end 190.0

# Taps
set tap_distance 25.0
set tap_reach 30.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set top_width 1.6
set top_pitch 20.0
set top_offset 4.0
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set signal_top_layer M7

# Placement
set place_density 0.65
set max_fanout 24
set setup_margin 60

# Scan
set core_chains 15
set ahb_chains 1

# Spare cells
# Each unit gets groups by its share of the named cells, one per slice along x. Only the group by the AHB slave
# has hclk flops, since the hclk tree reaches no further.
set spare_prefix spare_
set spare_share 0.01
set spare_units {
  ingest u_ingest. clk_core
  ring u_ring. clk_core
  search u_search. clk_core
  queue u_queue. clk_core
  arbiter u_arbiter. clk_core
  engine0 g_engine[0]. clk_core
  engine1 g_engine[1]. clk_core
  retire u_retire. clk_core
  ahb {u_ahb. u_regs.} {clk_core hclk}
}
set spare_gates {INVx2_ASAP7_75t_R 8 NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 AO22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 2}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops {clk_core 4 hclk 4}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 8
set spare_cluster_width 6.0

# Clock tree
# Clock wires are estimated on M5, which the trunks use, instead of the platform's average of all layers.
set clock_wire_layer M5
# SLVT buffers keep the insertion under 300 ps at SS, where LVT ones gave about 345 ps.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_skew_limit 40
set sram_clock_pin clk
set sram_clock_buffer BUFx12_ASAP7_75t_SL
# Scan clock balance
set hclk_mux_scan_pin u_clock_mux_ahb.u_mux/B1
set scan_clock_delay_choices {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_clock_delay_limit 6

# Repair after the clock tree
# The HB delay cells are freed for hold repair into the SRAMs, whose inputs need 50 ps of hold.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin 30
set hold_margin 15

# Routing stage
set route_setup_margin 20
set route_hold_margin 15
set drc_iterations 64
set eco_hold_margin 10

# Finishing
# Each flavour has its own implant, so every flavour of fill is listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
