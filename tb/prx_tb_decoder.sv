`timescale 1ns/1ps
// Decoder model of one port: returns every commanded codeword once, in random order.
module prx_tb_decoder #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_ending,
  input  logic         issue_valid,
  input  logic [63:0]  issue_command,
  input  int           gap_percent,
  input  logic         keep_stale,
  output logic         dec_valid = 1'b0,
  input  logic         dec_ready,
  output logic [127:0] dec_data = '0,
  output logic [15:0]  dec_tag = '0,
  output logic         dec_last = 1'b0,
  output logic         stale_active,
  output logic [7:0]   stale_tag
);

  import prx_pkg::*;

  prx_tb_page_store store();

  // CODEWORD KINDS
  localparam int NORMAL = 0;
  localparam int DUPLICATE = 1;
  localparam int SLOT_SEVEN = 2;
  localparam int STRAY = 3;

  // Held codewords go out this long after the sequencer hands them over,
  // well after the rest of their read.
  localparam int HOLD_CYCLES = 1000;

  typedef struct {
    logic [31:0] page;
    int          codeword;
    logic [15:0] tag;
    int          kind;
    int          beats;
    bit          first;             // sent ahead of the random pick
    bit          junk;              // no slot waits for it
  } codeword_t;

  typedef struct {
    longint    due;
    codeword_t item;
  } held_t;

  codeword_t waiting[$];
  held_t     held[$];
  codeword_t current;
  codeword_t stale;
  bit        sending = 1'b0;
  bit        have_stale = 1'b0;
  bit        in_reset = 1'b0;
  bit        stale_sending = 1'b0;
  bit        have_last = 1'b0;
  codeword_t last_sent;
  int        beat = 0;
  longint    cycle = 0;
  int        junk_sent = 0;         // codewords that no slot waits for, since reset
  int        holds_released = 0;    // held codewords let go, over the whole run
  int        copies_queued = 0;     // planned copies, over the whole run

  // PLANNED COPY
  bit          copy_planned = 1'b0;
  logic [7:0]  copy_tag = '0;
  int          copy_codeword = 0;
  logic [31:0] copy_page = '0;

  assign stale_active = have_stale || stale_sending;
  assign stale_tag = stale.tag[7:0];

  function automatic bit busy();
    return sending || waiting.size() != 0 || held.size() != 0;
  endfunction

  // CODEWORD SHAPE
  function automatic codeword_t from_command(input logic [63:0] command);
    codeword_t item;
    item.page = command[31:0];
    item.codeword = int'(command[45:32]) / 2304;
    item.tag = command[61:46];
    item.kind = NORMAL;
    item.first = 1'b0;
    item.junk = 1'b0;
    item.beats = CODEWORD_BEATS;
    if (store.target_of(item.page) == item.codeword) begin
      case (store.fault_of(item.page))
        store.SHORT_PARITY, store.LATE_SHORT_PARITY: item.beats = store.SHORT_PARITY_LAST + 1;
        store.SHORT_PAYLOAD: item.beats = store.SHORT_PAYLOAD_LAST + 1;
        store.LONG, store.LATE_LONG: item.beats = store.LONG_LAST + 1;
        store.ONE_BEAT: item.beats = 1;
        default: item.beats = CODEWORD_BEATS;
      endcase
    end
    return item;
  endfunction

  function automatic bit held_back(input codeword_t item);
    case (store.fault_of(item.page))
      store.SHARED_FIRST: return store.target_of(item.page) != item.codeword;
      store.LATE_SHORT_PARITY, store.LATE_LONG: return store.target_of(item.page) == item.codeword;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [127:0] beat_data(input codeword_t item, input int index);
    logic [63:0] low;
    logic [63:0] high;
    logic [31:0] seed;
    if (index == 0) begin
      high = store.mix({item.page, 16'(item.codeword), 16'h4EAD});
      low = store.mix({item.page, 16'(item.codeword), 16'h4EAE});
      seed = store.header_seed(item.page, item.codeword);
      if (store.fault_of(item.page) == store.BAD_SEED && store.target_of(item.page) == item.codeword && item.kind == NORMAL) begin
        seed = seed ^ 32'h0000_0100;
      end
      low[31:0] = seed;
    end else if (index <= 129) begin
      low = store.payload_word(item.page, item.codeword, 2 * index - 2);
      high = store.payload_word(item.page, item.codeword, 2 * index - 1);
      if (item.kind != NORMAL) begin
        low = ~low;
        high = ~high;
      end
    end else begin
      high = store.mix({item.page, 16'(item.codeword), 16'(index)});
      low = ~high;
    end
    return {high, low};
  endfunction

  // FOLLOW-UP CODEWORDS
  // The page's fault class asks for one extra codeword right behind the
  // one it hits, so the slot is still full when the extra one arrives.
  task automatic queue_follow_up(input codeword_t item);
    codeword_t extra;
    int fault;
    if (item.kind != NORMAL || item.junk || store.target_of(item.page) != item.codeword) begin
      return;
    end
    fault = store.fault_of(item.page);
    extra = item;
    extra.first = 1'b1;
    extra.junk = 1'b1;
    extra.beats = CODEWORD_BEATS;
    case (fault)
      store.DUPLICATE, store.ONE_BEAT: begin
        extra.kind = DUPLICATE;
        waiting.push_front(extra);
      end
      store.SLOT_SEVEN: begin
        extra.kind = SLOT_SEVEN;
        extra.tag[13:11] = 3'd7;
        waiting.push_front(extra);
      end
      store.STRAY: begin
        extra.kind = STRAY;
        extra.tag = {2'(PORT), 3'($urandom_range(6)), 3'($urandom_range(7)), 8'hFF};
        waiting.push_front(extra);
      end
      default: ;
    endcase
  endtask

  // A codeword for request tag 0xFF, which the testbench never gives a read.
  task automatic send_stray(input logic [31:0] page);
    codeword_t extra;
    extra.page = page;
    extra.codeword = int'($urandom_range(7));
    extra.tag = {2'(PORT), 3'($urandom_range(6)), 3'(extra.codeword), 8'hFF};
    extra.kind = STRAY;
    extra.beats = CODEWORD_BEATS;
    extra.first = 1'b1;
    extra.junk = 1'b1;
    waiting.push_front(extra);
  endtask

  // The next command for this request tag and codeword is answered first
  // by a copy of that codeword as read from the given page. The copy
  // carries the tag of the command, so it matches whichever slot the read
  // was given, and the real codeword follows right behind it and finds the
  // slot taken.
  task automatic plan_copy(input logic [7:0] tag, input int codeword, input logic [31:0] page);
    copy_planned = 1'b1;
    copy_tag = tag;
    copy_codeword = codeword;
    copy_page = page;
  endtask

  task automatic take_command(input logic [63:0] command);
    codeword_t item;
    codeword_t copy;
    item = from_command(command);
    if (copy_planned && item.tag[7:0] == copy_tag && item.codeword == copy_codeword) begin
      copy_planned = 1'b0;
      copy = item;
      copy.page = copy_page;
      copy.first = 1'b1;
      copy.beats = CODEWORD_BEATS;
      item.first = 1'b1;
      item.junk = 1'b1;
      waiting.push_front(item);
      waiting.push_front(copy);
      copies_queued++;
    end else if (held_back(item)) begin
      held.push_back('{due: cycle + longint'(HOLD_CYCLES), item: item});
    end else begin
      waiting.push_back(item);
    end
  endtask

  function automatic int pick();
    if (waiting[0].first) begin
      return 0;
    end
    return int'($urandom_range(waiting.size() - 1));
  endfunction

  task automatic present();
    dec_valid <= 1'b1;
    dec_data <= beat_data(current, beat);
    dec_tag <= current.tag;
    dec_last <= (beat == current.beats - 1);
  endtask

  always @(posedge clk) begin
    int index;

    cycle++;

    // RESET
    // Everything outstanding is dropped. With keep_stale one earlier
    // command is kept and returned in the first cycle after reset.
    if (!rst_n) begin
      if (!in_reset && keep_stale) begin
        have_stale = 1'b1;
        if (sending && current.kind == NORMAL && !current.junk) begin
          stale = current;
        end else if (waiting.size() != 0 && waiting[0].kind == NORMAL && !waiting[0].junk) begin
          stale = waiting[0];
        end else if (have_last) begin
          stale = last_sent;
        end else begin
          have_stale = 1'b0;
        end
        stale.first = 1'b1;
        stale.beats = CODEWORD_BEATS;
      end
      if (!in_reset) begin
        junk_sent = 0;
      end
      in_reset = 1'b1;
      waiting.delete();
      held.delete();
      copy_planned = 1'b0;
      sending = 1'b0;
      stale_sending = 1'b0;
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      if (reset_ending && have_stale) begin
        current = stale;
        have_stale = 1'b0;
        stale_sending = 1'b1;
        sending = 1'b1;
        beat = 0;
        present();
      end
    end else begin
      in_reset = 1'b0;
      if (issue_valid) begin
        take_command(issue_command);
      end

      // RELEASE HELD CODEWORDS
      while (held.size() != 0 && held[0].due <= cycle) begin
        waiting.push_back(held[0].item);
        void'(held.pop_front());
        holds_released++;
      end

      // BEAT TAKEN
      if (dec_valid && dec_ready) begin
        beat++;
        if (beat == current.beats) begin
          if (current.junk || stale_sending) begin
            junk_sent++;
          end
          sending = 1'b0;
          stale_sending = 1'b0;
          if (current.kind == NORMAL && !current.junk) begin
            last_sent = current;
            have_last = 1'b1;
          end
          queue_follow_up(current);
        end
      end

      // NEXT BEAT
      if (!dec_valid || dec_ready) begin
        if (!sending && waiting.size() != 0) begin
          index = pick();
          current = waiting[index];
          waiting.delete(index);
          sending = 1'b1;
          beat = 0;
        end
        if (sending && int'($urandom_range(99)) >= gap_percent) begin
          present();
        end else begin
          dec_valid <= 1'b0;
          dec_last <= 1'b0;
        end
      end
    end
  end

endmodule
