// Sizes and field layouts shared by the slice and the top.
package prx_pkg;

  // SIZES
  localparam int TRACKER_ENTRIES = 32;
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);
  localparam int SLOTS = 7;
  localparam int SLOT_BITS = 3;
  localparam int BANKS = 8;
  localparam int SLOT_ROWS = 33;
  localparam int CODEWORD_BEATS = 144;
  localparam int PAYLOAD_BEATS = 129;
  localparam int PAYLOAD_WORDS = 258;
  localparam int SECTOR_BEATS = 257;
  localparam int SECTOR_WORDS = 513;
  localparam int HOST_BEATS = 129;
  localparam int MERGE_SLOTS = 3;
  localparam int NAMESPACES = 16;

  // REQUEST PACKET KINDS
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_FORMAT = 2'd1;
  localparam logic [1:0] KIND_BIST = 2'd2;
  localparam logic [1:0] KIND_READBACK = 2'd3;

  // HOST BURST KINDS
  localparam logic [1:0] BURST_SECTOR = 2'd0;
  localparam logic [1:0] BURST_ERROR = 2'd1;
  localparam logic [1:0] BURST_READBACK = 2'd2;

  // SPAN MESSAGE KINDS
  localparam logic ISS_DESCRIPTOR = 1'b0;
  localparam logic ISS_SLOT = 1'b1;

  // Header seed of a page and codeword.
  function automatic logic [31:0] header_seed(input logic [31:0] page, input logic [2:0] codeword);
    header_seed = page ^ {4{5'b0, codeword}};
  endfunction

  // First and last codeword of a sector.
  function automatic logic [2:0] first_codeword(input logic [1:0] sector);
    case (sector)
      2'd0: first_codeword = 3'd0;
      2'd1: first_codeword = 3'd1;
      2'd2: first_codeword = 3'd3;
      default: first_codeword = 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] last_codeword(input logic [1:0] sector);
    case (sector)
      2'd0: last_codeword = 3'd1;
      2'd1: last_codeword = 3'd3;
      2'd2: last_codeword = 3'd5;
      default: last_codeword = 3'd7;
    endcase
  endfunction

endpackage
