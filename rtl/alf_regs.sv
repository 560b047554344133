// Register file and configuration crossings

module alf_regs #(
  parameter int LANES = 27
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        frame_start,
  input  logic        frame_bank,
  output logic [5:0]  bank_ctrl,
  output logic [15:0] bank_width,
  output logic [15:0] bank_height,
  output logic [31:0] bank_lambda,

  input  logic        status_valid,
  input  logic [19:0] status_word,
  input  logic [31:0] status_solves
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h04;
  localparam logic [7:0] ADDR_PICTURE = 8'h08;
  localparam logic [7:0] ADDR_LAMBDA  = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT  = 8'h10;
  localparam logic [7:0] ADDR_STATUS  = 8'h14;
  localparam logic [7:0] ADDR_SOLVES  = 8'h18;

  localparam logic [2:0]  RESET_CTRL   = 3'b111;
  localparam logic [7:0]  RESET_WIDTH  = 8'd60;
  localparam logic [7:0]  RESET_HEIGHT = 8'd34;
  localparam logic [15:0] RESET_LAMBDA = 16'h0100;

  localparam logic [31:0] ID_VALUE = {16'hA1F0, 8'h01, 8'(LANES)};

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_DROP
  } send_state_t;

  // Configuration domain state
  logic [2:0]  staged_ctrl;
  logic [7:0]  staged_width;
  logic [7:0]  staged_height;
  logic [15:0] staged_lambda;

  logic [2:0]  snapshot_ctrl;
  logic [7:0]  snapshot_width;
  logic [7:0]  snapshot_height;
  logic [15:0] snapshot_lambda;

  send_state_t send_state;
  logic        config_req;
  logic        config_ack_sync;
  logic        commit_waiting;
  logic        resend;
  logic        core_reset_sync;
  logic [1:0]  cfg_settle;
  logic        cfg_settled;
  logic        send_start;
  logic        commit_write;

  logic        status_req_sync;
  logic        status_ack;
  logic        status_armed;
  logic [19:0] status_register;
  logic [31:0] solves_register;

  logic [31:0] read_value;

  // Core domain state
  logic        config_req_core;
  logic        config_ack;
  logic [1:0]  core_settle;
  logic        core_settled;
  logic        config_armed;
  logic [2:0]  pending_ctrl;
  logic [7:0]  pending_width;
  logic [7:0]  pending_height;
  logic [15:0] pending_lambda;

  logic        ack_pending;
  logic        status_req;
  logic        status_ack_core;
  logic        status_waiting;
  logic [19:0] status_snapshot_word;
  logic [31:0] status_snapshot_solves;

  // Acknowledge each request one cycle after it is seen
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ack_pending <= 1'b0;
    end else begin
      ack_pending <= reg_req && !ack_pending;
    end
  end

  // Hold the acknowledge low while the domain is in reset, so that a request
  // that meets the reset edge is acknowledged after the reset
  assign reg_ack = ack_pending && !cfg_rst;

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_CTRL:    read_value = {29'd0, staged_ctrl};
      ADDR_PICTURE: read_value = {16'd0, staged_height, staged_width};
      ADDR_LAMBDA:  read_value = {16'd0, staged_lambda};
      ADDR_COMMIT:  read_value = {30'd0, commit_waiting, (send_state != SEND_IDLE) || resend};
      ADDR_STATUS:  read_value = {12'd0, status_register};
      ADDR_SOLVES:  read_value = solves_register;
      default:      read_value = 32'd0;
    endcase
  end

  // Register the read data for the acknowledge cycle
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else if (reg_req && !ack_pending) begin
      reg_rdata <= read_value;
    end
  end

  // Write the staged registers on the acknowledge edge
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      staged_ctrl   <= RESET_CTRL;
      staged_width  <= RESET_WIDTH;
      staged_height <= RESET_HEIGHT;
      staged_lambda <= RESET_LAMBDA;
    end else if (ack_pending && reg_we) begin
      case (reg_addr)
        ADDR_CTRL: begin
          staged_ctrl <= reg_wdata[2:0];
        end
        ADDR_PICTURE: begin
          staged_width  <= reg_wdata[7:0];
          staged_height <= reg_wdata[15:8];
        end
        ADDR_LAMBDA: begin
          staged_lambda <= reg_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign commit_write = ack_pending && reg_we && (reg_addr == ADDR_COMMIT);

  // Wait for both synchronizers to carry real values after a reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_settle <= 2'b00;
    end else begin
      cfg_settle <= {cfg_settle[0], 1'b1};
    end
  end

  assign cfg_settled = cfg_settle[1];

  // Synchronize the core side of both handshakes
  alf_sync u_config_ack_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  alf_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (rst),
    .sync_out (core_reset_sync)
  );

  alf_sync u_status_req_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  assign send_start = (send_state == SEND_IDLE) && cfg_settled && !config_ack_sync && (commit_write || commit_waiting || resend);

  // Freeze a new snapshot only while no transfer holds it
  always_ff @(posedge cfg_clk) begin
    if (send_start && (commit_write || commit_waiting)) begin
      snapshot_ctrl   <= staged_ctrl;
      snapshot_width  <= staged_width;
      snapshot_height <= staged_height;
      snapshot_lambda <= staged_lambda;
    end
  end

  // Run the four-phase send of the snapshot
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      send_state <= SEND_IDLE;
      config_req <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (send_start) begin
            send_state <= SEND_REQUEST;
            config_req <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (config_ack_sync) begin
            send_state <= SEND_DROP;
            config_req <= 1'b0;
          end
        end
        SEND_DROP: begin
          if (!config_ack_sync) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
          config_req <= 1'b0;
        end
      endcase
    end
  end

  // Hold commits that meet a transfer
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      commit_waiting <= 1'b0;
    end else if (send_start) begin
      commit_waiting <= 1'b0;
    end else if (commit_write) begin
      commit_waiting <= 1'b1;
    end
  end

  // Send the same snapshot again when a core reset met the transfer.
  // The core reset is seen here no later than the drop of the acknowledge
  // that it causes, so the last cycle of the transfer still marks it.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      resend <= 1'b0;
    end else if (core_reset_sync && (send_state != SEND_IDLE)) begin
      resend <= 1'b1;
    end else if (send_start) begin
      resend <= 1'b0;
    end
  end

  // Take the core status, dropping any request that was raised in reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_ack      <= 1'b0;
      status_armed    <= 1'b0;
      status_register <= 20'd0;
      solves_register <= 32'd0;
    end else begin
      if (cfg_settled && !status_req_sync) begin
        status_armed <= 1'b1;
      end
      if (cfg_settled && status_req_sync && !status_ack) begin
        status_ack <= 1'b1;
        if (status_armed) begin
          status_register <= status_snapshot_word;
          solves_register <= status_snapshot_solves;
        end
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  // Synchronize the configuration side of both handshakes
  alf_sync u_config_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (config_req),
    .sync_out (config_req_core)
  );

  alf_sync u_status_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_ack),
    .sync_out (status_ack_core)
  );

  // Wait for the request synchronizer to carry real values after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_settle <= 2'b00;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
    end
  end

  assign core_settled = core_settle[1];

  // Store an arriving snapshot as the pending configuration. A request
  // that was already up when the core left reset is acknowledged but not
  // taken, because its snapshot can be from before a configuration reset.
  // The configuration side then sends it again.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack     <= 1'b0;
      config_armed   <= 1'b0;
      pending_ctrl   <= RESET_CTRL;
      pending_width  <= RESET_WIDTH;
      pending_height <= RESET_HEIGHT;
      pending_lambda <= RESET_LAMBDA;
    end else begin
      if (core_settled && !config_req_core) begin
        config_armed <= 1'b1;
      end
      if (core_settled && config_req_core && !config_ack) begin
        config_ack <= 1'b1;
        if (config_armed) begin
          pending_ctrl   <= snapshot_ctrl;
          pending_width  <= snapshot_width;
          pending_height <= snapshot_height;
          pending_lambda <= snapshot_lambda;
        end
      end else if (!config_req_core) begin
        config_ack <= 1'b0;
      end
    end
  end

  // Copy the pending configuration into the bank of a starting frame
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ctrl   <= {RESET_CTRL, RESET_CTRL};
      bank_width  <= {RESET_WIDTH, RESET_WIDTH};
      bank_height <= {RESET_HEIGHT, RESET_HEIGHT};
      bank_lambda <= {RESET_LAMBDA, RESET_LAMBDA};
    end else if (frame_start) begin
      if (frame_bank) begin
        bank_ctrl[5:3]    <= pending_ctrl;
        bank_width[15:8]  <= pending_width;
        bank_height[15:8] <= pending_height;
        bank_lambda[31:16] <= pending_lambda;
      end else begin
        bank_ctrl[2:0]    <= pending_ctrl;
        bank_width[7:0]   <= pending_width;
        bank_height[7:0]  <= pending_height;
        bank_lambda[15:0] <= pending_lambda;
      end
    end
  end

  // Queue a status publish until the last one is through
  always_ff @(posedge clk) begin
    if (rst) begin
      status_req     <= 1'b0;
      status_waiting <= 1'b0;
    end else begin
      if (!status_req && !status_ack_core && (status_valid || status_waiting)) begin
        status_req     <= 1'b1;
        status_waiting <= 1'b0;
      end else if (status_valid) begin
        status_waiting <= 1'b1;
      end
      if (status_req && status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

  // Freeze the status with its request, and leave it out of reset so that
  // a core reset never changes it while the configuration side reads it
  always_ff @(posedge clk) begin
    if (!status_req && !status_ack_core && (status_valid || status_waiting)) begin
      status_snapshot_word   <= status_word;
      status_snapshot_solves <= status_solves;
    end
  end

endmodule
