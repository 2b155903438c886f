// Decoder port ingress with the skid buffer, header and length checks and the bank write FIFO.
module prx_ingress
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [127:0] dec_data,
  input  logic [15:0]  dec_tag,
  input  logic         dec_last,
  input  logic [6:0]   slot_waiting,
  input  logic [55:0]  slot_tag,
  input  logic [20:0]  slot_codeword,
  input  logic [223:0] slot_seed,
  output logic         fill_accept,
  output logic [2:0]   fill_accept_slot,
  output logic         fill_done,
  output logic [2:0]   fill_done_slot,
  output logic         fill_seed_error,
  output logic         fill_framing_error,
  output logic         drop,
  output logic         wr_valid,
  output logic [2:0]   wr_slot,
  output logic [7:0]   wr_beat,
  output logic [127:0] wr_data,
  output logic         wr_urgent,
  input  logic         wr_accept,
  input  logic         scan_en
);

  localparam int SKID_DEPTH = 2;
  localparam int FIFO_DEPTH = 4;
  localparam logic [7:0] FINAL_BEAT = 8'(CODEWORD_BEATS - 1);
  localparam logic [7:0] PAST_BEAT = 8'(CODEWORD_BEATS);
  localparam logic [7:0] LAST_PAYLOAD_BEAT = 8'(PAYLOAD_BEATS);

  // SKID BUFFER
  logic         ready_q;
  logic         skid_write_q;
  logic         skid_read_q;
  logic [1:0]   skid_count_q;
  logic         skid_push;
  logic         take;
  logic [1:0]   skid_count_next;
  logic [SKID_DEPTH-1:0][144:0] skid_entries;   // last, tag, data
  logic [SKID_DEPTH-1:0]        skid_match;
  logic [SKID_DEPTH-1:0][3:0]   skid_seed_groups;
  logic [6:0]   claimed_q;              // accepted slots still shown as waiting
  logic         head_valid;
  logic [127:0] head_data;
  logic [2:0]   head_slot;
  logic         head_last;

  assign skid_push = dec_valid && ready_q;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic         entry_clk;
    logic [144:0] entry_q;
    logic [13:0]  entry_tag;              // slice field not checked
    logic [2:0]   entry_slot;
    logic [7:0]   slot_match;
    logic [3:0]   entry_seed_groups;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    ((skid_push && (skid_write_q == 1'(e))) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= {dec_last, dec_tag, dec_data};
      end
    end

    assign skid_entries[e] = entry_q;

    // Each entry is checked as a header in parallel, so that the skid read
    // select reaches only the final choice. The tag is compared with every
    // slot before the slot field selects, which keeps the header cycle short.
    assign entry_tag = entry_q[141:128];
    assign entry_slot = entry_tag[13:11];

    always_comb begin
      slot_match = '0;
      for (int k = 0; k < SLOTS; k++) begin
        slot_match[k] = slot_waiting[k]
          && !claimed_q[k]
          && (slot_tag[8 * k +: 8] == entry_tag[7:0])
          && (slot_codeword[3 * k +: 3] == entry_tag[10:8]);
      end
    end

    always_comb begin
      entry_seed_groups = '0;
      if (entry_slot != 3'd7) begin
        for (int g = 0; g < 4; g++) begin
          entry_seed_groups[g] = slot_seed[32 * entry_slot + 8 * g +: 8] != entry_q[8 * g +: 8];
        end
      end
    end

    assign skid_match[e] = slot_match[entry_slot];
    assign skid_seed_groups[e] = entry_seed_groups;
  end

  assign head_valid = skid_count_q != 2'd0;
  assign head_data = skid_entries[skid_read_q][127:0];
  assign head_slot = skid_entries[skid_read_q][141:139];
  assign head_last = skid_entries[skid_read_q][144];

  assign skid_count_next = skid_count_q + 2'(skid_push) - 2'(take);

  // ready is registered, so one more beat can arrive after it falls. It
  // therefore stays high only while at most one entry will be in use.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= '0;
    end else begin
      ready_q <= !hold && (skid_count_next <= 2'd1);
      skid_write_q <= skid_write_q ^ skid_push;
      skid_read_q <= skid_read_q ^ take;
      skid_count_q <= skid_count_next;
    end
  end

  assign dec_ready = ready_q;

  // HEADER RESULT
  // The seed result is kept as four byte flags and reduced only when the
  // marker leaves, to keep the full 32-bit compare out of the header cycle.
  logic        match;
  logic [3:0]  seed_groups;            // seed bytes that differ

  assign match = skid_match[skid_read_q];
  assign seed_groups = skid_seed_groups[skid_read_q];

  // BEAT SEQUENCE
  logic [7:0]  beat_q;
  logic        accept_q;
  logic [2:0]  slot_q;
  logic [3:0]  seed_groups_q;
  logic        framing_error_q;
  logic        marker_pending_q;
  logic        fill_accept_q;
  logic [2:0]  fill_accept_slot_q;
  logic        drop_q;
  logic        header;
  logic        payload;
  logic        final_beat;
  logic        ending;
  logic        needs_push;
  logic        fifo_room;
  logic        marker_push;
  logic        beat_push;
  logic        new_marker;

  assign header = beat_q == 8'd0;
  assign payload = (beat_q != 8'd0) && (beat_q <= LAST_PAYLOAD_BEAT);
  assign final_beat = beat_q == FINAL_BEAT;
  assign ending = head_last || final_beat;
  assign needs_push = accept_q && payload;

  // A finished codeword leaves a marker that enters the FIFO in the next
  // cycle, normally beside the next header, which never needs the FIFO. No
  // beat is taken while a marker waits for room, so the codeword's slot and
  // results stay in place until the marker has left.
  assign marker_push = marker_pending_q && fifo_room;
  assign take = head_valid
    && !(marker_pending_q && !fifo_room)
    && !(needs_push && (marker_pending_q || !fifo_room));
  assign beat_push = take && needs_push;
  assign new_marker = take && (header ? (match && head_last) : (accept_q && ending));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      accept_q <= 1'b0;
      slot_q <= '0;
      seed_groups_q <= '0;
      framing_error_q <= 1'b0;
      claimed_q <= '0;
      marker_pending_q <= 1'b0;
      fill_accept_q <= 1'b0;
      fill_accept_slot_q <= '0;
      drop_q <= 1'b0;
    end else begin
      claimed_q <= claimed_q & slot_waiting;
      fill_accept_q <= 1'b0;
      drop_q <= 1'b0;
      marker_pending_q <= marker_pending_q && !marker_push;

      if (take) begin
        if (head_last) begin
          beat_q <= '0;
        end else if (beat_q != PAST_BEAT) begin
          beat_q <= beat_q + 8'd1;
        end

        if (header) begin
          accept_q <= match && !head_last;
          slot_q <= head_slot;
          seed_groups_q <= seed_groups;
          fill_accept_q <= match;
          fill_accept_slot_q <= head_slot;
          drop_q <= !match;
          if (match) begin
            claimed_q[head_slot] <= 1'b1;
          end
        end else if (ending) begin
          accept_q <= 1'b0;
        end
      end

      if (take && ending) begin
        framing_error_q <= !(final_beat && head_last);
      end

      if (new_marker) begin
        marker_pending_q <= 1'b1;
      end
    end
  end

  assign fill_accept = fill_accept_q;
  assign fill_accept_slot = fill_accept_slot_q;
  assign drop = drop_q;

  // WRITE FIFO
  // A marker entry carries no data. Its beat field holds the framing result
  // in bit 1 and the seed result in bit 0. Markers count towards wr_urgent,
  // because a lone beat ahead of markers would otherwise lose every
  // conflict while the markers fill the FIFO.
  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;
  logic [2:0]   fifo_count_q;
  logic         urgent_q;
  logic         fifo_push;
  logic         fifo_pop;
  logic [2:0]   fifo_count_next;
  logic [7:0]   push_beat;
  logic [FIFO_DEPTH-1:0][139:0] fifo_entries;   // marker, slot, beat, data
  logic [FIFO_DEPTH-1:0] head_onehot_q;           // fifo_read_q in one-hot form
  logic [11:0]  head_control;
  logic         head_marker;
  logic         fill_done_q;
  logic [2:0]   fill_done_slot_q;
  logic         fill_seed_error_q;
  logic         fill_framing_error_q;

  assign fifo_room = fifo_count_q != 3'(FIFO_DEPTH);
  assign fifo_push = marker_push || beat_push;
  assign push_beat = marker_push ? {6'd0, framing_error_q, |seed_groups_q} : beat_q - 8'd1;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [139:0] entry_q;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    ((fifo_push && (fifo_write_q == 2'(e))) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= {marker_push, slot_q, push_beat, head_data};
      end
    end

    assign fifo_entries[e] = entry_q;
  end

  // The head's control fields are selected by a one-hot copy of the read
  // pointer. The binary pointer drives the wide data select, so its fan-out
  // stays off the path into the bank arbitration.
  always_comb begin
    head_control = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head_control = head_control | ({12{head_onehot_q[e]}} & fifo_entries[e][139:128]);
    end
  end

  assign {head_marker, wr_slot, wr_beat} = head_control;
  assign wr_data = fifo_entries[fifo_read_q][127:0];
  assign wr_valid = (fifo_count_q != 3'd0) && !head_marker;
  assign wr_urgent = urgent_q;

  assign fifo_pop = (wr_valid && wr_accept) || ((fifo_count_q != 3'd0) && head_marker);
  assign fifo_count_next = fifo_count_q + 3'(fifo_push) - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      head_onehot_q <= FIFO_DEPTH'(1);
      fifo_count_q <= '0;
      urgent_q <= 1'b0;
    end else begin
      fifo_write_q <= fifo_write_q + 2'(fifo_push);
      fifo_read_q <= fifo_read_q + 2'(fifo_pop);
      if (fifo_pop) begin
        head_onehot_q <= {head_onehot_q[FIFO_DEPTH-2:0], head_onehot_q[FIFO_DEPTH-1]};
      end
      fifo_count_q <= fifo_count_next;
      urgent_q <= fifo_count_next >= 3'd2;
    end
  end

  // FILL RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done_q <= 1'b0;
      fill_done_slot_q <= '0;
      fill_seed_error_q <= 1'b0;
      fill_framing_error_q <= 1'b0;
    end else begin
      fill_done_q <= fifo_pop && head_marker;
      fill_done_slot_q <= wr_slot;
      fill_seed_error_q <= wr_beat[0];
      fill_framing_error_q <= wr_beat[1];
    end
  end

  assign fill_done = fill_done_q;
  assign fill_done_slot = fill_done_slot_q;
  assign fill_seed_error = fill_seed_error_q;
  assign fill_framing_error = fill_framing_error_q;

endmodule
