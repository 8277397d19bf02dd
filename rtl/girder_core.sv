// Core of the chip: every unit, the ten SRAM wrappers and their wiring.
module girder_core
  import girder_pkg::*;
(
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        tst_mode,
  input  logic        tst_se,       // scan enable, connected when scan is inserted
  input  logic        tst_bist,
  input  logic [5:0]  tst_si,       // scan inputs, connected when scan is inserted
  output logic [5:0]  tst_so,
  input  logic        smp_vld,
  input  logic        smp_iq,
  input  logic [2:0]  smp_ch,
  input  logic [11:0] smp_d,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq,
  output logic [7:0]  sts
);

  localparam int LANES = N_SIC;
  localparam int REPORTS = 2;            // reported telegrams kept per channel, as in sic_alloc
  localparam int CTX_W = dmd_pkg::CTX_W;

  // The flow stitches the scan chains between tst_si and tst_so, so the RTL drives the outputs low.
  assign tst_so = '0;

  // CLOCK, RESET AND TEST
  // Core reset chains and datapath hold copies, one per large unit
  localparam int RESET_SAMPLE = 0;       // smp_rx core side, smp_scale, win_wr
  localparam int RESET_LIVE = 1;
  localparam int RESET_ALLOC = 2;        // sic_alloc, win_xbar
  localparam int RESET_FB = 3;
  localparam int RESET_PORT = 4;         // win_port0 to win_port7
  localparam int RESET_LANE = 12;
  localparam int UNIT_RESETS = RESET_LANE + LANES;
  localparam int HOLD_WIN_WR = 0;
  localparam int HOLD_LIVE = 1;
  localparam int HOLD_ALLOC = 2;
  localparam int HOLD_FB = 3;
  localparam int HOLD_LANE = 4;
  localparam int HOLD_COPIES = HOLD_LANE + LANES;

  logic core_rst_n;
  logic [UNIT_RESETS-1:0] unit_rst_n;
  logic smp_rst_n;
  logic bist_start;
  logic reg_bist_start;

  test_ctrl #(
    .UNIT_RESETS (UNIT_RESETS)
  ) u_test_ctrl (
    .core_clk       (core_clk),
    .smp_clk        (smp_clk),
    .rst_n          (rst_n),
    .tst_mode       (tst_mode),
    .tst_bist       (tst_bist),
    .reg_bist_start (reg_bist_start),
    .core_rst_n     (core_rst_n),
    .unit_rst_n     (unit_rst_n),
    .smp_rst_n      (smp_rst_n),
    .bist_start     (bist_start)
  );

  // SAMPLE PATH
  logic        pair_valid;
  logic [2:0]  pair_channel;
  logic [11:0] pair_i;
  logic [11:0] pair_q;
  logic        port_error;
  logic [23:0] scale_shift;
  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [7:0]  sample_select;
  logic [7:0]  sample_i;
  logic [7:0]  sample_q;

  smp_rx u_smp_rx (
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .smp_vld      (smp_vld),
    .smp_iq       (smp_iq),
    .smp_ch       (smp_ch),
    .smp_d        (smp_d),
    .core_clk     (core_clk),
    .core_rst_n   (unit_rst_n[RESET_SAMPLE]),
    .pair_valid   (pair_valid),
    .pair_channel (pair_channel),
    .pair_i       (pair_i),
    .pair_q       (pair_q),
    .port_error   (port_error)
  );

  smp_scale u_smp_scale (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[RESET_SAMPLE]),
    .pair_valid     (pair_valid),
    .pair_channel   (pair_channel),
    .pair_i         (pair_i),
    .pair_q         (pair_q),
    .scale_shift    (scale_shift),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_select  (sample_select),
    .sample_i       (sample_i),
    .sample_q       (sample_q)
  );

  // WINDOW WRITER
  logic [CHANNELS-1:0]         ww_valid;
  logic [WIN_ADDR_W-1:0]       ww_addr;
  logic [WIN_DATA_W-1:0]       ww_data;
  logic                        dmd_valid;
  logic [2:0]                  dmd_channel;
  logic [7:0]                  dmd_i;
  logic [7:0]                  dmd_q;
  logic [INDEX_W-1:0]          dmd_index;
  logic [CHANNELS*INDEX_W-1:0] sample_count;
  logic [CHANNELS*10-1:0]      words_filled;
  logic [HOLD_COPIES-1:0]      datapath_hold;

  win_wr u_win_wr (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[RESET_SAMPLE]),
    .datapath_hold  (datapath_hold[HOLD_WIN_WR]),
    .sample_valid   (sample_valid),
    .sample_channel (sample_channel),
    .sample_select  (sample_select),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .ww_valid       (ww_valid),
    .ww_addr        (ww_addr),
    .ww_data        (ww_data),
    .dmd_valid      (dmd_valid),
    .dmd_channel    (dmd_channel),
    .dmd_i          (dmd_i),
    .dmd_q          (dmd_q),
    .dmd_index      (dmd_index),
    .sample_count   (sample_count),
    .words_filled   (words_filled)
  );

  // MEMORY BIST
  logic              bist_busy;
  logic              bist_done;
  logic              bist_en;
  logic [MACROS-1:0] bist_sel;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [1:0]        bist_code;
  logic              bist_check;
  logic [MACROS-1:0] bist_invert;
  logic              bist_clear;
  logic [MACROS-1:0] port_fail;
  logic              self_check_enable;
  logic [3:0]        self_check_macro;

  mbist #(
    .HOLD_COPIES (HOLD_COPIES)
  ) u_mbist (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start             (bist_start),
    .self_check_enable (self_check_enable),
    .self_check_macro  (self_check_macro),
    .datapath_hold     (datapath_hold),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_code         (bist_code),
    .bist_check        (bist_check),
    .bist_invert       (bist_invert),
    .bist_clear        (bist_clear)
  );

  // WINDOW CROSSBAR
  logic [LANES-1:0]    lane_held;
  logic [LANES*3-1:0]  lane_channel;
  logic [LANES-1:0]    lane_req_valid;
  logic [LANES-1:0]    lane_req_write;
  logic [LANES*9-1:0]  lane_req_addr;
  logic [LANES*64-1:0] lane_req_data;
  logic [LANES*2-1:0]  lane_req_tag;
  logic [LANES-1:0]    lane_rsp_valid;
  logic [LANES*64-1:0] lane_rsp_data;
  logic [LANES*2-1:0]  lane_rsp_tag;
  logic [LANES-1:0]    lane_rsp_stall;
  logic [7:0]          win_valid;
  logic [7:0]          win_write;
  logic [8*9-1:0]      win_addr;
  logic [8*64-1:0]     win_data;
  logic [8*2-1:0]      win_tag;
  logic [7:0]          win_rvalid;
  logic [8*64-1:0]     win_rdata;
  logic [8*2-1:0]      win_rtag;
  logic [7:0]          win_stall;

  win_xbar #(
    .LANES (LANES)
  ) u_win_xbar (
    .clk            (core_clk),
    .rst_n          (unit_rst_n[RESET_ALLOC]),
    .datapath_hold  (datapath_hold[HOLD_ALLOC]),
    .lane_held      (lane_held),
    .lane_channel   (lane_channel),
    .lane_req_valid (lane_req_valid),
    .lane_req_write (lane_req_write),
    .lane_req_addr  (lane_req_addr),
    .lane_req_data  (lane_req_data),
    .lane_req_tag   (lane_req_tag),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .lane_rsp_tag   (lane_rsp_tag),
    .lane_rsp_stall (lane_rsp_stall),
    .win_valid      (win_valid),
    .win_write      (win_write),
    .win_addr       (win_addr),
    .win_data       (win_data),
    .win_tag        (win_tag),
    .win_rvalid     (win_rvalid),
    .win_rdata      (win_rdata),
    .win_rtag       (win_rtag),
    .win_stall      (win_stall)
  );

  // WINDOW PORTS AND MACROS
  logic [7:0]  wram_men;
  logic [7:0]  wram_wen;
  logic [7:0]  wram_ren;
  logic [8:0]  wram_addr [8];
  logic [63:0] wram_din [8];
  logic [63:0] wram_bm [8];
  logic [63:0] wram_dout [8];
  logic [7:0]  wram_bist_en;
  logic [7:0]  wram_bist_men;
  logic [7:0]  wram_bist_wen;
  logic [7:0]  wram_bist_ren;
  logic [8:0]  wram_bist_addr [8];
  logic [63:0] wram_bist_din [8];
  logic [63:0] wram_bist_bm [8];

  win_port #(
    .MACRO (0)
  ) u_win_port0 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 0]),
    .ww_valid      (ww_valid[0]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[0]),
    .lane_write    (win_write[0]),
    .lane_addr     (win_addr[8:0]),
    .lane_data     (win_data[63:0]),
    .lane_tag      (win_tag[1:0]),
    .lane_rvalid   (win_rvalid[0]),
    .lane_rdata    (win_rdata[63:0]),
    .lane_rtag     (win_rtag[1:0]),
    .lane_stall    (win_stall[0]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[0]),
    .ram_men       (wram_men[0]),
    .ram_wen       (wram_wen[0]),
    .ram_ren       (wram_ren[0]),
    .ram_addr      (wram_addr[0]),
    .ram_din       (wram_din[0]),
    .ram_bm        (wram_bm[0]),
    .ram_dout      (wram_dout[0]),
    .ram_bist_en   (wram_bist_en[0]),
    .ram_bist_men  (wram_bist_men[0]),
    .ram_bist_wen  (wram_bist_wen[0]),
    .ram_bist_ren  (wram_bist_ren[0]),
    .ram_bist_addr (wram_bist_addr[0]),
    .ram_bist_din  (wram_bist_din[0]),
    .ram_bist_bm   (wram_bist_bm[0])
  );

  win_ram win_ram0 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[0]),
    .wen       (wram_wen[0]),
    .ren       (wram_ren[0]),
    .addr      (wram_addr[0]),
    .din       (wram_din[0]),
    .bm        (wram_bm[0]),
    .dout      (wram_dout[0]),
    .bist_en   (wram_bist_en[0]),
    .bist_men  (wram_bist_men[0]),
    .bist_wen  (wram_bist_wen[0]),
    .bist_ren  (wram_bist_ren[0]),
    .bist_addr (wram_bist_addr[0]),
    .bist_din  (wram_bist_din[0]),
    .bist_bm   (wram_bist_bm[0])
  );

  win_port #(
    .MACRO (1)
  ) u_win_port1 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 1]),
    .ww_valid      (ww_valid[1]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[1]),
    .lane_write    (win_write[1]),
    .lane_addr     (win_addr[17:9]),
    .lane_data     (win_data[127:64]),
    .lane_tag      (win_tag[3:2]),
    .lane_rvalid   (win_rvalid[1]),
    .lane_rdata    (win_rdata[127:64]),
    .lane_rtag     (win_rtag[3:2]),
    .lane_stall    (win_stall[1]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[1]),
    .ram_men       (wram_men[1]),
    .ram_wen       (wram_wen[1]),
    .ram_ren       (wram_ren[1]),
    .ram_addr      (wram_addr[1]),
    .ram_din       (wram_din[1]),
    .ram_bm        (wram_bm[1]),
    .ram_dout      (wram_dout[1]),
    .ram_bist_en   (wram_bist_en[1]),
    .ram_bist_men  (wram_bist_men[1]),
    .ram_bist_wen  (wram_bist_wen[1]),
    .ram_bist_ren  (wram_bist_ren[1]),
    .ram_bist_addr (wram_bist_addr[1]),
    .ram_bist_din  (wram_bist_din[1]),
    .ram_bist_bm   (wram_bist_bm[1])
  );

  win_ram win_ram1 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[1]),
    .wen       (wram_wen[1]),
    .ren       (wram_ren[1]),
    .addr      (wram_addr[1]),
    .din       (wram_din[1]),
    .bm        (wram_bm[1]),
    .dout      (wram_dout[1]),
    .bist_en   (wram_bist_en[1]),
    .bist_men  (wram_bist_men[1]),
    .bist_wen  (wram_bist_wen[1]),
    .bist_ren  (wram_bist_ren[1]),
    .bist_addr (wram_bist_addr[1]),
    .bist_din  (wram_bist_din[1]),
    .bist_bm   (wram_bist_bm[1])
  );

  win_port #(
    .MACRO (2)
  ) u_win_port2 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 2]),
    .ww_valid      (ww_valid[2]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[2]),
    .lane_write    (win_write[2]),
    .lane_addr     (win_addr[26:18]),
    .lane_data     (win_data[191:128]),
    .lane_tag      (win_tag[5:4]),
    .lane_rvalid   (win_rvalid[2]),
    .lane_rdata    (win_rdata[191:128]),
    .lane_rtag     (win_rtag[5:4]),
    .lane_stall    (win_stall[2]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[2]),
    .ram_men       (wram_men[2]),
    .ram_wen       (wram_wen[2]),
    .ram_ren       (wram_ren[2]),
    .ram_addr      (wram_addr[2]),
    .ram_din       (wram_din[2]),
    .ram_bm        (wram_bm[2]),
    .ram_dout      (wram_dout[2]),
    .ram_bist_en   (wram_bist_en[2]),
    .ram_bist_men  (wram_bist_men[2]),
    .ram_bist_wen  (wram_bist_wen[2]),
    .ram_bist_ren  (wram_bist_ren[2]),
    .ram_bist_addr (wram_bist_addr[2]),
    .ram_bist_din  (wram_bist_din[2]),
    .ram_bist_bm   (wram_bist_bm[2])
  );

  win_ram win_ram2 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[2]),
    .wen       (wram_wen[2]),
    .ren       (wram_ren[2]),
    .addr      (wram_addr[2]),
    .din       (wram_din[2]),
    .bm        (wram_bm[2]),
    .dout      (wram_dout[2]),
    .bist_en   (wram_bist_en[2]),
    .bist_men  (wram_bist_men[2]),
    .bist_wen  (wram_bist_wen[2]),
    .bist_ren  (wram_bist_ren[2]),
    .bist_addr (wram_bist_addr[2]),
    .bist_din  (wram_bist_din[2]),
    .bist_bm   (wram_bist_bm[2])
  );

  win_port #(
    .MACRO (3)
  ) u_win_port3 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 3]),
    .ww_valid      (ww_valid[3]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[3]),
    .lane_write    (win_write[3]),
    .lane_addr     (win_addr[35:27]),
    .lane_data     (win_data[255:192]),
    .lane_tag      (win_tag[7:6]),
    .lane_rvalid   (win_rvalid[3]),
    .lane_rdata    (win_rdata[255:192]),
    .lane_rtag     (win_rtag[7:6]),
    .lane_stall    (win_stall[3]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[3]),
    .ram_men       (wram_men[3]),
    .ram_wen       (wram_wen[3]),
    .ram_ren       (wram_ren[3]),
    .ram_addr      (wram_addr[3]),
    .ram_din       (wram_din[3]),
    .ram_bm        (wram_bm[3]),
    .ram_dout      (wram_dout[3]),
    .ram_bist_en   (wram_bist_en[3]),
    .ram_bist_men  (wram_bist_men[3]),
    .ram_bist_wen  (wram_bist_wen[3]),
    .ram_bist_ren  (wram_bist_ren[3]),
    .ram_bist_addr (wram_bist_addr[3]),
    .ram_bist_din  (wram_bist_din[3]),
    .ram_bist_bm   (wram_bist_bm[3])
  );

  win_ram win_ram3 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[3]),
    .wen       (wram_wen[3]),
    .ren       (wram_ren[3]),
    .addr      (wram_addr[3]),
    .din       (wram_din[3]),
    .bm        (wram_bm[3]),
    .dout      (wram_dout[3]),
    .bist_en   (wram_bist_en[3]),
    .bist_men  (wram_bist_men[3]),
    .bist_wen  (wram_bist_wen[3]),
    .bist_ren  (wram_bist_ren[3]),
    .bist_addr (wram_bist_addr[3]),
    .bist_din  (wram_bist_din[3]),
    .bist_bm   (wram_bist_bm[3])
  );

  win_port #(
    .MACRO (4)
  ) u_win_port4 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 4]),
    .ww_valid      (ww_valid[4]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[4]),
    .lane_write    (win_write[4]),
    .lane_addr     (win_addr[44:36]),
    .lane_data     (win_data[319:256]),
    .lane_tag      (win_tag[9:8]),
    .lane_rvalid   (win_rvalid[4]),
    .lane_rdata    (win_rdata[319:256]),
    .lane_rtag     (win_rtag[9:8]),
    .lane_stall    (win_stall[4]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[4]),
    .ram_men       (wram_men[4]),
    .ram_wen       (wram_wen[4]),
    .ram_ren       (wram_ren[4]),
    .ram_addr      (wram_addr[4]),
    .ram_din       (wram_din[4]),
    .ram_bm        (wram_bm[4]),
    .ram_dout      (wram_dout[4]),
    .ram_bist_en   (wram_bist_en[4]),
    .ram_bist_men  (wram_bist_men[4]),
    .ram_bist_wen  (wram_bist_wen[4]),
    .ram_bist_ren  (wram_bist_ren[4]),
    .ram_bist_addr (wram_bist_addr[4]),
    .ram_bist_din  (wram_bist_din[4]),
    .ram_bist_bm   (wram_bist_bm[4])
  );

  win_ram win_ram4 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[4]),
    .wen       (wram_wen[4]),
    .ren       (wram_ren[4]),
    .addr      (wram_addr[4]),
    .din       (wram_din[4]),
    .bm        (wram_bm[4]),
    .dout      (wram_dout[4]),
    .bist_en   (wram_bist_en[4]),
    .bist_men  (wram_bist_men[4]),
    .bist_wen  (wram_bist_wen[4]),
    .bist_ren  (wram_bist_ren[4]),
    .bist_addr (wram_bist_addr[4]),
    .bist_din  (wram_bist_din[4]),
    .bist_bm   (wram_bist_bm[4])
  );

  win_port #(
    .MACRO (5)
  ) u_win_port5 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 5]),
    .ww_valid      (ww_valid[5]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[5]),
    .lane_write    (win_write[5]),
    .lane_addr     (win_addr[53:45]),
    .lane_data     (win_data[383:320]),
    .lane_tag      (win_tag[11:10]),
    .lane_rvalid   (win_rvalid[5]),
    .lane_rdata    (win_rdata[383:320]),
    .lane_rtag     (win_rtag[11:10]),
    .lane_stall    (win_stall[5]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[5]),
    .ram_men       (wram_men[5]),
    .ram_wen       (wram_wen[5]),
    .ram_ren       (wram_ren[5]),
    .ram_addr      (wram_addr[5]),
    .ram_din       (wram_din[5]),
    .ram_bm        (wram_bm[5]),
    .ram_dout      (wram_dout[5]),
    .ram_bist_en   (wram_bist_en[5]),
    .ram_bist_men  (wram_bist_men[5]),
    .ram_bist_wen  (wram_bist_wen[5]),
    .ram_bist_ren  (wram_bist_ren[5]),
    .ram_bist_addr (wram_bist_addr[5]),
    .ram_bist_din  (wram_bist_din[5]),
    .ram_bist_bm   (wram_bist_bm[5])
  );

  win_ram win_ram5 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[5]),
    .wen       (wram_wen[5]),
    .ren       (wram_ren[5]),
    .addr      (wram_addr[5]),
    .din       (wram_din[5]),
    .bm        (wram_bm[5]),
    .dout      (wram_dout[5]),
    .bist_en   (wram_bist_en[5]),
    .bist_men  (wram_bist_men[5]),
    .bist_wen  (wram_bist_wen[5]),
    .bist_ren  (wram_bist_ren[5]),
    .bist_addr (wram_bist_addr[5]),
    .bist_din  (wram_bist_din[5]),
    .bist_bm   (wram_bist_bm[5])
  );

  win_port #(
    .MACRO (6)
  ) u_win_port6 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 6]),
    .ww_valid      (ww_valid[6]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[6]),
    .lane_write    (win_write[6]),
    .lane_addr     (win_addr[62:54]),
    .lane_data     (win_data[447:384]),
    .lane_tag      (win_tag[13:12]),
    .lane_rvalid   (win_rvalid[6]),
    .lane_rdata    (win_rdata[447:384]),
    .lane_rtag     (win_rtag[13:12]),
    .lane_stall    (win_stall[6]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[6]),
    .ram_men       (wram_men[6]),
    .ram_wen       (wram_wen[6]),
    .ram_ren       (wram_ren[6]),
    .ram_addr      (wram_addr[6]),
    .ram_din       (wram_din[6]),
    .ram_bm        (wram_bm[6]),
    .ram_dout      (wram_dout[6]),
    .ram_bist_en   (wram_bist_en[6]),
    .ram_bist_men  (wram_bist_men[6]),
    .ram_bist_wen  (wram_bist_wen[6]),
    .ram_bist_ren  (wram_bist_ren[6]),
    .ram_bist_addr (wram_bist_addr[6]),
    .ram_bist_din  (wram_bist_din[6]),
    .ram_bist_bm   (wram_bist_bm[6])
  );

  win_ram win_ram6 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[6]),
    .wen       (wram_wen[6]),
    .ren       (wram_ren[6]),
    .addr      (wram_addr[6]),
    .din       (wram_din[6]),
    .bm        (wram_bm[6]),
    .dout      (wram_dout[6]),
    .bist_en   (wram_bist_en[6]),
    .bist_men  (wram_bist_men[6]),
    .bist_wen  (wram_bist_wen[6]),
    .bist_ren  (wram_bist_ren[6]),
    .bist_addr (wram_bist_addr[6]),
    .bist_din  (wram_bist_din[6]),
    .bist_bm   (wram_bist_bm[6])
  );

  win_port #(
    .MACRO (7)
  ) u_win_port7 (
    .clk           (core_clk),
    .rst_n         (unit_rst_n[RESET_PORT + 7]),
    .ww_valid      (ww_valid[7]),
    .ww_addr       (ww_addr),
    .ww_data       (ww_data),
    .lane_valid    (win_valid[7]),
    .lane_write    (win_write[7]),
    .lane_addr     (win_addr[71:63]),
    .lane_data     (win_data[511:448]),
    .lane_tag      (win_tag[15:14]),
    .lane_rvalid   (win_rvalid[7]),
    .lane_rdata    (win_rdata[511:448]),
    .lane_rtag     (win_rtag[15:14]),
    .lane_stall    (win_stall[7]),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_code     (bist_code),
    .bist_check    (bist_check),
    .bist_invert   (bist_invert),
    .bist_clear    (bist_clear),
    .bist_fail     (port_fail[7]),
    .ram_men       (wram_men[7]),
    .ram_wen       (wram_wen[7]),
    .ram_ren       (wram_ren[7]),
    .ram_addr      (wram_addr[7]),
    .ram_din       (wram_din[7]),
    .ram_bm        (wram_bm[7]),
    .ram_dout      (wram_dout[7]),
    .ram_bist_en   (wram_bist_en[7]),
    .ram_bist_men  (wram_bist_men[7]),
    .ram_bist_wen  (wram_bist_wen[7]),
    .ram_bist_ren  (wram_bist_ren[7]),
    .ram_bist_addr (wram_bist_addr[7]),
    .ram_bist_din  (wram_bist_din[7]),
    .ram_bist_bm   (wram_bist_bm[7])
  );

  win_ram win_ram7 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (wram_men[7]),
    .wen       (wram_wen[7]),
    .ren       (wram_ren[7]),
    .addr      (wram_addr[7]),
    .din       (wram_din[7]),
    .bm        (wram_bm[7]),
    .dout      (wram_dout[7]),
    .bist_en   (wram_bist_en[7]),
    .bist_men  (wram_bist_men[7]),
    .bist_wen  (wram_bist_wen[7]),
    .bist_ren  (wram_bist_ren[7]),
    .bist_addr (wram_bist_addr[7]),
    .bist_din  (wram_bist_din[7]),
    .bist_bm   (wram_bist_bm[7])
  );

  // REGISTERS AND SPI
  logic                sic_enable;
  logic                live_enable;
  logic [7:0]          channel_enable;
  logic                spi_req_toggle;
  logic                spi_req_write;
  logic [6:0]          spi_req_addr;
  logic [7:0]          spi_req_data;
  logic                spi_req_pop;
  logic                spi_ans_toggle;
  logic [7:0]          spi_ans_data;
  logic                sic_drop;
  logic                fb_pop;
  logic                fb_not_empty;
  logic [7:0]          fb_byte;
  logic [2:0]          fb_record_words;
  logic                fb_overflow;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_in_pass;
  logic [LANES*12-1:0] pass_cycles;
  logic [LANES-1:0]    pass_done;

  spi_if u_spi_if (
    .spi_sck     (spi_sck),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .rst_n       (rst_n),
    .tst_mode    (tst_mode),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_toggle  (spi_req_toggle),
    .req_write   (spi_req_write),
    .req_addr    (spi_req_addr),
    .req_data    (spi_req_data),
    .req_pop     (spi_req_pop),
    .ans_toggle  (spi_ans_toggle),
    .ans_data    (spi_ans_data)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (core_clk),
    .core_rst_n        (core_rst_n),
    .req_toggle        (spi_req_toggle),
    .req_write         (spi_req_write),
    .req_addr          (spi_req_addr),
    .req_data          (spi_req_data),
    .req_pop           (spi_req_pop),
    .ans_toggle        (spi_ans_toggle),
    .ans_data          (spi_ans_data),
    .fb_not_empty      (fb_not_empty),
    .fb_byte           (fb_byte),
    .fb_record_words   (fb_record_words),
    .fb_overflow       (fb_overflow),
    .fb_pop            (fb_pop),
    .port_error        (port_error),
    .sic_drop          (sic_drop),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (port_fail),
    .lane_busy         (lane_busy),
    .lane_in_pass      (lane_in_pass),
    .pass_cycles       (pass_cycles),
    .pass_done         (pass_done),
    .sic_enable        (sic_enable),
    .live_enable       (live_enable),
    .channel_enable    (channel_enable),
    .scale_shift       (scale_shift),
    .bist_start        (reg_bist_start),
    .self_check_macro  (self_check_macro),
    .self_check_enable (self_check_enable),
    .sts               (sts),
    .irq               (irq)
  );

  // FRAME-BUFFER WRITER PORTS
  // Port 0 is the live demodulator, port 1 + l is lane l.
  logic [LANES:0]       fbw_valid;
  logic [LANES:0]       fbw_ready;
  logic [2*LANES+1:0]   fbw_op;
  logic [4*LANES+3:0]   fbw_writer;
  logic [3*LANES+2:0]   fbw_words;
  logic [3*LANES+2:0]   fbw_offset;
  logic [4*LANES+3:0]   fbw_mask;
  logic [32*LANES+31:0] fbw_data;
  logic [LANES:0]       fbw_hold;
  logic [LANES:0]       fbw_resp;
  logic [LANES:0]       fbw_resp_ok;
  logic [10*LANES+9:0]  fbw_resp_addr;
  logic [15:0]          fb_open;
  logic [LANES-1:0]     fbr_valid;
  logic [LANES-1:0]     fbr_ready;
  logic [10*LANES-1:0]  fbr_addr;
  logic [LANES-1:0]     fbr_rvalid;
  logic [32*LANES-1:0]  fbr_rdata;
  logic [7:0]           fb_release;

  // LIVE DEMODULATOR
  logic             sic_req_valid;
  logic [2:0]       sic_req_channel;
  logic             sic_req_mode;
  logic [4:0]       sic_req_block;
  logic [4:0]       sic_req_bytes;
  logic [9:0]       sic_req_record;
  logic [31:0]      sic_req_start;
  logic [11:0]      sic_req_start_frac;
  logic [31:0]      sic_req_end;
  logic [15:0]      sic_req_rate;
  logic [15:0]      sic_req_freq;
  logic [15:0]      sic_req_phase;
  logic [7:0]       sic_req_amp;
  logic             handover_valid;
  logic [2:0]       handover_channel;
  logic [CTX_W-1:0] handover_ctx;

  live_dmd u_live_dmd (
    .clk                (core_clk),
    .rst_n              (unit_rst_n[RESET_LIVE]),
    .datapath_hold      (datapath_hold[HOLD_LIVE]),
    .tst_mode           (tst_mode),
    .enable             (live_enable),
    .channel_enable     (channel_enable),
    .dmd_valid          (dmd_valid),
    .dmd_channel        (dmd_channel),
    .dmd_i              (dmd_i),
    .dmd_q              (dmd_q),
    .dmd_index          (dmd_index),
    .fbw_valid          (fbw_valid[0]),
    .fbw_ready          (fbw_ready[0]),
    .fbw_op             (fbw_op[1:0]),
    .fbw_writer         (fbw_writer[3:0]),
    .fbw_words          (fbw_words[2:0]),
    .fbw_offset         (fbw_offset[2:0]),
    .fbw_mask           (fbw_mask[3:0]),
    .fbw_data           (fbw_data[31:0]),
    .fbw_hold           (fbw_hold[0]),
    .fbw_resp           (fbw_resp[0]),
    .fbw_resp_ok        (fbw_resp_ok[0]),
    .fbw_resp_addr      (fbw_resp_addr[9:0]),
    .fb_open            (fb_open),
    .sic_req_valid      (sic_req_valid),
    .sic_req_channel    (sic_req_channel),
    .sic_req_mode       (sic_req_mode),
    .sic_req_block      (sic_req_block),
    .sic_req_bytes      (sic_req_bytes),
    .sic_req_record     (sic_req_record),
    .sic_req_start      (sic_req_start),
    .sic_req_start_frac (sic_req_start_frac),
    .sic_req_end        (sic_req_end),
    .sic_req_rate       (sic_req_rate),
    .sic_req_freq       (sic_req_freq),
    .sic_req_phase      (sic_req_phase),
    .sic_req_amp        (sic_req_amp),
    .handover_valid     (handover_valid),
    .handover_channel   (handover_channel),
    .handover_ctx       (handover_ctx)
  );

  // LANE ALLOCATION
  logic [LANES-1:0]            lane_clear;
  logic [LANES-1:0]            lane_ctx_load;
  logic [LANES-1:0]            lane_req_free;
  logic [LANES-1:0]            lane_idle;
  logic [LANES-1:0]            lane_fb_release;
  logic [LANES-1:0]            lane_report_valid;
  logic [LANES*32-1:0]         lane_report_index;
  logic [LANES-1:0]            lane_request;
  logic                        req_mode;
  logic [4:0]                  req_block;
  logic [4:0]                  req_bytes;
  logic [9:0]                  req_record;
  logic [31:0]                 req_start;
  logic [11:0]                 req_start_frac;
  logic [31:0]                 req_end;
  logic [15:0]                 req_rate;
  logic [15:0]                 req_freq;
  logic [15:0]                 req_phase;
  logic [7:0]                  req_amp;
  logic [LANES*REPORTS-1:0]    lane_reported_valid;
  logic [LANES*REPORTS*12-1:0] lane_reported_index;

  sic_alloc #(
    .LANES (LANES)
  ) u_sic_alloc (
    .clk                 (core_clk),
    .rst_n               (unit_rst_n[RESET_ALLOC]),
    .datapath_hold       (datapath_hold[HOLD_ALLOC]),
    .sic_enable          (sic_enable),
    .sic_req_valid       (sic_req_valid),
    .sic_req_channel     (sic_req_channel),
    .sic_req_mode        (sic_req_mode),
    .sic_req_block       (sic_req_block),
    .sic_req_bytes       (sic_req_bytes),
    .sic_req_record      (sic_req_record),
    .sic_req_start       (sic_req_start),
    .sic_req_start_frac  (sic_req_start_frac),
    .sic_req_end         (sic_req_end),
    .sic_req_rate        (sic_req_rate),
    .sic_req_freq        (sic_req_freq),
    .sic_req_phase       (sic_req_phase),
    .sic_req_amp         (sic_req_amp),
    .handover_valid      (handover_valid),
    .handover_channel    (handover_channel),
    .sample_count        (sample_count),
    .lane_held           (lane_held),
    .lane_channel        (lane_channel),
    .lane_clear          (lane_clear),
    .lane_ctx_load       (lane_ctx_load),
    .lane_req_free       (lane_req_free),
    .lane_idle           (lane_idle),
    .lane_fb_release     (lane_fb_release),
    .lane_report_valid   (lane_report_valid),
    .lane_report_index   (lane_report_index),
    .lane_req_valid      (lane_request),
    .req_mode            (req_mode),
    .req_block           (req_block),
    .req_bytes           (req_bytes),
    .req_record          (req_record),
    .req_start           (req_start),
    .req_start_frac      (req_start_frac),
    .req_end             (req_end),
    .req_rate            (req_rate),
    .req_freq            (req_freq),
    .req_phase           (req_phase),
    .req_amp             (req_amp),
    .lane_reported_valid (lane_reported_valid),
    .lane_reported_index (lane_reported_index),
    .sic_drop            (sic_drop),
    .fb_release          (fb_release)
  );

  // SIC LANES
  // Each lane sits in its own block, so that the instance keeps the name u_sic_lane<l> for any N_SIC from 1 to 3.
  if (LANES > 0) begin : g_sic_lane0
    sic_lane #(
      .LANE (0)
    ) u_sic_lane0 (
      .clk            (core_clk),
      .rst_n          (unit_rst_n[RESET_LANE + 0]),
      .datapath_hold  (datapath_hold[HOLD_LANE + 0]),
      .tst_mode       (tst_mode),
      .held           (lane_held[0]),
      .channel        (lane_channel[2:0]),
      .clear          (lane_clear[0]),
      .ctx_load       (lane_ctx_load[0]),
      .ctx            (handover_ctx),
      .req_valid      (lane_request[0]),
      .req_mode       (req_mode),
      .req_block      (req_block),
      .req_bytes      (req_bytes),
      .req_record     (req_record),
      .req_start      (req_start),
      .req_start_frac (req_start_frac),
      .req_end        (req_end),
      .req_rate       (req_rate),
      .req_freq       (req_freq),
      .req_phase      (req_phase),
      .req_amp        (req_amp),
      .reported_valid (lane_reported_valid[0 +: REPORTS]),
      .reported_index (lane_reported_index[0 +: REPORTS*12]),
      .req_free       (lane_req_free[0]),
      .idle           (lane_idle[0]),
      .fb_release     (lane_fb_release[0]),
      .report_valid   (lane_report_valid[0]),
      .report_index   (lane_report_index[31:0]),
      .sample_count   (sample_count),
      .words_filled   (words_filled),
      .fb_open        (fb_open),
      .win_req_valid  (lane_req_valid[0]),
      .win_req_write  (lane_req_write[0]),
      .win_req_addr   (lane_req_addr[8:0]),
      .win_req_data   (lane_req_data[63:0]),
      .win_req_tag    (lane_req_tag[1:0]),
      .win_rsp_valid  (lane_rsp_valid[0]),
      .win_rsp_data   (lane_rsp_data[63:0]),
      .win_rsp_tag    (lane_rsp_tag[1:0]),
      .win_rsp_stall  (lane_rsp_stall[0]),
      .fbr_valid      (fbr_valid[0]),
      .fbr_ready      (fbr_ready[0]),
      .fbr_addr       (fbr_addr[9:0]),
      .fbr_rvalid     (fbr_rvalid[0]),
      .fbr_rdata      (fbr_rdata[31:0]),
      .fbw_valid      (fbw_valid[1]),
      .fbw_ready      (fbw_ready[1]),
      .fbw_op         (fbw_op[3:2]),
      .fbw_writer     (fbw_writer[7:4]),
      .fbw_words      (fbw_words[5:3]),
      .fbw_offset     (fbw_offset[5:3]),
      .fbw_mask       (fbw_mask[7:4]),
      .fbw_data       (fbw_data[63:32]),
      .fbw_hold       (fbw_hold[1]),
      .fbw_resp       (fbw_resp[1]),
      .fbw_resp_ok    (fbw_resp_ok[1]),
      .fbw_resp_addr  (fbw_resp_addr[19:10]),
      .lane_busy      (lane_busy[0]),
      .lane_in_pass   (lane_in_pass[0]),
      .pass_cycles    (pass_cycles[11:0]),
      .pass_done      (pass_done[0])
    );
  end

  if (LANES > 1) begin : g_sic_lane1
    sic_lane #(
      .LANE (1)
    ) u_sic_lane1 (
      .clk            (core_clk),
      .rst_n          (unit_rst_n[RESET_LANE + 1]),
      .datapath_hold  (datapath_hold[HOLD_LANE + 1]),
      .tst_mode       (tst_mode),
      .held           (lane_held[1]),
      .channel        (lane_channel[5:3]),
      .clear          (lane_clear[1]),
      .ctx_load       (lane_ctx_load[1]),
      .ctx            (handover_ctx),
      .req_valid      (lane_request[1]),
      .req_mode       (req_mode),
      .req_block      (req_block),
      .req_bytes      (req_bytes),
      .req_record     (req_record),
      .req_start      (req_start),
      .req_start_frac (req_start_frac),
      .req_end        (req_end),
      .req_rate       (req_rate),
      .req_freq       (req_freq),
      .req_phase      (req_phase),
      .req_amp        (req_amp),
      .reported_valid (lane_reported_valid[REPORTS +: REPORTS]),
      .reported_index (lane_reported_index[REPORTS*12 +: REPORTS*12]),
      .req_free       (lane_req_free[1]),
      .idle           (lane_idle[1]),
      .fb_release     (lane_fb_release[1]),
      .report_valid   (lane_report_valid[1]),
      .report_index   (lane_report_index[63:32]),
      .sample_count   (sample_count),
      .words_filled   (words_filled),
      .fb_open        (fb_open),
      .win_req_valid  (lane_req_valid[1]),
      .win_req_write  (lane_req_write[1]),
      .win_req_addr   (lane_req_addr[17:9]),
      .win_req_data   (lane_req_data[127:64]),
      .win_req_tag    (lane_req_tag[3:2]),
      .win_rsp_valid  (lane_rsp_valid[1]),
      .win_rsp_data   (lane_rsp_data[127:64]),
      .win_rsp_tag    (lane_rsp_tag[3:2]),
      .win_rsp_stall  (lane_rsp_stall[1]),
      .fbr_valid      (fbr_valid[1]),
      .fbr_ready      (fbr_ready[1]),
      .fbr_addr       (fbr_addr[19:10]),
      .fbr_rvalid     (fbr_rvalid[1]),
      .fbr_rdata      (fbr_rdata[63:32]),
      .fbw_valid      (fbw_valid[2]),
      .fbw_ready      (fbw_ready[2]),
      .fbw_op         (fbw_op[5:4]),
      .fbw_writer     (fbw_writer[11:8]),
      .fbw_words      (fbw_words[8:6]),
      .fbw_offset     (fbw_offset[8:6]),
      .fbw_mask       (fbw_mask[11:8]),
      .fbw_data       (fbw_data[95:64]),
      .fbw_hold       (fbw_hold[2]),
      .fbw_resp       (fbw_resp[2]),
      .fbw_resp_ok    (fbw_resp_ok[2]),
      .fbw_resp_addr  (fbw_resp_addr[29:20]),
      .lane_busy      (lane_busy[1]),
      .lane_in_pass   (lane_in_pass[1]),
      .pass_cycles    (pass_cycles[23:12]),
      .pass_done      (pass_done[1])
    );
  end

  if (LANES > 2) begin : g_sic_lane2
    sic_lane #(
      .LANE (2)
    ) u_sic_lane2 (
      .clk            (core_clk),
      .rst_n          (unit_rst_n[RESET_LANE + 2]),
      .datapath_hold  (datapath_hold[HOLD_LANE + 2]),
      .tst_mode       (tst_mode),
      .held           (lane_held[2]),
      .channel        (lane_channel[8:6]),
      .clear          (lane_clear[2]),
      .ctx_load       (lane_ctx_load[2]),
      .ctx            (handover_ctx),
      .req_valid      (lane_request[2]),
      .req_mode       (req_mode),
      .req_block      (req_block),
      .req_bytes      (req_bytes),
      .req_record     (req_record),
      .req_start      (req_start),
      .req_start_frac (req_start_frac),
      .req_end        (req_end),
      .req_rate       (req_rate),
      .req_freq       (req_freq),
      .req_phase      (req_phase),
      .req_amp        (req_amp),
      .reported_valid (lane_reported_valid[2*REPORTS +: REPORTS]),
      .reported_index (lane_reported_index[2*REPORTS*12 +: REPORTS*12]),
      .req_free       (lane_req_free[2]),
      .idle           (lane_idle[2]),
      .fb_release     (lane_fb_release[2]),
      .report_valid   (lane_report_valid[2]),
      .report_index   (lane_report_index[95:64]),
      .sample_count   (sample_count),
      .words_filled   (words_filled),
      .fb_open        (fb_open),
      .win_req_valid  (lane_req_valid[2]),
      .win_req_write  (lane_req_write[2]),
      .win_req_addr   (lane_req_addr[26:18]),
      .win_req_data   (lane_req_data[191:128]),
      .win_req_tag    (lane_req_tag[5:4]),
      .win_rsp_valid  (lane_rsp_valid[2]),
      .win_rsp_data   (lane_rsp_data[191:128]),
      .win_rsp_tag    (lane_rsp_tag[5:4]),
      .win_rsp_stall  (lane_rsp_stall[2]),
      .fbr_valid      (fbr_valid[2]),
      .fbr_ready      (fbr_ready[2]),
      .fbr_addr       (fbr_addr[29:20]),
      .fbr_rvalid     (fbr_rvalid[2]),
      .fbr_rdata      (fbr_rdata[95:64]),
      .fbw_valid      (fbw_valid[3]),
      .fbw_ready      (fbw_ready[3]),
      .fbw_op         (fbw_op[7:6]),
      .fbw_writer     (fbw_writer[15:12]),
      .fbw_words      (fbw_words[11:9]),
      .fbw_offset     (fbw_offset[11:9]),
      .fbw_mask       (fbw_mask[15:12]),
      .fbw_data       (fbw_data[127:96]),
      .fbw_hold       (fbw_hold[3]),
      .fbw_resp       (fbw_resp[3]),
      .fbw_resp_ok    (fbw_resp_ok[3]),
      .fbw_resp_addr  (fbw_resp_addr[39:30]),
      .lane_busy      (lane_busy[2]),
      .lane_in_pass   (lane_in_pass[2]),
      .pass_cycles    (pass_cycles[35:24]),
      .pass_done      (pass_done[2])
    );
  end

  // FRAME BUFFER
  logic [1:0]  fram_men;
  logic [1:0]  fram_wen;
  logic [1:0]  fram_ren;
  logic [17:0] fram_addr;
  logic [63:0] fram_din;
  logic [63:0] fram_bm;
  logic [63:0] fram_dout;
  logic [1:0]  fram_bist_en;
  logic [1:0]  fram_bist_men;
  logic [1:0]  fram_bist_wen;
  logic [1:0]  fram_bist_ren;
  logic [17:0] fram_bist_addr;
  logic [63:0] fram_bist_din;
  logic [63:0] fram_bist_bm;

  fb #(
    .LANES (LANES)
  ) u_fb (
    .clk             (core_clk),
    .core_rst_n      (unit_rst_n[RESET_FB]),
    .datapath_hold   (datapath_hold[HOLD_FB]),
    .tst_mode        (tst_mode),
    .fbw_valid       (fbw_valid),
    .fbw_ready       (fbw_ready),
    .fbw_op          (fbw_op),
    .fbw_writer      (fbw_writer),
    .fbw_words       (fbw_words),
    .fbw_offset      (fbw_offset),
    .fbw_mask        (fbw_mask),
    .fbw_data        (fbw_data),
    .fbw_hold        (fbw_hold),
    .fbw_resp        (fbw_resp),
    .fbw_resp_ok     (fbw_resp_ok),
    .fbw_resp_addr   (fbw_resp_addr),
    .fb_open         (fb_open),
    .fbr_valid       (fbr_valid),
    .fbr_ready       (fbr_ready),
    .fbr_addr        (fbr_addr),
    .fbr_rvalid      (fbr_rvalid),
    .fbr_rdata       (fbr_rdata),
    .fb_release      (fb_release),
    .fb_pop          (fb_pop),
    .fb_not_empty    (fb_not_empty),
    .fb_byte         (fb_byte),
    .fb_record_words (fb_record_words),
    .fb_overflow     (fb_overflow),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel[9:8]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_code       (bist_code),
    .bist_check      (bist_check),
    .bist_invert     (bist_invert[9:8]),
    .bist_clear      (bist_clear),
    .bist_fail       (port_fail[9:8]),
    .ram_men         (fram_men),
    .ram_wen         (fram_wen),
    .ram_ren         (fram_ren),
    .ram_addr        (fram_addr),
    .ram_din         (fram_din),
    .ram_bm          (fram_bm),
    .ram_dout        (fram_dout),
    .ram_bist_en     (fram_bist_en),
    .ram_bist_men    (fram_bist_men),
    .ram_bist_wen    (fram_bist_wen),
    .ram_bist_ren    (fram_bist_ren),
    .ram_bist_addr   (fram_bist_addr),
    .ram_bist_din    (fram_bist_din),
    .ram_bist_bm     (fram_bist_bm)
  );

  fb_ram fb_ram0 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (fram_men[0]),
    .wen       (fram_wen[0]),
    .ren       (fram_ren[0]),
    .addr      (fram_addr[8:0]),
    .din       (fram_din[31:0]),
    .bm        (fram_bm[31:0]),
    .dout      (fram_dout[31:0]),
    .bist_en   (fram_bist_en[0]),
    .bist_men  (fram_bist_men[0]),
    .bist_wen  (fram_bist_wen[0]),
    .bist_ren  (fram_bist_ren[0]),
    .bist_addr (fram_bist_addr[8:0]),
    .bist_din  (fram_bist_din[31:0]),
    .bist_bm   (fram_bist_bm[31:0])
  );

  fb_ram fb_ram1 (
    .clk       (core_clk),
    .tst_mode  (tst_mode),
    .men       (fram_men[1]),
    .wen       (fram_wen[1]),
    .ren       (fram_ren[1]),
    .addr      (fram_addr[17:9]),
    .din       (fram_din[63:32]),
    .bm        (fram_bm[63:32]),
    .dout      (fram_dout[63:32]),
    .bist_en   (fram_bist_en[1]),
    .bist_men  (fram_bist_men[1]),
    .bist_wen  (fram_bist_wen[1]),
    .bist_ren  (fram_bist_ren[1]),
    .bist_addr (fram_bist_addr[17:9]),
    .bist_din  (fram_bist_din[63:32]),
    .bist_bm   (fram_bist_bm[63:32])
  );

endmodule
