# -----------------------------------------------------------------------------
# taps.txt: base nets that the ALERT_SEEN change may reuse
# -----------------------------------------------------------------------------
# define NAME = FUNCTION names a function for @NAME. A tap gives its
# function and where its nets are searched: "cone INSTANCE/PIN ..." takes the
# fan-in cones of the pins, "tree SOURCE ..." the nets that an output pin or
# an input port reaches through buffers and inverters. Instance patterns
# match whole names, and only * is special in them. A tap marked optional may
# have no proven net.
#
# Functions are over register values (the instance name up to its '$'),
# input ports and 0 and 1, with ! & ^ | and parentheses. A name may hold *
# or a bit range [high:low] inside or(), and(), xor(), nor(), nand(), and
# eq(names, number), whose first name is the number's top bit.

# Core reset, with its scan bypass
define core_reset   = (scan_mode & !rst_n) | (!scan_mode & u_core_reset.second_stage)

define alerts       = or(g_port[*].u_ingress.session_alert[*])
define write_block  = u_ring_cdc.write_valid & nor(u_ring_cdc.write_address[15:8])
define read_block   = nor(u_ring_cdc.read_address[15:8])

# -----------------------------------------------------------------------------
# Port alerts
# -----------------------------------------------------------------------------

# The base has the OR of a port's six alerts as one net for some ports only.
# Every port has its sessions 0 to 3 and 4 and 5 as two nets, which the
# change can join with one gate.

tap alert_port_0 optional
  function or(g_port[0].u_ingress.session_alert[*])
  cone     u_csr.stage_other[0]$*/D u_csr.alert_any$*/D

tap alert_port_0_sessions_0_3
  function or(g_port[0].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[0]$*/D u_csr.alert_any$*/D

tap alert_port_0_sessions_4_5
  function or(g_port[0].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[0]$*/D u_csr.alert_any$*/D

tap alert_port_1 optional
  function or(g_port[1].u_ingress.session_alert[*])
  cone     u_csr.stage_other[1]$*/D u_csr.alert_any$*/D

tap alert_port_1_sessions_0_3
  function or(g_port[1].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[1]$*/D u_csr.alert_any$*/D

tap alert_port_1_sessions_4_5
  function or(g_port[1].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[1]$*/D u_csr.alert_any$*/D

tap alert_port_2 optional
  function or(g_port[2].u_ingress.session_alert[*])
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D

tap alert_port_2_sessions_0_3
  function or(g_port[2].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D

tap alert_port_2_sessions_4_5
  function or(g_port[2].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D

tap alert_port_3 optional
  function or(g_port[3].u_ingress.session_alert[*])
  cone     u_csr.stage_other[3]$*/D u_csr.alert_any$*/D

tap alert_port_3_sessions_0_3
  function or(g_port[3].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[3]$*/D u_csr.alert_any$*/D

tap alert_port_3_sessions_4_5
  function or(g_port[3].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[3]$*/D u_csr.alert_any$*/D

tap alert_port_4 optional
  function or(g_port[4].u_ingress.session_alert[*])
  cone     u_csr.stage_other[4]$*/D u_csr.alert_any$*/D

tap alert_port_4_sessions_0_3
  function or(g_port[4].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[4]$*/D u_csr.alert_any$*/D

tap alert_port_4_sessions_4_5
  function or(g_port[4].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[4]$*/D u_csr.alert_any$*/D

tap alert_port_5 optional
  function or(g_port[5].u_ingress.session_alert[*])
  cone     u_csr.stage_other[5]$*/D u_csr.alert_any$*/D

tap alert_port_5_sessions_0_3
  function or(g_port[5].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[5]$*/D u_csr.alert_any$*/D

tap alert_port_5_sessions_4_5
  function or(g_port[5].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[5]$*/D u_csr.alert_any$*/D

tap alert_port_6 optional
  function or(g_port[6].u_ingress.session_alert[*])
  cone     u_csr.stage_other[6]$*/D u_csr.alert_any$*/D

tap alert_port_6_sessions_0_3
  function or(g_port[6].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[6]$*/D u_csr.alert_any$*/D

tap alert_port_6_sessions_4_5
  function or(g_port[6].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[6]$*/D u_csr.alert_any$*/D

tap alert_port_7 optional
  function or(g_port[7].u_ingress.session_alert[*])
  cone     u_csr.stage_other[7]$*/D u_csr.alert_any$*/D

tap alert_port_7_sessions_0_3
  function or(g_port[7].u_ingress.session_alert[3:0])
  cone     u_csr.stage_other[7]$*/D u_csr.alert_any$*/D

tap alert_port_7_sessions_4_5
  function or(g_port[7].u_ingress.session_alert[5:4])
  cone     u_csr.stage_other[7]$*/D u_csr.alert_any$*/D

tap alert_any_next optional
  function !@core_reset & @alerts
  cone     u_csr.alert_any$*/D

tap alerts optional
  function @alerts
  cone     u_csr.alert_any$*/D

# -----------------------------------------------------------------------------
# Reset and scan enable
# -----------------------------------------------------------------------------

tap core_reset
  function @core_reset
  tree     u_core_reset.u_bypass/Y

tap scan_en
  function scan_en
  tree     scan_en

# -----------------------------------------------------------------------------
# Write side
# -----------------------------------------------------------------------------

tap write_valid
  function u_ring_cdc.write_valid
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_valid$*/QN

tap write_block optional
  function @write_block
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_block_low optional
  function @write_block & nor(u_ring_cdc.write_address[7:4])
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_bits_2_0_is_1 optional
  function eq(u_ring_cdc.write_address[2:0], 1)
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_bits_6_5_zero optional
  function nor(u_ring_cdc.write_address[6:5])
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_bits_9_7_zero optional
  function nor(u_ring_cdc.write_address[9:7])
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_bits_15_4_zero optional
  function nor(u_ring_cdc.write_address[15:4])
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_bits_3_1_is_4 optional
  function eq(u_ring_cdc.write_address[3:1], 4)
  cone     u_csr.*/ENA u_csr.*$*/D

tap write_address_0
  function u_ring_cdc.write_address[0]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_address[0]$*/QN

tap write_address_1
  function u_ring_cdc.write_address[1]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_address[1]$*/QN

tap write_address_2
  function u_ring_cdc.write_address[2]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_address[2]$*/QN

tap write_address_3
  function u_ring_cdc.write_address[3]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_address[3]$*/QN

tap write_data_0
  function u_ring_cdc.write_data[0]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[0]$*/QN

tap write_data_1
  function u_ring_cdc.write_data[1]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[1]$*/QN

tap write_data_2
  function u_ring_cdc.write_data[2]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[2]$*/QN

tap write_data_3
  function u_ring_cdc.write_data[3]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[3]$*/QN

tap write_data_4
  function u_ring_cdc.write_data[4]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[4]$*/QN

tap write_data_5
  function u_ring_cdc.write_data[5]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[5]$*/QN

tap write_data_6
  function u_ring_cdc.write_data[6]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[6]$*/QN

tap write_data_7
  function u_ring_cdc.write_data[7]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_data[7]$*/QN

# -----------------------------------------------------------------------------
# Read side
# -----------------------------------------------------------------------------

tap read_block optional
  function @read_block
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_block_low optional
  function @read_block & nor(u_ring_cdc.read_address[7:4])
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_08 optional
  function eq(u_ring_cdc.read_address[15:0], 0x0008)
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_low_08 optional
  function eq(u_ring_cdc.read_address[7:0], 0x08)
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_bits_15_4_zero optional
  function nor(u_ring_cdc.read_address[15:4])
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_bits_6_4_zero optional
  function nor(u_ring_cdc.read_address[6:4])
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_bits_3_1_is_4 optional
  function eq(u_ring_cdc.read_address[3:1], 4)
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_bits_2_0_is_0 optional
  function eq(u_ring_cdc.read_address[2:0], 0)
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_bits_2_0_is_1 optional
  function eq(u_ring_cdc.read_address[2:0], 1)
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D

tap read_address_0
  function u_ring_cdc.read_address[0]
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D
  tree     u_ring_cdc.read_address[0]$*/QN

tap read_address_1
  function u_ring_cdc.read_address[1]
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D
  tree     u_ring_cdc.read_address[1]$*/QN

tap read_address_2
  function u_ring_cdc.read_address[2]
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D
  tree     u_ring_cdc.read_address[2]$*/QN

tap read_address_3
  function u_ring_cdc.read_address[3]
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D
  tree     u_ring_cdc.read_address[3]$*/QN

# -----------------------------------------------------------------------------
# Taps that the change takes beside the ones above
# -----------------------------------------------------------------------------

# Port 2's two halves run on M6, so its alert is formed from the six
# registers' own outputs.
tap alert_port_2_session_0
  function g_port[2].u_ingress.session_alert[0]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[0]$*/QN

tap alert_port_2_session_1
  function g_port[2].u_ingress.session_alert[1]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[1]$*/QN

tap alert_port_2_session_2
  function g_port[2].u_ingress.session_alert[2]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[2]$*/QN

tap alert_port_2_session_3
  function g_port[2].u_ingress.session_alert[3]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[3]$*/QN

tap alert_port_2_session_4
  function g_port[2].u_ingress.session_alert[4]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[4]$*/QN

tap alert_port_2_session_5
  function g_port[2].u_ingress.session_alert[5]
  cone     u_csr.stage_other[2]$*/D u_csr.alert_any$*/D
  tree     g_port[2].u_ingress.session_alert[5]$*/QN

tap write_address_4
  function u_ring_cdc.write_address[4]
  cone     u_csr.*/ENA u_csr.*$*/D
  tree     u_ring_cdc.write_address[4]$*/QN

tap read_address_7
  function u_ring_cdc.read_address[7]
  cone     u_csr.stage_other[*]$*/D u_csr.stage_session$*/D
  tree     u_ring_cdc.read_address[7]$*/QN
