// Karaj-LPE top level

module lpe_top
  import lpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [19:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_eof,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CFG_BITS = 6 * TAPS + 48;
  localparam int FIFO_PTR_BITS = 4;

  // Resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic core_run_hclk;
  logic ahb_run_clk;
  logic core_in_reset;
  logic ahb_in_reset;
  logic ahb_send_ready;
  logic ahb_hold_free;
  logic ahb_take_open;
  logic ahb_clear_requests;
  logic core_send_ready;
  logic core_hold_free;
  logic core_take_open;
  logic core_clear_requests;

  // Configuration
  logic                cfg_load;
  logic [CFG_BITS-1:0] cfg_data;
  logic                cfg_busy;
  logic [CFG_BITS-1:0] cfg_received;
  logic                cfg_valid;
  logic                unused_cfg_strobe;

  // Status
  logic        status_load;
  logic [25:0] status_data;
  logic        unused_status_busy;
  logic        status_launch;
  logic [25:0] status_held;
  logic [25:0] status_received;
  logic        status_strobe;
  logic        unused_status_seen;

  // Host commands
  logic        cmd_load;
  logic [44:0] cmd_data;
  logic        cmd_busy;
  logic [44:0] cmd_received;
  logic        cmd_strobe;
  logic        unused_cmd_seen;
  logic        resp_load;
  logic        resp_refused;
  logic [31:0] resp_rdata;
  logic        resp_busy;
  logic [32:0] resp_received;
  logic        resp_strobe;
  logic        unused_resp_seen;

  // Pixel pairs and frames
  logic        in_valid;
  logic        in_sof;
  logic        in_eof;
  logic        start_frame;
  logic        abort_frame;
  logic        pair_in_frame;
  logic        close_frame;
  logic        end_pending;
  logic        frame_end;
  logic        end_row_error;
  logic [10:0] end_rows;
  logic        packer_busy;
  logic        frame_bank;
  logic [8:0]  frame_pairs;
  logic        bank_start;
  logic        halted;

  // Lane beats and shadows
  logic              lane_frame;
  logic              lane_valid;
  logic              lane_port;
  logic [9:0]        lane_row;
  logic [3:0][9:0]   lane_data;
  logic [3:0][8:0]   lane_col;
  logic              lane_dark;
  logic              lane_seed;
  logic [6*TAPS-1:0] lane_coef;
  logic [7:0]        lane_gain;
  logic [9:0]        lane_offset;
  logic [2:0]        lane_bg_shift;
  logic [2:0]        lane_noise_shift;
  logic [8:0]        win_first;
  logic              win_mirror;
  logic [9:0]        win_width;
  logic [3:0]        lane_busy;
  logic [3:0]        lane_error;
  logic [3:0]        lane_scan_out;

  // Lane bank interfaces, numbered 4j + k
  logic [7:0]       lane_rd_valid;
  logic [7:0][8:0]  lane_rd_addr;
  logic [7:0][31:0] lane_rd_data;
  logic [7:0]       lane_wr_valid;
  logic [7:0][8:0]  lane_wr_addr;
  logic [7:0][31:0] lane_wr_data;

  // Readout bank requests
  logic [7:0]      readout_rd_valid;
  logic [7:0][8:0] readout_rd_addr;
  logic [7:0]      readout_wr_valid;
  logic [7:0][8:0] readout_wr_addr;
  logic [31:0]     readout_wr_data;

  // Bank stations
  logic [7:0]       bank_rd_valid;
  logic [7:0][8:0]  bank_rd_addr;
  logic [7:0]       bank_wr_valid;
  logic [7:0][8:0]  bank_wr_addr;
  logic [7:0][31:0] bank_wr_data;
  logic [7:0][31:0] bank_rd_data;

  // Frame descriptors
  logic        head_valid;
  logic [15:0] head_count;
  logic        head_window_error;
  logic        head_row_error;
  logic        head_early_start;
  logic        head_dark;
  logic        head_lane_error;
  logic        head_later;
  logic        head_bank;
  logic        head_reads;
  logic [10:0] head_rows;
  logic        head_pop;
  logic        readout_busy;
  logic        host_active;
  logic        trailer_push;
  logic [4:0]  trailer_flags;

  // Result FIFO
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        slot_free;
  logic        trailer_sent;

  logic [3:0] unused_scan_in;

  // Synchronize each reset into its own domain
  lpe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  lpe_reset_sync u_ahb_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_sync_n(ahb_rst_n)
  );

  // Pass each reset to the other domain as a synchronized level
  lpe_sync u_core_reset_hclk (
    .clk(hclk),
    .d(rst_n),
    .q(core_run_hclk)
  );

  lpe_sync u_ahb_reset_clk (
    .clk(clk),
    .d(hresetn),
    .q(ahb_run_clk)
  );

  assign core_in_reset = !core_run_hclk;
  assign ahb_in_reset = !ahb_run_clk;

  // Gate the handshakes after each reset
  // The waits keep a request raised before either reset, or set back while both were in reset, from
  // reaching an open destination. They hold for 40 ns resets at 80 MHz and 50 MHz.
  lpe_link_gate #(
    .OWN_WAIT(6),
    .SEND_AFTER_OWN(1),
    .FREE_AFTER_OWN(1'b1),
    .TAKE_AFTER_OWN(6),
    .FAR_WAIT(6),
    .SEND_AFTER_FAR(2),
    .TAKE_AFTER_FAR(2)
  ) u_ahb_gate (
    .clk(hclk),
    .rst_n(ahb_rst_n),
    .far_in_reset(core_in_reset),
    .send_ready(ahb_send_ready),
    .hold_free(ahb_hold_free),
    .take_open(ahb_take_open),
    .clear_requests(ahb_clear_requests)
  );

  lpe_link_gate #(
    .OWN_WAIT(9),
    .SEND_AFTER_OWN(3),
    .FREE_AFTER_OWN(1'b0),
    .TAKE_AFTER_OWN(4),
    .FAR_WAIT(10),
    .SEND_AFTER_FAR(10),
    .TAKE_AFTER_FAR(1)
  ) u_core_gate (
    .clk(clk),
    .rst_n(core_rst_n),
    .far_in_reset(ahb_in_reset),
    .send_ready(core_send_ready),
    .hold_free(core_hold_free),
    .take_open(core_take_open),
    .clear_requests(core_clear_requests)
  );

  // AHB slave
  lpe_ahb_regs #(
    .CFG_BITS(CFG_BITS)
  ) u_ahb (
    .hclk(hclk),
    .rst_n(ahb_rst_n),
    .core_in_reset(core_in_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .cfg_load(cfg_load),
    .cfg_data(cfg_data),
    .cfg_busy(cfg_busy),
    .status_strobe(status_strobe),
    .status_halted(status_received[0]),
    .status_frame_active(status_received[1]),
    .status_readout_active(status_received[2]),
    .status_frame_count(status_received[18:3]),
    .status_events(status_received[25:19]),
    .cmd_load(cmd_load),
    .cmd_data(cmd_data),
    .cmd_busy(cmd_busy),
    .resp_strobe(resp_strobe),
    .resp_refused(resp_received[32]),
    .resp_rdata(resp_received[31:0])
  );

  // Crossings between hclk and clk
  lpe_cdc_link #(
    .WIDTH(CFG_BITS)
  ) u_cdc_config (
    .src_clk(hclk),
    .src_rst_n(ahb_rst_n),
    .src_ready(ahb_send_ready),
    .src_free(ahb_hold_free),
    .src_clear(ahb_clear_requests),
    .src_drop(core_in_reset),
    .src_load(cfg_load),
    .src_data(cfg_data),
    .src_busy(cfg_busy),
    .src_launch(),
    .src_held(),
    .dst_clk(clk),
    .dst_rst_n(core_rst_n),
    .dst_open(core_take_open),
    .dst_clear(ahb_in_reset),
    .dst_data(cfg_received),
    .dst_strobe(unused_cfg_strobe),
    .dst_seen(cfg_valid)
  );

  lpe_cdc_link #(
    .WIDTH(26)
  ) u_cdc_status (
    .src_clk(clk),
    .src_rst_n(core_rst_n),
    .src_ready(core_send_ready),
    .src_free(core_hold_free),
    .src_clear(core_clear_requests),
    .src_drop(ahb_in_reset),
    .src_load(status_load),
    .src_data(status_data),
    .src_busy(unused_status_busy),
    .src_launch(status_launch),
    .src_held(status_held),
    .dst_clk(hclk),
    .dst_rst_n(ahb_rst_n),
    .dst_open(ahb_take_open),
    .dst_clear(core_in_reset),
    .dst_data(status_received),
    .dst_strobe(status_strobe),
    .dst_seen(unused_status_seen)
  );

  lpe_cdc_link #(
    .WIDTH(45)
  ) u_cdc_command (
    .src_clk(hclk),
    .src_rst_n(ahb_rst_n),
    .src_ready(ahb_send_ready),
    .src_free(ahb_hold_free),
    .src_clear(ahb_clear_requests),
    .src_drop(core_in_reset),
    .src_load(cmd_load),
    .src_data(cmd_data),
    .src_busy(cmd_busy),
    .src_launch(),
    .src_held(),
    .dst_clk(clk),
    .dst_rst_n(core_rst_n),
    .dst_open(core_take_open),
    .dst_clear(1'b0),
    .dst_data(cmd_received),
    .dst_strobe(cmd_strobe),
    .dst_seen(unused_cmd_seen)
  );

  lpe_cdc_link #(
    .WIDTH(33)
  ) u_cdc_response (
    .src_clk(clk),
    .src_rst_n(core_rst_n),
    .src_ready(core_send_ready),
    .src_free(core_hold_free),
    .src_clear(core_clear_requests),
    .src_drop(ahb_in_reset),
    .src_load(resp_load),
    .src_data({resp_refused, resp_rdata}),
    .src_busy(resp_busy),
    .src_launch(),
    .src_held(),
    .dst_clk(hclk),
    .dst_rst_n(ahb_rst_n),
    .dst_open(ahb_take_open),
    .dst_clear(core_in_reset),
    .dst_data(resp_received),
    .dst_strobe(resp_strobe),
    .dst_seen(unused_resp_seen)
  );

  // Pixel input and beats
  lpe_packer u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .start_frame(start_frame),
    .abort_frame(abort_frame),
    .pair_in_frame(pair_in_frame),
    .close_frame(close_frame),
    .end_pending(end_pending),
    .frame_end(frame_end),
    .end_row_error(end_row_error),
    .end_rows(end_rows),
    .busy(packer_busy),
    .frame_bank(frame_bank),
    .frame_pairs(frame_pairs),
    .win_first(win_first),
    .win_mirror(win_mirror),
    .lane_frame(lane_frame),
    .lane_valid(lane_valid),
    .lane_port(lane_port),
    .lane_row(lane_row),
    .lane_data(lane_data),
    .lane_col(lane_col)
  );

  // Frame control
  lpe_frame_ctrl u_frame (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_in_reset(ahb_in_reset),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_received[0]),
    .cfg_dark(cfg_received[1]),
    .cfg_seed(cfg_received[2]),
    .cfg_start(cfg_received[12:3]),
    .cfg_width(cfg_received[22:13]),
    .cfg_mirror(cfg_received[23]),
    .cfg_offset(cfg_received[33:24]),
    .cfg_gain(cfg_received[41:34]),
    .cfg_bg_shift(cfg_received[44:42]),
    .cfg_noise_shift(cfg_received[47:45]),
    .cfg_coef(cfg_received[CFG_BITS-1:48]),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eof(in_eof),
    .start_frame(start_frame),
    .abort_frame(abort_frame),
    .pair_in_frame(pair_in_frame),
    .close_frame(close_frame),
    .end_pending(end_pending),
    .frame_end(frame_end),
    .end_row_error(end_row_error),
    .end_rows(end_rows),
    .packer_busy(packer_busy),
    .frame_bank(frame_bank),
    .frame_pairs(frame_pairs),
    .lane_dark(lane_dark),
    .lane_seed(lane_seed),
    .lane_coef(lane_coef),
    .lane_gain(lane_gain),
    .lane_offset(lane_offset),
    .lane_bg_shift(lane_bg_shift),
    .lane_noise_shift(lane_noise_shift),
    .win_first(win_first),
    .win_mirror(win_mirror),
    .win_width(win_width),
    .bank_start(bank_start),
    .lane_busy(lane_busy),
    .lane_error(lane_error),
    .head_valid(head_valid),
    .head_count(head_count),
    .head_window_error(head_window_error),
    .head_row_error(head_row_error),
    .head_early_start(head_early_start),
    .head_dark(head_dark),
    .head_lane_error(head_lane_error),
    .head_later(head_later),
    .head_bank(head_bank),
    .head_reads(head_reads),
    .head_rows(head_rows),
    .head_pop(head_pop),
    .readout_busy(readout_busy),
    .host_active(host_active),
    .halted(halted),
    .trailer_push(trailer_push),
    .trailer_flags(trailer_flags),
    .trailer_sent(trailer_sent),
    .status_load(status_load),
    .status_data(status_data),
    .status_launch(status_launch),
    .status_held(status_held)
  );

  // Column lanes
  lpe_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(lane_scan_out[0]),
    .pix_frame(lane_frame),
    .pix_valid(lane_valid),
    .pix_port(lane_port),
    .pix_data(lane_data[0]),
    .pix_col(lane_col[0]),
    .pix_row(lane_row),
    .cfg_dark(lane_dark),
    .cfg_seed(lane_seed),
    .cfg_coef(lane_coef),
    .cfg_gain(lane_gain),
    .cfg_offset(lane_offset),
    .cfg_bg_shift(lane_bg_shift),
    .cfg_noise_shift(lane_noise_shift),
    .rd0_valid(lane_rd_valid[0]),
    .rd1_valid(lane_rd_valid[4]),
    .rd0_addr(lane_rd_addr[0]),
    .rd1_addr(lane_rd_addr[4]),
    .rd0_data(lane_rd_data[0]),
    .rd1_data(lane_rd_data[4]),
    .wr0_valid(lane_wr_valid[0]),
    .wr1_valid(lane_wr_valid[4]),
    .wr0_addr(lane_wr_addr[0]),
    .wr1_addr(lane_wr_addr[4]),
    .wr0_data(lane_wr_data[0]),
    .wr1_data(lane_wr_data[4]),
    .stat_busy(lane_busy[0]),
    .stat_error(lane_error[0])
  );

  lpe_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(lane_scan_out[1]),
    .pix_frame(lane_frame),
    .pix_valid(lane_valid),
    .pix_port(lane_port),
    .pix_data(lane_data[1]),
    .pix_col(lane_col[1]),
    .pix_row(lane_row),
    .cfg_dark(lane_dark),
    .cfg_seed(lane_seed),
    .cfg_coef(lane_coef),
    .cfg_gain(lane_gain),
    .cfg_offset(lane_offset),
    .cfg_bg_shift(lane_bg_shift),
    .cfg_noise_shift(lane_noise_shift),
    .rd0_valid(lane_rd_valid[1]),
    .rd1_valid(lane_rd_valid[5]),
    .rd0_addr(lane_rd_addr[1]),
    .rd1_addr(lane_rd_addr[5]),
    .rd0_data(lane_rd_data[1]),
    .rd1_data(lane_rd_data[5]),
    .wr0_valid(lane_wr_valid[1]),
    .wr1_valid(lane_wr_valid[5]),
    .wr0_addr(lane_wr_addr[1]),
    .wr1_addr(lane_wr_addr[5]),
    .wr0_data(lane_wr_data[1]),
    .wr1_data(lane_wr_data[5]),
    .stat_busy(lane_busy[1]),
    .stat_error(lane_error[1])
  );

  lpe_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(lane_scan_out[2]),
    .pix_frame(lane_frame),
    .pix_valid(lane_valid),
    .pix_port(lane_port),
    .pix_data(lane_data[2]),
    .pix_col(lane_col[2]),
    .pix_row(lane_row),
    .cfg_dark(lane_dark),
    .cfg_seed(lane_seed),
    .cfg_coef(lane_coef),
    .cfg_gain(lane_gain),
    .cfg_offset(lane_offset),
    .cfg_bg_shift(lane_bg_shift),
    .cfg_noise_shift(lane_noise_shift),
    .rd0_valid(lane_rd_valid[2]),
    .rd1_valid(lane_rd_valid[6]),
    .rd0_addr(lane_rd_addr[2]),
    .rd1_addr(lane_rd_addr[6]),
    .rd0_data(lane_rd_data[2]),
    .rd1_data(lane_rd_data[6]),
    .wr0_valid(lane_wr_valid[2]),
    .wr1_valid(lane_wr_valid[6]),
    .wr0_addr(lane_wr_addr[2]),
    .wr1_addr(lane_wr_addr[6]),
    .wr0_data(lane_wr_data[2]),
    .wr1_data(lane_wr_data[6]),
    .stat_busy(lane_busy[2]),
    .stat_error(lane_error[2])
  );

  lpe_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(lane_scan_out[3]),
    .pix_frame(lane_frame),
    .pix_valid(lane_valid),
    .pix_port(lane_port),
    .pix_data(lane_data[3]),
    .pix_col(lane_col[3]),
    .pix_row(lane_row),
    .cfg_dark(lane_dark),
    .cfg_seed(lane_seed),
    .cfg_coef(lane_coef),
    .cfg_gain(lane_gain),
    .cfg_offset(lane_offset),
    .cfg_bg_shift(lane_bg_shift),
    .cfg_noise_shift(lane_noise_shift),
    .rd0_valid(lane_rd_valid[3]),
    .rd1_valid(lane_rd_valid[7]),
    .rd0_addr(lane_rd_addr[3]),
    .rd1_addr(lane_rd_addr[7]),
    .rd0_data(lane_rd_data[3]),
    .rd1_data(lane_rd_data[7]),
    .wr0_valid(lane_wr_valid[3]),
    .wr1_valid(lane_wr_valid[7]),
    .wr0_addr(lane_wr_addr[3]),
    .wr1_addr(lane_wr_addr[7]),
    .wr0_data(lane_wr_data[3]),
    .wr1_data(lane_wr_data[7]),
    .stat_busy(lane_busy[3]),
    .stat_error(lane_error[3])
  );

  // Crossbar
  lpe_crossbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .map_first(win_first[2:0]),
    .map_mirror(win_mirror),
    .lane_rd_valid(lane_rd_valid),
    .lane_rd_addr(lane_rd_addr),
    .lane_wr_valid(lane_wr_valid),
    .lane_wr_addr(lane_wr_addr),
    .lane_wr_data(lane_wr_data),
    .lane_rd_data(lane_rd_data),
    .readout_rd_valid(readout_rd_valid),
    .readout_rd_addr(readout_rd_addr),
    .readout_wr_valid(readout_wr_valid),
    .readout_wr_addr(readout_wr_addr),
    .readout_wr_data(readout_wr_data),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_addr(bank_rd_addr),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_rd_data(bank_rd_data)
  );

  // Banks
  lpe_bank_station u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[0]),
    .req_rd_addr(bank_rd_addr[0]),
    .req_wr_valid(bank_wr_valid[0]),
    .req_wr_addr(bank_wr_addr[0]),
    .req_wr_data(bank_wr_data[0]),
    .rd_data(bank_rd_data[0])
  );

  lpe_bank_station u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[1]),
    .req_rd_addr(bank_rd_addr[1]),
    .req_wr_valid(bank_wr_valid[1]),
    .req_wr_addr(bank_wr_addr[1]),
    .req_wr_data(bank_wr_data[1]),
    .rd_data(bank_rd_data[1])
  );

  lpe_bank_station u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[2]),
    .req_rd_addr(bank_rd_addr[2]),
    .req_wr_valid(bank_wr_valid[2]),
    .req_wr_addr(bank_wr_addr[2]),
    .req_wr_data(bank_wr_data[2]),
    .rd_data(bank_rd_data[2])
  );

  lpe_bank_station u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[3]),
    .req_rd_addr(bank_rd_addr[3]),
    .req_wr_valid(bank_wr_valid[3]),
    .req_wr_addr(bank_wr_addr[3]),
    .req_wr_data(bank_wr_data[3]),
    .rd_data(bank_rd_data[3])
  );

  lpe_bank_station u_bank4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[4]),
    .req_rd_addr(bank_rd_addr[4]),
    .req_wr_valid(bank_wr_valid[4]),
    .req_wr_addr(bank_wr_addr[4]),
    .req_wr_data(bank_wr_data[4]),
    .rd_data(bank_rd_data[4])
  );

  lpe_bank_station u_bank5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[5]),
    .req_rd_addr(bank_rd_addr[5]),
    .req_wr_valid(bank_wr_valid[5]),
    .req_wr_addr(bank_wr_addr[5]),
    .req_wr_data(bank_wr_data[5]),
    .rd_data(bank_rd_data[5])
  );

  lpe_bank_station u_bank6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[6]),
    .req_rd_addr(bank_rd_addr[6]),
    .req_wr_valid(bank_wr_valid[6]),
    .req_wr_addr(bank_wr_addr[6]),
    .req_wr_data(bank_wr_data[6]),
    .rd_data(bank_rd_data[6])
  );

  lpe_bank_station u_bank7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_rd_valid(bank_rd_valid[7]),
    .req_rd_addr(bank_rd_addr[7]),
    .req_wr_valid(bank_wr_valid[7]),
    .req_wr_addr(bank_wr_addr[7]),
    .req_wr_data(bank_wr_data[7]),
    .rd_data(bank_rd_data[7])
  );

  // Readout and host access
  lpe_readout #(
    .SLOTS(2 ** FIFO_PTR_BITS)
  ) u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_count(head_count),
    .head_window_error(head_window_error),
    .head_row_error(head_row_error),
    .head_early_start(head_early_start),
    .head_dark(head_dark),
    .head_lane_error(head_lane_error),
    .head_later(head_later),
    .head_bank(head_bank),
    .head_reads(head_reads),
    .head_rows(head_rows),
    .head_pop(head_pop),
    .win_first(win_first),
    .win_mirror(win_mirror),
    .win_width(win_width),
    .bank_start(bank_start),
    .lane_frame(lane_frame),
    .lane_busy(lane_busy),
    .rd_valid(readout_rd_valid),
    .rd_addr(readout_rd_addr),
    .wr_valid(readout_wr_valid),
    .wr_addr(readout_wr_addr),
    .wr_data(readout_wr_data),
    .bank_data(bank_rd_data),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .slot_free(slot_free),
    .ahb_in_reset(ahb_in_reset),
    .cmd_strobe(cmd_strobe),
    .cmd_write(cmd_received[44]),
    .cmd_addr(cmd_received[43:32]),
    .cmd_wdata(cmd_received[31:0]),
    .halted(halted),
    .resp_load(resp_load),
    .resp_refused(resp_refused),
    .resp_rdata(resp_rdata),
    .resp_busy(resp_busy),
    .host_active(host_active),
    .busy(readout_busy),
    .trailer_push(trailer_push),
    .trailer_flags(trailer_flags)
  );

  // Result bus
  lpe_result_fifo #(
    .PTR_BITS(FIFO_PTR_BITS)
  ) u_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .slot_free(slot_free),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(res_ready),
    .trailer_sent(trailer_sent)
  );

  // Scan chains 4 to 7 are stitched by the flow
  assign scan_out = {4'b0000, lane_scan_out};
  assign unused_scan_in = scan_in[7:4];

endmodule
