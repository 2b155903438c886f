`timescale 1ns/1ps
// Flash sequencer model: takes codeword commands and hands each to its decoder after the read latency.
module prx_tb_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready = 1'b0,
  input  logic [63:0]  cmd_data,
  input  int           stall_percent,
  input  int           latency_min,
  input  int           latency_max,
  output logic [3:0]   issue_valid = 4'b0,
  output logic [255:0] issue_command = '0
);

  typedef struct {
    longint      due;
    logic [63:0] command;
  } read_t;

  read_t  reads[$];
  longint cycle = 0;

  function automatic bit busy();
    return reads.size() != 0 || issue_valid != 4'b0;
  endfunction

  always @(posedge clk) begin
    logic [3:0] taken;
    read_t      read;
    int         latency;

    cycle <= cycle + 1;
    cmd_ready <= ($urandom_range(99) >= stall_percent);
    issue_valid <= 4'b0;

    // Outstanding reads are lost in reset.
    if (!rst_n) begin
      reads.delete();
    end else begin
      if (cmd_valid && cmd_ready) begin
        latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
        read.due = cycle + longint'(latency);
        read.command = cmd_data;
        reads.push_back(read);
      end

      // HAND OVER DUE READS
      taken = 4'b0;
      for (int index = 0; index < reads.size(); index++) begin
        int port;
        port = int'(reads[index].command[61:60]);
        if (reads[index].due <= cycle && !taken[port]) begin
          taken[port] = 1'b1;
          issue_valid[port] <= 1'b1;
          issue_command[64*port +: 64] <= reads[index].command;
          reads.delete(index);
          index--;
        end
      end
    end
  end

endmodule
