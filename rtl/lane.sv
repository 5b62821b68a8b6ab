// ----------------------------------------------------------------------------
// lane.sv    Ingest lane: walker, aligner, line and CE staging
// ----------------------------------------------------------------------------

module lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst,

  // ingest port
  input  logic [31:0]       tdata,
  input  logic [3:0]        tkeep,
  input  logic              tlast,
  input  logic              tvalid,
  output logic              tready,
  input  logic [3:0]        carrier,
  input  logic [7:0]        tbtag,
  input  logic              tfirst,

  // reservations toward the allocator
  output logic [1:0]        res_valid,
  output logic [1:0][5:0]   res_channel,
  output logic [1:0]        res_mapped,
  output logic [1:0][12:0]  res_lines,

  // results from the allocator
  input  logic [1:0]        grant_valid,
  input  logic [1:0]        grant_ok,
  input  logic [1:0][5:0]   grant_queue,
  input  logic [1:0][11:0]  grant_start,
  input  logic [1:0][11:0]  grant_base,
  input  logic [1:0][11:0]  grant_last,

  // line FIFO head toward the write arbiter
  output logic              line_valid,
  output logic              line_write,
  output logic [3:0]        line_bank,
  output logic [7:0]        line_row,
  output logic [127:0]      line_data,
  output logic              line_desc_valid,
  output logic [63:0]       line_desc,
  input  logic              line_grant,

  // CE staging head toward the CE writer
  output logic              ce_valid,
  output logic [63:0]       ce_entry,
  input  logic              ce_pop,

  output logic              tb_error,
  output logic              wake
);

  // skid head
  logic              accept;
  logic              head_valid;
  logic [31:0]       head_data;
  logic [3:0]        head_bytes;
  logic              head_last;
  logic [11:0]       head_side;

  // candidate stage
  logic [63:0]       candidate_window;
  logic [2:0]        candidate_limit;
  logic              candidate_last;
  logic [11:0]       candidate_side;
  logic [7:0][16:0]  exit_position;
  logic [7:0][3:0]   start_mask;
  logic [7:0]        walk_end;
  logic [7:0]        walk_error;
  logic [7:0][1:0]   exit_kind;
  logic [7:0]        sdu_request;
  logic [7:0][12:0]  sdu_lines;
  logic [7:0][5:0]   sdu_channel;
  logic [7:0]        sdu_mapped;
  logic [7:0]        ce_header;
  logic [7:0]        ce_data;
  logic [7:0][2:0]   element_first;
  logic [7:0][2:0]   element_stop;

  // resolved stage
  logic [63:0]       beat_window;
  logic [2:0]        beat_limit;
  logic              beat_last;
  logic [11:0]       beat_side;
  logic [7:0]        beat_chain;
  logic [2:0]        beat_skip;
  logic [1:0]        beat_kind;
  logic [2:0]        beat_ce_entries;
  logic [4:0]        beat_ce_slots;
  logic [3:0]        beat_ce_headers;
  logic [7:0]        beat_ce_header;
  logic [7:0][2:0]   beat_first;
  logic [7:0][2:0]   beat_stop;
  logic [1:0]        slot_valid;
  logic [1:0][2:0]   slot_start;
  logic [1:0][2:0]   slot_end;
  logic [1:0][7:0]   slot_pick;
  logic [1:0]        requested;
  logic [1:0]        push_offer;
  logic [1:0]        push_valid;
  logic [1:0][38:0]  push_fields;

  // classified stage
  logic [31:0]       segment_data;
  logic              segment_new;
  logic [1:0][3:0]   segment_mask;
  logic [1:0]        segment_ends;
  logic [1:0]        segment_cut;
  logic [1:0]        segment_writes;

  // line writes
  logic [1:0]        write_valid;
  logic [1:0]        write_open;
  logic [1:0]        write_done;
  logic [1:0]        write_quad;
  logic [1:0][31:0]  write_data;
  logic [1:0][3:0]   write_flags;
  logic [1:0]        open_count;
  logic [2:0]        line_free;

  // oldest SDU
  logic              sdu_valid;
  logic [38:0]       sdu_fields;
  logic              sdu_known;
  logic              sdu_ok;
  logic              sdu_next_known;
  logic              sdu_next_ok;
  logic [5:0]        sdu_queue_index;
  logic [11:0]       sdu_start;
  logic [11:0]       sdu_base;
  logic [11:0]       sdu_last;
  logic [1:0]        sdu_pop;
  logic              sdu_room;
  logic              sdu_busy;

  logic              ce_room;
  logic              ce_busy;
  logic              line_busy;

  // pipeline control
  logic              candidate_valid_q;
  logic              beat_valid_q;
  logic              segment_valid_q;
  logic              load_candidate;
  logic              advance_resolve;
  logic              advance_classify;
  logic              advance_align;
  logic              ready_candidate;
  logic              ready_resolve;
  logic              ready_classify;
  logic              wake_q;

  // --------------------------------------------------------------------------
  // Ingest skid, free clock
  // --------------------------------------------------------------------------

  lane_skid u_skid (
    .clk        (clk),
    .rst        (rst),
    .tdata      (tdata),
    .tkeep      (tkeep),
    .tlast      (tlast),
    .tvalid     (tvalid),
    .tready     (tready),
    .carrier    (carrier),
    .tbtag      (tbtag),
    .tfirst     (tfirst),
    .accept     (accept),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_bytes (head_bytes),
    .head_last  (head_last),
    .head_side  (head_side),
    .pop        (load_candidate)
  );

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // Each stage holds its beat while the next one cannot take it. The line
  // FIFO and CE staging take every entry of a beat at once, and the SDU queue
  // keeps room for two requests.
  assign advance_align    = segment_valid_q && {1'b0, open_count} <= line_free;
  assign ready_classify   = !segment_valid_q || advance_align;
  assign advance_classify = beat_valid_q && ready_classify && ce_room;
  assign ready_resolve    = !beat_valid_q || advance_classify;
  assign advance_resolve  = candidate_valid_q && ready_resolve && sdu_room;
  assign ready_candidate  = !candidate_valid_q || advance_resolve;
  assign load_candidate   = head_valid && ready_candidate;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      candidate_valid_q <= 1'b0;
      beat_valid_q      <= 1'b0;
      segment_valid_q   <= 1'b0;
    end else begin
      candidate_valid_q <= load_candidate || (candidate_valid_q && !advance_resolve);
      beat_valid_q      <= advance_resolve || (beat_valid_q && !advance_classify);
      segment_valid_q   <= advance_classify || (segment_valid_q && !advance_align);
    end
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  walker_candidates u_candidates (
    .clk           (gated_clk),
    .rst           (rst),
    .load          (load_candidate),
    .beat_data     (head_data),
    .beat_bytes    (head_bytes),
    .beat_last     (head_last),
    .beat_side     (head_side),
    .window        (candidate_window),
    .limit         (candidate_limit),
    .last          (candidate_last),
    .side          (candidate_side),
    .exit_position (exit_position),
    .start_mask    (start_mask),
    .walk_end      (walk_end),
    .walk_error    (walk_error),
    .exit_kind     (exit_kind),
    .sdu_request   (sdu_request),
    .sdu_lines     (sdu_lines),
    .sdu_channel   (sdu_channel),
    .sdu_mapped    (sdu_mapped),
    .ce_header     (ce_header),
    .ce_data       (ce_data),
    .element_first (element_first),
    .element_stop  (element_stop)
  );

  walker_resolve u_resolve (
    .clk             (gated_clk),
    .rst             (rst),
    .advance         (advance_resolve),
    .window          (candidate_window),
    .limit           (candidate_limit),
    .last            (candidate_last),
    .side            (candidate_side),
    .exit_position   (exit_position),
    .start_mask      (start_mask),
    .walk_end        (walk_end),
    .walk_error      (walk_error),
    .exit_kind       (exit_kind),
    .sdu_request     (sdu_request),
    .sdu_lines       (sdu_lines),
    .sdu_channel     (sdu_channel),
    .sdu_mapped      (sdu_mapped),
    .ce_header       (ce_header),
    .ce_data         (ce_data),
    .element_first   (element_first),
    .element_stop    (element_stop),
    .beat_window     (beat_window),
    .beat_limit      (beat_limit),
    .beat_last       (beat_last),
    .beat_side       (beat_side),
    .beat_chain      (beat_chain),
    .beat_skip       (beat_skip),
    .beat_kind       (beat_kind),
    .beat_ce_entries (beat_ce_entries),
    .beat_ce_slots   (beat_ce_slots),
    .beat_ce_headers (beat_ce_headers),
    .beat_ce_header  (beat_ce_header),
    .beat_first      (beat_first),
    .beat_stop       (beat_stop),
    .slot_valid      (slot_valid),
    .slot_start      (slot_start),
    .slot_end        (slot_end),
    .slot_pick       (slot_pick),
    .res_valid       (res_valid),
    .res_channel     (res_channel),
    .res_mapped      (res_mapped),
    .res_lines       (res_lines),
    .requested       (requested),
    .tb_error        (tb_error)
  );

  // --------------------------------------------------------------------------
  // SDU bytes into lines
  // --------------------------------------------------------------------------

  lane_classify u_classify (
    .clk            (gated_clk),
    .load           (advance_classify),
    .beat_limit     (beat_limit),
    .beat_last      (beat_last),
    .beat_skip      (beat_skip),
    .beat_kind      (beat_kind),
    .beat_window    (beat_window),
    .beat_carrier   (beat_side[3:0]),
    .slot_valid     (slot_valid),
    .slot_start     (slot_start),
    .slot_end       (slot_end),
    .slot_pick      (slot_pick),
    .push_valid     (push_valid),
    .push_fields    (push_fields),
    .data           (segment_data),
    .segment_new    (segment_new),
    .segment_mask   (segment_mask),
    .segment_ends   (segment_ends),
    .segment_cut    (segment_cut),
    .segment_writes (segment_writes)
  );

  line_aligner u_aligner (
    .clk            (gated_clk),
    .rst            (rst),
    .valid          (segment_valid_q),
    .advance        (advance_align),
    .data           (segment_data),
    .segment_new    (segment_new),
    .segment_mask   (segment_mask),
    .segment_ends   (segment_ends),
    .segment_cut    (segment_cut),
    .segment_writes (segment_writes),
    .write_valid    (write_valid),
    .write_open     (write_open),
    .write_done     (write_done),
    .write_quad     (write_quad),
    .write_data     (write_data),
    .write_flags    (write_flags),
    .open_count     (open_count)
  );

  // The descriptor fields are offered while the resolved beat waits, which
  // keeps the stall chain off the field FIFO's write enables.
  assign push_offer = beat_valid_q ? slot_valid : 2'b00;

  sdu_queue u_sdu_queue (
    .clk         (gated_clk),
    .rst         (rst),
    .requested   (requested),
    .push_offer  (push_offer),
    .push_valid  (push_valid),
    .push_fields (push_fields),
    .grant_valid (grant_valid),
    .grant_ok    (grant_ok),
    .grant_queue (grant_queue),
    .grant_start (grant_start),
    .grant_base  (grant_base),
    .grant_last  (grant_last),
    .head_valid  (sdu_valid),
    .head_fields (sdu_fields),
    .head_known  (sdu_known),
    .head_ok     (sdu_ok),
    .head_queue  (sdu_queue_index),
    .head_start  (sdu_start),
    .head_base   (sdu_base),
    .head_last   (sdu_last),
    .next_known  (sdu_next_known),
    .next_ok     (sdu_next_ok),
    .pop         (sdu_pop),
    .room        (sdu_room),
    .busy        (sdu_busy)
  );

  line_fifo u_line_fifo (
    .clk             (gated_clk),
    .rst             (rst),
    .advance         (advance_align),
    .write_valid     (write_valid),
    .write_open      (write_open),
    .write_done      (write_done),
    .write_quad      (write_quad),
    .write_data      (write_data),
    .write_flags     (write_flags),
    .free            (line_free),
    .sdu_known       (sdu_known),
    .sdu_ok          (sdu_ok),
    .sdu_fields      (sdu_fields),
    .sdu_queue       (sdu_queue_index),
    .sdu_start       (sdu_start),
    .sdu_base        (sdu_base),
    .sdu_last        (sdu_last),
    .sdu_next_known  (sdu_next_known),
    .sdu_next_ok     (sdu_next_ok),
    .sdu_pop         (sdu_pop),
    .line_valid      (line_valid),
    .line_write      (line_write),
    .line_bank       (line_bank),
    .line_row        (line_row),
    .line_data       (line_data),
    .line_desc_valid (line_desc_valid),
    .line_desc       (line_desc),
    .line_grant      (line_grant),
    .busy            (line_busy)
  );

  // --------------------------------------------------------------------------
  // Control elements
  // --------------------------------------------------------------------------

  ce_stage #(
    .LANE (LANE)
  ) u_ce_stage (
    .clk            (gated_clk),
    .rst            (rst),
    .write          (advance_classify),
    .need           (beat_ce_entries),
    .slots          (beat_ce_slots),
    .headers        (beat_ce_headers),
    .room           (ce_room),
    .beat_window    (beat_window),
    .beat_limit     (beat_limit),
    .beat_last      (beat_last),
    .beat_side      (beat_side),
    .beat_chain     (beat_chain),
    .beat_skip      (beat_skip),
    .beat_kind      (beat_kind),
    .beat_ce_header (beat_ce_header),
    .beat_first     (beat_first),
    .beat_stop      (beat_stop),
    .ce_valid       (ce_valid),
    .ce_entry       (ce_entry),
    .ce_pop         (ce_pop),
    .busy           (ce_busy)
  );

  // --------------------------------------------------------------------------
  // Root gate enable, free clock
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    wake_q <= rst || accept || head_valid || candidate_valid_q || beat_valid_q || segment_valid_q ||
              line_busy || sdu_busy || ce_busy;
  end

  assign wake = wake_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge gated_clk) disable iff (rst) !line_valid || sdu_valid);

endmodule
