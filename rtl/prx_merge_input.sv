// One slice input of the merge: skid buffer, beat pairing and one word for each macro.
module prx_merge_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sec_valid,
  input  logic [127:0] sec_data,
  input  logic         sec_last,
  input  logic [7:0]   sec_tag,
  input  logic [1:0]   sec_sector,
  input  logic [4:0]   sec_status,
  output logic         sec_ready,

  output logic         slot_request,
  input  logic         slot_grant,
  input  logic [1:0]   slot_grant_index,

  output logic [1:0]   word_full,
  output logic         word_pi,        // word 0 holds the PI beat
  output logic [15:0]  word_addr,      // macro address of each word
  output logic [511:0] word_data,
  input  logic [1:0]   word_take
);

  localparam int SKID_BEATS = 2;
  localparam int READY_LATENCY = 3;     // sec_ready to beat, seen from the merge
  localparam int COUNT_BITS = $clog2(SKID_BEATS + 1);
  localparam int POINTER_BITS = (SKID_BEATS > 1) ? $clog2(SKID_BEATS) : 1;

  // ARRIVING BEAT
  // The PI beat carries zeros above bit 63, so tag, sector and status ride
  // in bits 78:64 and reach the slot registers with the PI word.
  logic [127:0] beat_in;

  assign beat_in = {sec_data[127:79], sec_last ? {sec_status, sec_sector, sec_tag} : sec_data[78:64], sec_data[63:0]};

  // SKID BUFFER
  logic [COUNT_BITS-1:0]   skid_count_q;
  logic [POINTER_BITS-1:0] skid_write_q;
  logic [POINTER_BITS-1:0] skid_read_q;
  logic [SKID_BEATS-1:0][127:0] skid_entries;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_empty;
  logic         head_valid;
  logic [127:0] head_beat;
  logic         place;

  assign skid_empty = skid_count_q == '0;
  assign head_valid = !skid_empty || sec_valid;
  assign head_beat = skid_empty ? beat_in : skid_entries[skid_read_q];
  assign skid_pop = place && !skid_empty;
  assign skid_push = sec_valid && !(place && skid_empty);

  for (genvar e = 0; e < SKID_BEATS; e++) begin : g_skid
    logic         entry_clk;
    logic [127:0] entry_q;

    prx_clock_gate u_gate (
      .clk       (clk),
      .enable    ((skid_push && (skid_write_q == POINTER_BITS'(e))) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= beat_in;
      end
    end

    assign skid_entries[e] = entry_q;
  end

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SKID_BEATS - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= '0;
      skid_write_q <= '0;
      skid_read_q <= '0;
    end else begin
      skid_count_q <= skid_count_q + COUNT_BITS'(skid_push) - COUNT_BITS'(skid_pop);
      if (skid_push) begin
        skid_write_q <= next_pointer(skid_write_q);
      end
      if (skid_pop) begin
        skid_read_q <= next_pointer(skid_read_q);
      end
    end
  end

  // BEAT POSITION
  // Beats 0 to 255 are data and beat 256 is the PI word, which takes word 0
  // like a row 128 so that the next sector starts again on word 0.
  logic [8:0]  position_q;
  logic        slot_valid_q;
  logic [1:0]  slot_q;
  logic        at_pi;
  logic        at_high;
  logic [6:0]  row;
  logic        macro;
  logic [1:0]  low_q;
  logic [1:0]  full_q;
  logic        pi_q;
  logic [1:0]  empty;

  assign at_pi = position_q[8];
  assign at_high = position_q[0];
  assign row = position_q[7:1];
  assign macro = position_q[1];
  assign empty = ~(low_q | full_q);

  // ROOM WITHOUT WRITES
  // The number of coming beats that fit in the two words in order, if no
  // word were written meanwhile.
  logic [2:0]  next_room;
  logic [2:0]  room;

  always_comb begin
    if (row == 7'd127) begin
      next_room = {2'b00, empty[0]};
    end else begin
      next_room = {1'b0, empty[!macro], 1'b0};
    end

    if (at_pi) begin
      room = {2'b00, empty[0]};
    end else if (at_high) begin
      room = 3'd1 + next_room;
    end else if (empty[macro] && (position_q != 9'd0 || slot_valid_q)) begin
      room = 3'd2 + next_room;
    end else begin
      room = 3'd0;
    end
  end

  assign place = head_valid && (room != 3'd0);

  // READY
  // A beat permitted now arrives READY_LATENCY cycles later. Every beat in
  // the skid buffer, arriving now or permitted in the cycles in between must
  // find room even if no word is written meanwhile.
  logic [READY_LATENCY-2:0] permit_q;   // sec_ready in the cycles in between
  logic [1:0]  permit_count_q;
  logic [3:0]  claimed;

  assign claimed = 4'(skid_count_q) + 4'(permit_count_q) + 4'(sec_valid);
  assign sec_ready = !rst && (claimed < 4'(room) + 4'(SKID_BEATS));

  always_ff @(posedge clk) begin
    if (rst) begin
      permit_q <= '0;
      permit_count_q <= '0;
    end else begin
      permit_q <= {permit_q[READY_LATENCY-3:0], sec_ready};
      permit_count_q <= permit_count_q + 2'(sec_ready) - 2'(permit_q[READY_LATENCY-2]);
    end
  end

  // SLOT
  assign slot_request = (position_q == 9'd0) && !slot_valid_q && !skid_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
      slot_q <= '0;
    end else if (slot_grant) begin
      slot_valid_q <= 1'b1;
      slot_q <= slot_grant_index;
    end else if (place && at_pi) begin
      slot_valid_q <= 1'b0;
    end
  end

  // WORD STATE
  logic [1:0][7:0] addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      low_q <= '0;
      full_q <= '0;
      pi_q <= 1'b0;
      addr_q <= '0;
    end else begin
      full_q <= full_q & ~word_take;
      if (word_take[0]) begin
        pi_q <= 1'b0;
      end

      if (place) begin
        if (at_pi) begin
          full_q[0] <= 1'b1;
          pi_q <= 1'b1;
          addr_q[0] <= {slot_q, 6'd0};
          position_q <= '0;
        end else if (at_high) begin
          low_q[macro] <= 1'b0;
          full_q[macro] <= 1'b1;
          position_q <= position_q + 9'd1;
        end else begin
          low_q[macro] <= 1'b1;
          for (int m = 0; m < 2; m++) begin
            if (macro == 1'(m)) begin
              addr_q[m] <= {slot_q, row[6:1]};
            end
          end
          position_q <= position_q + 9'd1;
        end
      end
    end
  end

  // WORD DATA
  for (genvar m = 0; m < 2; m++) begin : g_word
    logic         low_clk;
    logic         high_clk;
    logic [127:0] low_data_q;
    logic [127:0] high_data_q;
    logic         load_low;
    logic         load_high;

    if (m == 0) begin : g_pi
      assign load_low = place && (at_pi || (!at_high && !macro));
    end else begin : g_row
      assign load_low = place && !at_pi && !at_high && macro;
    end
    assign load_high = place && !at_pi && at_high && (macro == 1'(m));

    prx_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (load_low || rst),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    prx_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (load_high || rst),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low_data_q <= '0;
      end else begin
        low_data_q <= head_beat;
      end
    end

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high_data_q <= '0;
      end else begin
        high_data_q <= head_beat;
      end
    end

    assign word_data[256*m +: 256] = {high_data_q, low_data_q};
    assign word_addr[8*m +: 8] = addr_q[m];
  end

  assign word_full = full_q;
  assign word_pi = pi_q;

endmodule
