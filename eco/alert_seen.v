// -----------------------------------------------------------------------------
// alert_seen.v: ALERT_SEEN and its read and alert paths on spare cells
// -----------------------------------------------------------------------------

module alert_seen_change (
  input  alert_port_tap_1,
  input  sessions_0_3_n_0, sessions_4_5_n_0, sessions_0_3_n_3, sessions_4_5_n_3,
  input  sessions_0_3_n_4, sessions_4_5_n_4, sessions_0_3_n_5, sessions_4_5_n_5,
  input  sessions_0_3_n_6, sessions_4_5_n_6, sessions_0_3_n_7, sessions_4_5_n_7,
  input  session_n_2_0, session_n_2_1, session_n_2_2, session_n_2_3, session_n_2_4, session_n_2_5,
  input  core_reset,
  input  scan_en,
  input  write_block, write_bits_6_5_zero, write_bits_9_7_zero, write_address_3,
  input  write_address_4_n, write_bits_2_0_is_1,
  input  write_data_n_0, write_data_n_1, write_data_n_2, write_data_n_3,
  input  write_data_n_4, write_data_n_5, write_data_n_6, write_data_n_7,
  input  read_block, read_bits_6_4_zero, read_address_7_n, read_address_3,
  input  read_bits_2_0_is_1,
  input  other_old_0, other_old_1, other_old_2, other_old_3,
  input  other_old_4, other_old_5, other_b2_old_6, other_old_7,
  input  alert_any_old,
  input  scan_in_0, scan_in_1, scan_in_2, scan_in_3,
  input  scan_in_4, scan_in_5, scan_in_6, scan_in_7,
  output other_d_0, other_d_1, other_d_2, other_d_3,
  output other_d_4, other_d_5, other_b2_new_6, other_d_7,
  output alert_any_d
);

  // The write data's only nets on the lower layers are its registers'
  // outputs at the ring interface, some 270 um away, so each bit is
  // inverted there and driven back by a buffer.

  // Scan multiplexer select of every stage, and the core reset, each
  // buffered once for the eight bits
  BUFx6f_ASAP7_75t_L  scan_en_buf (.A(scan_en), .Y(scan_en_b));
  INVx1_ASAP7_75t_L   scan_en_inv (.A(scan_en_b), .Y(scan_en_n_raw));
  BUFx6f_ASAP7_75t_L  scan_en_n_buf (.A(scan_en_n_raw), .Y(scan_en_n));
  BUFx6f_ASAP7_75t_L  core_reset_buf (.A(core_reset), .Y(core_reset_b));

  // Each port's alert reaches its bit through a buffer
  BUFx6f_ASAP7_75t_L  alert_port_buf_0 (.A(alert_port_raw_0), .Y(alert_port_0));
  BUFx6f_ASAP7_75t_L  alert_port_buf_2 (.A(alert_port_raw_2), .Y(alert_port_2));
  BUFx6f_ASAP7_75t_L  alert_port_buf_3 (.A(alert_port_raw_3), .Y(alert_port_3));
  BUFx6f_ASAP7_75t_L  alert_port_buf_4 (.A(alert_port_raw_4), .Y(alert_port_4));
  BUFx6f_ASAP7_75t_L  alert_port_buf_5 (.A(alert_port_raw_5), .Y(alert_port_5));
  BUFx6f_ASAP7_75t_L  alert_port_buf_6 (.A(alert_port_raw_6), .Y(alert_port_6));
  BUFx6f_ASAP7_75t_L  alert_port_buf_7 (.A(alert_port_raw_7), .Y(alert_port_7));
  BUFx6f_ASAP7_75t_L  alert_port_buf_1 (.A(alert_port_tap_1), .Y(alert_port_1));

  // Ports whose alert the base forms in two halves on the lower layers
  NAND2x1_ASAP7_75t_L alert_port_or_0 (.A(sessions_0_3_n_0), .B(sessions_4_5_n_0), .Y(alert_port_raw_0));
  NAND2x1_ASAP7_75t_L alert_port_or_3 (.A(sessions_0_3_n_3), .B(sessions_4_5_n_3), .Y(alert_port_raw_3));
  NAND2x1_ASAP7_75t_L alert_port_or_4 (.A(sessions_0_3_n_4), .B(sessions_4_5_n_4), .Y(alert_port_raw_4));
  NAND2x1_ASAP7_75t_L alert_port_or_5 (.A(sessions_0_3_n_5), .B(sessions_4_5_n_5), .Y(alert_port_raw_5));
  NAND2x1_ASAP7_75t_L alert_port_or_6 (.A(sessions_0_3_n_6), .B(sessions_4_5_n_6), .Y(alert_port_raw_6));
  NAND2x1_ASAP7_75t_L alert_port_or_7 (.A(sessions_0_3_n_7), .B(sessions_4_5_n_7), .Y(alert_port_raw_7));

  // Port 2's halves run on M6, so its alert is formed from the six sessions
  NAND2x1_ASAP7_75t_L port_2_or_01 (.A(session_n_2_0), .B(session_n_2_1), .Y(port_2_or_01));
  NAND2x1_ASAP7_75t_L port_2_or_23 (.A(session_n_2_2), .B(session_n_2_3), .Y(port_2_or_23));
  NAND2x1_ASAP7_75t_L port_2_or_45 (.A(session_n_2_4), .B(session_n_2_5), .Y(port_2_or_45));
  NOR2x1_ASAP7_75t_L  port_2_none_0123 (.A(port_2_or_01), .B(port_2_or_23), .Y(port_2_none_0123));
  INVx1_ASAP7_75t_L   port_2_none_45 (.A(port_2_or_45), .Y(port_2_none_45));
  NAND2x1_ASAP7_75t_L alert_port_or_2 (.A(port_2_none_0123), .B(port_2_none_45), .Y(alert_port_raw_2));

  // Write of 0x0009
  NAND2x1_ASAP7_75t_L write_high_n (.A(write_block), .B(write_bits_6_5_zero), .Y(write_high_n));
  NAND2x1_ASAP7_75t_L write_mid_n (.A(write_bits_9_7_zero), .B(write_address_3), .Y(write_mid_n));
  NAND2x1_ASAP7_75t_L write_low_n (.A(write_address_4_n), .B(write_bits_2_0_is_1), .Y(write_low_n));
  NOR2x1_ASAP7_75t_L  write_mid_low (.A(write_mid_n), .B(write_low_n), .Y(write_mid_low));
  INVx1_ASAP7_75t_L   write_mid_low_n (.A(write_mid_low), .Y(write_mid_low_n));
  NOR2x1_ASAP7_75t_L  write_09_nor (.A(write_high_n), .B(write_mid_low_n), .Y(write_09_raw));
  BUFx6f_ASAP7_75t_L  write_09_buf (.A(write_09_raw), .Y(write_09));

  // Read of 0x0009
  NAND2x1_ASAP7_75t_L read_high_n (.A(read_block), .B(read_bits_6_4_zero), .Y(read_high_n));
  NAND2x1_ASAP7_75t_L read_mid_n (.A(read_address_7_n), .B(read_address_3), .Y(read_mid_n));
  NOR2x1_ASAP7_75t_L  read_upper (.A(read_high_n), .B(read_mid_n), .Y(read_upper));
  NAND2x1_ASAP7_75t_L read_09_n (.A(read_upper), .B(read_bits_2_0_is_1), .Y(read_09_n));
  INVx1_ASAP7_75t_L   read_09_inv (.A(read_09_n), .Y(read_09_raw));
  BUFx6f_ASAP7_75t_L  read_09_buf (.A(read_09_raw), .Y(read_09));

  // Bit 0: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_0 (.A(write_data_n_0), .Y(write_data_far_0));
  BUFx6f_ASAP7_75t_L  write_data_far_0 (.A(write_data_far_0), .Y(write_data_0));
  NAND2x1_ASAP7_75t_L clear_n_0 (.A(write_09), .B(write_data_0), .Y(clear_n_0));
  INVx1_ASAP7_75t_L   seen_0 (.A(seen_n_0), .Y(seen_0));
  BUFx6f_ASAP7_75t_L  seen_far_0 (.A(seen_0), .Y(seen_b_0));
  AOI21x1_ASAP7_75t_L keep_n_0 (.A1(seen_0), .A2(clear_n_0), .B(alert_port_0), .Y(keep_n_0));
  NOR2x1_ASAP7_75t_L  next_0 (.A(core_reset_b), .B(keep_n_0), .Y(next_0));
  INVx1_ASAP7_75t_L   next_n_0 (.A(next_0), .Y(next_n_0));
  OAI22x1_ASAP7_75t_L scan_mux_0 (.A1(scan_en_b), .A2(next_n_0), .B1(scan_en_n), .B2(scan_in_0), .Y(d_0));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[0]$_SDFF_PP0_  (.D(d_0), .QN(seen_n_0));

  // Read of bit 0 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_0 (.A1(read_09), .A2(seen_b_0), .B(other_old_0), .Y(other_n_0));
  INVx1_ASAP7_75t_L   other_0 (.A(other_n_0), .Y(other_d_0));

  // Bit 1: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_1 (.A(write_data_n_1), .Y(write_data_far_1));
  BUFx6f_ASAP7_75t_L  write_data_far_1 (.A(write_data_far_1), .Y(write_data_1));
  NAND2x1_ASAP7_75t_L clear_n_1 (.A(write_09), .B(write_data_1), .Y(clear_n_1));
  INVx1_ASAP7_75t_L   seen_1 (.A(seen_n_1), .Y(seen_1));
  BUFx6f_ASAP7_75t_L  seen_far_1 (.A(seen_1), .Y(seen_b_1));
  AOI21x1_ASAP7_75t_L keep_n_1 (.A1(seen_1), .A2(clear_n_1), .B(alert_port_1), .Y(keep_n_1));
  NOR2x1_ASAP7_75t_L  next_1 (.A(core_reset_b), .B(keep_n_1), .Y(next_1));
  INVx1_ASAP7_75t_L   next_n_1 (.A(next_1), .Y(next_n_1));
  OAI22x1_ASAP7_75t_L scan_mux_1 (.A1(scan_en_b), .A2(next_n_1), .B1(scan_en_n), .B2(scan_in_1), .Y(d_1));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[1]$_SDFF_PP0_  (.D(d_1), .QN(seen_n_1));

  // Read of bit 1 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_1 (.A1(read_09), .A2(seen_b_1), .B(other_old_1), .Y(other_n_1));
  INVx1_ASAP7_75t_L   other_1 (.A(other_n_1), .Y(other_d_1));

  // Bit 2: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_2 (.A(write_data_n_2), .Y(write_data_far_2));
  BUFx6f_ASAP7_75t_L  write_data_far_2 (.A(write_data_far_2), .Y(write_data_2));
  NAND2x1_ASAP7_75t_L clear_n_2 (.A(write_09), .B(write_data_2), .Y(clear_n_2));
  INVx1_ASAP7_75t_L   seen_2 (.A(seen_n_2), .Y(seen_2));
  BUFx6f_ASAP7_75t_L  seen_far_2 (.A(seen_2), .Y(seen_b_2));
  AOI21x1_ASAP7_75t_L keep_n_2 (.A1(seen_2), .A2(clear_n_2), .B(alert_port_2), .Y(keep_n_2));
  NOR2x1_ASAP7_75t_L  next_2 (.A(core_reset_b), .B(keep_n_2), .Y(next_2));
  INVx1_ASAP7_75t_L   next_n_2 (.A(next_2), .Y(next_n_2));
  OAI22x1_ASAP7_75t_L scan_mux_2 (.A1(scan_en_b), .A2(next_n_2), .B1(scan_en_n), .B2(scan_in_2), .Y(d_2));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[2]$_SDFF_PP0_  (.D(d_2), .QN(seen_n_2));

  // Read of bit 2 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_2 (.A1(read_09), .A2(seen_b_2), .B(other_old_2), .Y(other_n_2));
  INVx1_ASAP7_75t_L   other_2 (.A(other_n_2), .Y(other_d_2));

  // Bit 3: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_3 (.A(write_data_n_3), .Y(write_data_far_3));
  BUFx6f_ASAP7_75t_L  write_data_far_3 (.A(write_data_far_3), .Y(write_data_3));
  NAND2x1_ASAP7_75t_L clear_n_3 (.A(write_09), .B(write_data_3), .Y(clear_n_3));
  INVx1_ASAP7_75t_L   seen_3 (.A(seen_n_3), .Y(seen_3));
  BUFx6f_ASAP7_75t_L  seen_far_3 (.A(seen_3), .Y(seen_b_3));
  AOI21x1_ASAP7_75t_L keep_n_3 (.A1(seen_3), .A2(clear_n_3), .B(alert_port_3), .Y(keep_n_3));
  NOR2x1_ASAP7_75t_L  next_3 (.A(core_reset_b), .B(keep_n_3), .Y(next_3));
  INVx1_ASAP7_75t_L   next_n_3 (.A(next_3), .Y(next_n_3));
  OAI22x1_ASAP7_75t_L scan_mux_3 (.A1(scan_en_b), .A2(next_n_3), .B1(scan_en_n), .B2(scan_in_3), .Y(d_3));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[3]$_SDFF_PP0_  (.D(d_3), .QN(seen_n_3));

  // Read of bit 3 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_3 (.A1(read_09), .A2(seen_b_3), .B(other_old_3), .Y(other_n_3));
  INVx1_ASAP7_75t_L   other_3 (.A(other_n_3), .Y(other_d_3));

  // Bit 4: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_4 (.A(write_data_n_4), .Y(write_data_far_4));
  BUFx6f_ASAP7_75t_L  write_data_far_4 (.A(write_data_far_4), .Y(write_data_4));
  NAND2x1_ASAP7_75t_L clear_n_4 (.A(write_09), .B(write_data_4), .Y(clear_n_4));
  INVx1_ASAP7_75t_L   seen_4 (.A(seen_n_4), .Y(seen_4));
  BUFx6f_ASAP7_75t_L  seen_far_4 (.A(seen_4), .Y(seen_b_4));
  AOI21x1_ASAP7_75t_L keep_n_4 (.A1(seen_4), .A2(clear_n_4), .B(alert_port_4), .Y(keep_n_4));
  NOR2x1_ASAP7_75t_L  next_4 (.A(core_reset_b), .B(keep_n_4), .Y(next_4));
  INVx1_ASAP7_75t_L   next_n_4 (.A(next_4), .Y(next_n_4));
  OAI22x1_ASAP7_75t_L scan_mux_4 (.A1(scan_en_b), .A2(next_n_4), .B1(scan_en_n), .B2(scan_in_4), .Y(d_4));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[4]$_SDFF_PP0_  (.D(d_4), .QN(seen_n_4));

  // Read of bit 4 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_4 (.A1(read_09), .A2(seen_b_4), .B(other_old_4), .Y(other_n_4));
  INVx1_ASAP7_75t_L   other_4 (.A(other_n_4), .Y(other_d_4));

  // Bit 5: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_5 (.A(write_data_n_5), .Y(write_data_far_5));
  BUFx6f_ASAP7_75t_L  write_data_far_5 (.A(write_data_far_5), .Y(write_data_5));
  NAND2x1_ASAP7_75t_L clear_n_5 (.A(write_09), .B(write_data_5), .Y(clear_n_5));
  INVx1_ASAP7_75t_L   seen_5 (.A(seen_n_5), .Y(seen_5));
  BUFx6f_ASAP7_75t_L  seen_far_5 (.A(seen_5), .Y(seen_b_5));
  AOI21x1_ASAP7_75t_L keep_n_5 (.A1(seen_5), .A2(clear_n_5), .B(alert_port_5), .Y(keep_n_5));
  NOR2x1_ASAP7_75t_L  next_5 (.A(core_reset_b), .B(keep_n_5), .Y(next_5));
  INVx1_ASAP7_75t_L   next_n_5 (.A(next_5), .Y(next_n_5));
  OAI22x1_ASAP7_75t_L scan_mux_5 (.A1(scan_en_b), .A2(next_n_5), .B1(scan_en_n), .B2(scan_in_5), .Y(d_5));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[5]$_SDFF_PP0_  (.D(d_5), .QN(seen_n_5));

  // Read of bit 5 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_5 (.A1(read_09), .A2(seen_b_5), .B(other_old_5), .Y(other_n_5));
  INVx1_ASAP7_75t_L   other_5 (.A(other_n_5), .Y(other_d_5));

  // Bit 6: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_6 (.A(write_data_n_6), .Y(write_data_far_6));
  BUFx6f_ASAP7_75t_L  write_data_far_6 (.A(write_data_far_6), .Y(write_data_6));
  NAND2x1_ASAP7_75t_L clear_n_6 (.A(write_09), .B(write_data_6), .Y(clear_n_6));
  INVx1_ASAP7_75t_L   seen_6 (.A(seen_n_6), .Y(seen_6));
  BUFx6f_ASAP7_75t_L  seen_far_6 (.A(seen_6), .Y(seen_b_6));
  AOI21x1_ASAP7_75t_L keep_n_6 (.A1(seen_6), .A2(clear_n_6), .B(alert_port_6), .Y(keep_n_6));
  NOR2x1_ASAP7_75t_L  next_6 (.A(core_reset_b), .B(keep_n_6), .Y(next_6));
  INVx1_ASAP7_75t_L   next_n_6 (.A(next_6), .Y(next_n_6));
  OAI22x1_ASAP7_75t_L scan_mux_6 (.A1(scan_en_b), .A2(next_n_6), .B1(scan_en_n), .B2(scan_in_6), .Y(d_6));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[6]$_SDFF_PP0_  (.D(d_6), .QN(seen_n_6));

  // Read of bit 6 at 0x0009 beside the base's byte
  // Bit 6's data net runs on M6, so the change enters the OAI22 that drives
  // it. At 0x0009 its B1 input (the read block's complement) is 0, so B2
  // alone holds the old byte's 0 there, and pulling B2 low sets the bit.
  INVx1_ASAP7_75t_L   other_b2_n_6 (.A(other_b2_old_6), .Y(other_b2_n_6));
  AOI21x1_ASAP7_75t_L other_b2_6 (.A1(read_09), .A2(seen_b_6), .B(other_b2_n_6), .Y(other_b2_new_6));

  // Bit 7: set by the port's alert, cleared by a write of 1, reset by the core
  INVx1_ASAP7_75t_L   write_data_7 (.A(write_data_n_7), .Y(write_data_far_7));
  BUFx6f_ASAP7_75t_L  write_data_far_7 (.A(write_data_far_7), .Y(write_data_7));
  NAND2x1_ASAP7_75t_L clear_n_7 (.A(write_09), .B(write_data_7), .Y(clear_n_7));
  INVx1_ASAP7_75t_L   seen_7 (.A(seen_n_7), .Y(seen_7));
  BUFx6f_ASAP7_75t_L  seen_far_7 (.A(seen_7), .Y(seen_b_7));
  AOI21x1_ASAP7_75t_L keep_n_7 (.A1(seen_7), .A2(clear_n_7), .B(alert_port_7), .Y(keep_n_7));
  NOR2x1_ASAP7_75t_L  next_7 (.A(core_reset_b), .B(keep_n_7), .Y(next_7));
  INVx1_ASAP7_75t_L   next_n_7 (.A(next_7), .Y(next_n_7));
  OAI22x1_ASAP7_75t_L scan_mux_7 (.A1(scan_en_b), .A2(next_n_7), .B1(scan_en_n), .B2(scan_in_7), .Y(d_7));
  DFFHQNx1_ASAP7_75t_L \u_csr.alert_seen[7]$_SDFF_PP0_  (.D(d_7), .QN(seen_n_7));

  // Read of bit 7 at 0x0009 beside the base's byte
  AOI21x1_ASAP7_75t_L other_n_7 (.A1(read_09), .A2(seen_b_7), .B(other_old_7), .Y(other_n_7));
  INVx1_ASAP7_75t_L   other_7 (.A(other_n_7), .Y(other_d_7));

  // alert_any: the base's alert or any bit kept, outside reset
  NAND2x1_ASAP7_75t_L seen_or_01 (.A(seen_n_0), .B(seen_n_1), .Y(seen_or_01));
  NAND2x1_ASAP7_75t_L seen_or_23 (.A(seen_n_2), .B(seen_n_3), .Y(seen_or_23));
  NAND2x1_ASAP7_75t_L seen_or_45 (.A(seen_n_4), .B(seen_n_5), .Y(seen_or_45));
  NAND2x1_ASAP7_75t_L seen_or_67 (.A(seen_n_6), .B(seen_n_7), .Y(seen_or_67));
  NOR2x1_ASAP7_75t_L  seen_none_0123 (.A(seen_or_01), .B(seen_or_23), .Y(seen_none_0123));
  NOR2x1_ASAP7_75t_L  seen_none_4567 (.A(seen_or_45), .B(seen_or_67), .Y(seen_none_4567));
  AOI21x1_ASAP7_75t_L seen_kept (.A1(seen_none_0123), .A2(seen_none_4567), .B(core_reset_b), .Y(seen_kept));
  NOR2x1_ASAP7_75t_L  alert_any_n (.A(alert_any_old), .B(seen_kept), .Y(alert_any_n));
  INVx1_ASAP7_75t_L   alert_any (.A(alert_any_n), .Y(alert_any_d));

endmodule
