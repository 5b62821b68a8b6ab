// ----------------------------------------------------------------------------
// entry_fifo.sv    Two-push circular FIFO
// ----------------------------------------------------------------------------

module entry_fifo #(
  parameter int WIDTH         = 8,
  parameter int DEPTH         = 6,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,

  // push 1 only with push 0
  input  logic [1:0]                 push,
  input  logic [1:0][WIDTH-1:0]      push_data,

  // Offered data is written into the entries ahead of the write pointer,
  // so a late push moves the pointer alone. The user keeps those entries
  // free while it offers.
  input  logic [1:0]                 offer,

  // A pop while empty takes push 0 of the same cycle. Pop 1 takes the entry
  // behind the head, only with pop 0 and only while that entry is held. The
  // pops move only the read side, so they may arrive late in the cycle.
  input  logic [1:0]                 pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       next_valid,
  output logic [WIDTH-1:0]           next_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] buffer_q;
  logic [POINTER_WIDTH-1:0]    read_q;
  logic [POINTER_WIDTH-1:0]    write_q;
  logic [COUNT_WIDTH-1:0]      count_q;
  logic [POINTER_WIDTH-1:0]    write_next;
  logic [POINTER_WIDTH-1:0]    read_next;
  logic [POINTER_WIDTH-1:0]    read_after;
  logic [COUNT_WIDTH-1:0]      count_less;
  logic [COUNT_WIDTH-1:0]      count_more;
  logic [COUNT_WIDTH-1:0]      count_most;
  logic [COUNT_WIDTH-1:0]      count_popped;
  logic [COUNT_WIDTH-1:0]      count_twice;
  logic [COUNT_WIDTH-1:0]      count_kept;
  logic [COUNT_WIDTH-1:0]      count_next;

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    step = 32'(pointer) == DEPTH - 1 ? '0 : pointer + 1'b1;
  endfunction

  assign write_next  = step(write_q);
  assign read_next   = step(read_q);
  assign read_after  = step(read_next);
  // Next count, selected by the late push and pop
  assign count_less   = count_q - 1'b1;
  assign count_more   = count_q + 1'b1;
  assign count_most   = count_q + 2'd2;
  assign count_popped = push[1] ? count_more : push[0] ? count_q : count_less;
  assign count_kept   = push[1] ? count_most : push[0] ? count_more : count_q;
  assign count_twice  = push[1] ? count_q : push[0] ? count_less : count_q - 2'd2;
  assign count_next   = pop[1] ? count_twice : pop[0] ? count_popped : count_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q  <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (pop[1]) begin
        read_q <= read_after;
      end else if (pop[0]) begin
        read_q <= read_next;
      end
      if (push[1]) begin
        write_q <= step(write_next);
      end else if (push[0]) begin
        write_q <= write_next;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (offer[0] && write_q == POINTER_WIDTH'(entry)) begin
        buffer_q[entry] <= push_data[0];
      end else if (offer[1] && write_next == POINTER_WIDTH'(entry)) begin
        buffer_q[entry] <= push_data[1];
      end
    end
  end

  assign count      = count_q;
  assign next_valid = 32'(count_q) >= 2;
  assign next_data  = buffer_q[read_next];

  // The registered head mirrors the entry at the read pointer after each
  // edge, so the head reaches its users straight from flops.
  if (HEAD_REGISTER) begin : g_head_register
    logic             head_valid_q;
    logic [WIDTH-1:0] head_q;
    logic [WIDTH-1:0] stay;
    logic [WIDTH-1:0] move;
    logic [WIDTH-1:0] skip;

    function automatic logic [WIDTH-1:0] written(input logic [POINTER_WIDTH-1:0] entry,
                                                 input logic [WIDTH-1:0]         current);
      if (push[0] && write_q == entry) begin
        written = push_data[0];
      end else if (push[1] && write_next == entry) begin
        written = push_data[1];
      end else begin
        written = current;
      end
    endfunction

    assign stay = written(read_q, head_q);
    assign move = written(read_next, buffer_q[read_next]);
    assign skip = written(read_after, buffer_q[read_after]);

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid_q <= 1'b0;
      end else begin
        head_valid_q <= count_next != '0;
      end
    end

    always_ff @(posedge clk) begin
      head_q <= pop[1] ? skip : pop[0] ? move : stay;
    end

    assign head_valid = head_valid_q;
    assign head_data  = head_q;
  end else begin : g_head_read
    assign head_valid = count_q != '0;
    assign head_data  = buffer_q[read_q];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !push[1] || push[0]);
  assert property (@(posedge clk) disable iff (rst) (push & ~offer) == 2'b00);
  assert property (@(posedge clk) disable iff (rst) !offer[0] || 32'(count_q) < DEPTH);
  assert property (@(posedge clk) disable iff (rst) !offer[1] || 32'(count_q) < DEPTH - 1);
  assert property (@(posedge clk) disable iff (rst)
    32'(count_q) + 32'(push[0]) + 32'(push[1]) <= DEPTH);
  assert property (@(posedge clk) disable iff (rst) !(pop[0] && count_q == '0) || push[0]);
  assert property (@(posedge clk) disable iff (rst) !pop[1] || pop[0] && next_valid);

endmodule
