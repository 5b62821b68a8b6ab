// ----------------------------------------------------------------------------
// ce_fifo.sv    CE FIFO across core and fabric clocks
// ----------------------------------------------------------------------------

module ce_fifo (
  // write side, core clock
  input  logic        write_clk,
  input  logic        write_gated_clk,
  input  logic        write_flush,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [6:0]  write_free,
  output logic        write_ready,

  // read side, fabric clock
  input  logic        read_clk,
  input  logic        read_gated_clk,
  input  logic        read_flush,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [6:0]  read_level,
  output logic        read_busy
);

  localparam logic [6:0] DEPTH = 7'd64;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [6:0] write_pointer_q;
  logic [6:0] write_gray_q;
  logic [6:0] read_gray_q;
  logic       read_cleared_q;
  logic [6:0] read_gray_sync;
  logic [6:0] read_pointer_seen;
  logic [6:0] write_pointer_next;

  // Left without reset, so that after a flush the write side can see the
  // read pointer reach zero before it writes again.
  sync_2ff #(
    .WIDTH (7)
  ) u_sync_read_pointer (
    .clk (write_clk),
    .rst (1'b0),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  assign read_pointer_seen  = gray_to_binary(read_gray_sync);
  assign write_pointer_next = write_pointer_q + 7'd1;
  assign write_free         = DEPTH - (write_pointer_q - read_pointer_seen);
  assign write_ready        = read_cleared_q & ~write_flush;

  // A short reset of one side can end before the other side has cleared its
  // pointer, so writes wait until the read pointer is seen at zero.
  always_ff @(posedge write_gated_clk) begin
    if (write_flush) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
      read_cleared_q  <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= write_pointer_next;
        write_gray_q    <= binary_to_gray(write_pointer_next);
      end
      if (read_gray_sync == '0) begin
        read_cleared_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic        fetch;
  logic [6:0]  fetch_pointer_q;
  logic [63:0] memory_rdata;

  regfile_2c_64x64 u_memory (
    .wclk  (write_gated_clk),
    .wen   (write_valid),
    .waddr (write_pointer_q[5:0]),
    .wdata (write_data),
    .rclk  (read_gated_clk),
    .ren   (fetch),
    .raddr (fetch_pointer_q[5:0]),
    .rdata (memory_rdata)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [6:0]  read_pointer_q;
  logic [6:0]  read_pointer_next;
  logic [6:0]  write_gray_sync;
  logic [6:0]  write_pointer_seen;
  logic        fetch_valid_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic        pop;
  logic        head_free;
  logic        stored;

  sync_2ff #(
    .WIDTH (7)
  ) u_sync_write_pointer (
    .clk (read_clk),
    .rst (read_flush),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  assign write_pointer_seen = gray_to_binary(write_gray_sync);

  // The oldest entry is either held in the head register or on the macro
  // output in the cycle after its read, so a pop is followed at once by the
  // next entry.
  assign read_valid = head_valid_q | fetch_valid_q;
  assign read_data  = fetch_valid_q ? memory_rdata : head_q;
  // The write pointer can be seen cleared one edge before the flush clears
  // the read pointer, so the level reads 0 while the flush is asserted.
  assign read_level = read_valid & ~read_flush ? write_pointer_seen - read_pointer_q : 7'd0;
  assign read_busy  = write_pointer_seen != read_pointer_q;

  // Fetch when the oldest entry leaves at this edge
  assign pop               = read_pop & read_valid;
  assign head_free         = ~read_valid | pop;
  assign stored            = write_pointer_seen != fetch_pointer_q;
  assign fetch             = head_free & stored & ~read_flush;
  assign read_pointer_next = read_pointer_q + 7'd1;

  always_ff @(posedge read_gated_clk) begin
    if (read_flush) begin
      read_pointer_q  <= '0;
      read_gray_q     <= '0;
      fetch_pointer_q <= '0;
      fetch_valid_q   <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q    <= binary_to_gray(read_pointer_next);
      end
      if (fetch) begin
        fetch_pointer_q <= fetch_pointer_q + 7'd1;
      end
      fetch_valid_q <= fetch;
      head_valid_q  <= read_valid & ~pop;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (fetch_valid_q & ~pop) begin
      head_q <= memory_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge write_gated_clk) disable iff (write_flush)
    !(write_valid && write_free == 7'd0));

  assert property (@(posedge read_gated_clk) disable iff (read_flush)
    !(head_valid_q && fetch_valid_q));

endmodule
