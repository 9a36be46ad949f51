// Register port and clock crossings

module mtse_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // The clk-domain reset as the cfg_clk domain's reset synchronizer gives it: low from the moment
  // rst_n falls until the second cfg_clk edge after it rises. It drives only the enable of the
  // acknowledge gate.
  input  logic        cfg_view_clk_rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  input  logic        clk,
  input  logic        rst_n,

  output logic        run_request,
  input  logic        active,
  input  logic        config_load,
  output logic [31:0] leak0,
  output logic [31:0] leak1,
  output logic [31:0] leak2,
  output logic [31:0] leak3,
  input  logic [15:0] drop_count,

  output logic        taper_enable,
  output logic        taper_write,
  output logic [8:0]  taper_addr,
  output logic [31:0] taper_wdata,
  input  logic [31:0] taper_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4D545345;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_WAIT,
    TRANSFER_ACK
  } transfer_state_t;

  // cfg_clk side
  logic          request_q;
  logic          write_q;
  logic [9:0]    addr_q;
  logic [31:0]   wdata_q;
  access_state_t access_state;

  logic          ctrl_enable;
  logic [31:0]   leak [4];
  logic          dropped;
  logic          rejected;
  logic          cfg_run_request;
  logic          active_seen;
  logic          busy;

  logic          transfer_request;
  logic          transfer_ack_seen;
  logic          transfer_write;
  logic [8:0]    transfer_addr;
  logic [31:0]   transfer_wdata;

  logic          snapshot_request;
  logic          snapshot_ack_seen;
  logic [15:0]   drops;
  logic          snapshot_take;

  logic          access_new;
  logic          window_access;
  logic          register_write;
  logic          leak_access;
  logic          reject;
  logic          transfer_launch;
  logic [31:0]   register_value;
  logic          status_write;
  logic          clk_running_seen;
  logic          clk_reset_seen;
  logic          port_gate_enable;
  logic          port_clk;

  // clk side
  transfer_state_t transfer_state;
  logic            transfer_request_seen;
  logic            transfer_ack;
  logic [1:0]      transfer_count;
  logic [31:0]     transfer_rdata;
  logic            transfer_issue;

  logic            snapshot_request_seen;
  logic            snapshot_ack;
  logic [15:0]     drops_held;

  logic [31:0]     leak_copy [4];

  // Register the port inputs
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // Decode a new access
  assign busy            = ctrl_enable | cfg_run_request | active_seen;
  assign access_new      = request_q & (access_state == ACCESS_IDLE);
  assign window_access   = addr_q[9];
  assign leak_access     = (addr_q[9:2] == 8'b0000_0001);
  assign reject          = access_new & busy & (window_access | (leak_access & write_q));
  assign register_write  = access_new & ~window_access & write_q;
  assign status_write    = register_write & (addr_q == 10'h001);
  assign transfer_launch = access_new & window_access & ~busy & ~transfer_request & ~transfer_ack_seen;

  always_comb begin
    case (addr_q)
      10'h000: register_value = {31'd0, ctrl_enable};
      10'h001: register_value = {27'd0, clk_reset_seen, rejected, dropped, active_seen, busy};
      10'h002: register_value = IDENTITY;
      10'h003: register_value = {16'd0, drops};
      10'h004: register_value = leak[0];
      10'h005: register_value = leak[1];
      10'h006: register_value = leak[2];
      10'h007: register_value = leak[3];
      default: register_value = 32'd0;
    endcase
  end

  // Acknowledge registers at once and the taper window after its crossing. While an access waits
  // for the clk domain, the registers that answer it are clocked only at the edge that takes its
  // acknowledge, and not while the clk domain is seen in reset. The reset view enters through the
  // gate's latch alone, so a clk reset near that edge lets all of them take the acknowledge or none.
  assign port_gate_enable = (access_state != ACCESS_WAIT) | (transfer_ack_seen & cfg_view_clk_rst_n);

  mtse_clock_gate u_port_gate (
    .clk         (cfg_clk),
    .enable      (port_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      access_state     <= ACCESS_IDLE;
      cfg_ack          <= 1'b0;
      cfg_rdata        <= 32'd0;
      transfer_request <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (reject) begin
            access_state <= ACCESS_DONE;
            cfg_ack      <= 1'b1;
            cfg_rdata    <= 32'd0;
          end else if (transfer_launch) begin
            access_state     <= ACCESS_WAIT;
            transfer_request <= 1'b1;
          end else if (access_new && !window_access) begin
            access_state <= ACCESS_DONE;
            cfg_ack      <= 1'b1;
            cfg_rdata    <= write_q ? 32'd0 : register_value;
          end
        end
        ACCESS_WAIT: begin
          if (transfer_ack_seen) begin
            access_state     <= ACCESS_DONE;
            transfer_request <= 1'b0;
            cfg_ack          <= 1'b1;
            cfg_rdata        <= transfer_write ? 32'd0 : transfer_rdata;
          end
        end
        default: begin
          if (!request_q) begin
            access_state <= ACCESS_IDLE;
            cfg_ack      <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the taper access for the clk domain
  always_ff @(posedge cfg_clk) begin
    if (transfer_launch) begin
      transfer_write <= write_q;
      transfer_addr  <= addr_q[8:0];
      transfer_wdata <= write_q ? wdata_q : 32'd0;
    end
  end

  // Write the control and configuration registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ctrl_enable <= 1'b0;
      leak[0]     <= 32'd0;
      leak[1]     <= 32'd0;
      leak[2]     <= 32'd0;
      leak[3]     <= 32'd0;
      dropped     <= 1'b0;
      rejected    <= 1'b0;
    end else begin
      if (register_write && addr_q == 10'h000) begin
        ctrl_enable <= wdata_q[0];
      end
      if (register_write && leak_access && !busy) begin
        leak[addr_q[1:0]] <= wdata_q;
      end
      dropped  <= (snapshot_take & (drops_held > drops)) | (dropped & ~(status_write & wdata_q[2]));
      rejected <= reject | (rejected & ~(status_write & wdata_q[3]));
    end
  end

  // Pass CTRL.enable on only after the clk domain has followed the last change
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_run_request <= 1'b0;
    end else if (active_seen == cfg_run_request) begin
      cfg_run_request <= ctrl_enable;
    end
  end

  // Synchronize clk-domain levels. These synchronizers have no reset: each follows its level, and
  // a clk reset reaches the cfg_clk domain only as the levels that it clears.
  mtse_sync #(.USE_RESET(1'b0)) u_active_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (active),
    .data_out (active_seen)
  );

  mtse_sync #(.USE_RESET(1'b0)) u_transfer_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (transfer_ack),
    .data_out (transfer_ack_seen)
  );

  mtse_sync #(.USE_RESET(1'b0)) u_snapshot_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_seen)
  );

  // STATUS bit 4: the clk domain's reset, synchronized as a level
  mtse_sync #(.USE_RESET(1'b0)) u_clk_reset_level_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (clk_running_seen)
  );

  assign clk_reset_seen = ~clk_running_seen;

  // Repeat the drop-count snapshot. While the clk domain is seen in reset, DROPS reads 0 and no
  // snapshot is taken or asked for, so DROPS counts from the clk domain's reset. A cfg_clk reset
  // alone restarts the handshake and leaves DROPS as it is.
  assign snapshot_take = snapshot_request & snapshot_ack_seen & ~clk_reset_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (clk_reset_seen || snapshot_take) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !snapshot_ack_seen) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (clk_reset_seen) begin
      drops <= 16'd0;
    end else if (snapshot_take) begin
      drops <= drops_held;
    end
  end

  // Synchronize cfg_clk-domain levels. The run request and taper request synchronizers have no
  // reset, so a cfg_clk reset reaches the clk domain only as the levels that it clears. A clk reset
  // alone keeps them, so a run that is still requested starts at the edge where the reset ends and
  // a waiting taper access is performed after it.
  mtse_sync #(.USE_RESET(1'b0)) u_run_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (cfg_run_request),
    .data_out (run_request)
  );

  mtse_sync #(.USE_RESET(1'b0)) u_transfer_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (transfer_request),
    .data_out (transfer_request_seen)
  );

  mtse_sync u_snapshot_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_seen)
  );

  // Perform the taper access while the engine is idle
  assign transfer_issue = (transfer_state == TRANSFER_IDLE) & transfer_request_seen & ~active;

  assign taper_enable = transfer_issue;
  assign taper_write  = transfer_issue & transfer_write;
  assign taper_addr   = transfer_issue ? transfer_addr : 9'd0;
  assign taper_wdata  = transfer_issue ? transfer_wdata : 32'd0;

  // Return the read data. An access whose request went with a cfg_clk reset ends without an
  // acknowledge, so that no stale acknowledge can meet the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_state <= TRANSFER_IDLE;
      transfer_count <= 2'd0;
      transfer_ack   <= 1'b0;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          transfer_count <= 2'd0;
          if (transfer_issue) begin
            transfer_state <= TRANSFER_WAIT;
          end
        end
        TRANSFER_WAIT: begin
          transfer_count <= transfer_count + 2'd1;
          if (transfer_count == 2'd2) begin
            if (transfer_request_seen) begin
              transfer_state <= TRANSFER_ACK;
              transfer_ack   <= 1'b1;
            end else begin
              transfer_state <= TRANSFER_IDLE;
            end
          end
        end
        default: begin
          if (!transfer_request_seen) begin
            transfer_state <= TRANSFER_IDLE;
            transfer_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_state == TRANSFER_WAIT && transfer_count == 2'd2) begin
      transfer_rdata <= taper_rdata;
    end
  end

  // Answer each snapshot request with the current drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_request_seen && !snapshot_ack) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_seen && snapshot_ack) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_request_seen && !snapshot_ack) begin
      drops_held <= drop_count;
    end
  end

  // Copy the configuration when a run starts
  always_ff @(posedge clk) begin
    if (config_load) begin
      leak_copy[0] <= leak[0];
      leak_copy[1] <= leak[1];
      leak_copy[2] <= leak[2];
      leak_copy[3] <= leak[3];
    end
  end

  assign leak0 = leak_copy[0];
  assign leak1 = leak_copy[1];
  assign leak2 = leak_copy[2];
  assign leak3 = leak_copy[3];

endmodule
