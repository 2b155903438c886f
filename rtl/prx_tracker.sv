// Sector entries and codeword slots of one slice.
module prx_tracker
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         iss_valid,
  input  logic         iss_kind,
  input  logic [53:0]  iss_data,

  output logic [6:0]   slot_waiting,
  output logic [55:0]  slot_tag,
  output logic [20:0]  slot_codeword,
  output logic [223:0] slot_seed,
  input  logic         fill_accept,
  input  logic [2:0]   fill_accept_slot,
  input  logic         fill_done,
  input  logic [2:0]   fill_done_slot,
  input  logic         fill_seed_error,
  input  logic         fill_framing_error,

  output logic         head_ready,
  output logic [1:0]   head_sector,
  output logic [8:0]   head_slots,
  output logic [2:0]   head_position_ready,
  output logic [5:0]   head_position_errors,   // {framing, seed} of each position
  input  logic         read_finish,
  input  logic         slot_done_valid,
  input  logic [2:0]   slot_done_slot,

  output logic [7:0]   out_tag,
  output logic [1:0]   out_sector,
  output logic [3:0]   out_format,
  output logic [31:0]  out_reference,
  output logic         out_last_sector,
  input  logic         out_finish,

  output logic         rel_entry,
  output logic         rel_slot_valid,
  output logic [2:0]   rel_slot
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAITING = 2'd1;
  localparam logic [1:0] SLOT_FILLING = 2'd2;
  localparam logic [1:0] SLOT_FULL = 2'd3;

  localparam int DESCRIPTOR_BITS = 47;

  // Positions that must be full before the realigner starts a sector. Later
  // positions are read as their slots fill, but their codeword must have
  // started, so a codeword that never comes cannot hold a merge slot.
  localparam int START_POSITIONS = 2;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    if (entry == ENTRY_BITS'(TRACKER_ENTRIES - 1)) begin
      next_entry = '0;
    end else begin
      next_entry = entry + 1'b1;
    end
  endfunction

  // MESSAGE DECODE
  logic                  descriptor_write;
  logic                  slot_write;
  logic [2:0]            message_slot;
  logic [7:0]            message_tag;
  logic [2:0]            message_codeword;
  logic [31:0]           message_page;
  logic [ENTRY_BITS-1:0] message_entry;
  logic [ENTRY_BITS-1:0] message_next_entry;
  logic [1:0]            message_position;
  logic                  message_shared;

  assign descriptor_write = iss_valid & (iss_kind == ISS_DESCRIPTOR);
  assign slot_write = iss_valid & (iss_kind == ISS_SLOT);
  assign message_slot = iss_data[2:0];
  assign message_tag = iss_data[10:3];
  assign message_codeword = iss_data[13:11];
  assign message_page = iss_data[45:14];
  assign message_entry = iss_data[46 +: ENTRY_BITS];
  assign message_next_entry = next_entry(message_entry);
  assign message_position = iss_data[52:51];
  assign message_shared = iss_data[53];

  // RING POINTERS
  logic [ENTRY_BITS-1:0] tail_q;       // next entry to take a descriptor
  logic [ENTRY_BITS-1:0] read_q;       // entry that the realigner reads next
  logic [ENTRY_BITS-1:0] out_q;        // oldest entry, leaving on sec_*

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= '0;
      read_q <= '0;
      out_q <= '0;
    end else begin
      if (descriptor_write) begin
        tail_q <= next_entry(tail_q);
      end
      if (read_finish) begin
        read_q <= next_entry(read_q);
      end
      if (out_finish) begin
        out_q <= next_entry(out_q);
      end
    end
  end

  // ENTRIES
  logic [TRACKER_ENTRIES-1:0]                      valid_q;        // entry holds a descriptor
  logic [TRACKER_ENTRIES-1:0]                      descriptor_load;
  logic [TRACKER_ENTRIES-1:0]                      entry_free;
  logic [TRACKER_ENTRIES-1:0][DESCRIPTOR_BITS-1:0] descriptor;
  logic [TRACKER_ENTRIES-1:0][2:0]                 bound;
  logic [TRACKER_ENTRIES-1:0][8:0]                 bound_slots;

  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    logic                       descriptor_clk;
    logic [DESCRIPTOR_BITS-1:0] descriptor_q;
    logic [2:0]                 bound_q;         // position bound to a slot
    logic [8:0]                 bound_slots_q;   // slot of each position
    logic                       primary_bind;
    logic                       shared_bind;

    assign descriptor_load[e] = descriptor_write & (tail_q == ENTRY_BITS'(e));
    assign entry_free[e] = out_finish & (out_q == ENTRY_BITS'(e));
    assign primary_bind = slot_write & (message_entry == ENTRY_BITS'(e));
    assign shared_bind = slot_write & message_shared & (message_next_entry == ENTRY_BITS'(e));

    prx_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (descriptor_load[e]),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    // No reset, since an entry is read only while it is valid.
    always_ff @(posedge descriptor_clk) begin
      descriptor_q <= iss_data[DESCRIPTOR_BITS-1:0];
    end

    // A shared codeword binds the last position of this entry and position 0
    // of the next one with the same message.
    always_ff @(posedge clk) begin
      if (rst || descriptor_load[e]) begin
        bound_q <= '0;
        bound_slots_q <= '0;
      end else begin
        for (int p = 0; p < 3; p++) begin
          if ((primary_bind && message_position == 2'(p)) || (shared_bind && p == 0)) begin
            bound_q[p] <= 1'b1;
            bound_slots_q[3 * p +: 3] <= message_slot;
          end
        end
      end
    end

    assign descriptor[e] = descriptor_q;
    assign bound[e] = bound_q;
    assign bound_slots[e] = bound_slots_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q | descriptor_load) & ~entry_free;
    end
  end

  // SLOTS
  logic       release_q;
  logic [2:0] release_slot_q;
  logic [7:0] slot_full;
  logic [7:0] slot_started;
  logic [7:0] slot_seed_error;
  logic [7:0] slot_framing_error;
  logic [6:0] slot_free_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      release_slot_q <= '0;
    end else begin
      release_q <= slot_done_valid;
      release_slot_q <= slot_done_slot;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        expect_clk;
    logic        load;
    logic        accept;
    logic        done;
    logic        reader_done;
    logic [1:0]  state_q;
    logic [1:0]  readers_q;      // sectors still to read the slot
    logic        seed_error_q;
    logic        framing_error_q;
    logic [7:0]  tag_q;
    logic [2:0]  codeword_q;
    logic [31:0] seed_q;

    assign load = slot_write & (message_slot == 3'(k));
    assign accept = fill_accept & (fill_accept_slot == 3'(k));
    assign done = fill_done & (fill_done_slot == 3'(k));
    assign reader_done = release_q & (release_slot_q == 3'(k)) & (state_q == SLOT_FULL);

    prx_clock_gate u_expect_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (expect_clk)
    );

    // No reset, since the ingress compares only against a waiting slot.
    always_ff @(posedge expect_clk) begin
      tag_q <= message_tag;
      codeword_q <= message_codeword;
      seed_q <= header_seed(message_page, message_codeword);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= SLOT_FREE;
        readers_q <= '0;
        seed_error_q <= 1'b0;
        framing_error_q <= 1'b0;
      end else if (load) begin
        state_q <= SLOT_WAITING;
        readers_q <= message_shared ? 2'd2 : 2'd1;
        seed_error_q <= 1'b0;
        framing_error_q <= 1'b0;
      end else if (done && (state_q == SLOT_WAITING || state_q == SLOT_FILLING)) begin
        state_q <= SLOT_FULL;
        seed_error_q <= fill_seed_error;
        framing_error_q <= fill_framing_error;
      end else if (accept && state_q == SLOT_WAITING) begin
        state_q <= SLOT_FILLING;
      end else if (reader_done) begin
        readers_q <= readers_q - 2'd1;
        if (readers_q == 2'd1) begin
          state_q <= SLOT_FREE;
        end
      end
    end

    // The ingress compares against this in the cycle in which it decodes a
    // header, so a slot stops waiting in the cycle of its fill_accept and a
    // copy right behind the first one drops.
    assign slot_waiting[k] = (state_q == SLOT_WAITING) & ~accept;
    assign slot_tag[8 * k +: 8] = tag_q;
    assign slot_codeword[3 * k +: 3] = codeword_q;
    assign slot_seed[32 * k +: 32] = seed_q;

    assign slot_full[k] = state_q == SLOT_FULL;
    assign slot_started[k] = (state_q == SLOT_FILLING) | (state_q == SLOT_FULL);
    assign slot_seed_error[k] = seed_error_q;
    assign slot_framing_error[k] = framing_error_q;
    assign slot_free_now[k] = reader_done & (readers_q == 2'd1);
  end

  assign slot_full[7] = 1'b0;
  assign slot_started[7] = 1'b0;
  assign slot_seed_error[7] = 1'b0;
  assign slot_framing_error[7] = 1'b0;

  // HEAD ENTRY
  // The entry at read_q is copied out in one cycle and checked against the
  // slot table in the next, to keep the entry select and the slot select in
  // separate cycles.
  logic                       entry_valid_q;
  logic [1:0]                 entry_sector_q;
  logic [2:0]                 entry_bound_q;
  logic [8:0]                 entry_slots_q;
  logic                       finish_q;
  logic [DESCRIPTOR_BITS-1:0] read_descriptor;
  logic [2:0]                 entry_needed;
  logic [2:0]                 position_ready;
  logic [2:0]                 position_started;
  logic [5:0]                 position_errors;
  logic                       entry_current;
  logic                       head_ready_q;
  logic [2:0]                 head_position_ready_q;
  logic [5:0]                 head_position_errors_q;

  assign read_descriptor = descriptor[read_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
      entry_sector_q <= '0;
      entry_bound_q <= '0;
      entry_slots_q <= '0;
      finish_q <= 1'b0;
    end else begin
      entry_valid_q <= valid_q[read_q];
      entry_sector_q <= read_descriptor[9:8];
      entry_bound_q <= bound[read_q];
      entry_slots_q <= bound_slots[read_q];
      finish_q <= read_finish;
    end
  end

  assign entry_needed = (entry_sector_q == 2'd0) ? 3'b011 : 3'b111;

  // A position that the sector does not read counts as ready.
  for (genvar p = 0; p < 3; p++) begin : g_position
    logic [2:0] slot;

    assign slot = entry_slots_q[3 * p +: 3];
    assign position_ready[p] = ~entry_needed[p] | (entry_bound_q[p] & slot_full[slot]);
    assign position_started[p] = ~entry_needed[p] | (entry_bound_q[p] & slot_started[slot]);
    assign position_errors[2 * p] = entry_needed[p] & slot_seed_error[slot];
    assign position_errors[2 * p + 1] = entry_needed[p] & slot_framing_error[slot];
  end

  // Nothing is ready for two cycles after a sector's last read, while the
  // copies above still belong to the entry just read.
  assign entry_current = ~read_finish & ~finish_q & entry_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready_q <= 1'b0;
      head_position_ready_q <= '0;
      head_position_errors_q <= '0;
    end else begin
      head_ready_q <= entry_current & (&position_ready[START_POSITIONS-1:0]) & (&position_started);
      head_position_ready_q <= {3{entry_current}} & position_ready;
      head_position_errors_q <= position_errors;
    end
  end

  assign head_ready = head_ready_q;
  assign head_sector = entry_sector_q;
  assign head_slots = entry_slots_q;
  assign head_position_ready = head_position_ready_q;
  assign head_position_errors = head_position_errors_q;

  // OLDEST ENTRY
  logic [DESCRIPTOR_BITS-1:0] out_descriptor;

  assign out_descriptor = descriptor[out_q];
  assign out_tag = out_descriptor[7:0];
  assign out_sector = out_descriptor[9:8];
  assign out_format = out_descriptor[13:10];
  assign out_reference = out_descriptor[45:14];
  assign out_last_sector = out_descriptor[46];

  // RELEASES
  // A slot is cleared one cycle before its release is reported, and an entry
  // is reported one cycle after its last beat is at the port.
  logic       entry_pending_q;
  logic       slot_pending_q;
  logic [2:0] slot_pending_index_q;
  logic       rel_entry_q;
  logic       rel_slot_valid_q;
  logic [2:0] rel_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_pending_q <= 1'b0;
      slot_pending_q <= 1'b0;
      slot_pending_index_q <= '0;
      rel_entry_q <= 1'b0;
      rel_slot_valid_q <= 1'b0;
      rel_slot_q <= '0;
    end else begin
      entry_pending_q <= out_finish;
      slot_pending_q <= |slot_free_now;
      slot_pending_index_q <= release_slot_q;
      rel_entry_q <= entry_pending_q;
      rel_slot_valid_q <= slot_pending_q;
      rel_slot_q <= slot_pending_index_q;
    end
  end

  assign rel_entry = rel_entry_q;
  assign rel_slot_valid = rel_slot_valid_q;
  assign rel_slot = rel_slot_q;

endmodule
