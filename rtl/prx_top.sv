// Partial-page read extractor top level with four hardened slices.
module prx_top
  import prx_pkg::*;
(
  input  logic         clk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // REQUEST STREAM
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [95:0]  req_data,

  // FLASH SEQUENCER
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,

  // DECODERS
  input  logic         dec0_valid,
  output logic         dec0_ready,
  input  logic [127:0] dec0_data,
  input  logic [15:0]  dec0_tag,
  input  logic         dec0_last,
  input  logic         dec1_valid,
  output logic         dec1_ready,
  input  logic [127:0] dec1_data,
  input  logic [15:0]  dec1_tag,
  input  logic         dec1_last,
  input  logic         dec2_valid,
  output logic         dec2_ready,
  input  logic [127:0] dec2_data,
  input  logic [15:0]  dec2_tag,
  input  logic         dec2_last,
  input  logic         dec3_valid,
  output logic         dec3_ready,
  input  logic [127:0] dec3_data,
  input  logic [15:0]  dec3_tag,
  input  logic         dec3_last,

  // HOST
  output logic         host_tvalid,
  input  logic         host_tready,
  output logic [255:0] host_tdata,
  output logic [31:0]  host_tkeep,
  output logic         host_tlast,
  output logic [7:0]   host_tid,
  output logic [7:0]   host_tuser,

  // SCAN
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // CLOCK
  logic core_clk;

  prx_clock_mux u_clock_mux (
    .clk       (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // RESET
  logic       rst_sync;
  logic       ingress_rst;
  logic       calc_rst;
  logic       merge_rst;
  logic       mbist_rst;
  logic [3:0] pipe_rst;
  logic [3:0] slice_rst_n;

  prx_reset_sync u_reset_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst_sync)
  );

  prx_reset_tree u_reset_tree (
    .clk         (core_clk),
    .rst_sync    (rst_sync),
    .ingress_rst (ingress_rst),
    .calc_rst    (calc_rst),
    .merge_rst   (merge_rst),
    .mbist_rst   (mbist_rst),
    .pipe_rst    (pipe_rst),
    .slice_rst_n (slice_rst_n)
  );

  // TOP SIDE OF THE SLICE BUSES
  logic [3:0]   calc_iss_valid;
  logic [3:0]   calc_iss_kind;
  logic [255:0] calc_iss_data;
  logic [3:0]   calc_rel_entry;
  logic [3:0]   calc_rel_slot_valid;
  logic [11:0]  calc_rel_slot;
  logic [3:0]   merge_sec_valid;
  logic [511:0] merge_sec_data;
  logic [3:0]   merge_sec_last;
  logic [31:0]  merge_sec_tag;
  logic [7:0]   merge_sec_sector;
  logic [19:0]  merge_sec_status;
  logic [3:0]   merge_sec_ready;
  logic [3:0]   ingress_drop;
  logic         ingress_bist_start;
  logic [3:0]   ingress_slice_bist_done;
  logic [31:0]  ingress_slice_bist_fail;

  // SLICE SIDE OF THE SLICE BUSES
  logic [3:0]   slice_iss_valid;
  logic [3:0]   slice_iss_kind;
  logic [255:0] slice_iss_data;
  logic [3:0]   slice_rel_entry;
  logic [3:0]   slice_rel_slot_valid;
  logic [11:0]  slice_rel_slot;
  logic [3:0]   slice_rel_drop;
  logic [3:0]   slice_sec_valid;
  logic [511:0] slice_sec_data;
  logic [3:0]   slice_sec_last;
  logic [31:0]  slice_sec_tag;
  logic [7:0]   slice_sec_sector;
  logic [19:0]  slice_sec_status;
  logic [3:0]   slice_sec_ready;
  logic [3:0]   slice_bist_start;
  logic [3:0]   slice_bist_done;
  logic [31:0]  slice_bist_fail;

  // REPEATER STAGES
  // The span buses cross most of the die and get one stage each way. The
  // sector buses run only from the slices' north edges to the merge at the
  // centre, under 250 um, and the slices register them, so they have no
  // stage here and the merge sees three cycles from sec_ready to a beat.
  for (genvar k = 0; k < 4; k++) begin : g_repeat
    prx_pipe #(.WIDTH(66), .RESET_WIDTH(1)) u_iss_pipe (
      .clk (core_clk),
      .rst (pipe_rst[k]),
      .d   ({calc_iss_data[64*k +: 64], calc_iss_kind[k], calc_iss_valid[k]}),
      .q   ({slice_iss_data[64*k +: 64], slice_iss_kind[k], slice_iss_valid[k]})
    );

    prx_pipe #(.WIDTH(6), .RESET_WIDTH(3)) u_rel_pipe (
      .clk (core_clk),
      .rst (pipe_rst[k]),
      .d   ({slice_rel_slot[3*k +: 3], slice_rel_drop[k], slice_rel_slot_valid[k], slice_rel_entry[k]}),
      .q   ({calc_rel_slot[3*k +: 3], ingress_drop[k], calc_rel_slot_valid[k], calc_rel_entry[k]})
    );

    assign merge_sec_status[5*k +: 5] = slice_sec_status[5*k +: 5];
    assign merge_sec_sector[2*k +: 2] = slice_sec_sector[2*k +: 2];
    assign merge_sec_tag[8*k +: 8] = slice_sec_tag[8*k +: 8];
    assign merge_sec_last[k] = slice_sec_last[k];
    assign merge_sec_data[128*k +: 128] = slice_sec_data[128*k +: 128];
    assign merge_sec_valid[k] = slice_sec_valid[k];

    prx_pipe #(.WIDTH(1), .RESET_WIDTH(1)) u_sec_ready_pipe (
      .clk (core_clk),
      .rst (pipe_rst[k]),
      .d   (merge_sec_ready[k]),
      .q   (slice_sec_ready[k])
    );

    prx_pipe #(.WIDTH(1), .RESET_WIDTH(1)) u_bist_start_pipe (
      .clk (core_clk),
      .rst (pipe_rst[k]),
      .d   (ingress_bist_start),
      .q   (slice_bist_start[k])
    );

    prx_pipe #(.WIDTH(9), .RESET_WIDTH(1)) u_bist_result_pipe (
      .clk (core_clk),
      .rst (pipe_rst[k]),
      .d   ({slice_bist_fail[8*k +: 8], slice_bist_done[k]}),
      .q   ({ingress_slice_bist_fail[8*k +: 8], ingress_slice_bist_done[k]})
    );
  end

  // SLICES
  prx_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[0]),
    .dec_valid      (dec0_valid),
    .dec_ready      (dec0_ready),
    .dec_data       (dec0_data),
    .dec_tag        (dec0_tag),
    .dec_last       (dec0_last),
    .iss_valid      (slice_iss_valid[0]),
    .iss_kind       (slice_iss_kind[0]),
    .iss_data       (slice_iss_data[63:0]),
    .rel_entry      (slice_rel_entry[0]),
    .rel_slot_valid (slice_rel_slot_valid[0]),
    .rel_slot       (slice_rel_slot[2:0]),
    .rel_drop       (slice_rel_drop[0]),
    .sec_valid      (slice_sec_valid[0]),
    .sec_ready      (slice_sec_ready[0]),
    .sec_data       (slice_sec_data[127:0]),
    .sec_last       (slice_sec_last[0]),
    .sec_tag        (slice_sec_tag[7:0]),
    .sec_sector     (slice_sec_sector[1:0]),
    .sec_status     (slice_sec_status[4:0]),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (slice_bist_done[0]),
    .bist_fail      (slice_bist_fail[7:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  prx_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[1]),
    .dec_valid      (dec1_valid),
    .dec_ready      (dec1_ready),
    .dec_data       (dec1_data),
    .dec_tag        (dec1_tag),
    .dec_last       (dec1_last),
    .iss_valid      (slice_iss_valid[1]),
    .iss_kind       (slice_iss_kind[1]),
    .iss_data       (slice_iss_data[127:64]),
    .rel_entry      (slice_rel_entry[1]),
    .rel_slot_valid (slice_rel_slot_valid[1]),
    .rel_slot       (slice_rel_slot[5:3]),
    .rel_drop       (slice_rel_drop[1]),
    .sec_valid      (slice_sec_valid[1]),
    .sec_ready      (slice_sec_ready[1]),
    .sec_data       (slice_sec_data[255:128]),
    .sec_last       (slice_sec_last[1]),
    .sec_tag        (slice_sec_tag[15:8]),
    .sec_sector     (slice_sec_sector[3:2]),
    .sec_status     (slice_sec_status[9:5]),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (slice_bist_done[1]),
    .bist_fail      (slice_bist_fail[15:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  prx_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[2]),
    .dec_valid      (dec2_valid),
    .dec_ready      (dec2_ready),
    .dec_data       (dec2_data),
    .dec_tag        (dec2_tag),
    .dec_last       (dec2_last),
    .iss_valid      (slice_iss_valid[2]),
    .iss_kind       (slice_iss_kind[2]),
    .iss_data       (slice_iss_data[191:128]),
    .rel_entry      (slice_rel_entry[2]),
    .rel_slot_valid (slice_rel_slot_valid[2]),
    .rel_slot       (slice_rel_slot[8:6]),
    .rel_drop       (slice_rel_drop[2]),
    .sec_valid      (slice_sec_valid[2]),
    .sec_ready      (slice_sec_ready[2]),
    .sec_data       (slice_sec_data[383:256]),
    .sec_last       (slice_sec_last[2]),
    .sec_tag        (slice_sec_tag[23:16]),
    .sec_sector     (slice_sec_sector[5:4]),
    .sec_status     (slice_sec_status[14:10]),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (slice_bist_done[2]),
    .bist_fail      (slice_bist_fail[23:16]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  prx_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n[3]),
    .dec_valid      (dec3_valid),
    .dec_ready      (dec3_ready),
    .dec_data       (dec3_data),
    .dec_tag        (dec3_tag),
    .dec_last       (dec3_last),
    .iss_valid      (slice_iss_valid[3]),
    .iss_kind       (slice_iss_kind[3]),
    .iss_data       (slice_iss_data[255:192]),
    .rel_entry      (slice_rel_entry[3]),
    .rel_slot_valid (slice_rel_slot_valid[3]),
    .rel_slot       (slice_rel_slot[11:9]),
    .rel_drop       (slice_rel_drop[3]),
    .sec_valid      (slice_sec_valid[3]),
    .sec_ready      (slice_sec_ready[3]),
    .sec_data       (slice_sec_data[511:384]),
    .sec_last       (slice_sec_last[3]),
    .sec_tag        (slice_sec_tag[31:24]),
    .sec_sector     (slice_sec_sector[7:6]),
    .sec_status     (slice_sec_status[19:15]),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (slice_bist_done[3]),
    .bist_fail      (slice_bist_fail[31:24]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // REQUEST INGRESS
  logic         rq_valid;
  logic         rq_ready;
  logic [7:0]   rq_tag;
  logic [31:0]  rq_page;
  logic [1:0]   rq_first;
  logic [2:0]   rq_count;
  logic [3:0]   rq_format;
  logic [31:0]  rq_reference;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic [7:0]   rec_tid;
  logic [7:0]   rec_tuser;
  logic         done_valid;
  logic [7:0]   done_tag;
  logic         mbist_done;
  logic [1:0]   context_bist_fail;
  logic [1:0]   merge_bist_fail;

  prx_req_ingress u_req_ingress (
    .clk               (core_clk),
    .rst               (ingress_rst),
    .rst_early         (rst_sync),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_tag            (rq_tag),
    .rq_page           (rq_page),
    .rq_first          (rq_first),
    .rq_count          (rq_count),
    .rq_format         (rq_format),
    .rq_reference      (rq_reference),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_tid           (rec_tid),
    .rec_tuser         (rec_tuser),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .drop              (ingress_drop),
    .bist_start        (ingress_bist_start),
    .slice_bist_done   (ingress_slice_bist_done),
    .slice_bist_fail   (ingress_slice_bist_fail),
    .mbist_done        (mbist_done),
    .context_bist_fail (context_bist_fail),
    .merge_bist_fail   (merge_bist_fail)
  );

  // TOP MACRO BIST
  // One fan-out stage on the whole bus towards each unit. The controller's
  // done already allows for it.
  logic [14:0] mbist_bus;
  logic [14:0] calc_bist_bus;
  logic [14:0] merge_bist_bus;

  prx_mbist u_mbist (
    .clk         (core_clk),
    .rst         (mbist_rst),
    .start       (ingress_bist_start),
    .done        (mbist_done),
    .bist_active (mbist_bus[0]),
    .bist_clear  (mbist_bus[1]),
    .bist_ce     (mbist_bus[2]),
    .bist_we     (mbist_bus[3]),
    .bist_check  (mbist_bus[4]),
    .bist_expect (mbist_bus[5]),
    .bist_value  (mbist_bus[6]),
    .bist_addr   (mbist_bus[14:7])
  );

  prx_pipe #(.WIDTH(15), .RESET_WIDTH(5)) u_calc_bist_pipe (
    .clk (core_clk),
    .rst (calc_rst),
    .d   (mbist_bus),
    .q   (calc_bist_bus)
  );

  prx_pipe #(.WIDTH(15), .RESET_WIDTH(5)) u_merge_bist_pipe (
    .clk (core_clk),
    .rst (merge_rst),
    .d   (mbist_bus),
    .q   (merge_bist_bus)
  );

  // SPAN CALCULATOR
  prx_span_calc u_span_calc (
    .clk            (core_clk),
    .rst            (calc_rst),
    .scan_en        (scan_en),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_tag         (rq_tag),
    .rq_page        (rq_page),
    .rq_first       (rq_first),
    .rq_count       (rq_count),
    .rq_format      (rq_format),
    .rq_reference   (rq_reference),
    .iss_valid      (calc_iss_valid),
    .iss_kind       (calc_iss_kind),
    .iss_data       (calc_iss_data),
    .rel_entry      (calc_rel_entry),
    .rel_slot_valid (calc_rel_slot_valid),
    .rel_slot       (calc_rel_slot),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .bist_active    (calc_bist_bus[0]),
    .bist_clear     (calc_bist_bus[1]),
    .bist_ce        (calc_bist_bus[2]),
    .bist_we        (calc_bist_bus[3]),
    .bist_check     (calc_bist_bus[4]),
    .bist_expect    (calc_bist_bus[5]),
    .bist_value     (calc_bist_bus[6]),
    .bist_addr      (calc_bist_bus[14:7]),
    .bist_fail      (context_bist_fail)
  );

  // MERGE
  prx_merge u_merge (
    .clk         (core_clk),
    .rst         (merge_rst),
    .scan_en     (scan_en),
    .sec_valid   (merge_sec_valid),
    .sec_data    (merge_sec_data),
    .sec_last    (merge_sec_last),
    .sec_tag     (merge_sec_tag),
    .sec_sector  (merge_sec_sector),
    .sec_status  (merge_sec_status),
    .sec_ready   (merge_sec_ready),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_tid     (rec_tid),
    .rec_tuser   (rec_tuser),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready),
    .host_tdata  (host_tdata),
    .host_tkeep  (host_tkeep),
    .host_tlast  (host_tlast),
    .host_tid    (host_tid),
    .host_tuser  (host_tuser),
    .done_valid  (done_valid),
    .done_tag    (done_tag),
    .bist_active (merge_bist_bus[0]),
    .bist_clear  (merge_bist_bus[1]),
    .bist_ce     (merge_bist_bus[2]),
    .bist_we     (merge_bist_bus[3]),
    .bist_check  (merge_bist_bus[4]),
    .bist_expect (merge_bist_bus[5]),
    .bist_value  (merge_bist_bus[6]),
    .bist_addr   (merge_bist_bus[14:7]),
    .bist_fail   (merge_bist_fail)
  );

  // TOP SCAN CHAINS
  // Tied low until the flow stitches scan.
  assign scan_out[39:32] = 8'd0;

endmodule
