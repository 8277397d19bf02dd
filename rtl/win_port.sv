// Window macro port with pin registers, read capture, access grant and BIST compare.
module win_port #(
  parameter int MACRO = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // sample writer
  input  logic        ww_valid,
  input  logic [8:0]  ww_addr,
  input  logic [63:0] ww_data,

  // lane side of the crossbar
  input  logic        lane_valid,
  input  logic        lane_write,
  input  logic [8:0]  lane_addr,
  input  logic [63:0] lane_data,
  input  logic [1:0]  lane_tag,     // write: tag returned with the read
  output logic        lane_rvalid,
  output logic [63:0] lane_rdata,
  output logic [1:0]  lane_rtag,
  output logic        lane_stall,   // a lane access was displaced, one slot must stay free

  // BIST bundle
  input  logic        bist_en,
  input  logic [9:0]  bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [1:0]  bist_code,
  input  logic        bist_check,
  input  logic [9:0]  bist_invert,
  input  logic        bist_clear,
  output logic        bist_fail,

  // win_ram wrapper pins
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [8:0]  ram_addr,
  output logic [63:0] ram_din,
  output logic [63:0] ram_bm,
  input  logic [63:0] ram_dout,
  output logic        ram_bist_en,
  output logic        ram_bist_men,
  output logic        ram_bist_wen,
  output logic        ram_bist_ren,
  output logic [8:0]  ram_bist_addr,
  output logic [63:0] ram_bist_din,
  output logic [63:0] ram_bist_bm
);

  // INPUT REGISTERS
  // Both writers are far from the macro, so each request is registered here before the grant.
  // Every select of the data path comes from its own copy, one per slice of at most 16 bits,
  // because a single flop would need a fanout tree across the 64-bit buses. Slices 0 to 3
  // carry the data and slice 4 the address, tag and controls.
  localparam int SLICES = 5;
  localparam int CONTROL = 4;

  (* keep *) logic [SLICES-1:0] ww_copy;          // sample write in this cycle
  (* keep *) logic [SLICES-1:0] in_valid_copy;    // lane access in this cycle
  (* keep *) logic [SLICES-1:0] skid_copy;        // skid register holds an access
  (* keep *) logic [SLICES-1:0] delay_copy;       // lane stream runs a cycle late through the skid
  logic        in_write;
  logic [8:0]  in_addr;
  logic [63:0] in_data;
  logic [1:0]  in_tag;

  // The sample word stays in the writer's registers until its next word is complete, so only
  // the request is registered here and the word is taken a cycle after its valid.
  for (genvar k = 0; k < SLICES; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ww_copy[k] <= 1'b0;
        in_valid_copy[k] <= 1'b0;
      end else begin
        ww_copy[k] <= ww_valid;
        in_valid_copy[k] <= lane_valid;
      end
    end
  end

  // Every port receives the same lane bundle, so synthesis would share one set of these flops
  // across the core. The keep holds a set in each port.
  (* keep *)
  always_ff @(posedge clk) begin
    in_write <= lane_write;
    in_addr <= lane_addr;
    in_data <= lane_data;
    in_tag <= lane_tag;
  end

  // SKID REGISTER
  // A lane access that loses its cycle to a sample write waits here. The lane leaves one slot
  // free for every stall it is told of, so a single entry is enough.
  // After a stall every lane access passes through the skid register, a cycle late, until the
  // lane's free slot arrives. A gap in the lane's own stream must not end the delay, because
  // the accesses after it would then keep their old slots and only the displaced one would land
  // a cycle late, on a read slot. The free slot is the first gap from six cycles after the stall
  // on, which is the stall's return to the lane and the request's way back to the port.
  localparam logic [2:0] FREE_SLOT_WAIT = 3'd5;

  logic        skid_write;
  logic [8:0]  skid_addr;
  logic [63:0] skid_data;
  logic [1:0]  skid_tag;
  logic [2:0]  free_slot_count;
  logic        free_slot_due;

  logic        grant_valid;
  logic        grant_write;
  logic [8:0]  grant_addr;
  logic [63:0] grant_data;
  logic [1:0]  grant_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slot_count <= 3'd0;
    end else if (ww_copy[CONTROL] && (in_valid_copy[CONTROL] || skid_copy[CONTROL])) begin
      free_slot_count <= FREE_SLOT_WAIT;
    end else if (free_slot_count != 3'd0) begin
      free_slot_count <= free_slot_count - 3'd1;
    end
  end

  assign free_slot_due = (free_slot_count == 3'd0);

  for (genvar k = 0; k < SLICES; k++) begin : g_skid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_copy[k] <= 1'b0;
        delay_copy[k] <= 1'b0;
      end else if (ww_copy[k]) begin
        skid_copy[k] <= skid_copy[k] | in_valid_copy[k];
        delay_copy[k] <= delay_copy[k] | skid_copy[k] | in_valid_copy[k];
      end else begin
        skid_copy[k] <= (skid_copy[k] | delay_copy[k]) & in_valid_copy[k];
        delay_copy[k] <= delay_copy[k] & (in_valid_copy[k] | !free_slot_due);
      end
    end
  end

  for (genvar k = 0; k < CONTROL; k++) begin : g_data
    always_ff @(posedge clk) begin
      if (ww_copy[k] ? (!skid_copy[k] && in_valid_copy[k]) : (skid_copy[k] || delay_copy[k])) begin
        skid_data[16*k +: 16] <= in_data[16*k +: 16];
      end
    end

    assign grant_data[16*k +: 16] = skid_copy[k] ? skid_data[16*k +: 16] : in_data[16*k +: 16];
  end

  always_ff @(posedge clk) begin
    if (ww_copy[CONTROL] ? (!skid_copy[CONTROL] && in_valid_copy[CONTROL])
                         : (skid_copy[CONTROL] || delay_copy[CONTROL])) begin
      skid_write <= in_write;
      skid_addr <= in_addr;
      skid_tag <= in_tag;
    end
  end

  always_comb begin
    if (skid_copy[CONTROL]) begin
      grant_valid = 1'b1;
      grant_write = skid_write;
      grant_addr = skid_addr;
      grant_tag = skid_tag;
    end else begin
      grant_valid = in_valid_copy[CONTROL] && !delay_copy[CONTROL];
      grant_write = in_write;
      grant_addr = in_addr;
      grant_tag = in_tag;
    end
  end

  // WRITE HISTORY
  // Every sample write advances a two-bit generation. A write-back whose read saw an older
  // generation and whose word is the last one written would overwrite a new chip, so it is dropped.
  logic [1:0] generation;
  logic [8:0] last_write_addr;
  logic       grant_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 2'd0;
      last_write_addr <= 9'd0;
    end else if (ww_copy[CONTROL]) begin
      generation <= generation + 2'd1;
      last_write_addr <= ww_addr;
    end
  end

  assign grant_drop = grant_write && (grant_tag != generation) && (grant_addr == last_write_addr);

  // FUNCTIONAL PINS
  logic sample_access;
  logic lane_access;

  // The grant is blocked by the BIST enable pin register, two cycles after bist_en. The hold has
  // stopped every functional access before bist_en rises, so the late block does no harm.
  assign sample_access = ww_copy[CONTROL] && !ram_bist_en;
  assign lane_access = !ww_copy[CONTROL] && grant_valid && !grant_drop && !ram_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      ram_men <= sample_access || lane_access;
      ram_wen <= sample_access || (lane_access && grant_write);
      ram_ren <= lane_access && !grant_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= ww_copy[CONTROL] ? ww_addr : grant_addr;
  end

  for (genvar k = 0; k < CONTROL; k++) begin : g_din
    always_ff @(posedge clk) begin
      ram_din[16*k +: 16] <= ww_copy[k] ? ww_data[16*k +: 16] : grant_data[16*k +: 16];
    end
  end

  assign ram_bm = {64{1'b1}};

  // READ RETURN
  logic       pin_lane_read;
  logic [1:0] pin_tag;
  logic       access_lane_read;
  logic [1:0] access_tag;
  logic       capture_lane_read;
  logic [1:0] capture_tag;
  logic [63:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_lane_read <= 1'b0;
      access_lane_read <= 1'b0;
      capture_lane_read <= 1'b0;
      lane_stall <= 1'b0;
    end else begin
      pin_lane_read <= lane_access && !grant_write;
      access_lane_read <= pin_lane_read;
      capture_lane_read <= access_lane_read;
      lane_stall <= ww_copy[CONTROL] && (in_valid_copy[CONTROL] || skid_copy[CONTROL]);
    end
  end

  always_ff @(posedge clk) begin
    pin_tag <= generation;
    access_tag <= pin_tag;
    capture_tag <= access_tag;
  end

  // The macro output goes straight into this register and nowhere else.
  always_ff @(posedge clk) begin
    capture_data <= ram_dout;
  end

  assign lane_rvalid = capture_lane_read;
  assign lane_rdata = capture_data;
  assign lane_rtag = capture_tag;

  // BIST INPUTS
  // The whole bundle is registered here before any logic, so every BIST pin and the compare move
  // one cycle later together. These flops and the pin registers below are alike in every port,
  // and some in the frame buffer's ports, so they are kept per port. The reset keeps them apart
  // from the frame buffer's alike registers, which have none.
  logic       in_bist_en;
  logic       in_bist_select;
  logic       in_bist_wen;
  logic       in_bist_ren;
  logic [8:0] in_bist_addr;
  logic [1:0] in_bist_code;
  logic       in_bist_check;
  logic       in_bist_invert;
  logic       in_bist_clear;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bist_en <= 1'b0;
      in_bist_select <= 1'b0;
      in_bist_wen <= 1'b0;
      in_bist_ren <= 1'b0;
      in_bist_addr <= '0;
      in_bist_code <= '0;
      in_bist_check <= 1'b0;
      in_bist_invert <= 1'b0;
      in_bist_clear <= 1'b0;
    end else begin
      in_bist_en <= bist_en;
      in_bist_select <= bist_sel[MACRO];
      in_bist_wen <= bist_wen;
      in_bist_ren <= bist_ren;
      in_bist_addr <= bist_addr;
      in_bist_code <= bist_code;
      in_bist_check <= bist_check;
      in_bist_invert <= bist_invert[MACRO];
      in_bist_clear <= bist_clear;
    end
  end

  // BIST PINS
  logic bist_pin_even;
  logic bist_pin_odd;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      ram_bist_men <= 1'b0;
      ram_bist_wen <= 1'b0;
      ram_bist_ren <= 1'b0;
    end else begin
      ram_bist_en <= in_bist_en;
      ram_bist_men <= in_bist_select && (in_bist_wen || in_bist_ren);
      ram_bist_wen <= in_bist_wen;
      ram_bist_ren <= in_bist_ren;
    end
  end

  // Backgrounds need only the value of even and of odd bits
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_addr <= '0;
      bist_pin_even <= 1'b0;
      bist_pin_odd <= 1'b0;
    end else begin
      ram_bist_addr <= in_bist_addr;
      bist_pin_even <= in_bist_code[0] ^ (in_bist_code[1] & in_bist_addr[0]);
      bist_pin_odd <= in_bist_code[0] ^ (in_bist_code[1] & ~in_bist_addr[0]);
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      ram_bist_din[i] = i[0] ? bist_pin_odd : bist_pin_even;
    end
  end

  assign ram_bist_bm = {64{1'b1}};

  // BIST COMPARE
  logic pin_check;
  logic access_check;
  logic capture_check;
  logic access_even;
  logic access_odd;
  logic capture_even;
  logic capture_odd;
  logic [63:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_check <= 1'b0;
      access_check <= 1'b0;
      capture_check <= 1'b0;
    end else begin
      pin_check <= in_bist_check && in_bist_select && in_bist_ren;
      access_check <= pin_check;
      capture_check <= access_check;
    end
  end

  always_ff @(posedge clk) begin
    access_even <= bist_pin_even ^ in_bist_invert;
    access_odd <= bist_pin_odd ^ in_bist_invert;
    capture_even <= access_even;
    capture_odd <= access_odd;
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      expected[i] = i[0] ? capture_odd : capture_even;
    end
  end

  // Each 16-bit slice is compared into its own flop, and the fail bit takes their OR a cycle
  // later, to keep the 64-bit compare away from the long read-data nets.
  logic [3:0] slice_mismatch;
  logic       compare_check;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slice_mismatch[k] <= |(capture_data[16*k +: 16] ^ expected[16*k +: 16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_check <= 1'b0;
    end else begin
      compare_check <= capture_check;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (in_bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_check && (slice_mismatch != 4'd0)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
