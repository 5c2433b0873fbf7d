// Register port front end

module cfg_frontend (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        scan_mode,
  input  logic        rst_trig_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // Request held for clk_trig
  output logic        fwd_req,
  output logic        fwd_write,
  output logic [15:0] fwd_addr,
  output logic [31:0] fwd_wdata,

  // Response from clk_trig
  input  logic        response_ack,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    WAIT_ACK,
    CONFIRM,
    HOLD,
    RETRY
  } state_t;

  logic       rst_n;
  logic       ack_sync;
  logic       trig_running;
  logic       trig_in_reset;
  logic       take;
  logic [1:0] confirm_count;
  logic       reset_seen;
  state_t     state;

  // Reset synchronizer
  reset_sync u_reset_sync (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // Acknowledge synchronizer
  sync_cell u_sync_ack (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .d(response_ack),
    .q(ack_sync)
  );

  // Sample the clk_trig reset pin as data. The synchronizer clears to 0, so
  // after a clk_cfg reset the clk_trig side counts as in reset until its real
  // state has passed through, and a cleared ack_sync is never trusted alone.
  sync_cell u_sync_trig_reset (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .d(rst_trig_n),
    .q(trig_running)
  );

  assign trig_in_reset = ~trig_running;

  // Hold the request while it is forwarded
  assign take = (state == IDLE) && cfg_req;

  // No reset, so that a clk_cfg reset never moves a request that clk_trig
  // may still be executing
  always_ff @(posedge clk_cfg) begin
    if (take) begin
      fwd_write <= cfg_write;
      fwd_addr <= cfg_addr;
      fwd_wdata <= cfg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      fwd_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
      confirm_count <= '0;
      reset_seen <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!ack_sync && !trig_in_reset) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (cfg_req) begin
            fwd_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (trig_in_reset) begin
            fwd_req <= 1'b0;
            state <= RETRY;
          end else if (ack_sync) begin
            cfg_rdata <= response_rdata;
            cfg_error <= response_error;
            confirm_count <= '0;
            reset_seen <= 1'b0;
            state <= CONFIRM;
          end
        end

        // Give a clk_trig reset that overlapped the acknowledge time to
        // reach trig_in_reset, and run the request again if one did
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (trig_in_reset) begin
            reset_seen <= 1'b1;
          end
          if (confirm_count == 2'd2) begin
            if (reset_seen || trig_in_reset) begin
              fwd_req <= 1'b0;
              state <= RETRY;
            end else begin
              cfg_ack <= 1'b1;
              state <= HOLD;
            end
          end
        end

        HOLD: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            fwd_req <= 1'b0;
            state <= WAIT_LOW;
          end
        end

        RETRY: begin
          if (!trig_in_reset && !ack_sync) begin
            fwd_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        default: begin
          fwd_req <= 1'b0;
          cfg_ack <= 1'b0;
          state <= WAIT_LOW;
        end
      endcase
    end
  end

endmodule
