// Handshake rules of the register port crossing, bound into swa_reg_cdc
module swa_reg_cdc_checks (
  input logic clk,
  input logic rst_n,
  input logic register_clk,
  input logic register_rst_n,

  input logic side_idle,
  input logic request,
  input logic flush,
  input logic acknowledge_sync,
  input logic flush_acknowledge_sync,
  input logic reg_ack,

  input logic request_sync,
  input logic flush_sync,
  input logic access,
  input logic acknowledge,
  input logic flush_acknowledge
);

  // Flush progress as the register side sees it
  logic flush_seen;
  logic flush_done;

  always_ff @(posedge register_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      flush_seen <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      if (flush_acknowledge_sync) flush_seen <= 1'b1;
      if (flush_seen && !flush_acknowledge_sync) flush_done <= 1'b1;
    end
  end

  // Register side flush
  flush_raised_from_reset: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    !flush_seen |-> flush)
    else $error("flush request dropped before the flush acknowledge was seen");

  flush_dropped_when_seen: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    flush_seen |-> !flush)
    else $error("flush request still raised after the flush acknowledge was seen");

  idle_after_flush: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    side_idle |-> flush_done)
    else $error("register side idle before the flush acknowledge fell");

  request_after_flush: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    request |-> flush_done)
    else $error("access request raised before the flush acknowledge fell");

  reg_ack_after_flush: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    reg_ack |-> flush_done)
    else $error("reg_ack before the flush handshake was done");

  // reg_ack is raised only at an edge at which the core is out of reset, so only the first
  // register clock edge after the core reset falls may still carry an access performed before
  // it. rst_n is the core reset as the core sees it. No reset disables this rule, because the
  // fault it looks for is an acknowledge during the core reset.
  reg_ack_core_out_of_reset: assert property (
    @(posedge register_clk)
    reg_ack |-> $past(rst_n))
    else $error("reg_ack raised at a register clock edge with the core in reset");

  // Register side access
  request_from_idle: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    $rose(request) |-> $past(side_idle && !acknowledge_sync))
    else $error("access request raised outside the idle state or with the acknowledge still seen high");

  request_dropped_on_acknowledge: assert property (
    @(posedge register_clk) disable iff (!register_rst_n)
    $fell(request) |-> $past(acknowledge_sync))
    else $error("access request dropped before the acknowledge was seen");

  // Core side flush
  flush_answer_requested: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(flush_acknowledge) |-> $past(flush_sync))
    else $error("flush acknowledge raised without a synchronized flush request");

  flush_answer_no_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(flush_acknowledge) |-> $past(!request_sync && !access))
    else $error("flush acknowledge raised with an access pending");

  flush_answer_acknowledge_low: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(flush_acknowledge) |-> $past(!acknowledge))
    else $error("flush acknowledge raised when the access acknowledge was high in the cycle before");

  // Core side access
  acknowledge_after_access: assert property (
    @(posedge clk) disable iff (!rst_n)
    $rose(acknowledge) |-> $past(access))
    else $error("access acknowledge raised without an access");

  acknowledge_falls_after_request: assert property (
    @(posedge clk) disable iff (!rst_n)
    $fell(acknowledge) |-> $past(!request_sync))
    else $error("access acknowledge fell while the synchronized request was high");

endmodule

bind swa_reg_cdc swa_reg_cdc_checks u_checks (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .register_clk          (register_clk),
  .register_rst_n        (register_rst_n),
  .side_idle             (side_state == IDLE),
  .request               (request),
  .flush                 (flush),
  .acknowledge_sync      (acknowledge_sync),
  .flush_acknowledge_sync(flush_acknowledge_sync),
  .reg_ack               (reg_ack),
  .request_sync          (request_sync),
  .flush_sync            (flush_sync),
  .access                (access),
  .acknowledge           (acknowledge),
  .flush_acknowledge     (flush_acknowledge)
);
