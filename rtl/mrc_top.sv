// ============================================================================
// mrc_top.sv : Siracusa-MRC top level
// ============================================================================
module mrc_top
  import mrc_pkg::*;
(
  // Core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // Samples
  input  logic                  smp_clk,
  input  logic                  smp_rst_n,
  input  logic [7:0]            smp_data,

  // Millisecond epoch
  input  logic                  epoch_ms,

  // AXI4-Lite configuration
  input  logic                  aclk_phase,
  input  logic                  aresetn,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [15:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [15:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  // Output stream
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tlast,

  // Test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic aclk;
  logic aclk_phase_seen;
  logic core_rst_n;
  logic axi_rst_n;
  logic sample_rst_n;

  mrc_clk_div2 u_clk_div2 (
    .clk        (clk),
    .aclk_phase (aclk_phase),
    .test_mode  (test_mode),
    .aclk       (aclk)
  );

  // Core copy of the AXI clock phase, high in the clk cycles that start on
  // an aclk edge. Like the divider it has no reset.
  always_ff @(posedge clk)
    aclk_phase_seen <= aclk_phase;

  // The core and AXI resets assert on a clock edge, since each domain reads
  // the other's registers while it runs. The sample domain's clock may stop,
  // so its reset asserts at once, and the FIFO crossing takes care of it.
  mrc_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mrc_rst_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_axi (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // Either reset clears the FIFO write side
  mrc_rst_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n_in  (smp_rst_n & rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  // ==========================================================================
  // Sample path
  // ==========================================================================
  logic             fifo_overflow;
  logic             fifo_read;
  logic             fifo_not_empty;
  logic [7:0]       fifo_data;
  logic [3:0]       bc_valid;
  logic [3:0][7:0]  bc_sample;
  logic [3:0]       bc_epoch;
  logic [3:0]       bc_frame;
  logic [31:0]      sample_count;
  logic [31:0]      epoch_count;
  logic [15:0]      frame_now;

  mrc_smp_fifo u_smp_fifo (
    .smp_clk     (smp_clk),
    .smp_rst_n   (sample_rst_n),
    .smp_data    (smp_data),
    .overflow    (fifo_overflow),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .read_enable (fifo_read),
    .not_empty   (fifo_not_empty),
    .read_data   (fifo_data)
  );

  mrc_bcast u_bcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .epoch_ms       (epoch_ms),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_read      (fifo_read),
    .bc_valid       (bc_valid),
    .bc_sample      (bc_sample),
    .bc_epoch       (bc_epoch),
    .bc_frame       (bc_frame),
    .sample_count   (sample_count),
    .epoch_count    (epoch_count),
    .frame_now      (frame_now)
  );

  // ==========================================================================
  // Register interface
  // ==========================================================================
  logic             dump_enable;
  logic             spectrum_enable;
  logic             ray_enable;
  logic [3:0]       rc_enable;
  logic [5:0]       spec_shift;
  logic [15:0]      peak_threshold;
  logic [2:0]       rc_edge;
  logic [2:0]       rc_shift;
  logic [3:0]       rc_step;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ready;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic             bus_frame_request;
  logic [1:0]       bus_frame_channel;
  logic [8:0]       bus_frame_addr;
  logic             bus_frame_grant;
  logic             bus_frame_valid;
  logic [63:0]      bus_frame_data;
  logic [31:0]      frame_count;
  logic [31:0]      spectrum_drops;
  logic [31:0]      ray_drops;

  // Protection and strobes are ignored: every write stores a whole word
  mrc_axil u_axil (
    .aclk            (aclk),
    .axi_rst_n       (axi_rst_n),
    .aresetn_port    (aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .phase           (aclk_phase_seen),
    .scan_en         (scan_en),
    .sample_overflow (fifo_overflow),
    .sample_count    (sample_count),
    .epoch_count     (epoch_count),
    .frame_count     (frame_count),
    .spectrum_drops  (spectrum_drops),
    .ray_drops       (ray_drops),
    .dump_enable     (dump_enable),
    .spectrum_enable (spectrum_enable),
    .ray_enable      (ray_enable),
    .rc_enable       (rc_enable),
    .spec_shift      (spec_shift),
    .peak_threshold  (peak_threshold),
    .rc_edge         (rc_edge),
    .rc_shift        (rc_shift),
    .rc_step         (rc_step),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .frame_request   (bus_frame_request),
    .frame_channel   (bus_frame_channel),
    .frame_addr      (bus_frame_addr),
    .frame_grant     (bus_frame_grant),
    .frame_valid     (bus_frame_valid),
    .frame_data      (bus_frame_data)
  );

  // ==========================================================================
  // Spectra, frames and rays
  // ==========================================================================
  logic [3:0]       buf_rd;
  logic [3:0][8:0]  buf_addr;
  logic [3:0]       buf_rvalid;
  logic [3:0][31:0] buf_rdata;
  logic [3:0]       buf_full;
  logic             store_write;
  logic [1:0]       store_channel;
  logic [8:0]       store_addr;
  logic [63:0]      store_data;
  logic             done_valid;
  logic             done_ready;
  logic [1:0]       done_channel;
  logic [15:0]      done_frame;
  logic [3:0][3:0]  slot_busy;

  mrc_fft u_fft (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .buf_rd        (buf_rd),
    .buf_addr      (buf_addr),
    .buf_rvalid    (buf_rvalid),
    .buf_rdata     (buf_rdata),
    .buf_full      (buf_full),
    .frame_now     (frame_now),
    .spec_shift    (spec_shift),
    .slot_busy     (slot_busy),
    .store_write   (store_write),
    .store_channel (store_channel),
    .store_addr    (store_addr),
    .store_data    (store_data),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_channel  (done_channel),
    .done_frame    (done_frame),
    .frame_count   (frame_count)
  );

  logic             tracker_request;
  logic [1:0]       tracker_channel;
  logic [8:0]       tracker_addr;
  logic             tracker_grant;
  logic             tracker_valid;
  logic [63:0]      tracker_data;
  logic             spectrum_request;
  logic [1:0]       spectrum_channel;
  logic [8:0]       spectrum_addr;
  logic             spectrum_grant;
  logic             spectrum_valid;
  logic [63:0]      spectrum_data;

  mrc_frame_store u_frame_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fft_write        (store_write),
    .fft_channel      (store_channel),
    .fft_addr         (store_addr),
    .fft_data         (store_data),
    .tracker_request  (tracker_request),
    .tracker_channel  (tracker_channel),
    .tracker_addr     (tracker_addr),
    .tracker_grant    (tracker_grant),
    .tracker_valid    (tracker_valid),
    .tracker_data     (tracker_data),
    .spectrum_request (spectrum_request),
    .spectrum_channel (spectrum_channel),
    .spectrum_addr    (spectrum_addr),
    .spectrum_grant   (spectrum_grant),
    .spectrum_valid   (spectrum_valid),
    .spectrum_data    (spectrum_data),
    .bus_request      (bus_frame_request),
    .bus_channel      (bus_frame_channel),
    .bus_addr         (bus_frame_addr),
    .bus_grant        (bus_frame_grant),
    .bus_valid        (bus_frame_valid),
    .bus_data         (bus_frame_data)
  );

  logic [3:0]       rc_valid;
  logic [3:0][4:0]  rc_steps;
  logic             result_valid;
  logic             result_ready;
  logic [1:0]       result_channel;
  logic [15:0]      result_frame;
  logic [2:0]       result_count;
  logic [4:0]       result_steps;
  logic [24:0]      result_energy;
  logic [3:0][15:0] result_power;
  logic [3:0][8:0]  result_bin;
  logic [3:0][9:0]  result_centroid;
  logic [3:0][9:0]  result_spread;

  mrc_tracker u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_valid     (done_valid),
    .frame_ready     (done_ready),
    .frame_channel   (done_channel),
    .frame_index     (done_frame),
    .peak_threshold  (peak_threshold),
    .rc_edge         (rc_edge),
    .rc_shift        (rc_shift),
    .rc_step         (rc_step),
    .rc_enable       (rc_enable),
    .read_request    (tracker_request),
    .read_channel    (tracker_channel),
    .read_addr       (tracker_addr),
    .read_grant      (tracker_grant),
    .read_valid      (tracker_valid),
    .read_data       (tracker_data),
    .rc_valid        (rc_valid),
    .rc_steps        (rc_steps),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_channel  (result_channel),
    .result_frame    (result_frame),
    .result_count    (result_count),
    .result_steps    (result_steps),
    .result_energy   (result_energy),
    .result_power    (result_power),
    .result_bin      (result_bin),
    .result_centroid (result_centroid),
    .result_spread   (result_spread)
  );

  // ==========================================================================
  // Output stream
  // ==========================================================================
  logic [3:0]       dmp_valid;
  logic [3:0][63:0] dmp_data;
  logic [3:0]       dmp_last;
  logic [3:0]       dmp_ready;
  logic             stream_tvalid;

  // The core reset asserts on the second clk edge, and the stream's valid
  // falls with the port at once.
  assign m_axis_tvalid = stream_tvalid & rst_n;

  mrc_stream u_stream (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dmp_valid        (dmp_valid),
    .dmp_data         (dmp_data),
    .dmp_last         (dmp_last),
    .dmp_ready        (dmp_ready),
    .dump_enable      (dump_enable),
    .spectrum_enable  (spectrum_enable),
    .ray_enable       (ray_enable),
    .frame_done       (done_valid && done_ready),
    .frame_channel    (done_channel),
    .frame_index      (done_frame),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_channel   (result_channel),
    .result_frame     (result_frame),
    .result_count     (result_count),
    .result_steps     (result_steps),
    .result_energy    (result_energy),
    .result_power     (result_power),
    .result_bin       (result_bin),
    .result_centroid  (result_centroid),
    .result_spread    (result_spread),
    .read_request     (spectrum_request),
    .read_channel     (spectrum_channel),
    .read_addr        (spectrum_addr),
    .read_grant       (spectrum_grant),
    .read_valid       (spectrum_valid),
    .read_data        (spectrum_data),
    .slot_busy        (slot_busy),
    .m_axis_tvalid    (stream_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .spectrum_drops   (spectrum_drops),
    .ray_drops        (ray_drops)
  );

  // ==========================================================================
  // Channel partitions
  // ==========================================================================
  // Scan chains are inserted later, so the chain ports are idle for now
  logic [CHAN_CHAINS-1:0] chan0_scan_out;
  logic [CHAN_CHAINS-1:0] chan1_scan_out;
  logic [CHAN_CHAINS-1:0] chan2_scan_out;
  logic [CHAN_CHAINS-1:0] chan3_scan_out;

  mrc_channel u_chan0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid[0]),
    .bc_sample  (bc_sample[0]),
    .bc_epoch   (bc_epoch[0]),
    .bc_frame   (bc_frame[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .dmp_valid  (dmp_valid[0]),
    .dmp_data   (dmp_data[0]),
    .dmp_last   (dmp_last[0]),
    .dmp_ready  (dmp_ready[0]),
    .buf_rd     (buf_rd[0]),
    .buf_addr   (buf_addr[0]),
    .buf_rvalid (buf_rvalid[0]),
    .buf_rdata  (buf_rdata[0]),
    .buf_full   (buf_full[0]),
    .rc_valid   (rc_valid[0]),
    .rc_steps   (rc_steps[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({CHAN_CHAINS{1'b0}}),
    .scan_out   (chan0_scan_out)
  );

  mrc_channel u_chan1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid[1]),
    .bc_sample  (bc_sample[1]),
    .bc_epoch   (bc_epoch[1]),
    .bc_frame   (bc_frame[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .dmp_valid  (dmp_valid[1]),
    .dmp_data   (dmp_data[1]),
    .dmp_last   (dmp_last[1]),
    .dmp_ready  (dmp_ready[1]),
    .buf_rd     (buf_rd[1]),
    .buf_addr   (buf_addr[1]),
    .buf_rvalid (buf_rvalid[1]),
    .buf_rdata  (buf_rdata[1]),
    .buf_full   (buf_full[1]),
    .rc_valid   (rc_valid[1]),
    .rc_steps   (rc_steps[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({CHAN_CHAINS{1'b0}}),
    .scan_out   (chan1_scan_out)
  );

  mrc_channel u_chan2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid[2]),
    .bc_sample  (bc_sample[2]),
    .bc_epoch   (bc_epoch[2]),
    .bc_frame   (bc_frame[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .dmp_valid  (dmp_valid[2]),
    .dmp_data   (dmp_data[2]),
    .dmp_last   (dmp_last[2]),
    .dmp_ready  (dmp_ready[2]),
    .buf_rd     (buf_rd[2]),
    .buf_addr   (buf_addr[2]),
    .buf_rvalid (buf_rvalid[2]),
    .buf_rdata  (buf_rdata[2]),
    .buf_full   (buf_full[2]),
    .rc_valid   (rc_valid[2]),
    .rc_steps   (rc_steps[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({CHAN_CHAINS{1'b0}}),
    .scan_out   (chan2_scan_out)
  );

  mrc_channel u_chan3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid[3]),
    .bc_sample  (bc_sample[3]),
    .bc_epoch   (bc_epoch[3]),
    .bc_frame   (bc_frame[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .dmp_valid  (dmp_valid[3]),
    .dmp_data   (dmp_data[3]),
    .dmp_last   (dmp_last[3]),
    .dmp_ready  (dmp_ready[3]),
    .buf_rd     (buf_rd[3]),
    .buf_addr   (buf_addr[3]),
    .buf_rvalid (buf_rvalid[3]),
    .buf_rdata  (buf_rdata[3]),
    .buf_full   (buf_full[3]),
    .rc_valid   (rc_valid[3]),
    .rc_steps   (rc_steps[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({CHAN_CHAINS{1'b0}}),
    .scan_out   (chan3_scan_out)
  );

  assign scan_out = {TOP_CHAINS{1'b0}};

endmodule
