// Configuration and status crossing

module config_crossing (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [13:0] pool_dmrs_mask,
  input  logic [1:0]  pool_pscch_len,
  input  logic        pool_written,
  output logic        config_pending,
  output logic        core_configured,
  output logic [3:0]  status_event,
  input  logic        clk,
  input  logic        rst,
  output logic        core_cfg_valid,
  output logic [13:0] core_cfg_dmrs_mask,
  output logic [1:0]  core_cfg_pscch_len,
  input  logic        event_reject,
  input  logic        event_late,
  input  logic        event_slot_wait,
  input  logic        event_slot_done
);

  // Configuration handshake, APB side
  logic        config_dirty;
  logic        config_request;
  logic [15:0] config_hold;
  logic        config_ack_synced;
  logic        config_start;

  // Configuration handshake, core side
  logic        config_request_synced;
  logic        config_ack;

  // Status handshake, core side
  logic [3:0]  event_now;
  logic [3:0]  event_gathered;
  logic [3:0]  event_snapshot;
  logic        status_request;
  logic        status_ack_synced;
  logic        status_start;

  // Status handshake, APB side
  logic        status_request_synced;
  logic        status_ack;

  // Resend after a write, after reset and while the core is unconfigured
  assign config_start = config_dirty & !config_request & !config_ack_synced;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= pool_written | !core_configured | (config_dirty & !config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_synced) begin
        config_request <= 1'b0;
      end
    end
  end

  // Hold the word while the request is up
  always_ff @(posedge apb_clk) begin
    if (config_start) begin
      config_hold <= {pool_pscch_len, pool_dmrs_mask};
    end
  end

  // Count the write's own cycle, before config_dirty shows it
  assign config_pending = pool_written | config_dirty | config_request;

  sync_2ff u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  // Take the word into the core shadow
  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
      core_cfg_valid <= 1'b0;
      core_cfg_dmrs_mask <= '0;
      core_cfg_pscch_len <= '0;
    end else if (config_request_synced & !config_ack) begin
      config_ack <= 1'b1;
      core_cfg_valid <= 1'b1;
      core_cfg_dmrs_mask <= config_hold[13:0];
      core_cfg_pscch_len <= config_hold[15:14];
    end else if (!config_request_synced) begin
      config_ack <= 1'b0;
    end
  end

  sync_2ff u_config_ack_sync (
    .clk      (apb_clk),
    .data_in  (config_ack),
    .data_out (config_ack_synced)
  );

  sync_2ff u_configured_sync (
    .clk      (apb_clk),
    .data_in  (core_cfg_valid),
    .data_out (core_configured)
  );

  // Gather events since the last snapshot
  assign event_now = {event_slot_done, event_slot_wait, event_late, event_reject};
  assign status_start = (event_gathered != 4'd0) & !status_request & !status_ack_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_gathered <= '0;
      status_request <= 1'b0;
    end else begin
      event_gathered <= (status_start ? 4'd0 : event_gathered) | event_now;
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_ack_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  // Hold the snapshot while the request is up
  always_ff @(posedge clk) begin
    if (status_start) begin
      event_snapshot <= event_gathered;
    end
  end

  sync_2ff u_status_request_sync (
    .clk      (apb_clk),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  // Hand the snapshot to STATUS once
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_ack <= 1'b0;
      status_event <= '0;
    end else if (status_request_synced & !status_ack) begin
      status_ack <= 1'b1;
      status_event <= event_snapshot;
    end else begin
      status_event <= '0;
      if (!status_request_synced) begin
        status_ack <= 1'b0;
      end
    end
  end

  sync_2ff u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

endmodule
