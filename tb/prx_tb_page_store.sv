`timescale 1ns/1ps
// Page contents of the testbench, computed from the page number alone.
module prx_tb_page_store;

  // FAULT CLASSES
  // A page carries its class in bits [31:28], with the codeword or sector
  // it hits in bits [27:25]. Classes 1 to 4 change only the order or the
  // length of the page's codewords, and classes 8 to 15 are faults.
  localparam int CLEAN = 0;
  localparam int SHARED_FIRST = 1;        // target codeword first, the others held back
  localparam int ONE_BEAT = 2;            // target ends on its header, a full copy right behind
  localparam int LATE_SHORT_PARITY = 3;   // target held back and ended in its parity
  localparam int LATE_LONG = 4;           // target held back and overlong
  localparam int BAD_SEED = 8;
  localparam int SHORT_PARITY = 9;
  localparam int SHORT_PAYLOAD = 10;
  localparam int LONG = 11;
  localparam int DUPLICATE = 12;
  localparam int SLOT_SEVEN = 13;
  localparam int STRAY = 14;
  localparam int PI_FAULT = 15;

  localparam int SHORT_PARITY_LAST = 135;
  localparam int SHORT_PAYLOAD_LAST = 60;
  localparam int LONG_LAST = 150;

  function automatic logic [31:0] make_page(input int fault, input int target, input logic [30:0] number);
    if (fault != CLEAN) begin
      make_page = {fault[3:0], target[2:0], number[24:0]};
    end else begin
      make_page = {4'h0, number[27:0]};
    end
  endfunction

  function automatic int fault_of(input logic [31:0] page);
    fault_of = int'(page[31:28]);
  endfunction

  function automatic int target_of(input logic [31:0] page);
    target_of = int'(page[27:25]);
  endfunction

  // MIXER
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = x ^ (x >> 31);
  endfunction

  // GUARD CRC
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ 16'h8BB7) : (value << 1);
    end
    crc_byte = value;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [63:0] word);
    logic [15:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      value = crc_byte(value, word[8*byte_index +: 8]);
    end
    crc_word = value;
  endfunction

  // PROTECTION INFORMATION
  function automatic logic [63:0] pack_pi(input logic [15:0] guard, input logic [15:0] application, input logic [31:0] reference);
    pack_pi = {reference[7:0], reference[15:8], reference[23:16], reference[31:24],
               application[7:0], application[15:8], guard[7:0], guard[15:8]};
  endfunction

  function automatic logic [15:0] pi_guard(input logic [63:0] pi);
    pi_guard = {pi[7:0], pi[15:8]};
  endfunction

  function automatic logic [15:0] pi_application(input logic [63:0] pi);
    pi_application = {pi[23:16], pi[31:24]};
  endfunction

  function automatic logic [31:0] pi_reference(input logic [63:0] pi);
    pi_reference = {pi[39:32], pi[47:40], pi[55:48], pi[63:56]};
  endfunction

  // SECTOR CONTENTS
  function automatic logic [31:0] reference_base(input logic [31:0] page);
    logic [63:0] hash;
    hash = mix({page, 32'h5EF0_BA5E});
    reference_base = hash[31:0];
  endfunction

  function automatic logic [63:0] data_word(input logic [31:0] page, input int sector, input int word);
    data_word = mix({page, sector[7:0], word[15:0], 8'hDA});
  endfunction

  function automatic logic [15:0] sector_guard(input logic [31:0] page, input int sector);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int word = 0; word < 512; word++) begin
      crc = crc_word(crc, data_word(page, sector, word));
    end
    sector_guard = crc;
  endfunction

  function automatic logic [63:0] sector_pi(input logic [31:0] page, input int sector);
    logic [63:0] hash;
    logic [15:0] guard;
    logic [15:0] application;
    logic [31:0] reference;
    hash = mix({page, sector[7:0], 24'hA991A9});
    application = (hash[15:0] == 16'hFFFF) ? 16'h0000 : hash[15:0];
    guard = sector_guard(page, sector);
    reference = reference_base(page) + 32'(sector);

    // Escape pages carry 0xFFFF with both tags wrong, so only the escape
    // can keep the status clean.
    if (fault_of(page) == PI_FAULT && target_of(page) % 4 == sector) begin
      guard = guard ^ 16'h5A5A;
      if (target_of(page) >= 4) begin
        application = 16'hFFFF;
        reference = reference ^ 32'h00F0_0000;
      end
    end
    sector_pi = pack_pi(guard, application, reference);
  endfunction

  function automatic logic [63:0] sector_word(input logic [31:0] page, input int sector, input int word);
    sector_word = (word == 512) ? sector_pi(page, sector) : data_word(page, sector, word);
  endfunction

  // CODEWORD PAYLOAD
  function automatic logic [63:0] payload_word(input logic [31:0] page, input int codeword, input int index);
    int position;
    position = 258 * codeword + index;
    if (position >= 4 * 513) begin
      payload_word = mix({page, 16'(position), 16'hF111});
    end else begin
      payload_word = sector_word(page, position / 513, position % 513);
    end
  endfunction

  function automatic logic [31:0] header_seed(input logic [31:0] page, input int codeword);
    header_seed = page ^ (32'h0101_0101 * 32'(codeword));
  endfunction

endmodule
