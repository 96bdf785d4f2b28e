# ------------------------------------------------------------------------------
# binding.txt: what each port of the change stands for in the base
# ------------------------------------------------------------------------------

# port          kind   reference                            polarity
alert_port_tap_1 tap   alert_port_1                         pos
sessions_0_3_n_0 tap   alert_port_0_sessions_0_3            neg
sessions_4_5_n_0 tap   alert_port_0_sessions_4_5            neg
sessions_0_3_n_3 tap   alert_port_3_sessions_0_3            neg
sessions_4_5_n_3 tap   alert_port_3_sessions_4_5            neg
sessions_0_3_n_4 tap   alert_port_4_sessions_0_3            neg
sessions_4_5_n_4 tap   alert_port_4_sessions_4_5            neg
sessions_0_3_n_5 tap   alert_port_5_sessions_0_3            neg
sessions_4_5_n_5 tap   alert_port_5_sessions_4_5            neg
sessions_0_3_n_6 tap   alert_port_6_sessions_0_3            neg
sessions_4_5_n_6 tap   alert_port_6_sessions_4_5            neg
sessions_0_3_n_7 tap   alert_port_7_sessions_0_3            neg
sessions_4_5_n_7 tap   alert_port_7_sessions_4_5            neg
session_n_2_0   tap    alert_port_2_session_0               neg
session_n_2_1   tap    alert_port_2_session_1               neg
session_n_2_2   tap    alert_port_2_session_2               neg
session_n_2_3   tap    alert_port_2_session_3               neg
session_n_2_4   tap    alert_port_2_session_4               neg
session_n_2_5   tap    alert_port_2_session_5               neg
write_data_n_0  tap    write_data_0                         neg
write_data_n_1  tap    write_data_1                         neg
write_data_n_2  tap    write_data_2                         neg
write_data_n_3  tap    write_data_3                         neg
write_data_n_4  tap    write_data_4                         neg
write_data_n_5  tap    write_data_5                         neg
write_data_n_6  tap    write_data_6                         neg
write_data_n_7  tap    write_data_7                         neg
write_address_4_n tap   write_address_4                      neg
write_bits_2_0_is_1 tap write_bits_2_0_is_1                 pos
core_reset      tap    core_reset                           pos
scan_en         tap    scan_en                              pos
write_block     tap    write_block                          pos
write_bits_6_5_zero tap write_bits_6_5_zero                 pos
write_bits_9_7_zero tap write_bits_9_7_zero                 pos
write_address_3 tap    write_address_3                      pos
read_block      tap    read_block                           pos
read_bits_6_4_zero tap read_bits_6_4_zero                   pos
read_address_7_n tap   read_address_7                       neg
read_address_3  tap    read_address_3                       pos
read_bits_2_0_is_1 tap read_bits_2_0_is_1                   pos

# Old and new data inputs of the changed registers
other_old_0     net    u_csr.stage_other[0]*/D
other_old_1     net    u_csr.stage_other[1]*/D
other_old_2     net    u_csr.stage_other[2]*/D
other_old_3     net    u_csr.stage_other[3]*/D
other_old_4     net    u_csr.stage_other[4]*/D
other_old_5     net    u_csr.stage_other[5]*/D
other_b2_old_6  net    driver(u_csr.stage_other[6]*/D):OAI22x1_ASAP7_75t_L/B2
other_old_7     net    u_csr.stage_other[7]*/D
alert_any_old   net    u_csr.alert_any*/D
other_d_0       drive  u_csr.stage_other[0]*/D
other_d_1       drive  u_csr.stage_other[1]*/D
other_d_2       drive  u_csr.stage_other[2]*/D
other_d_3       drive  u_csr.stage_other[3]*/D
other_d_4       drive  u_csr.stage_other[4]*/D
other_d_5       drive  u_csr.stage_other[5]*/D
other_b2_new_6  drive  driver(u_csr.stage_other[6]*/D):OAI22x1_ASAP7_75t_L/B2
other_d_7       drive  u_csr.stage_other[7]*/D
alert_any_d     drive  u_csr.alert_any*/D

# Scan input of each new stage, from the chain; buf: the stage shifts its
# input unchanged
scan_in_0       stage  u_csr.alert_seen[0]$_SDFF_PP0_      buf
scan_in_1       stage  u_csr.alert_seen[1]$_SDFF_PP0_      buf
scan_in_2       stage  u_csr.alert_seen[2]$_SDFF_PP0_      buf
scan_in_3       stage  u_csr.alert_seen[3]$_SDFF_PP0_      buf
scan_in_4       stage  u_csr.alert_seen[4]$_SDFF_PP0_      buf
scan_in_5       stage  u_csr.alert_seen[5]$_SDFF_PP0_      buf
scan_in_6       stage  u_csr.alert_seen[6]$_SDFF_PP0_      buf
scan_in_7       stage  u_csr.alert_seen[7]$_SDFF_PP0_      buf

# The read byte's new gates sit in the spare groups nearest their
# registers, ahead of the bits, since they lengthen the base's read path
read_0          group  other_n_0 other_0
read_1          group  other_n_1 other_1
read_2          group  other_n_2 other_2
read_3          group  other_n_3 other_3
read_4          group  other_n_4 other_4
read_5          group  other_n_5 other_5
read_6          group  other_b2_n_6 other_b2_6
read_7          group  other_n_7 other_7

# Each bit's register and its gates share one spare group
bit_0           group  clear_n_0 seen_0 keep_n_0 next_0 next_n_0 scan_mux_0 u_csr.alert_seen[0]$_SDFF_PP0_ seen_far_0
bit_1           group  clear_n_1 seen_1 keep_n_1 next_1 next_n_1 scan_mux_1 u_csr.alert_seen[1]$_SDFF_PP0_ seen_far_1
bit_2           group  clear_n_2 seen_2 keep_n_2 next_2 next_n_2 scan_mux_2 u_csr.alert_seen[2]$_SDFF_PP0_ seen_far_2
bit_3           group  clear_n_3 seen_3 keep_n_3 next_3 next_n_3 scan_mux_3 u_csr.alert_seen[3]$_SDFF_PP0_ seen_far_3
bit_4           group  clear_n_4 seen_4 keep_n_4 next_4 next_n_4 scan_mux_4 u_csr.alert_seen[4]$_SDFF_PP0_ seen_far_4
bit_5           group  clear_n_5 seen_5 keep_n_5 next_5 next_n_5 scan_mux_5 u_csr.alert_seen[5]$_SDFF_PP0_ seen_far_5
bit_6           group  clear_n_6 seen_6 keep_n_6 next_6 next_n_6 scan_mux_6 u_csr.alert_seen[6]$_SDFF_PP0_ seen_far_6
bit_7           group  clear_n_7 seen_7 keep_n_7 next_7 next_n_7 scan_mux_7 u_csr.alert_seen[7]$_SDFF_PP0_ seen_far_7

# The write data's and the port alerts' repeaters stand at their source
write_data_0    near   write_data_n_0
write_data_far_0 near  write_data_0
write_data_1    near   write_data_n_1
write_data_far_1 near  write_data_1
write_data_2    near   write_data_n_2
write_data_far_2 near  write_data_2
write_data_3    near   write_data_n_3
write_data_far_3 near  write_data_3
write_data_4    near   write_data_n_4
write_data_far_4 near  write_data_4
write_data_5    near   write_data_n_5
write_data_far_5 near  write_data_5
write_data_6    near   write_data_n_6
write_data_far_6 near  write_data_6
write_data_7    near   write_data_n_7
write_data_far_7 near  write_data_7
alert_port_buf_0 near  alert_port_or_0
alert_port_buf_2 near  alert_port_or_2
alert_port_buf_3 near  alert_port_or_3
alert_port_buf_4 near  alert_port_or_4
alert_port_buf_5 near  alert_port_or_5
alert_port_buf_6 near  alert_port_or_6
alert_port_buf_7 near  alert_port_or_7
alert_port_buf_1 near  alert_port_tap_1
