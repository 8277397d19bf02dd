// SIC lane allocation, request and handover routing, and drops.
module sic_alloc #(
  parameter int LANES = girder_pkg::N_SIC,
  localparam int REPORTS = 2                      // reported telegrams kept per channel
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       datapath_hold,
  input  logic                       sic_enable,

  // requests from live_dmd
  input  logic                       sic_req_valid,
  input  logic [2:0]                 sic_req_channel,
  input  logic                       sic_req_mode,
  input  logic [4:0]                 sic_req_block,
  input  logic [4:0]                 sic_req_bytes,
  input  logic [9:0]                 sic_req_record,
  input  logic [31:0]                sic_req_start,
  input  logic [11:0]                sic_req_start_frac,
  input  logic [31:0]                sic_req_end,
  input  logic [15:0]                sic_req_rate,
  input  logic [15:0]                sic_req_freq,
  input  logic [15:0]                sic_req_phase,
  input  logic [7:0]                 sic_req_amp,
  input  logic                       handover_valid,
  input  logic [2:0]                 handover_channel,
  input  logic [8*32-1:0]            sample_count,

  // lane control
  output logic [LANES-1:0]           lane_held,
  output logic [LANES*3-1:0]         lane_channel,
  output logic [LANES-1:0]           lane_clear,
  output logic [LANES-1:0]           lane_ctx_load,
  input  logic [LANES-1:0]           lane_req_free,
  input  logic [LANES-1:0]           lane_idle,
  input  logic [LANES-1:0]           lane_fb_release,
  input  logic [LANES-1:0]           lane_report_valid,
  input  logic [LANES*32-1:0]        lane_report_index,

  // request to the lanes
  output logic [LANES-1:0]           lane_req_valid,
  output logic                       req_mode,
  output logic [4:0]                 req_block,
  output logic [4:0]                 req_bytes,
  output logic [9:0]                 req_record,
  output logic [31:0]                req_start,
  output logic [11:0]                req_start_frac,
  output logic [31:0]                req_end,
  output logic [15:0]                req_rate,
  output logic [15:0]                req_freq,
  output logic [15:0]                req_phase,
  output logic [7:0]                 req_amp,

  // first data samples of reported telegrams on each lane's channel
  output logic [LANES*REPORTS-1:0]   lane_reported_valid,
  output logic [LANES*REPORTS*12-1:0] lane_reported_index,

  output logic                       sic_drop,
  output logic [7:0]                 fb_release
);

  // A span older than this at its request cannot be read before the writer overtakes it
  localparam logic [31:0] WINDOW_LIMIT = 32'd1984;
  // First data sample after the header of block 0, in samples
  localparam logic [31:0] HEADER_SAMPLES_T = 32'd192;
  localparam logic [31:0] HEADER_SAMPLES_C = 32'd256;
  localparam int SETTLE_CYCLES = 7;               // delivery to a lane's busy flags

  // HOLD COPIES
  // The hold is taken into local copies, one per group of registers, and acts here one cycle
  // after it rises and falls. A request or handover sent in the first cycle of the hold is
  // ignored, because the lanes and the crossbar take the hold directly.
  (* keep *) logic clear_request;                 // request stages and drops
  (* keep *) logic clear_lane;                    // lane control and channel copy
  (* keep *) logic clear_handover;                // handover stage
  (* keep *) logic clear_report;                  // reported-telegram table

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= datapath_hold;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_lane <= 1'b0;
    end else begin
      clear_lane <= datapath_hold;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_handover <= 1'b0;
    end else begin
      clear_handover <= datapath_hold;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_report <= 1'b0;
    end else begin
      clear_report <= datapath_hold;
    end
  end

  // INPUT REGISTERS
  // The lanes' status and the enable enter flops here before any logic
  logic                  enable;
  logic [LANES-1:0]      in_req_free;
  logic [LANES-1:0]      in_idle;
  logic [LANES-1:0]      in_fb_release;
  logic [LANES-1:0]      in_report_valid;
  logic [LANES*12-1:0]   in_report_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      in_req_free <= '0;
      in_idle <= '0;
      in_fb_release <= '0;
      in_report_valid <= '0;
    end else begin
      enable <= sic_enable;
      in_req_free <= lane_req_free;
      in_idle <= lane_idle;
      in_fb_release <= lane_fb_release;
      in_report_valid <= lane_report_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      in_report_index[12*l +: 12] <= lane_report_index[32*l +: 12];
    end
  end

  // REQUEST STAGES
  // The bundle is taken straight into the lanes' request registers. live_dmd raises at most one
  // request in eight cycles, so it is stable until the request is delivered four cycles later.
  // The channel is registered before it selects the sample count. The age of the span is
  // formed in four 8-bit slices, each for both borrows in, and the borrows are resolved in the
  // next stage.
  logic        s0_valid;
  logic [2:0]  s0_channel;
  logic        s1_valid;
  logic [2:0]  s1_channel;
  logic [31:0] s1_count;
  logic        age_valid;
  logic [2:0]  age_req_channel;
  logic [8:0]  age_none [4];                      // slice difference and borrow out, no borrow in
  logic [8:0]  age_borrow [1:3];                  // the same with a borrow in
  logic [31:0] age;
  logic        s2_valid;
  logic        s2_old;
  logic [2:0]  s2_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      age_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= sic_req_valid;
      s1_valid <= s0_valid && !clear_request;
      age_valid <= s1_valid && !clear_request;
      s2_valid <= age_valid && !clear_request;
    end
  end

  logic [8:0] age_slice [4];

  assign age_slice[0] = age_none[0];
  assign age_slice[1] = age_slice[0][8] ? age_borrow[1] : age_none[1];
  assign age_slice[2] = age_slice[1][8] ? age_borrow[2] : age_none[2];
  assign age_slice[3] = age_slice[2][8] ? age_borrow[3] : age_none[3];
  assign age = {age_slice[3][7:0], age_slice[2][7:0], age_slice[1][7:0], age_slice[0][7:0]};

  // The count is taken through an AND-OR multiplexer on the local channel register, to keep
  // the long wires from win_wr within a few gates of their flops.
  logic [31:0] count_select;

  always_comb begin
    count_select = '0;
    for (int c = 0; c < 8; c++) begin
      count_select = count_select | ({32{s0_channel == 3'(c)}} & sample_count[32*c +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    s0_channel <= sic_req_channel;
    s1_count <= count_select;
    if (s0_valid) begin
      s1_channel <= s0_channel;
    end
    if (sic_req_valid) begin
      req_mode <= sic_req_mode;
      req_block <= sic_req_block;
      req_bytes <= sic_req_bytes;
      req_record <= sic_req_record;
      req_start <= sic_req_start;
      req_start_frac <= sic_req_start_frac;
      req_end <= sic_req_end;
      req_rate <= sic_req_rate;
      req_freq <= sic_req_freq;
      req_phase <= sic_req_phase;
      req_amp <= sic_req_amp;
    end
    if (s1_valid) begin
      for (int k = 0; k < 4; k++) begin
        age_none[k] <= {1'b0, s1_count[8*k +: 8]} - {1'b0, req_start[8*k +: 8]};
      end
      for (int k = 1; k < 4; k++) begin
        age_borrow[k] <= {1'b0, s1_count[8*k +: 8]} - {1'b0, req_start[8*k +: 8]} - 9'd1;
      end
      age_req_channel <= s1_channel;
    end
    if (age_valid) begin
      s2_old <= (age[31:16] != 16'd0) || (age[15:0] > WINDOW_LIMIT[15:0]);
      s2_channel <= age_req_channel;
    end
  end

  // LOCAL CHANNEL COPY
  // The crossbar and the lanes load lane_channel, so the decisions here use a copy of their own.
  (* keep *) logic [LANES*3-1:0] channel_copy;

  // ROUTING
  logic [LANES-1:0] owner_hit;
  logic [LANES-1:0] free_lane;
  logic [LANES-1:0] first_free;
  logic [LANES-1:0] req_target;
  logic             req_deliver;
  logic             req_drop;
  logic [LANES-1:0] req_take;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      owner_hit[l] = lane_held[l] && (channel_copy[3*l +: 3] == s2_channel);
      free_lane[l] = !lane_held[l];
    end
    first_free = free_lane & (~free_lane + LANES'(1));
    req_target = (|owner_hit) ? owner_hit : first_free;
    req_deliver = s2_valid && enable && !s2_old && !clear_request
                  && ((|owner_hit) ? |(owner_hit & in_req_free) : |free_lane);
    req_drop = s2_valid && !req_deliver && !clear_request;
    req_take = (req_deliver && !(|owner_hit)) ? first_free : '0;
  end

  // A handover is registered on entry, routed in the next cycle and sent to its lane from a
  // register, so it reaches the lane two cycles after handover_valid. The context itself goes
  // straight from live_dmd to the lanes and must still be stable then. The handover joins the
  // lane that a request of the same channel takes in its routing cycle, and otherwise takes a
  // lane that the request leaves free.
  logic             ho_valid;
  logic [2:0]       ho_channel;
  logic [LANES-1:0] ho_owner;
  logic [LANES-1:0] ho_free;
  logic [LANES-1:0] ho_first_free;
  logic [LANES-1:0] ho_target;
  logic [LANES-1:0] ho_load;
  logic [LANES-1:0] ho_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_valid <= 1'b0;
    end else begin
      ho_valid <= handover_valid;
    end
  end

  always_ff @(posedge clk) begin
    ho_channel <= handover_channel;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ho_owner[l] = (lane_held[l] && (channel_copy[3*l +: 3] == ho_channel))
                    || (req_take[l] && (s2_channel == ho_channel));
      ho_free[l] = !lane_held[l] && !req_take[l];
    end
    ho_first_free = ho_free & (~ho_free + LANES'(1));
    ho_target = (|ho_owner) ? ho_owner : ho_first_free;
    ho_load = (ho_valid && enable && !clear_handover) ? ho_target : '0;
    ho_take = (|ho_owner) ? '0 : ho_load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ctx_load <= '0;
    end else begin
      lane_ctx_load <= ho_load;
    end
  end

  // HOLD AND RELEASE
  logic [LANES-1:0] delivered;
  logic [2:0]       settle [LANES];
  logic [LANES-1:0] release_lane;

  assign delivered = (req_deliver ? req_target : '0) | ho_load;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_lane[l] = lane_held[l] && in_idle[l] && !delivered[l] && (settle[l] == 3'd0);
    end
  end

  // lane_channel and channel_copy are the same register, so both are kept, or synthesis would
  // send the crossbar and the lanes the copy.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= '0;
      lane_channel <= '0;
      lane_clear <= '0;
      lane_req_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        settle[l] <= 3'd0;
      end
    end else if (clear_lane) begin
      lane_held <= '0;
      lane_clear <= '0;
      lane_req_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        settle[l] <= 3'd0;
      end
    end else begin
      lane_req_valid <= req_deliver ? req_target : '0;
      lane_clear <= release_lane;
      for (int l = 0; l < LANES; l++) begin
        if (req_take[l]) begin
          lane_held[l] <= 1'b1;
          lane_channel[3*l +: 3] <= s2_channel;
        end else if (ho_take[l]) begin
          lane_held[l] <= 1'b1;
          lane_channel[3*l +: 3] <= ho_channel;
        end else if (release_lane[l]) begin
          lane_held[l] <= 1'b0;
        end
        if (delivered[l]) begin
          settle[l] <= 3'(SETTLE_CYCLES);
        end else if (settle[l] != 3'd0) begin
          settle[l] <= settle[l] - 3'd1;
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_copy <= '0;
    end else if (!clear_lane) begin
      for (int l = 0; l < LANES; l++) begin
        if (req_take[l]) begin
          channel_copy[3*l +: 3] <= s2_channel;
        end else if (ho_take[l]) begin
          channel_copy[3*l +: 3] <= ho_channel;
        end
      end
    end
  end

  // DROPS AND RECORD RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sic_drop <= 1'b0;
      fb_release <= '0;
    end else begin
      sic_drop <= req_drop && enable;
      for (int c = 0; c < 8; c++) begin
        fb_release[c] <= req_drop && (s2_channel == c[2:0]);
        for (int l = 0; l < LANES; l++) begin
          if (in_fb_release[l] && lane_held[l] && (channel_copy[3*l +: 3] == c[2:0])) begin
            fb_release[c] <= 1'b1;
          end
        end
      end
    end
  end

  // REPORTED TELEGRAMS
  // Each channel keeps the first data sample of its last reported telegrams, so that a
  // whole-window search does not decode them again. A live block 0 counts only when it was
  // dropped, since a cancelled one leaves nothing to find.
  logic [REPORTS-1:0] report_valid [8];
  logic [11:0]        report_index [8][REPORTS];
  logic [7:0]         report_next;

  logic        insert_valid;
  logic [2:0]  insert_channel;
  logic [11:0] insert_index;
  logic [11:0] drop_index;
  logic        drop_insert;

  // A dropped block 0 is inserted a cycle after its routing decision. Its channel and start stay
  // in the request registers until the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_insert <= 1'b0;
    end else begin
      drop_insert <= req_drop && (req_block == 5'd0);
    end
  end

  assign drop_index = req_start[11:0] + (req_mode ? HEADER_SAMPLES_C[11:0] : HEADER_SAMPLES_T[11:0]);

  always_comb begin
    insert_valid = drop_insert;
    insert_channel = s2_channel;
    insert_index = drop_index;
    for (int l = 0; l < LANES; l++) begin
      if (!insert_valid && in_report_valid[l]) begin
        insert_valid = 1'b1;
        insert_channel = channel_copy[3*l +: 3];
        insert_index = in_report_index[12*l +: 12];
      end
    end
  end

  // An insert is registered before it is written, to keep the routing decision off the
  // enables of the table.
  logic        write_valid;
  logic [2:0]  write_channel;
  logic [11:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= insert_valid && !clear_report;
    end
  end

  always_ff @(posedge clk) begin
    write_channel <= insert_channel;
    write_index <= insert_index;
  end

  // One entry a cycle is aged against its channel's sample count, in three stages: select,
  // subtract in two 6-bit halves, compare. An entry that is written while its age is computed keeps its valid bit.
  logic [3:0]  age_entry;
  logic [2:0]  age_channel;
  logic        age_slot;
  logic [3:0]  aged_entry;
  logic [11:0] aged_count;
  logic [11:0] aged_index;
  logic        aged_fresh;
  logic [3:0]  expiry_entry;
  logic [6:0]  expiry_low;                        // low half of the age and its borrow out
  logic [5:0]  expiry_high;                       // high half without a borrow in
  logic [5:0]  expiry_high_borrow;                // high half with a borrow in
  logic        expiry_fresh;
  logic [11:0] expiry_age;

  assign expiry_age = {expiry_low[6] ? expiry_high_borrow : expiry_high, expiry_low[5:0]};

  assign age_channel = age_entry[3:1];
  assign age_slot = age_entry[0];

  // The count of the channel being aged is taken like the request's, through a one-hot select
  // held in flops, so the wires from win_wr meet only an AND-OR before aged_count.
  logic [7:0]  age_select;
  logic [11:0] age_count_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_select <= 8'd1;
    end else if (!clear_report && age_slot) begin
      age_select <= {age_select[6:0], age_select[7]};
    end
  end

  always_comb begin
    age_count_select = '0;
    for (int c = 0; c < 8; c++) begin
      age_count_select = age_count_select | ({12{age_select[c]}} & sample_count[32*c +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    aged_entry <= age_entry;
    aged_count <= age_count_select;
    aged_index <= report_index[age_channel][age_slot];
    aged_fresh <= write_valid && (write_channel == age_channel)
                  && (report_next[write_channel] == age_slot);
    expiry_entry <= aged_entry;
    expiry_low <= {1'b0, aged_count[5:0]} - {1'b0, aged_index[5:0]};
    expiry_high <= aged_count[11:6] - aged_index[11:6];
    expiry_high_borrow <= aged_count[11:6] - aged_index[11:6] - 6'd1;
    expiry_fresh <= aged_fresh || (write_valid && (write_channel == aged_entry[3:1])
                                   && (report_next[write_channel] == aged_entry[0]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_entry <= 4'd0;
      report_next <= '0;
      for (int c = 0; c < 8; c++) begin
        report_valid[c] <= '0;
      end
    end else if (clear_report) begin
      report_next <= '0;
      for (int c = 0; c < 8; c++) begin
        report_valid[c] <= '0;
      end
    end else begin
      age_entry <= age_entry + 4'd1;
      if (expiry_age > 12'd2048 && !expiry_fresh) begin
        report_valid[expiry_entry[3:1]][expiry_entry[0]] <= 1'b0;
      end
      if (write_valid) begin
        report_valid[write_channel][report_next[write_channel]] <= 1'b1;
        report_next[write_channel] <= !report_next[write_channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      report_index[write_channel][report_next[write_channel]] <= write_index;
    end
  end

  // The lanes take their lists from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reported_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int r = 0; r < REPORTS; r++) begin
          lane_reported_valid[REPORTS*l + r] <= report_valid[channel_copy[3*l +: 3]][r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < REPORTS; r++) begin
        lane_reported_index[12*(REPORTS*l + r) +: 12] <= report_index[channel_copy[3*l +: 3]][r];
      end
    end
  end

endmodule
