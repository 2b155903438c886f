// Hands the head read of one slice to that slice as sector descriptors and codeword slots.
module prx_span_engine
  import prx_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        load,
  input  logic [7:0]  load_tag,
  input  logic [31:0] load_page,
  input  logic [1:0]  load_first,
  input  logic [2:0]  load_count,
  input  logic [3:0]  load_format,
  input  logic [31:0] load_reference,
  output logic        busy,

  input  logic        rel_entry,
  input  logic        rel_slot_valid,
  input  logic [2:0]  rel_slot,

  output logic        iss_valid,
  output logic        iss_kind,
  output logic [63:0] iss_data,

  output logic        command_valid,
  input  logic        command_taken,
  output logic [63:0] command
);

  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(TRACKER_ENTRIES - 1);
  localparam logic [ENTRY_BITS:0] ALL_ENTRIES = (ENTRY_BITS + 1)'(TRACKER_ENTRIES);

  // HEAD READ
  logic        active;
  logic [7:0]  tag;
  logic [31:0] page;
  logic [1:0]  last_sector;
  logic [3:0]  format;
  logic [31:0] reference;                 // expected reference tag of the next descriptor

  // PROGRESS
  logic [1:0]            describe_sector;
  logic                  describe_done;
  logic [1:0]            issue_sector;
  logic [1:0]            issue_position;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic                  issue_done;

  // CREDIT MIRROR
  logic [ENTRY_BITS-1:0] entry_next;
  logic [ENTRY_BITS:0]   entry_free;
  logic [SLOTS-1:0]      slot_free;

  // PENDING COMMAND
  logic       pending;
  logic [2:0] pending_slot;
  logic [2:0] pending_codeword;

  // ISSUE POINT
  logic [1:0] final_position;
  logic       sector_end;
  logic       shared;
  logic [2:0] codeword;
  logic [2:0] next_sector;
  logic       current_described;
  logic       next_described;

  assign final_position = (issue_sector == 2'd0) ? 2'd1 : 2'd2;
  assign sector_end = issue_position == final_position;
  assign shared = sector_end && (issue_sector != last_sector);
  assign codeword = first_codeword(issue_sector) + {1'b0, issue_position};
  assign next_sector = {1'b0, issue_sector} + 3'd1;
  assign current_described = describe_done || (describe_sector > issue_sector);
  assign next_described = describe_done || ({1'b0, describe_sector} > next_sector);

  // LOWEST FREE SLOT
  logic [2:0] free_slot;

  always_comb begin
    free_slot = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_free[i]) begin
        free_slot = 3'(i);
      end
    end
  end

  // MESSAGE CHOICE
  logic room;
  logic send_slot;
  logic send_descriptor;
  logic send;
  logic finish;

  // A shared codeword names the next entry too and waits for that entry's descriptor.
  assign room = !pending || command_taken;
  assign send_slot = active && !issue_done && current_described && (!shared || next_described) && (slot_free != '0) && room;
  assign send_descriptor = active && !describe_done && (entry_free != '0) && !send_slot;
  assign send = send_slot || send_descriptor;
  assign finish = active && describe_done && issue_done && room;
  assign busy = active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // READ CONTEXT
  logic context_clock;

  prx_clock_gate u_context_gate (
    .clk       (clk),
    .enable    (load || rst),
    .scan_en   (scan_en),
    .gated_clk (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (rst) begin
      tag <= '0;
      page <= '0;
      last_sector <= '0;
      format <= '0;
    end else begin
      tag <= load_tag;
      page <= load_page;
      last_sector <= load_first + load_count[1:0] - 2'd1;
      format <= load_format;
    end
  end

  // REFERENCE TAG
  logic reference_clock;

  prx_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (load || send_descriptor || rst),
    .scan_en   (scan_en),
    .gated_clk (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    if (rst) begin
      reference <= '0;
    end else if (load) begin
      reference <= load_reference;
    end else begin
      reference <= reference + 32'd1;
    end
  end

  // DESCRIPTOR PROGRESS
  always_ff @(posedge clk) begin
    if (rst) begin
      describe_sector <= 2'd0;
      describe_done <= 1'b0;
    end else if (load) begin
      describe_sector <= load_first;
      describe_done <= 1'b0;
    end else if (send_descriptor) begin
      if (describe_sector == last_sector) begin
        describe_done <= 1'b1;
      end else begin
        describe_sector <= describe_sector + 2'd1;
      end
    end
  end

  // CODEWORD PROGRESS
  // The first entry of a read is the ring position at load, because every earlier
  // descriptor has gone by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_sector <= 2'd0;
      issue_position <= 2'd0;
      issue_entry <= '0;
      issue_done <= 1'b0;
    end else if (load) begin
      issue_sector <= load_first;
      issue_position <= 2'd0;
      issue_entry <= entry_next;
      issue_done <= 1'b0;
    end else if (send_slot) begin
      if (!sector_end) begin
        issue_position <= issue_position + 2'd1;
      end else if (issue_sector == last_sector) begin
        issue_done <= 1'b1;
      end else begin
        issue_sector <= issue_sector + 2'd1;
        issue_position <= 2'd1;
        issue_entry <= (issue_entry == LAST_ENTRY) ? '0 : issue_entry + 1'b1;
      end
    end
  end

  // ENTRY CREDIT
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_next <= '0;
      entry_free <= ALL_ENTRIES;
    end else begin
      if (send_descriptor) begin
        entry_next <= (entry_next == LAST_ENTRY) ? '0 : entry_next + 1'b1;
      end
      if (send_descriptor && !rel_entry) begin
        entry_free <= entry_free - 1'b1;
      end else if (!send_descriptor && rel_entry) begin
        entry_free <= entry_free + 1'b1;
      end
    end
  end

  // SLOT CREDIT
  logic [SLOTS-1:0] slot_claimed;
  logic [SLOTS-1:0] slot_returned;

  assign slot_claimed = send_slot ? (SLOTS'(1) << free_slot) : '0;
  assign slot_returned = rel_slot_valid ? (SLOTS'(1) << rel_slot) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~slot_claimed) | slot_returned;
    end
  end

  // PENDING COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_slot <= 3'd0;
      pending_codeword <= 3'd0;
    end else if (send_slot) begin
      pending <= 1'b1;
      pending_slot <= free_slot;
      pending_codeword <= codeword;
    end else if (command_taken) begin
      pending <= 1'b0;
    end
  end

  // SPAN MESSAGE
  logic [63:0] descriptor;
  logic [63:0] slot_message;
  logic [4:0]  entry_field;
  logic        message_clock;

  assign entry_field = 5'(issue_entry);
  assign descriptor = {17'd0, describe_sector == last_sector, reference, format, describe_sector, tag};
  assign slot_message = {10'd0, shared, issue_position, entry_field, page, codeword, tag, free_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= send;
    end
  end

  prx_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (send || rst),
    .scan_en   (scan_en),
    .gated_clk (message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (rst) begin
      iss_kind <= ISS_DESCRIPTOR;
      iss_data <= '0;
    end else if (send_slot) begin
      iss_kind <= ISS_SLOT;
      iss_data <= slot_message;
    end else begin
      iss_kind <= ISS_DESCRIPTOR;
      iss_data <= descriptor;
    end
  end

  // FLASH COMMAND
  // Column 2304 * codeword is {codeword, codeword, 8'd0}, because 2304 = 2048 + 256.
  assign command_valid = pending;
  assign command = {2'b00, SLICE, pending_slot, pending_codeword, tag, pending_codeword, pending_codeword, 8'd0, page};

endmodule
