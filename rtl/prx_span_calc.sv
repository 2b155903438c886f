// Queues accepted reads by slice and turns each into span messages and flash commands.
module prx_span_calc
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [7:0]   rq_tag,
  input  logic [31:0]  rq_page,
  input  logic [1:0]   rq_first,
  input  logic [2:0]   rq_count,
  input  logic [3:0]   rq_format,
  input  logic [31:0]  rq_reference,

  output logic [3:0]   iss_valid,
  output logic [3:0]   iss_kind,
  output logic [255:0] iss_data,

  input  logic [3:0]   rel_entry,
  input  logic [3:0]   rel_slot_valid,
  input  logic [11:0]  rel_slot,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_fail
);

  function automatic logic [1:0] round_robin(input logic [3:0] candidates, input logic [1:0] start);
    logic [7:0] doubled;
    logic [3:0] rotated;
    doubled = {candidates, candidates} >> start;
    rotated = doubled[3:0];
    if (rotated[0]) begin
      round_robin = start;
    end else if (rotated[1]) begin
      round_robin = start + 2'd1;
    end else if (rotated[2]) begin
      round_robin = start + 2'd2;
    end else begin
      round_robin = start + 2'd3;
    end
  endfunction

  // QUEUE STATE
  logic [3:0]   engine_busy;
  logic [3:0]   queued;                   // reads wait in the context memories
  logic [7:0]   head [4];
  logic [7:0]   tail [4];
  logic [127:0] tail_reference;           // reference tag of each tail, written to B with its link

  // ACCEPTANCE
  // A read for an idle slice with an empty queue goes straight to its engine. Any other read is
  // written to A, and when the queue holds reads it is linked behind the tail through B.
  logic       rq_ready_q;
  logic       accept;
  logic [1:0] request_slice;
  logic [3:0] target;
  logic [3:0] activate;
  logic [3:0] append;
  logic [3:0] link;

  assign rq_ready = rq_ready_q;
  assign accept = rq_valid && rq_ready_q;
  assign request_slice = rq_page[1:0];
  assign target = accept ? (4'b0001 << request_slice) : 4'b0000;
  assign activate = target & ~engine_busy & ~queued;
  assign append = target & (engine_busy | queued);
  assign link = target & queued;

  // FETCH
  // The slice to fetch is chosen a cycle before its read goes to the memories, and fetches for
  // different slices can follow each other every cycle. Acceptance stops in the cycle after the
  // choice and resumes once the data has returned. A fetched slice's queue therefore cannot
  // change while its link is in flight.
  logic [3:0]  fetching;                  // fetch chosen and not yet loaded
  logic [3:0]  fetch_request;
  logic [1:0]  fetch_pick;
  logic [1:0]  fetch_pointer;
  logic        fetch_issue;               // fetch read goes to the memories
  logic [7:0]  fetch_address;
  logic [2:0]  fetch_stage;               // read data is valid in stage 2
  logic [1:0]  fetch_slice [4];           // issue, then one for each stage
  logic [1:0]  fetch_slice_load;
  logic        fetch_load;
  logic        fetch_last;                // fetched read is the tail (reference from flops)
  logic [31:0] fetch_reference;

  assign fetch_request = queued & ~engine_busy & ~fetching;
  assign fetch_pick = round_robin(fetch_request, fetch_pointer);
  assign fetch_slice_load = fetch_slice[3];
  assign fetch_load = fetch_stage[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_ready_q <= 1'b0;
      fetch_issue <= 1'b0;
      fetch_address <= 8'd0;
      fetch_stage <= 3'b000;
      fetch_pointer <= 2'd0;
      fetching <= 4'b0000;
      fetch_last <= 1'b0;
      fetch_reference <= 32'd0;
      for (int i = 0; i < 4; i++) begin
        fetch_slice[i] <= 2'd0;
      end
    end else begin
      rq_ready_q <= !bist_active && (fetch_request == 4'b0000) && !fetch_issue && !fetch_stage[0] && !fetch_stage[1];
      fetch_issue <= fetch_request != 4'b0000;
      fetch_address <= head[fetch_pick];
      fetch_stage <= {fetch_stage[1:0], fetch_issue};
      fetch_slice[0] <= fetch_pick;
      fetch_slice[1] <= fetch_slice[0];
      fetch_slice[2] <= fetch_slice[1];
      fetch_slice[3] <= fetch_slice[2];
      if (fetch_stage[1]) begin
        fetch_last <= head[fetch_slice[2]] == tail[fetch_slice[2]];
        fetch_reference <= tail_reference[32 * fetch_slice[2] +: 32];
      end
      if (fetch_request != 4'b0000) begin
        fetch_pointer <= fetch_pick + 2'd1;
      end
      fetching <= (fetching & ~(fetch_load ? 4'b0001 << fetch_slice_load : 4'b0000))
                | ((fetch_request != 4'b0000) ? 4'b0001 << fetch_pick : 4'b0000);
    end
  end

  // CONTEXT MEMORIES
  // A holds {format, count, first, page} and B holds {link, reference}. B of a read is written
  // only when the next read is linked behind it, which is why the tail's reference tag is kept
  // in flops.
  logic        context_a_ce;
  logic        context_a_we;
  logic [7:0]  context_a_addr;
  logic [63:0] context_a_wdata;
  logic [63:0] context_a_rdata;
  logic        context_b_ce;
  logic        context_b_we;
  logic [7:0]  context_b_addr;
  logic [63:0] context_b_wdata;
  logic [63:0] context_b_rdata;

  assign context_a_ce = (append != 4'b0000) || fetch_issue;
  assign context_a_we = append != 4'b0000;
  assign context_a_addr = fetch_issue ? fetch_address : rq_tag;
  assign context_a_wdata = {23'd0, rq_format, rq_count, rq_first, rq_page};
  assign context_b_ce = (link != 4'b0000) || fetch_issue;
  assign context_b_we = link != 4'b0000;
  assign context_b_addr = fetch_issue ? fetch_address : tail[request_slice];
  assign context_b_wdata = {24'd0, rq_tag, tail_reference[32 * request_slice +: 32]};

  prx_sram_256x64 u_context_a (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ce          (context_a_ce),
    .we          (context_a_we),
    .addr        (context_a_addr),
    .wdata       (context_a_wdata),
    .rdata       (context_a_rdata),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  prx_sram_256x64 u_context_b (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ce          (context_b_ce),
    .we          (context_b_we),
    .addr        (context_b_addr),
    .wdata       (context_b_wdata),
    .rdata       (context_b_rdata),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        head[k] <= 8'd0;
        tail[k] <= 8'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (append[k]) begin
          tail[k] <= rq_tag;
          if (!queued[k]) begin
            head[k] <= rq_tag;
            queued[k] <= 1'b1;
          end
        end else if (fetch_load && (fetch_slice_load == 2'(k))) begin
          if (fetch_last) begin
            queued[k] <= 1'b0;
          end else begin
            head[k] <= context_b_rdata[39:32];
          end
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_tail
    logic        reference_clock;
    logic [31:0] reference;

    prx_clock_gate u_reference_gate (
      .clk       (clk),
      .enable    (append[k] || rst),
      .scan_en   (scan_en),
      .gated_clk (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
      if (rst) begin
        reference <= 32'd0;
      end else begin
        reference <= rq_reference;
      end
    end

    assign tail_reference[32 * k +: 32] = reference;
  end

  // ENGINE LOAD
  logic [7:0]  load_tag;
  logic [31:0] load_page;
  logic [1:0]  load_first;
  logic [2:0]  load_count;
  logic [3:0]  load_format;
  logic [31:0] load_reference;
  logic [3:0]  load;

  assign load_tag = fetch_load ? head[fetch_slice_load] : rq_tag;
  assign load_page = fetch_load ? context_a_rdata[31:0] : rq_page;
  assign load_first = fetch_load ? context_a_rdata[33:32] : rq_first;
  assign load_count = fetch_load ? context_a_rdata[36:34] : rq_count;
  assign load_format = fetch_load ? context_a_rdata[40:37] : rq_format;
  assign load_reference = !fetch_load ? rq_reference : (fetch_last ? fetch_reference : context_b_rdata[31:0]);
  assign load = activate | (fetch_load ? (4'b0001 << fetch_slice_load) : 4'b0000);

  // SLICE ENGINES
  logic [3:0]   command_valid;
  logic [3:0]   command_taken;
  logic [255:0] command;

  for (genvar k = 0; k < 4; k++) begin : g_engine
    prx_span_engine #(
      .SLICE (2'(k))
    ) u_engine (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .load           (load[k]),
      .load_tag       (load_tag),
      .load_page      (load_page),
      .load_first     (load_first),
      .load_count     (load_count),
      .load_format    (load_format),
      .load_reference (load_reference),
      .busy           (engine_busy[k]),
      .rel_entry      (rel_entry[k]),
      .rel_slot_valid (rel_slot_valid[k]),
      .rel_slot       (rel_slot[3 * k +: 3]),
      .iss_valid      (iss_valid[k]),
      .iss_kind       (iss_kind[k]),
      .iss_data       (iss_data[64 * k +: 64]),
      .command_valid  (command_valid[k]),
      .command_taken  (command_taken[k]),
      .command        (command[64 * k +: 64])
    );
  end

  // COMMAND PORT
  prx_cmd_arbiter u_cmd_arbiter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (command_valid),
    .command   (command),
    .taken     (command_taken),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

endmodule
