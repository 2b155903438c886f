// T10-DIF guard CRC over 128-bit sector beats, in two pipelined halves.
module prx_crc16 (
  input  logic         clk,
  input  logic         rst,
  input  logic         data_valid,
  input  logic         data_first,     // first beat of a sector, restarts from 0
  input  logic [127:0] data,
  output logic [15:0]  crc             // CRC through the beat given two cycles earlier
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // Contribution of one beat to a CRC that starts at 0. Bytes go in order
  // from bits [7:0] up, each byte most significant bit first.
  function automatic logic [15:0] beat_term(input logic [127:0] beat);
    logic [15:0] value;
    logic feedback;
    value = '0;
    for (int i = 0; i < 128; i++) begin
      feedback = value[15] ^ beat[8 * (i / 8) + 7 - (i % 8)];
      value = {value[14:0], 1'b0} ^ (feedback ? POLY : 16'h0000);
    end
    return value;
  endfunction

  // A running CRC advanced over 128 zero bits.
  function automatic logic [15:0] shift_term(input logic [15:0] start);
    logic [15:0] value;
    value = start;
    for (int i = 0; i < 128; i++) begin
      value = {value[14:0], 1'b0} ^ (value[15] ? POLY : 16'h0000);
    end
    return value;
  endfunction

  // XOR masks of both functions, one row a CRC bit. Each bit is then built
  // as a balanced XOR tree, where the loops above would give a serial chain.
  function automatic logic [2047:0] beat_masks();
    logic [15:0] column;
    beat_masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = beat_term(128'd1 << i);
      for (int o = 0; o < 16; o++) begin
        beat_masks[128 * o + i] = column[o];
      end
    end
  endfunction

  function automatic logic [255:0] shift_masks();
    logic [15:0] column;
    shift_masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = shift_term(16'd1 << i);
      for (int o = 0; o < 16; o++) begin
        shift_masks[16 * o + i] = column[o];
      end
    end
  endfunction

  localparam logic [2047:0] BEAT_MASK = beat_masks();
  localparam logic [255:0] SHIFT_MASK = shift_masks();

  // BEAT TERM
  logic [15:0] term;
  logic [15:0] term_q;
  logic        term_valid_q;
  logic        term_first_q;

  for (genvar o = 0; o < 16; o++) begin : g_term
    assign term[o] = ^(data & BEAT_MASK[128 * o +: 128]);
  end

  always_ff @(posedge clk) begin
    term_q <= term;
    if (rst) begin
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
    end else begin
      term_valid_q <= data_valid;
      term_first_q <= data_first;
    end
  end

  // ACCUMULATE
  logic [15:0] shifted;
  logic [15:0] crc_q;

  for (genvar o = 0; o < 16; o++) begin : g_shift
    assign shifted[o] = ^(crc_q & SHIFT_MASK[16 * o +: 16]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= '0;
    end else if (term_valid_q) begin
      if (term_first_q) begin
        crc_q <= term_q;
      end else begin
        crc_q <= shifted ^ term_q;
      end
    end
  end

  assign crc = crc_q;

endmodule
