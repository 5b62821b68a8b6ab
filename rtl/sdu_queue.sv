// ----------------------------------------------------------------------------
// sdu_queue.sv    Requested SDUs awaiting their last line
// ----------------------------------------------------------------------------

module sdu_queue #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // requests as they leave the walker, slot 1 only with slot 0
  input  logic [1:0]       requested,

  // their descriptor fields, one stage later, offered from the stage's flops
  input  logic [1:0]       push_offer,
  input  logic [1:0]       push_valid,
  input  logic [1:0][38:0] push_fields,

  // reservation results, in request order
  input  logic [1:0]       grant_valid,
  input  logic [1:0]       grant_ok,
  input  logic [1:0][5:0]  grant_queue,
  input  logic [1:0][11:0] grant_start,
  input  logic [1:0][11:0] grant_base,
  input  logic [1:0][11:0] grant_last,

  // oldest SDU and its registered result
  output logic             head_valid,
  output logic [38:0]      head_fields,
  output logic             head_known,
  output logic             head_ok,
  output logic [5:0]       head_queue,
  output logic [11:0]      head_start,
  output logic [11:0]      head_base,
  output logic [11:0]      head_last,

  // result of the SDU behind the oldest, once both its entries are held
  output logic             next_known,
  output logic             next_ok,

  // pop 1 takes the SDU behind the oldest, only with pop 0
  input  logic [1:0]       pop,

  output logic             room,
  output logic             busy
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [1:0][42:0]       grant_result;
  logic                   result_valid;
  logic [42:0]            result_head;
  logic [COUNT_WIDTH-1:0] outstanding_q;
  logic [COUNT_WIDTH-1:0] outstanding_less;
  logic [COUNT_WIDTH-1:0] outstanding_more;
  logic [COUNT_WIDTH-1:0] outstanding_most;
  logic [COUNT_WIDTH-1:0] outstanding_popped;
  logic [COUNT_WIDTH-1:0] outstanding_kept;
  logic [COUNT_WIDTH-1:0] outstanding_twice;
  logic                   fields_next_valid;
  logic                   result_next_valid;
  logic [42:0]            result_next;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] result_count;

  for (genvar slot = 0; slot < 2; slot++) begin : g_result
    assign grant_result[slot] = {grant_ok[slot], grant_queue[slot], grant_start[slot],
                                 grant_base[slot], grant_last[slot]};
  end

  entry_fifo #(
    .WIDTH (39),
    .DEPTH (DEPTH)
  ) u_fields (
    .clk        (clk),
    .rst        (rst),
    .push       (push_valid),
    .push_data  (push_fields),
    .offer      (push_offer),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_fields),
    .next_valid (fields_next_valid),
    .next_data  (),
    .count      (count)
  );

  entry_fifo #(
    .WIDTH         (43),
    .DEPTH         (DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_results (
    .clk        (clk),
    .rst        (rst),
    .push       (grant_valid),
    .push_data  (grant_result),
    .offer      (grant_valid),
    .pop        (pop),
    .head_valid (result_valid),
    .head_data  (result_head),
    .next_valid (result_next_valid),
    .next_data  (result_next),
    .count      (result_count)
  );

  // The head is offered only once its result is in the FIFO. A result is
  // not passed through in the cycle it arrives, because the line request
  // built from it meets every lane's grant in the arbiter, and the
  // reservation comes from the far side of the field.
  assign head_known = result_valid;
  assign {head_ok, head_queue, head_start, head_base, head_last} = result_head;

  assign next_known = fields_next_valid & result_next_valid;
  assign next_ok    = result_next[42];

  // Requests not yet completed bound both FIFOs
  assign outstanding_less   = outstanding_q - 1'b1;
  assign outstanding_more   = outstanding_q + 1'b1;
  assign outstanding_most   = outstanding_q + 2'd2;
  assign outstanding_popped = requested[1] ? outstanding_more : requested[0] ? outstanding_q : outstanding_less;
  assign outstanding_kept   = requested[1] ? outstanding_most : requested[0] ? outstanding_more : outstanding_q;
  assign outstanding_twice  = requested[1] ? outstanding_q : requested[0] ? outstanding_less : outstanding_q - 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= pop[1] ? outstanding_twice : pop[0] ? outstanding_popped : outstanding_kept;
    end
  end

  assign room = outstanding_q <= COUNT_WIDTH'(DEPTH - 2);
  assign busy = outstanding_q != '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !grant_valid[1] || grant_valid[0]);
  assert property (@(posedge clk) disable iff (rst) !pop[0] || head_valid && head_known);
  assert property (@(posedge clk) disable iff (rst) !pop[1] || pop[0] && next_known);
  assert property (@(posedge clk) disable iff (rst) result_count <= outstanding_q && count <= outstanding_q);

endmodule
