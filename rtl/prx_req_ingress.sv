// Request stream ingress, live tags, namespace formats, records and BIST start.
module prx_req_ingress
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,           // synchronizer output
  input  logic         scan_en,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,

  // SPAN CALCULATOR
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [7:0]   rq_tag,
  output logic [31:0]  rq_page,
  output logic [1:0]   rq_first,
  output logic [2:0]   rq_count,
  output logic [3:0]   rq_format,
  output logic [31:0]  rq_reference,

  // RECORDS TO THE MERGE
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [255:0] rec_data,
  output logic [7:0]   rec_tid,
  output logic [7:0]   rec_tuser,

  // COMPLETED READS
  input  logic         done_valid,
  input  logic [7:0]   done_tag,

  // DROPPED CODEWORDS
  input  logic [3:0]   drop,                // one pulse a codeword, bit k from slice k

  // BIST
  output logic         bist_start,
  input  logic [3:0]   slice_bist_done,
  input  logic [31:0]  slice_bist_fail,
  input  logic         mbist_done,
  input  logic [1:0]   context_bist_fail,   // context A, context B
  input  logic [1:0]   merge_bist_fail      // merge macro 0, merge macro 1
);

  localparam logic [1:0] STATE_LOOK = 2'd0;
  localparam logic [1:0] STATE_EXEC = 2'd1;
  localparam logic [1:0] STATE_BIST = 2'd2;

  // REQUEST SKID BUFFER
  logic        req_ready_q;
  logic        head_valid_q;
  logic [95:0] head_q;
  logic        spare_valid_q;
  logic [95:0] spare_q;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        spare_load;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        head_clk;
  logic        spare_clk;

  assign push = req_valid & req_ready_q;
  assign head_load = ~head_valid_q | pop;
  assign spare_load = push & head_valid_q & (spare_valid_q | ~pop);
  assign head_valid_next = head_load ? (spare_valid_q | push) : 1'b1;
  assign spare_valid_next = spare_valid_q ? (~pop | push) : spare_load;

  prx_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  prx_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid_q) begin
      head_q <= spare_q;
    end else begin
      head_q <= req_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= req_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // HEAD FIELDS
  logic [1:0]  head_kind;
  logic [31:0] head_page;
  logic [31:0] head_reference;
  logic [1:0]  head_first;
  logic [2:0]  head_count;
  logic [3:0]  head_namespace;
  logic [7:0]  head_tag;
  logic [3:0]  head_format_namespace;
  logic [3:0]  head_format_value;
  logic [3:0]  head_register;

  assign head_kind = head_q[95:94];
  assign head_page = head_q[31:0];
  assign head_reference = head_q[63:32];
  assign head_first = head_q[65:64];
  assign head_count = head_q[68:66];
  assign head_namespace = head_q[72:69];
  assign head_tag = head_q[80:73];
  assign head_format_namespace = head_q[3:0];
  assign head_format_value = head_q[7:4];
  assign head_register = head_q[3:0];

  // STATE
  logic [1:0] state_q;
  logic       look_live_q;
  logic       look_legal_q;
  logic [3:0] look_format_q;
  logic       hold_q;
  logic       rq_valid_q;
  logic       rec_valid_q;
  logic       live_any_q;
  logic       bist_start_q;
  logic       bist_ran_q;
  logic [4:0] bist_finished_q;
  logic [255:0] live_q;
  logic [63:0]  format_q;

  // EXECUTE DECISION
  logic exec;
  logic is_read;
  logic is_format;
  logic is_bist;
  logic is_readback;
  logic accept_read;
  logic reject_read;
  logic send_readback;
  logic write_format;
  logic live_wait;
  logic start_bist;
  logic bist_end;
  logic load_record;
  logic hold_next;

  assign exec = (state_q == STATE_EXEC);
  assign is_read = (head_kind == KIND_READ);
  assign is_format = (head_kind == KIND_FORMAT);
  assign is_bist = (head_kind == KIND_BIST);
  assign is_readback = (head_kind == KIND_READBACK);

  assign reject_read = exec & is_read & ~look_legal_q & ~rec_valid_q;
  assign live_wait = exec & is_read & look_legal_q & look_live_q;
  assign accept_read = exec & is_read & look_legal_q & ~look_live_q & ~rq_valid_q;
  assign write_format = exec & is_format;
  assign send_readback = exec & is_readback & ~rec_valid_q;
  assign start_bist = exec & is_bist & ~live_any_q & ~rec_valid_q;
  assign bist_end = (state_q == STATE_BIST) & (&bist_finished_q);
  assign load_record = reject_read | send_readback;
  assign pop = reject_read | accept_read | write_format | send_readback | bist_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_LOOK;
    end else begin
      case (state_q)
        STATE_LOOK: begin
          if (head_valid_q) begin
            state_q <= STATE_EXEC;
          end
        end
        STATE_EXEC: begin
          if (start_bist) begin
            state_q <= STATE_BIST;
          end else if (pop) begin
            state_q <= STATE_LOOK;
          end
        end
        default: begin
          if (bist_end) begin
            state_q <= STATE_LOOK;
          end
        end
      endcase
    end
  end

  // LOOK UP
  // The flags are refreshed every cycle, so a waiting read sees its tag freed
  // one cycle late. Only this unit sets live bits, which means a flag can never
  // show a taken tag as free.
  logic legal;

  assign legal = (head_count != 3'd0) & (({2'b00, head_first} + {1'b0, head_count}) <= 4'd4);

  always_ff @(posedge clk) begin
    look_live_q <= live_q[head_tag];
    look_legal_q <= legal;
    look_format_q <= format_q[4*head_namespace +: 4];
  end

  // READY
  // The stream is held while the head waits for a live tag or for BIST.
  // The synchronizer output also clears the ready flop, so ready falls no
  // later than the first unit behind it enters reset.
  assign hold_next = (hold_q | live_wait | (exec & is_bist)) & ~pop;

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      hold_q <= 1'b0;
      req_ready_q <= 1'b0;
    end else begin
      hold_q <= hold_next;
      req_ready_q <= ~spare_valid_next & ~hold_next;
    end
  end

  assign req_ready = req_ready_q;

  // LIVE TAGS
  // Tags are decoded as a 16 x 16 grid of row and column selects.
  logic [15:0] set_row;
  logic [15:0] set_column;
  logic [15:0] clear_row;
  logic [15:0] clear_column;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      set_row[n] = accept_read & (head_tag[7:4] == 4'(n));
      set_column[n] = (head_tag[3:0] == 4'(n));
      clear_row[n] = done_valid & (done_tag[7:4] == 4'(n));
      clear_column[n] = (done_tag[3:0] == 4'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      live_any_q <= 1'b0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        live_q[t] <= (live_q[t] & ~(clear_row[t/16] & clear_column[t%16])) | (set_row[t/16] & set_column[t%16]);
      end
      live_any_q <= |live_q;
    end
  end

  // NAMESPACE FORMATS
  always_ff @(posedge clk) begin
    if (rst) begin
      format_q <= '0;
    end else if (write_format) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        if (head_format_namespace == 4'(n)) begin
          format_q[4*n +: 4] <= head_format_value;
        end
      end
    end
  end

  // SPAN REQUEST
  logic        rq_clk;
  logic [7:0]  rq_tag_q;
  logic [31:0] rq_page_q;
  logic [1:0]  rq_first_q;
  logic [2:0]  rq_count_q;
  logic [3:0]  rq_format_q;
  logic [31:0] rq_reference_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid_q <= 1'b0;
    end else if (accept_read) begin
      rq_valid_q <= 1'b1;
    end else if (rq_ready) begin
      rq_valid_q <= 1'b0;
    end
  end

  prx_clock_gate u_rq_gate (
    .clk       (clk),
    .enable    (accept_read),
    .scan_en   (scan_en),
    .gated_clk (rq_clk)
  );

  always_ff @(posedge rq_clk) begin
    rq_tag_q <= head_tag;
    rq_page_q <= head_page;
    rq_first_q <= head_first;
    rq_count_q <= head_count;
    rq_format_q <= look_format_q;
    rq_reference_q <= head_reference;
  end

  assign rq_valid = rq_valid_q;
  assign rq_tag = rq_tag_q;
  assign rq_page = rq_page_q;
  assign rq_first = rq_first_q;
  assign rq_count = rq_count_q;
  assign rq_format = rq_format_q;
  assign rq_reference = rq_reference_q;

  // DROP COUNTERS
  logic [63:0] drop_count;

  for (genvar k = 0; k < 4; k++) begin : g_drop
    logic        count_enable;
    logic        count_clk;
    logic [15:0] count_q;

    assign count_enable = rst | (drop[k] & ~(&count_q));

    prx_clock_gate u_drop_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count_q <= 16'd0;
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    assign drop_count[16*k +: 16] = count_q;
  end

  // BIST SEQUENCE
  // Done is taken on its rising edge, so a controller that still holds done
  // from the previous run is not counted until it finishes the new one.
  logic [4:0] bist_done;
  logic [4:0] bist_done_last_q;

  assign bist_done = {mbist_done, slice_bist_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
      bist_ran_q <= 1'b0;
      bist_done_last_q <= '0;
      bist_finished_q <= '0;
    end else begin
      bist_start_q <= start_bist;
      bist_ran_q <= bist_ran_q | bist_end;
      bist_done_last_q <= bist_done;
      if (start_bist) begin
        bist_finished_q <= '0;
      end else begin
        bist_finished_q <= bist_finished_q | (bist_done & ~bist_done_last_q);
      end
    end
  end

  assign bist_start = bist_start_q;

  // READBACK VALUES
  // Every controller holds its fail bits after a run, so they are read live.
  logic [3:0]  bist_macro_fail;
  logic [65:0] bist_status;
  logic [95:0] readback_value;

  assign bist_macro_fail = {merge_bist_fail, context_bist_fail};

  always_comb begin
    bist_status = '0;
    if (bist_ran_q) begin
      bist_status[31:0] = slice_bist_fail;
      bist_status[35:32] = bist_macro_fail;
      bist_status[64] = 1'b1;
      bist_status[65] = ~(|slice_bist_fail) & ~(|bist_macro_fail);
    end
  end

  always_comb begin
    case (head_register)
      4'd0: readback_value = {30'd0, bist_status};
      4'd1: readback_value = {32'd0, format_q};
      4'd2: readback_value = {32'd0, drop_count};
      default: readback_value = '0;
    endcase
  end

  // RECORD BUFFER
  logic        rec_clk;
  logic [95:0] rec_payload_q;
  logic [7:0]  rec_tid_q;
  logic [1:0]  rec_kind_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
    end else if (load_record) begin
      rec_valid_q <= 1'b1;
    end else if (rec_ready) begin
      rec_valid_q <= 1'b0;
    end
  end

  prx_clock_gate u_rec_gate (
    .clk       (clk),
    .enable    (load_record),
    .scan_en   (scan_en),
    .gated_clk (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_tid_q <= head_tag;
    if (is_read) begin
      rec_payload_q <= head_q;
      rec_kind_q <= BURST_ERROR;
    end else begin
      rec_payload_q <= readback_value;
      rec_kind_q <= BURST_READBACK;
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data = {160'd0, rec_payload_q};
  assign rec_tid = rec_tid_q;
  assign rec_tuser = {6'd0, rec_kind_q};

endmodule
