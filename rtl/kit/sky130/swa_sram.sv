// Delay buffer memory on the sky130 1RW+1R macro of DEPTH words: port 0 writes, port 1 reads.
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

  // Port 0 never reads, so its data output stays open
  if (DEPTH == 512) begin : g_512x32
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (write_clk),
      .csb0   (!write_enable),
      .web0   (1'b0),
      .wmask0 (4'hf),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (read_clk),
      .csb1   (!read_enable),
      .addr1  (read_address),
      .dout1  (read_data)
    );
  end else begin : g_256x32
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (write_clk),
      .csb0   (!write_enable),
      .web0   (1'b0),
      .wmask0 (4'hf),
      .addr0  (write_address),
      .din0   (write_data),
      .dout0  (),
      .clk1   (read_clk),
      .csb1   (!read_enable),
      .addr1  (read_address),
      .dout1  (read_data)
    );
  end

endmodule
