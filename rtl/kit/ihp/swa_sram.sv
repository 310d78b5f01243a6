// Delay buffer memory on the IHP two-port macro of DEPTH words: port A writes, port B reads.
module swa_sram #(
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [31:0]              write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [31:0]              read_data
);

  // Port clocks
  logic write_clk;
  logic read_clk;

  // Each port is clocked only in the cycles that select it. In shift the test enable opens
  // both gates, and the deselected macro ignores the edges.
  swa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  swa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // The self-test ports are tied off. A_DLY and B_DLY must be tied high, as the datasheet asks.
  if (DEPTH == 512) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (write_clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (read_clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (9'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end else begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (write_clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (read_clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

endmodule
