// Prints each request that a SIC lane takes and the sample-write stalls of each whole-window pass.
module pass_trace #(
  parameter int LANE = 0
) (
  input logic        gclk,
  input logic        in_req_valid,
  input logic [2:0]  in_channel,
  input logic [3:0]  rq_block,
  input logic [4:0]  rq_bytes,
  input logic        counting,
  input logic [9:0]  read_count,
  input logic        win_rsp_stall,
  input logic        pass_done,
  input logic [11:0] pass_cycles
);

  int stalls;
  int first_stall;

  initial begin
    stalls = 0;
    first_stall = -1;
  end

  always @(posedge gclk) begin
    if (in_req_valid)
      $display("TRACE %0t: lane %0d takes a request for channel %0d, block %0d of %0d bytes", $realtime, LANE, in_channel,
               rq_block, rq_bytes);
    if (counting && win_rsp_stall) begin
      if (stalls == 0)
        first_stall = int'(read_count);
      stalls++;
    end
    if (pass_done) begin
      $display("TRACE %0t: lane %0d whole-window pass of %0d cycles, %0d sample-write stalls, the first at read word %0d",
               $realtime, LANE, pass_cycles, stalls, first_stall);
      stalls = 0;
      first_stall = -1;
    end
  end

endmodule

bind sic_lane pass_trace #(
  .LANE (LANE)
) u_pass_trace (
  .gclk          (gclk),
  .in_req_valid  (in_req_valid),
  .in_channel    (in_channel),
  .rq_block      (rq_block),
  .rq_bytes      (rq_bytes),
  .counting      (counting),
  .read_count    (read_count),
  .win_rsp_stall (win_rsp_stall),
  .pass_done     (pass_done),
  .pass_cycles   (pass_cycles)
);
