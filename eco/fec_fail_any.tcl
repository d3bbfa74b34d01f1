# FEC_FAIL_ANY at the top

# Clear dont_touch on the logic spares and tie nets that the change edits
# The loops name their variables apart from the route stage's own globals,
# because this script is sourced at its top level.
foreach spare {
  spare03_nand0 spare03_nand1 spare03_oai0
  spare04_ao0 spare04_nand0 spare04_nor0
  spare10_buf1 spare10_ao0
  spare11_ao0 spare11_aoi0 spare11_inv0
} {
  [[block] findInst $spare] setDoNotTouch 0
}
foreach tie {spare03_low spare04_low spare10_low spare10_high spare11_low spare11_high} {
  [[block] findNet $tie] setDoNotTouch 0
}

# Register flag_clear_request[6] from the FLAGS write decode and write_data[2]
eco_connect spare04_ao0 A1 u_regs/_0319_
eco_connect spare04_ao0 A2 net595
eco_connect spare04_ao0 Y eco_fec_clear_request_next
eco_connect spare04_sdfh1 D eco_fec_clear_request_next

# Add the request to action_seen's OR of write requests
# The spare NAND takes over _220_ from u_control/_386_, which keeps its input.
eco_disconnect u_control/_386_ Y
eco_connect spare04_nand0 A u_control/_219_
eco_connect spare04_nand0 B scan_spare04_sdfh1_QN
eco_connect spare04_nand0 Y u_control/_220_

# Clear bit 6 while action_seen is 0
eco_connect spare04_nor0 A scan_spare04_sdfh1_QN
eco_connect spare04_nor0 B net399
eco_connect spare04_nor0 Y eco_fec_flag_clear

# Combine the lanes' count conditions with the core reset and count clear
eco_connect spare03_nand0 A net870
eco_connect spare03_nand0 B u_monitor1/_179_
eco_connect spare03_nand0 Y eco_fec_fail_lanes01
eco_connect spare03_nand1 A u_monitor2/_198_
eco_connect spare03_nand1 B net1141
eco_connect spare03_nand1 Y eco_fec_fail_lanes23
eco_connect spare03_oai0 A1 eco_fec_fail_lanes01
eco_connect spare03_oai0 A2 eco_fec_fail_lanes23
eco_connect spare03_oai0 B1 net3990
eco_connect spare03_oai0 Y eco_fec_fail_any_n

# Buffer it on the way east
eco_connect spare10_buf1 A eco_fec_fail_any_n
eco_connect spare10_buf1 Y eco_fec_fail_any_n_buffered

# Register fec_fail_flag, cleared by the cfg reset through net674
eco_connect spare11_ao0 A1 scan_spare11_sdfh0_QN
eco_connect spare11_ao0 A2 scan_spare11_sdfh0_QN
eco_connect spare11_ao0 B1 eco_fec_flag_clear
eco_connect spare11_ao0 B2 eco_fec_flag_clear
eco_connect spare11_ao0 Y eco_fec_flag_hold_n
eco_connect spare11_aoi0 A1 eco_fec_fail_any_n_buffered
eco_connect spare11_aoi0 A2 eco_fec_flag_hold_n
eco_connect spare11_aoi0 B1 net674
eco_connect spare11_aoi0 B2 spare11_high
eco_connect spare11_aoi0 Y eco_fec_flag_next
eco_connect spare11_sdfh0 D eco_fec_flag_next
eco_connect spare11_inv0 A scan_spare11_sdfh0_QN
eco_connect spare11_inv0 Y eco_fec_flag

# Return the flag in FLAGS bit 2
eco_connect spare10_ao0 A1 net684
eco_connect spare10_ao0 A2 eco_fec_flag
eco_connect spare10_ao0 B1 net1092
eco_connect spare10_ao0 B2 spare10_high
eco_connect spare10_ao0 Y eco_flags_read_bit2
eco_connect u_regs/_0461_ B2 eco_flags_read_bit2
