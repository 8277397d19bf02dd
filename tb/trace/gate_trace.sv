// Records where the lane's gated clock resumes, as core and gated cycle counts.
module gate_trace #(
  parameter int LANE = 0
) (
  input logic clk,
  input logic gclk
);

  int     file;
  longint cycle;
  longint gated_cycle;
  longint offset;

  initial begin
    string prefix;
    file = 0;
    cycle = 0;
    gated_cycle = 0;
    offset = -1;
    if ($value$plusargs("gate_trace=%s", prefix)) begin
      file = $fopen($sformatf("%s_gate%0d.txt", prefix, LANE), "w");
      if (file == 0) begin
        $fatal(1, "gate_trace: cannot write %s_gate%0d.txt", prefix, LANE);
      end
      $fdisplay(file, "# gate_trace 1 lane %0d", LANE);
      $fdisplay(file, "# K cycle gated_cycle");
    end
  end

  // Both counts as the lane and residual recorders keep them
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge gclk) begin
    gated_cycle <= gated_cycle + 1;
    if (file != 0 && cycle - gated_cycle != offset) begin
      $fdisplay(file, "K %0d %0d", cycle, gated_cycle);
      offset = cycle - gated_cycle;
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "# end %0d %0d", cycle, gated_cycle);
      $fclose(file);
    end
  end

endmodule

bind sic_lane gate_trace #(
  .LANE (LANE)
) u_gate_trace (
  .clk  (clk),
  .gclk (gclk)
);
