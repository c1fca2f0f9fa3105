# Configuration request under any reset order and REVISION 0x0000_0201, release 2.1

# Nets of the 2.0 netlist that the patch reads or rewires, with the cell that drives each
eco_tap _053471_ _101444_ OA332x1                                         ;# next value of the request
eco_tap net5979 load_slew5979 BUFx2                                       ;# CORE_READY (not core_reset_ahb)
eco_tap _015607_ _063628_ INVx1                                           ;# request
eco_tap _015190_ {u_cfg_sync.u_request_sync.g_bit[0].u_second} SDFHx1     ;# synchronized request
eco_tap net6077 fanout6077 BUFx2                                          ;# not rst_core
eco_tap _005587_ {u_cfg_sync.cfg_bundle[3]$_SDFFE_PP0P_} SDFHx1           ;# chain 14 link into cfg_bundle[1]
eco_tap net7497 rebuffer7497 INVx2                                        ;# scan enable of that link
eco_tap _000072_ {u_regs.shadow[4]$_SDFFE_PP0P_} SDFHx1                   ;# chain 15 link into shadow[37]
eco_tap net7495 rebuffer7495 INVx2                                        ;# scan enable of that link
eco_tap _015745_ _063744_ AND4x1                                          ;# addr[11:8] and addr[1:0] == 0
eco_tap _015761_ _063758_ AND3x1                                          ;# addr[7:4] == 1
eco_tap _015748_ _063747_ AND2x2                                          ;# addr[3:2] == 3
eco_tap _015773_ _063770_ AO221x1                                         ;# read data bit 0 of the other registers

# Request sent to the core, held low while the hclk side sees the core in reset
# Only this hclk spare's tie branches can be cut below V3. It shares its leaf of the tree with the link.
eco_flop u_cfg_sync.request_sent hclk request_sent_d_n {hold16296/A} spare_16_flop_hclk_0
eco_gate request_sent_d_n NAND2 {_053471_ net5979}                        ;# not (next request and CORE_READY)
eco_scan u_cfg_sync.request_sent {u_regs.shadow[37]$_SDFFE_PP0P_/SI} net7495

# Synchronized request seen low since the core reset
eco_flop u_cfg_sync.request_seen_low clk_core request_seen_low_d_n
eco_gate request_waiting INV {u_cfg_sync.request_seen_low}                ;# not seen low yet
eco_gate request_seen_next_n NAND2 {request_waiting _015190_}             ;# seen low now or before
eco_gate request_seen_low_d_n NAND2 {net6077 request_seen_next_n}         ;# not (out of reset and seen low)
eco_scan u_cfg_sync.request_seen_low {u_cfg_sync.cfg_bundle[1]$_SDFFE_PP0P_/SI} net7497

# Request taken by the acknowledge and the capture only once seen low
eco_gate request_taken_n NAND2 {_015190_ u_cfg_sync.request_seen_low}
eco_gate request_taken INV {request_taken_n} {_099100_/A _085195_/A2 _085193_/B}

# REVISION bit 0
# The port buffer is dont_touch, so the bit joins the last term of the read data gate, which already
# holds the qualifier of an OKAY read in the data phase.
eco_gate rev_upper_n NAND2 {_015745_ _015761_}                            ;# not addr[11:4] == 0x001 with addr[1:0] == 0
eco_gate rev_lower_n INV {_015748_}                                       ;# not addr[3:2] == 3
eco_gate rev_select NOR2 {rev_upper_n rev_lower_n}                        ;# address 0x01C
eco_gate rev_data0_n NOR2 {_015773_ rev_select}                           ;# bit 0 and REVISION bit 0 both clear
eco_gate rev_data0 INV {rev_data0_n} {_063771_/C2}                        ;# bit 0 or REVISION bit 0
