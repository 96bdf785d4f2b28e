// -----------------------------------------------------------------------------
// reset_x_unreset_valid.sv: top whose eg_tvalid register has no reset
// -----------------------------------------------------------------------------

module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [63:0]  in0_tdata,
  input  logic [7:0]   in0_tkeep,
  input  logic [3:0]   in0_tuser,
  input  logic         in0_tlast,
  input  logic         in0_tvalid,
  output logic         in0_tready,
  input  logic [63:0]  in1_tdata,
  input  logic [7:0]   in1_tkeep,
  input  logic [3:0]   in1_tuser,
  input  logic         in1_tlast,
  input  logic         in1_tvalid,
  output logic         in1_tready,
  input  logic [63:0]  in2_tdata,
  input  logic [7:0]   in2_tkeep,
  input  logic [3:0]   in2_tuser,
  input  logic         in2_tlast,
  input  logic         in2_tvalid,
  output logic         in2_tready,
  input  logic [63:0]  in3_tdata,
  input  logic [7:0]   in3_tkeep,
  input  logic [3:0]   in3_tuser,
  input  logic         in3_tlast,
  input  logic         in3_tvalid,
  output logic         in3_tready,
  input  logic [63:0]  in4_tdata,
  input  logic [7:0]   in4_tkeep,
  input  logic [3:0]   in4_tuser,
  input  logic         in4_tlast,
  input  logic         in4_tvalid,
  output logic         in4_tready,
  input  logic [63:0]  in5_tdata,
  input  logic [7:0]   in5_tkeep,
  input  logic [3:0]   in5_tuser,
  input  logic         in5_tlast,
  input  logic         in5_tvalid,
  output logic         in5_tready,
  input  logic [63:0]  in6_tdata,
  input  logic [7:0]   in6_tkeep,
  input  logic [3:0]   in6_tuser,
  input  logic         in6_tlast,
  input  logic         in6_tvalid,
  output logic         in6_tready,
  input  logic [63:0]  in7_tdata,
  input  logic [7:0]   in7_tkeep,
  input  logic [3:0]   in7_tuser,
  input  logic         in7_tlast,
  input  logic         in7_tvalid,
  output logic         in7_tready,
  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic [30:0]  eg_tuser,
  output logic         eg_tlast,
  output logic         eg_tvalid,
  input  logic         eg_tready,
  input  logic [63:0]  time_in,
  input  logic         time_in_valid,
  output logic [63:0]  time_out,
  output logic         time_out_valid,
  input  logic [7:0]   ring_rx,
  input  logic         ring_rx_valid,
  input  logic         ring_rx_sof,
  output logic [7:0]   ring_tx,
  output logic         ring_tx_valid,
  output logic         ring_tx_sof,
  output logic         ring_alert,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core registers, all reset but the egress valid
  logic ready;
  logic pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready          <= 1'b0;
      eg_tlast       <= 1'b0;
      eg_tkeep       <= '0;
      time_out_valid <= 1'b0;
    end
    else begin
      ready          <= 1'b1;
      eg_tlast       <= eg_tready && pending;
      eg_tkeep       <= '1;
      time_out_valid <= time_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending   <= in0_tvalid && in0_tlast;
    eg_tvalid <= eg_tvalid ^ pending;
  end

  assign {in0_tready, in1_tready, in2_tready, in3_tready} = {4{ready}};
  assign {in4_tready, in5_tready, in6_tready, in7_tready} = {4{ready}};
  assign eg_tdata = '0;
  assign eg_tuser = '0;
  assign time_out = time_in;
  assign scan_out = '0;

  // Ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_tx       <= '0;
      ring_tx_valid <= 1'b0;
      ring_tx_sof   <= 1'b0;
      ring_alert    <= 1'b0;
    end
    else begin
      ring_tx       <= ring_rx;
      ring_tx_valid <= ring_rx_valid;
      ring_tx_sof   <= ring_rx_sof;
      ring_alert    <= 1'b0;
    end
  end

endmodule
