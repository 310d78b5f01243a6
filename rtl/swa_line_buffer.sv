// Delay buffer of one line: the macro behind its wrapper, and the register that captures its reads.
// Word 0 of a beat comes on the lo bus and word 1 a cycle later on the hi bus. Read A comes on the a
// bus and read B a cycle later on the b bus. A read presented in one cycle is captured at the end of
// the next, when the macro's data has settled on both kits.
module swa_line_buffer #(
  parameter int DEPTH = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_lo_enable,
  input  logic [$clog2(DEPTH)-1:0] write_lo_address,
  input  logic [31:0] write_lo_data,
  input  logic        write_hi_enable,
  input  logic [$clog2(DEPTH)-1:0] write_hi_address,
  input  logic [31:0] write_hi_data,
  input  logic        read_a_enable,
  input  logic [$clog2(DEPTH)-1:0] read_a_address,
  input  logic        read_b_enable,
  input  logic [$clog2(DEPTH)-1:0] read_b_address,
  output logic [31:0] read_word
);

  logic        write_enable;
  logic [$clog2(DEPTH)-1:0] write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [$clog2(DEPTH)-1:0] read_address;
  logic [31:0] read_data;

  // Macro ports. The macro is deselected during scan shift, so shifting never writes the array.
  assign write_enable = (write_lo_enable || write_hi_enable) && !scan_en;
  assign write_address = write_hi_enable ? write_hi_address : write_lo_address;
  assign write_data = write_hi_enable ? write_hi_data : write_lo_data;
  assign read_enable = (read_a_enable || read_b_enable) && !scan_en;
  assign read_address = read_b_enable ? read_b_address : read_a_address;

  swa_sram #(
    .DEPTH(DEPTH)
  ) u_sram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Read capture
  logic capture_enable;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_enable;
    end
  end

  swa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= read_data;
  end

endmodule
