// Input FIFO macro probe

`timescale 1fs/1fs

module fifo_probe #(
  parameter int BAND = 0,
  parameter int DEPTH = 8192
) (
  input logic wclk,
  input logic wen_in,
  input logic [5:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic rclk,
  input logic ren_in,
  input logic [5:0] raddr_in
);

  logic [23:0] stored [64];
  logic [23:0] expected [DEPTH];
  int writes = 0;
  int reads = 0;
  int wrong_writes = 0;
  int wrong_reads = 0;
  int unknown = 0;

  function automatic int errors();
    return wrong_writes + wrong_reads + unknown;
  endfunction

  // Take the samples that the bench sends, in order
  function automatic void expect_sample(input int index, input logic [23:0] sample);
    if (index < DEPTH)
      expected[index] = sample;
  endfunction

  // Check each write against the next sample sent
  always @(posedge wclk) begin
    if ($isunknown(wen_in))
      unknown++;
    else if (wen_in) begin
      if ($isunknown(waddr_in) || (writes < DEPTH && wdata_in[23:0] !== expected[writes])) begin
        wrong_writes++;
        if (wrong_writes <= 3)
          $display("INFO band %0d: write %0d carries %h at address %0d, sample %0d was %h", BAND, writes,
                   wdata_in[23:0], waddr_in, writes, expected[writes]);
      end
      stored[waddr_in] = wdata_in[23:0];
      writes++;
    end
  end

  // Check each read against the next sample written
  always @(posedge rclk) begin
    if ($isunknown(ren_in))
      unknown++;
    else if (ren_in) begin
      if ($isunknown(raddr_in) || reads >= writes || stored[raddr_in] !== expected[reads]) begin
        wrong_reads++;
        if (wrong_reads <= 3)
          $display("INFO band %0d: read %0d at address %0d gives %h, sample %0d was %h (%0d written)", BAND, reads,
                   raddr_in, stored[raddr_in], reads, expected[reads], writes);
      end
      reads++;
    end
  end

endmodule
