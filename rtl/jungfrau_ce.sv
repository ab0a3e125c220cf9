// Jungfrau-CE top level

module jungfrau_ce
  import jungfrau_ce_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // FFT stream, west
  input  logic [255:0] fft_tdata,
  input  logic         fft_tvalid,
  input  logic         fft_tlast,
  input  logic [8:0]   fft_tuser,
  output logic         fft_tready,

  // Descriptors, west
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // Estimates, east
  output logic [127:0] est_tdata,
  output logic         est_tvalid,
  output logic         est_tlast,
  output logic [49:0]  est_tuser,
  output logic [3:0]   est_tid,
  input  logic         est_tready,

  // APB, south
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Scan, south
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst;
  logic core_early;
  logic apb_rst;
  logic apb_early;

  // Configuration and status
  logic [13:0] pool_dmrs_mask;
  logic [1:0]  pool_pscch_len;
  logic        pool_written;
  logic        config_pending;
  logic        core_configured;
  logic [3:0]  status_event;
  logic        core_cfg_valid;
  logic [13:0] core_cfg_dmrs_mask;
  logic [1:0]  core_cfg_pscch_len;
  logic        event_reject;
  logic        event_late;
  logic        event_slot_wait;
  logic        event_slot_done;

  // Slot halves
  logic [1:0]       half_ready;
  logic [1:0]       half_writing;
  logic [1:0][3:0]  half_slot;
  logic [1:0][13:0] half_dmrs_mask;
  logic [1:0][1:0]  half_pscch_len;
  logic [1:0]       half_release;
  logic             held_valid;
  logic [3:0]       held_slot;

  // Bank writes
  logic         write_valid;
  logic [2:0]   write_bank;
  logic [7:0]   write_addr;
  logic [255:0] write_data;

  // Descriptor queue
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        queue_ready;

  // Bank reads
  logic [7:0]        read_valid;
  logic [7:0][7:0]   read_addr;
  logic [7:0][255:0] read_data;

  // Lane requests and responses
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][2:0]   req_bank;
  logic [LANES-1:0][7:0]   req_addr;
  logic [LANES-1:0]        req_grant;
  logic [LANES-1:0]        rsp_valid;
  logic [LANES-1:0][255:0] rsp_data;

  // Lane output beats
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0]        beat_last;
  logic [LANES-1:0][49:0]  beat_user;
  logic [LANES-1:0][3:0]   beat_id;
  logic [LANES-1:0]        beat_ready;

  // Scheduling
  logic [LANES-1:0]      lane_free;
  logic [LANES-1:0]      unit_done;
  logic [LANES-1:0][1:0] unit_done_tag;
  logic [LANES-1:0]      job_start;
  job_t                  job;
  logic [LANES-1:0][2:0] job_position;
  logic                  group_start;
  logic [1:0]            group_tag;
  logic [2:0]            group_minus_one;
  logic [3:0]            group_spacing;

  // Angle unit
  logic [LANES-1:0]      report_valid;
  logic [LANES-1:0][1:0] report_tag;
  sums_t [LANES-1:0]     report_sums;
  logic [LANES-1:0]      report_ready;
  logic [LANES-1:0]      last_product;
  logic [TAGS-1:0]       increment_valid;
  increment_t [TAGS-1:0] increment;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst),
    .early     (core_early)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst),
    .early     (apb_early)
  );

  // Registers
  apb_registers #(
    .LANES (LANES)
  ) u_apb_registers (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_early       (apb_early),
    .test_enable     (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .pool_dmrs_mask  (pool_dmrs_mask),
    .pool_pscch_len  (pool_pscch_len),
    .pool_written    (pool_written),
    .config_pending  (config_pending),
    .core_configured (core_configured),
    .status_event    (status_event)
  );

  // Cross configuration and status
  config_crossing u_config_crossing (
    .apb_clk            (apb_clk),
    .apb_rst            (apb_rst),
    .pool_dmrs_mask     (pool_dmrs_mask),
    .pool_pscch_len     (pool_pscch_len),
    .pool_written       (pool_written),
    .config_pending     (config_pending),
    .core_configured    (core_configured),
    .status_event       (status_event),
    .clk                (clk),
    .rst                (core_rst),
    .core_cfg_valid     (core_cfg_valid),
    .core_cfg_dmrs_mask (core_cfg_dmrs_mask),
    .core_cfg_pscch_len (core_cfg_pscch_len),
    .event_reject       (event_reject),
    .event_late         (event_late),
    .event_slot_wait    (event_slot_wait),
    .event_slot_done    (event_slot_done)
  );

  // Extractor
  dmrs_extractor u_dmrs_extractor (
    .clk                (clk),
    .rst                (core_rst),
    .early              (core_early),
    .test_enable        (scan_en),
    .fft_tdata          (fft_tdata),
    .fft_tvalid         (fft_tvalid),
    .fft_tlast          (fft_tlast),
    .fft_tuser          (fft_tuser),
    .fft_tready         (fft_tready),
    .core_cfg_valid     (core_cfg_valid),
    .core_cfg_dmrs_mask (core_cfg_dmrs_mask),
    .core_cfg_pscch_len (core_cfg_pscch_len),
    .half_release       (half_release),
    .half_ready         (half_ready),
    .half_writing       (half_writing),
    .half_slot          (half_slot),
    .half_dmrs_mask     (half_dmrs_mask),
    .half_pscch_len     (half_pscch_len),
    .held_valid         (held_valid),
    .held_slot          (held_slot),
    .event_slot_wait    (event_slot_wait),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_addr         (write_addr),
    .write_data         (write_data)
  );

  // Descriptor queue
  descriptor_queue u_descriptor_queue (
    .clk           (clk),
    .rst           (core_rst),
    .early         (core_early),
    .test_enable   (scan_en),
    .accept_enable (core_cfg_valid),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .queue_valid   (queue_valid),
    .queue_data    (queue_data),
    .queue_ready   (queue_ready)
  );

  // Banks
  for (genvar bank = 0; bank < SUBCHANNELS; bank++) begin : g_bank
    bank_port #(
      .BANK (bank)
    ) u_bank_port (
      .clk         (clk),
      .rst         (core_rst),
      .test_enable (scan_en),
      .write_valid (write_valid),
      .write_bank  (write_bank),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .read_valid  (read_valid[bank]),
      .read_addr   (read_addr[bank]),
      .read_data   (read_data[bank])
    );
  end

  // Crossbar
  bank_crossbar #(
    .LANES (LANES)
  ) u_bank_crossbar (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .req_valid   (req_valid),
    .req_bank    (req_bank),
    .req_addr    (req_addr),
    .req_grant   (req_grant),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  // Scheduler
  lane_scheduler #(
    .LANES (LANES)
  ) u_lane_scheduler (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .queue_valid     (queue_valid),
    .queue_data      (queue_data),
    .queue_ready     (queue_ready),
    .half_ready      (half_ready),
    .half_writing    (half_writing),
    .half_slot       (half_slot),
    .half_dmrs_mask  (half_dmrs_mask),
    .half_pscch_len  (half_pscch_len),
    .half_release    (half_release),
    .held_valid      (held_valid),
    .held_slot       (held_slot),
    .event_reject    (event_reject),
    .event_late      (event_late),
    .event_slot_done (event_slot_done),
    .lane_free       (lane_free),
    .unit_done       (unit_done),
    .unit_done_tag   (unit_done_tag),
    .job_start       (job_start),
    .job             (job),
    .job_position    (job_position),
    .increment_valid (increment_valid),
    .group_start     (group_start),
    .group_tag       (group_tag),
    .group_minus_one (group_minus_one),
    .group_spacing   (group_spacing)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    estimator_lane u_lane (
      .clk           (clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .job_start     (job_start[lane]),
      .job           (job),
      .job_position  (job_position[lane]),
      .lane_free     (lane_free[lane]),
      .unit_done     (unit_done[lane]),
      .unit_done_tag (unit_done_tag[lane]),
      .increment     (increment),
      .report_valid  (report_valid[lane]),
      .report_tag    (report_tag[lane]),
      .report_sums   (report_sums[lane]),
      .report_ready  (report_ready[lane]),
      .last_product  (last_product[lane]),
      .req_valid     (req_valid[lane]),
      .req_bank      (req_bank[lane]),
      .req_addr      (req_addr[lane]),
      .req_grant     (req_grant[lane]),
      .rsp_valid     (rsp_valid[lane]),
      .rsp_data      (rsp_data[lane]),
      .beat_valid    (beat_valid[lane]),
      .beat_data     (beat_data[lane]),
      .beat_last     (beat_last[lane]),
      .beat_user     (beat_user[lane]),
      .beat_id       (beat_id[lane]),
      .beat_ready    (beat_ready[lane])
    );
  end

  // Angle unit
  angle_unit #(
    .LANES (LANES)
  ) u_angle_unit (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .group_start     (group_start),
    .group_tag       (group_tag),
    .group_minus_one (group_minus_one),
    .group_spacing   (group_spacing),
    .report_valid    (report_valid),
    .report_tag      (report_tag),
    .report_sums     (report_sums),
    .report_ready    (report_ready),
    .last_product    (last_product),
    .increment_valid (increment_valid),
    .increment       (increment)
  );

  // Output
  estimate_output #(
    .LANES (LANES)
  ) u_estimate_output (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_user   (beat_user),
    .beat_id     (beat_id),
    .beat_ready  (beat_ready),
    .est_tdata   (est_tdata),
    .est_tvalid  (est_tvalid),
    .est_tlast   (est_tlast),
    .est_tuser   (est_tuser),
    .est_tid     (est_tid),
    .est_tready  (est_tready)
  );

  // Tie the scan outputs until the chains are stitched
  // The stitch script after global placement drives each output from its chain's
  // tail through an AND with scan_en, and reads scan_in there.
  assign scan_out = '0;

endmodule
