# REVISION register, release 1.1

# Nets of the 1.0 netlist that the patch reads or rewires, with the cell that drives each
eco_tap _018723_ _063524_ OR5x1                           ;# address is mapped
eco_tap _018724_ _063525_ INVx1                           ;# address is not mapped
eco_tap _012660_ {u_ahb.access_addr[3]$_DFFE_PP_} SDFHx1  ;# not addr[3]
eco_tap _012659_ {u_ahb.access_addr[2]$_DFFE_PP_} SDFHx1  ;# not addr[2]
eco_tap _018709_ _063510_ AND4x1                          ;# addr[11:8] == 0
eco_tap _018715_ _063516_ AND4x1                          ;# addr[4] set, addr[7:5] == 0
eco_tap _018710_ _063511_ AND2x2                          ;# addr[1:0] == 0
eco_tap net1086 rebuffer1086 BUFx2                        ;# OKAY read in the data phase
eco_tap net5248 _072527_ AO332x1                          ;# read data bit 0
eco_tap net5278 _079579_ AO221x1                          ;# read data bit 8

# Spare gates, with the pins that move onto their outputs
eco_gate rev_addr_32 NOR2 {_012660_ _012659_}                     ;# addr[3:2] == 3
eco_gate rev_high_n NAND2 {_018709_ _018715_}                     ;# not addr[11:4] == 0x01
eco_gate rev_low_n NAND2 {_018710_ rev_addr_32}                   ;# not addr[3:0] == 0xC
eco_gate rev_select NOR2 {rev_high_n rev_low_n}                   ;# address 0x01C
eco_gate rev_unmapped NOR2 {_018723_ rev_select} {_063529_/A}     ;# 0x01C joins the mapped set
eco_gate rev_read_n NAND2 {net1086 rev_select}                    ;# not an OKAY read of REVISION
eco_gate rev_data0_n INV {net5248}                                ;# bit 0 inverted
eco_gate rev_data0 NAND2 {rev_read_n rev_data0_n} {output5248/A}  ;# bit 0 or REVISION bit 0
eco_gate rev_data8_n INV {net5278}                                ;# bit 8 inverted
eco_gate rev_data8 NAND2 {rev_read_n rev_data8_n} {output5278/A}  ;# bit 8 or REVISION bit 8
