// The RTL and the final netlist side by side in the chip's place, with every output compared.
module girder (
  input  wire smp_clk,
  input  wire smp_vld,
  input  wire smp_iq,
  input  wire [2:0] smp_ch,
  input  wire [11:0] smp_d,
  input  wire spi_sck,
  input  wire spi_csn,
  input  wire spi_mosi,
  input  wire core_clk,
  input  wire rst_n,
  input  wire tst_mode,
  input  wire tst_se,
  input  wire tst_bist,
  input  wire [5:0] tst_si,
  output wire spi_miso,
  output wire irq,
  output wire [7:0] sts,
  output wire [5:0] tst_so
);

  // BOTH CHIPS
  // Scan enable is tied low in both, as in functional use. The bench's tst_se still reaches the
  // wrapper, where its own assertion holds it at 0.
  wire spi_miso_netlist;
  wire irq_netlist;
  wire [7:0] sts_netlist;
  wire [5:0] tst_so_netlist;

  girder_rtl u_rtl (
    .smp_clk  (smp_clk),
    .smp_vld  (smp_vld),
    .smp_iq   (smp_iq),
    .smp_ch   (smp_ch),
    .smp_d    (smp_d),
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .tst_mode (tst_mode),
    .tst_se   (1'b0),
    .tst_bist (tst_bist),
    .tst_si   (tst_si),
    .spi_miso (spi_miso),
    .irq      (irq),
    .sts      (sts),
    .tst_so   (tst_so)
  );

  girder_netlist u_netlist (
    .smp_clk  (smp_clk),
    .smp_vld  (smp_vld),
    .smp_iq   (smp_iq),
    .smp_ch   (smp_ch),
    .smp_d    (smp_d),
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .tst_mode (tst_mode),
    .tst_se   (1'b0),
    .tst_bist (tst_bist),
    .tst_si   (tst_si),
    .spi_miso (spi_miso_netlist),
    .irq      (irq_netlist),
    .sts      (sts_netlist),
    .tst_so   (tst_so_netlist)
  );

  // COMPARED BITS
  // The three-state spi_miso is compared at its pad's inputs, as the enable and, while it is
  // set, the data bit, because only the RTL's pad sees the bench's pull. Both sides use the same
  // pad model, so this is the pad's output with its released state. tst_so is left out: the
  // netlist's scan chains end there and carry the last flop of each chain, while the RTL ties
  // the pins low.
  localparam int WIDTH = 11;

  function automatic logic [WIDTH-1:0] visible(input logic enable, input logic data, input logic interrupt,
                                               input logic [7:0] status);
    return {enable, enable & data, interrupt, status};
  endfunction

  wire [WIDTH-1:0] rtl_bits = visible(u_rtl.pad_spi_miso.c2p_en, u_rtl.pad_spi_miso.c2p, irq, sts);
  wire [WIDTH-1:0] netlist_bits = visible(u_netlist.pad_spi_miso.c2p_en, u_netlist.pad_spi_miso.c2p, irq_netlist,
                                          sts_netlist);

  function automatic string bit_names(input logic [WIDTH-1:0] differ);
    string names;
    string label;
    names = "";
    for (int k = WIDTH - 1; k >= 0; k--)
      if (differ[k]) begin
        label = k == 10 ? "spi_miso(enable)" : k == 9 ? "spi_miso" : k == 8 ? "irq" : $sformatf("sts[%0d]", k);
        names = names == "" ? label : {names, " ", label};
      end
    return names;
  endfunction

  // SAMPLING
  // Each clock edge is followed by a sample 0.5 ns later, when the zero-delay models have settled.
  // A difference counts only if it still stands 10 ps after that, so an input that the bench
  // changes at the sampling instant itself cannot race the comparison.
  localparam realtime SAMPLE_NS = 0.5;
  localparam realtime RECHECK_NS = 0.01;
  localparam int SHOWN = 10;

  bit reset_seen = 1'b0;   // rst_n has fallen once
  bit armed = 1'b0;        // rst_n has risen after that
  longint core_cycles = 0;
  longint samples = 0;
  longint mismatches = 0;
  realtime first_at = 0;
  realtime armed_at = 0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge rst_n)
    if (reset_seen && !armed) begin
      armed = 1'b1;
      armed_at = $realtime;
    end

  task automatic sample(input string clock);
    logic [WIDTH-1:0] differ;
    #(SAMPLE_NS);
    if (!armed)
      return;
    samples++;
    if (clock == "core_clk rise")
      core_cycles++;
    if (rtl_bits === netlist_bits)
      return;
    #(RECHECK_NS);
    differ = rtl_bits ^ netlist_bits;
    if (differ == '0)
      return;
    if (mismatches == 0)
      first_at = $realtime;
    mismatches++;
    if (mismatches <= SHOWN)
      $display("LOCKSTEP MISMATCH %0t after %s: rtl %b netlist %b in %s", $realtime, clock, rtl_bits, netlist_bits,
               bit_names(differ));
  endtask

  always @(posedge core_clk) sample("core_clk rise");
  always @(negedge core_clk) sample("core_clk fall");
  always @(posedge spi_sck) sample("spi_sck rise");
  always @(negedge spi_sck) sample("spi_sck fall");
  always @(posedge smp_clk) sample("smp_clk rise");

  // VERDICT
  final begin
    if (!armed)
      $display("LOCKSTEP FAIL no comparison: rst_n never rose after a reset");
    else if (mismatches > 0)
      $display("LOCKSTEP FAIL %0d mismatches in %0d samples over %0d core_clk cycles, the first at %0t",
               mismatches, samples, core_cycles, first_at);
    else
      $display("LOCKSTEP PASS %0d samples over %0d core_clk cycles from %0t, 0 mismatches", samples, core_cycles,
               armed_at);
  end

endmodule
