// ----------------------------------------------------------------------------
// line_fifo.sv    Four-entry line FIFO and line addressing
// ----------------------------------------------------------------------------

module line_fifo (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,

  // line writes from the aligner
  input  logic [1:0]       write_valid,
  input  logic [1:0]       write_open,
  input  logic [1:0]       write_done,
  input  logic [1:0]       write_quad,
  input  logic [1:0][31:0] write_data,
  input  logic [1:0][3:0]  write_flags,
  output logic [2:0]       free,

  // oldest SDU
  input  logic             sdu_known,
  input  logic             sdu_ok,
  input  logic [38:0]      sdu_fields,
  input  logic [5:0]       sdu_queue,
  input  logic [11:0]      sdu_start,
  input  logic [11:0]      sdu_base,
  input  logic [11:0]      sdu_last,
  input  logic             sdu_next_known,
  input  logic             sdu_next_ok,
  output logic [1:0]       sdu_pop,

  // head toward the write arbiter
  output logic             line_valid,
  output logic             line_write,
  output logic [3:0]       line_bank,
  output logic [7:0]       line_row,
  output logic [127:0]     line_data,
  output logic             line_desc_valid,
  output logic [63:0]      line_desc,
  input  logic             line_grant,

  output logic             busy
);

  localparam int DEPTH = 4;

  // Lines are assembled in place. The youngest slot may hold an open line
  // that is not yet visible at the head, and it counts against the depth.
  logic [DEPTH-1:0][127:0] data_q;
  logic [DEPTH-1:0][3:0]   flags_q;
  logic [1:0]              read_q;
  logic [1:0]              tail_q;
  logic [2:0]              allocated_q;
  logic                    open_q;
  logic                    present_q;
  logic                    second_q;
  logic [3:0]              head_flags_q;
  logic                    open_d;
  logic [2:0]              allocated_added;
  logic [2:0]              complete_added;
  logic [3:0]              flags_stay;
  logic [3:0]              flags_move;
  logic [3:0]              flags_skip;

  logic [1:0][1:0]         target;
  logic [1:0]              opens;
  logic                    head_write;
  logic                    head_first;
  logic                    head_last;
  logic                    head_cut;
  logic [11:0]             line_q;
  logic [11:0]             address;
  logic                    drop;
  logic                    drop_second;
  logic                    second_last;
  logic                    pop;
  logic [1:0]              pop_count;

  // --------------------------------------------------------------------------
  // Slot writes
  // --------------------------------------------------------------------------

  assign target[0] = write_open[0] ? tail_q : tail_q - 2'd1;
  assign target[1] = write_open[0] ? tail_q + 2'd1 : tail_q;
  assign opens     = {1'b0, advance && write_open[0]} + {1'b0, advance && write_open[1]};

  // A newly opened line clears the quads it does not write.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic first_here;
    logic second_here;
    logic opened;

    assign first_here  = advance && write_valid[0] && target[0] == 2'(slot);
    assign second_here = advance && write_valid[1] && target[1] == 2'(slot);
    assign opened      = (first_here && write_open[0]) || second_here;

    for (genvar part = 0; part < 4; part++) begin : g_part
      always_ff @(posedge clk) begin
        if (first_here && write_quad == 2'(part)) begin
          data_q[slot][32*part +: 32] <= write_data[0];
        end else if (second_here && part == 0) begin
          data_q[slot][32*part +: 32] <= write_data[1];
        end else if (opened) begin
          data_q[slot][32*part +: 32] <= 32'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (second_here) begin
        flags_q[slot] <= write_flags[1];
      end else if (first_here) begin
        flags_q[slot] <= write_flags[0];
      end
    end
  end

  always_comb begin
    if (advance && write_valid[1]) begin
      open_d = !write_done[1];
    end else if (advance && write_valid[0]) begin
      open_d = !write_done[0];
    end else begin
      open_d = open_q;
    end
  end

  assign allocated_added = allocated_q + {1'b0, opens};
  assign complete_added  = allocated_added - {2'd0, open_d};

  // Complete lines at the head after this edge, selected by the late pops
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q      <= 2'd0;
      tail_q      <= 2'd0;
      allocated_q <= 3'd0;
      open_q      <= 1'b0;
      present_q   <= 1'b0;
      second_q    <= 1'b0;
    end else begin
      read_q      <= read_q + pop_count;
      tail_q      <= tail_q + opens;
      allocated_q <= allocated_added - {1'b0, pop_count};
      open_q      <= open_d;
      present_q   <= pop_count[1] ? complete_added > 3'd2 : pop_count[0] ? complete_added > 3'd1 : complete_added != 3'd0;
      second_q    <= pop_count[1] ? complete_added > 3'd3 : pop_count[0] ? complete_added > 3'd2 : complete_added > 3'd1;
    end
  end

  // Flags of the head line are kept in their own register so that the head
  // reaches the arbiter straight from flops.
  function automatic logic [3:0] flags_written(input logic [1:0] slot, input logic [3:0] current);
    if (advance && write_valid[1] && target[1] == slot) begin
      flags_written = write_flags[1];
    end else if (advance && write_valid[0] && target[0] == slot) begin
      flags_written = write_flags[0];
    end else begin
      flags_written = current;
    end
  endfunction

  assign flags_stay = flags_written(read_q, head_flags_q);
  assign flags_move = flags_written(read_q + 2'd1, flags_q[read_q + 2'd1]);
  assign flags_skip = flags_written(read_q + 2'd2, flags_q[read_q + 2'd2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_flags_q <= 4'd0;
    end else begin
      head_flags_q <= pop_count[1] ? flags_skip : pop_count[0] ? flags_move : flags_stay;
    end
  end

  assign free = 3'(DEPTH) - allocated_q;

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign {head_write, head_first, head_last, head_cut} = head_flags_q;

  // Lines of a refused SDU are dropped here without a request. Once the head
  // line ends its SDU, the first line of the next SDU goes at the same edge
  // when that SDU is refused too, so SDUs of one byte, which make more than
  // one line a beat, are dropped as fast as they arrive. A complete line
  // behind the head is not written, so its flags are read from its slot.
  assign second_last = flags_q[read_q + 2'd1][1];
  assign drop        = present_q && sdu_known && !sdu_ok;
  assign drop_second = drop && head_last && second_q && sdu_next_known && !sdu_next_ok;
  assign pop         = drop || (line_valid && line_grant);
  assign pop_count   = {drop_second, pop && !drop_second};
  assign sdu_pop     = {drop_second && second_last, pop && head_last};
  assign address     = head_first ? sdu_start : line_q;

  assign line_valid      = present_q && sdu_known && sdu_ok;
  assign line_write      = head_write;
  assign line_bank       = address[3:0];
  assign line_row        = address[11:4];
  assign line_data       = data_q[read_q];
  assign line_desc_valid = head_last;
  assign line_desc       = {sdu_queue, sdu_fields[38], sdu_fields[37:22], sdu_start,
                            sdu_fields[21:20], sdu_fields[19:4], sdu_fields[3:0], head_cut, 6'd0};

  // Next line of the queue
  always_ff @(posedge clk) begin
    if (pop) begin
      line_q <= address == sdu_last ? sdu_base : address + 12'd1;
    end
  end

  assign busy = present_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) allocated_q + {1'b0, opens} <= 3'(DEPTH) + {1'b0, pop_count});
  assert property (@(posedge clk) disable iff (rst) !second_q || present_q);
  assert property (@(posedge clk) disable iff (rst)
    !(advance && write_valid[0] && !write_open[0]) || open_q);
  assert property (@(posedge clk) disable iff (rst) !line_grant || line_valid);

endmodule
