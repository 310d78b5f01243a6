// Gated SRAM port clocks and read capture, bound into swa_sram and swa_line_buffer

// One gated port clock against clk
module swa_port_clock_monitor #(
  parameter string PORT = "write"
) (
  input logic clk,
  input logic port_clk,
  input logic enable,
  input logic test_enable
);

  localparam int MESSAGE_LIMIT = 20;

  int violations = 0;
  longint cycles = 0;
  longint pulses = 0;
  longint shift_pulses = 0;
  longint unknown_cycles = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= MESSAGE_LIMIT)
      $error("%m: %s port clock %s at %0.3f ns", PORT, message, $realtime);
  endfunction

  // Edges of clk
  realtime clk_rise_time = -1.0;
  realtime clk_fall_time = -1.0;

  // The expected pulse is the enable as it stood before the edge, which is what the gate's latch holds.
  logic expected = 1'b0;
  logic in_shift = 1'b0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    cycles++;
    expected = enable || test_enable;
    in_shift = test_enable;
  end

  // Edges of the port clock
  realtime port_rise_time = -1.0;
  logic    port_previous = 1'b0;
  logic    port_unknown = 1'b0;

  // A record of clk may lag an edge of clk in the same time step, since the order of processes
  // there is free. An edge that the record has not reached yet is therefore taken as happening now.
  always @(port_clk) begin
    if (port_clk === 1'b1 && port_previous !== 1'b1) begin
      port_rise_time = $realtime;
      pulses++;
      if (in_shift === 1'b1) shift_pulses++;
      if (clk !== 1'b1)
        violation("rose while clk was low");
      else if (clk_rise_time != $realtime && clk_rise_time > clk_fall_time)
        violation("rose inside the high phase of clk");
    end else if (port_clk === 1'b0 && port_previous === 1'b1) begin
      if (clk !== 1'b0)
        violation("fell while clk was high, so the pulse is shorter than the high phase");
      else if (clk_fall_time != $realtime && clk_fall_time > clk_rise_time)
        violation("fell inside the low phase of clk");
    end else if (port_clk !== 1'b0 && port_clk !== 1'b1) begin
      port_unknown = 1'b1;
    end
    port_previous = port_clk;
  end

  // Each high phase: one whole pulse exactly when the ending cycle selected the port
  always @(negedge clk) begin
    clk_fall_time = $realtime;
    if (expected !== 1'b0 && expected !== 1'b1) begin
      unknown_cycles++;
    end else begin
      if (port_unknown) violation("was unknown with a known enable");
      if (expected && port_rise_time != clk_rise_time)
        violation("did not pulse at the end of a cycle that selected the port");
      if (!expected && port_rise_time == clk_rise_time)
        violation("pulsed at the end of a cycle that did not select the port");
      if (port_clk === 1'b1 && port_rise_time != clk_rise_time)
        violation("stayed high through a whole cycle");
    end
    port_unknown = 1'b0;
  end

  final begin
    if (violations > MESSAGE_LIMIT)
      $error("%m: %0d %s port clock violations in all", violations, PORT);
  end

endmodule

// Port clocks, deselection in shift and the read word up to its capture
module swa_sram_clock_checks (
  input logic        clk,
  input logic        test_enable,
  input logic        write_enable,
  input logic [8:0]  write_address,
  input logic [31:0] write_data,
  input logic        read_enable,
  input logic [8:0]  read_address,
  input logic [31:0] read_data,
  input logic        write_clk,
  input logic        read_clk
);

  localparam int MESSAGE_LIMIT = 20;

  swa_port_clock_monitor #(.PORT("write")) u_write (
    .clk         (clk),
    .port_clk    (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable)
  );

  swa_port_clock_monitor #(.PORT("read")) u_read (
    .clk         (clk),
    .port_clk    (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable)
  );

  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= MESSAGE_LIMIT)
      $error("%m: %s at %0.3f ns", message, $realtime);
  endfunction

  // Macro deselected in shift
  shift_deselects: assert property (
    @(posedge clk)
    test_enable === 1'b1 |-> write_enable === 1'b0 && read_enable === 1'b0)
    else violation("port enabled while test_enable was high");

  longint shift_cycles = 0;

  always @(posedge clk) begin
    if (test_enable === 1'b1) shift_cycles++;
  end

  // Array contents as the write port was given them
  logic [31:0] shadow [512];
  bit          written [512];

  // Read of the last cycle, due at the capture edge that ends this one
  bit          read_due = 1'b0;
  bit          read_known = 1'b0;
  logic [8:0]  read_due_address;
  logic [31:0] read_expected;
  longint      reads_compared = 0;
  longint      reads_unwritten = 0;
  longint      reads_colliding = 0;

  always @(posedge clk) begin
    if (read_due) begin
      if (read_known) begin
        reads_compared++;
        read_word_written: assert (read_data === read_expected)
          else violation($sformatf("read_data %h at the capture edge, word %0d holds %h",
                                   read_data, read_due_address, read_expected));
      end else begin
        reads_unwritten++;
      end
    end

    read_due = read_enable === 1'b1 && test_enable === 1'b0 && !$isunknown(read_address);
    read_known = 1'b0;
    if (read_due) begin
      read_due_address = read_address;
      read_expected = shadow[read_address];
      read_known = written[read_address];
      if (write_enable === 1'b1 && write_address === read_address) begin
        reads_colliding++;
        read_known = 1'b0;
      end
    end

    if (write_enable === 1'b1 && !$isunknown(write_address)) begin
      shadow[write_address] = write_data;
      written[write_address] = 1'b1;
    end
  end

  // The read data may change only in a cycle that starts with a read port pulse, and never at a
  // rising edge of clk, so the word stays in place for the capture with the read clock stopped.
  realtime clk_rise_time = -1.0;
  realtime clk_fall_time = -1.0;
  realtime read_rise_time = -2.0;
  longint  read_data_changes = 0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(negedge clk) clk_fall_time = $realtime;
  always @(posedge read_clk) read_rise_time = $realtime;

  always @(read_data) begin
    if (clk_rise_time >= 0.0) begin
      read_data_changes++;
      if (clk === 1'b1 && (clk_rise_time == $realtime || clk_fall_time > clk_rise_time))
        violation("read_data changed at a rising edge of clk");
      else if (read_rise_time != clk_rise_time)
        violation("read_data changed in a cycle without a read port pulse");
    end
  end

  final begin
    $display("sram clock checks %m: %0d write and %0d read pulses in %0d clk cycles (%0.3f and %0.3f), %0d cycles in shift",
             u_write.pulses, u_read.pulses, u_write.cycles,
             u_write.cycles == 0 ? 0.0 : real'(u_write.pulses) / real'(u_write.cycles),
             u_read.cycles == 0 ? 0.0 : real'(u_read.pulses) / real'(u_read.cycles), shift_cycles);
    $display("sram read checks %m: %0d reads compared at capture, %0d of unwritten words, %0d meeting a write",
             reads_compared, reads_unwritten, reads_colliding);
    if (violations > MESSAGE_LIMIT)
      $error("%m: %0d violations in all", violations);
  end

endmodule

// Capture of read_data into read_word at the end of the cycle after each read
module swa_read_capture_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        read_enable,
  input logic [31:0] read_data,
  input logic [31:0] read_word
);

  localparam int MESSAGE_LIMIT = 20;

  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= MESSAGE_LIMIT)
      $error("%m: %s at %0.3f ns", message, $realtime);
  endfunction

  // The edge after a read loads read_word with read_data, and any other edge leaves it
  read_captured: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_enable && !scan_en ##1 !scan_en |=> read_word === $past(read_data))
    else violation($sformatf("read_word %h after the capture edge, read_data there was %h",
                             read_word, $past(read_data)));

  read_word_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    !read_enable && !scan_en ##1 !scan_en |=> read_word === $past(read_word))
    else violation($sformatf("read_word changed from %h to %h at an edge without a read in the cycle before",
                             $past(read_word), read_word));

  // Captures, and how many of them changed the word, since only those can show a wrong capture
  logic   read_before = 1'b0;
  longint captures = 0;
  longint captures_changed = 0;
  longint holds = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      if (read_before) begin
        captures++;
        if (read_data !== read_word) captures_changed++;
      end else begin
        holds++;
      end
    end
    read_before = rst_n === 1'b1 && read_enable === 1'b1;
  end

  final begin
    $display("read capture checks %m: %0d captures, %0d of them changing read_word, %0d edges holding it",
             captures, captures_changed, holds);
    if (violations > MESSAGE_LIMIT)
      $error("%m: %0d violations in all", violations);
  end

endmodule

bind swa_sram swa_sram_clock_checks u_clock_checks (
  .clk           (clk),
  .test_enable   (test_enable),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_data     (read_data),
  .write_clk     (write_clk),
  .read_clk      (read_clk)
);

bind swa_line_buffer swa_read_capture_checks u_capture_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .read_enable (read_enable),
  .read_data   (read_data),
  .read_word   (read_word)
);
