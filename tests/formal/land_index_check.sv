// Landing index of the SIC lane against its single 32-bit sum, bound into sic_lane for the proof.
module land_index_check (
  input logic        clk,
  input logic        gclk,
  input logic        rst_n,
  input logic        load,
  input logic        landing,
  input logic [31:0] pass_start_index,
  input logic [31:0] land_index,
  input logic        land_low_full,
  input logic        land_mid_full
);

  logic [31:0] reference;

  logic started = 1'b0;              // proof starts in reset

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (load) begin
      reference <= pass_start_index;
    end else if (landing) begin
      reference <= reference + 32'd4;
    end
  end

  always_comb begin
    assert (land_index == reference);
    assert (land_low_full == &land_index[11:2]);
    assert (land_mid_full == &land_index[21:12]);
  end

endmodule

bind sic_lane land_index_check u_land_index_check (
  .clk              (clk),
  .gclk             (gclk),
  .rst_n            (rst_n),
  .load             (wipe || state != RUN),
  .landing          (landing),
  .pass_start_index (pass_start_index),
  .land_index       (land_index),
  .land_low_full    (land_low_full),
  .land_mid_full    (land_mid_full)
);
