// Configuration registers and table access

module cfg_regs
  import macroom_pkg::*;
#(
  parameter int BUSY_W = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_sync,
  input  logic                      scan_en,

  // Request held in clk_cfg
  input  logic                      fwd_req,
  input  logic                      fwd_write,
  input  logic [15:0]               fwd_addr,
  input  logic [31:0]               fwd_wdata,

  // Response to clk_cfg
  output logic                      response_ack,
  output logic                      response_error,
  output logic [31:0]               response_rdata,

  // Configuration
  output logic                      enable,
  output logic [ENERGY_W-1:0]       threshold_u,
  output logic [ENERGY_W-1:0]       threshold_v,
  output logic [ENERGY_W-1:0]       threshold_w,
  output logic [9:0]                sum_target,
  output logic [9:0]                sum_tolerance,

  // Counter increments
  input  logic                      ignored_beat,
  input  logic [1:0]                discarded_window,
  input  logic [4:0]                dropped_peaks_u,
  input  logic [4:0]                dropped_peaks_v,
  input  logic [4:0]                dropped_peaks_w,

  // Status
  input  logic [BUSY_W-1:0]         busy,
  input  logic                      bist_active,
  output logic                      table_sample,

  // Table access, buses shared by the three views
  output logic                      table_write,
  output logic [VIEWS-1:0]          gain_cfg_en,
  output logic [5:0]                gain_cfg_addr,
  output logic [63:0]               gain_cfg_wdata,
  output logic [63:0]               gain_cfg_bm,
  input  logic [VIEWS-1:0][63:0]    gain_rdata,
  output logic [VIEWS-1:0]          atten_cfg_en,
  output logic [8:0]                atten_cfg_addr,
  output logic [31:0]               atten_cfg_wdata,
  output logic [31:0]               atten_cfg_bm,
  input  logic [VIEWS-1:0][31:0]    atten_rdata
);

  localparam int SUM_W = 10;
  localparam int COUNT_W = 16;
  localparam logic [31:0] ID_VALUE = 32'h4D454346;

  // Register addresses
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_THRESHOLD_U = 4'h3;
  localparam logic [3:0] ADDR_THRESHOLD_V = 4'h4;
  localparam logic [3:0] ADDR_THRESHOLD_W = 4'h5;
  localparam logic [3:0] ADDR_SUM_TARGET = 4'h6;
  localparam logic [3:0] ADDR_SUM_TOLERANCE = 4'h7;
  localparam logic [3:0] ADDR_DISCARDED = 4'h8;
  localparam logic [3:0] ADDR_IGNORED = 4'h9;
  localparam logic [3:0] ADDR_DROPPED = 4'hA;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    DECODE,
    ISSUE,
    SAMPLE,
    CAPTURE,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t                    state;
  logic                      req_sync;
  logic [1:0]                settle;
  logic                      capture;
  logic                      stage_clk;
  logic                      stage_write;
  logic [15:0]               stage_addr;
  logic [31:0]               stage_wdata;

  logic                      register_hit;
  logic                      register_writable;
  logic                      register_idle_only;
  logic [VIEWS-1:0]          gain_select;
  logic [VIEWS-1:0]          atten_select;
  logic                      table_hit;
  logic                      busy_seen;
  logic                      idle;
  logic                      refused;
  logic                      decode;
  logic                      register_write;
  logic                      table_start;
  logic                      bist_hit;

  logic                      write_threshold_u;
  logic                      write_threshold_v;
  logic                      write_threshold_w;
  logic                      write_sum_target;
  logic                      write_sum_tolerance;
  logic                      write_control;
  logic                      clear_counters;

  logic [COUNT_W-1:0]        discarded_count;
  logic [COUNT_W-1:0]        ignored_count;
  logic [COUNT_W-1:0]        dropped_count;
  logic [COUNT_W:0]          discarded_sum;
  logic [COUNT_W:0]          ignored_sum;
  logic [COUNT_W:0]          dropped_sum;
  logic [6:0]                dropped_window;

  logic [31:0]               register_rdata;
  logic [31:0]               table_rdata;
  logic                      load_response;
  logic                      response_clk;
  logic                      next_error;
  logic [31:0]               next_rdata;

  // Request synchronizer
  sync_cell u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .d(fwd_req),
    .q(req_sync)
  );

  // The request synchronizer reads 0 for two cycles after reset whatever
  // fwd_req is, so ARM waits for it to refill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Stage the request
  assign capture = (state == IDLE) && req_sync;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // No reset: these drive the SRAM data and mask pins and the address pin
  // flops, and an asynchronous clear could change them inside a table write.
  // They load only in IDLE, so they hold from DECODE until the macro has
  // sampled the access and for at least three cycles after.
  always_ff @(posedge stage_clk) begin
    stage_write <= fwd_write;
    stage_addr <= fwd_addr;
    stage_wdata <= fwd_wdata;
  end

  // Decode the staged address
  assign register_hit = (stage_addr[15:4] == 12'h000) && (stage_addr[3:0] <= ADDR_DROPPED);
  assign register_writable = (stage_addr[3:0] == ADDR_CONTROL)
                          || ((stage_addr[3:0] >= ADDR_THRESHOLD_U) && (stage_addr[3:0] <= ADDR_SUM_TOLERANCE));
  assign register_idle_only = (stage_addr[3:0] >= ADDR_THRESHOLD_U) && (stage_addr[3:0] <= ADDR_SUM_TOLERANCE);

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      gain_select[view] = (stage_addr[15:10] == 6'b000100) && (stage_addr[9:8] == 2'(view)) && !stage_addr[7];
      atten_select[view] = (stage_addr[15:11] == 5'b00100) && (stage_addr[10:9] == 2'(view));
    end
  end

  assign table_hit = (|gain_select) || (|atten_select);

  // Idle and busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= |busy;
    end
  end

  assign idle = !enable && !busy_seen && !bist_active;

  // Accept or refuse
  always_comb begin
    refused = 1'b0;
    if (!register_hit && !table_hit) begin
      refused = 1'b1;
    end else if (register_hit && stage_write && !register_writable) begin
      refused = 1'b1;
    end else if (register_hit && stage_write && register_idle_only && !idle) begin
      refused = 1'b1;
    end else if (table_hit && !idle) begin
      refused = 1'b1;
    end
  end

  assign decode = (state == DECODE);

  assign register_write = decode && register_hit && stage_write && !refused;
  assign table_start = decode && table_hit && !refused;

  // Execution sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ARM;
      response_ack <= 1'b0;
      bist_hit <= 1'b0;
    end else begin
      case (state)
        // Take requests only after the request has been seen low, so that
        // one already acknowledged before a reset is not executed again
        ARM: begin
          if (settle[1] && !req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (table_start) begin
            state <= ISSUE;
          end else begin
            response_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ISSUE: begin
          state <= SAMPLE;
        end

        // The macro samples the access at the end of this cycle
        SAMPLE: begin
          bist_hit <= bist_active;
          state <= CAPTURE;
        end

        CAPTURE: begin
          state <= RESPOND;
        end

        RESPOND: begin
          response_ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!req_sync) begin
            response_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          response_ack <= 1'b0;
          state <= ARM;
        end
      endcase
    end
  end

  // No asynchronous reset on the table enables, so that a reset never
  // changes cfg_en between two edges of the SRAM pin flops
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      gain_cfg_en <= '0;
      atten_cfg_en <= '0;
    end else begin
      gain_cfg_en <= table_start ? gain_select : '0;
      atten_cfg_en <= table_start ? atten_select : '0;
    end
  end

  // Mark the cycle in which a table access stands on the macro pins, so that
  // bist_if holds the select low at the edge where the macro samples it. The
  // flop follows the table enables into the pin flops and, like them, has no
  // asynchronous reset, because the access stays on the pins through a reset
  // until rst_sync clears them.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      table_sample <= 1'b0;
    end else begin
      table_sample <= (|gain_cfg_en) || (|atten_cfg_en);
    end
  end

  // Table buses
  assign table_write = stage_write;
  assign gain_cfg_addr = stage_addr[6:1];
  assign gain_cfg_wdata = {stage_wdata, stage_wdata};
  assign gain_cfg_bm = stage_addr[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
  assign atten_cfg_addr = stage_addr[8:0];
  assign atten_cfg_wdata = stage_wdata;
  assign atten_cfg_bm = '1;

  // Control register
  assign write_control = register_write && (stage_addr[3:0] == ADDR_CONTROL);
  assign clear_counters = write_control && stage_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= stage_wdata[0];
    end
  end

  // Thresholds, sum target and tolerance
  assign write_threshold_u = register_write && (stage_addr[3:0] == ADDR_THRESHOLD_U);
  assign write_threshold_v = register_write && (stage_addr[3:0] == ADDR_THRESHOLD_V);
  assign write_threshold_w = register_write && (stage_addr[3:0] == ADDR_THRESHOLD_W);
  assign write_sum_target = register_write && (stage_addr[3:0] == ADDR_SUM_TARGET);
  assign write_sum_tolerance = register_write && (stage_addr[3:0] == ADDR_SUM_TOLERANCE);

  config_register #(.WIDTH(ENERGY_W)) u_threshold_u (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_threshold_u),
    .d(stage_wdata[ENERGY_W-1:0]),
    .q(threshold_u)
  );

  config_register #(.WIDTH(ENERGY_W)) u_threshold_v (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_threshold_v),
    .d(stage_wdata[ENERGY_W-1:0]),
    .q(threshold_v)
  );

  config_register #(.WIDTH(ENERGY_W)) u_threshold_w (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_threshold_w),
    .d(stage_wdata[ENERGY_W-1:0]),
    .q(threshold_w)
  );

  config_register #(.WIDTH(SUM_W)) u_sum_target (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_sum_target),
    .d(stage_wdata[SUM_W-1:0]),
    .q(sum_target)
  );

  config_register #(.WIDTH(SUM_W)) u_sum_tolerance (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(write_sum_tolerance),
    .d(stage_wdata[SUM_W-1:0]),
    .q(sum_tolerance)
  );

  // Saturating counters
  assign dropped_window = 7'(dropped_peaks_u) + 7'(dropped_peaks_v) + 7'(dropped_peaks_w);
  assign discarded_sum = (COUNT_W+1)'(discarded_count) + (COUNT_W+1)'(discarded_window[0]) + (COUNT_W+1)'(discarded_window[1]);
  assign ignored_sum = (COUNT_W+1)'(ignored_count) + (COUNT_W+1)'(ignored_beat);
  assign dropped_sum = (COUNT_W+1)'(dropped_count) + (COUNT_W+1)'(dropped_window);

  // Drop the increments of the clearing cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_count <= '0;
      ignored_count <= '0;
      dropped_count <= '0;
    end else if (clear_counters) begin
      discarded_count <= '0;
      ignored_count <= '0;
      dropped_count <= '0;
    end else begin
      discarded_count <= discarded_sum[COUNT_W] ? '1 : discarded_sum[COUNT_W-1:0];
      ignored_count <= ignored_sum[COUNT_W] ? '1 : ignored_sum[COUNT_W-1:0];
      dropped_count <= dropped_sum[COUNT_W] ? '1 : dropped_sum[COUNT_W-1:0];
    end
  end

  // Metal revision
  logic [3:0] metal_revision_value;

  metal_revision u_metal_revision_0 (
    .value(metal_revision_value[0])
  );

  metal_revision u_metal_revision_1 (
    .value(metal_revision_value[1])
  );

  metal_revision u_metal_revision_2 (
    .value(metal_revision_value[2])
  );

  metal_revision u_metal_revision_3 (
    .value(metal_revision_value[3])
  );

  // Register read
  always_comb begin
    register_rdata = '0;
    case (stage_addr[3:0])
      ADDR_ID: register_rdata = ID_VALUE;
      ADDR_CONTROL: register_rdata[0] = enable;
      ADDR_STATUS: begin
        register_rdata[31:28] = metal_revision_value;
        register_rdata[3:0] = {enable, bist_active, busy_seen, idle};
      end
      ADDR_THRESHOLD_U: register_rdata[ENERGY_W-1:0] = threshold_u;
      ADDR_THRESHOLD_V: register_rdata[ENERGY_W-1:0] = threshold_v;
      ADDR_THRESHOLD_W: register_rdata[ENERGY_W-1:0] = threshold_w;
      ADDR_SUM_TARGET: register_rdata[SUM_W-1:0] = sum_target;
      ADDR_SUM_TOLERANCE: register_rdata[SUM_W-1:0] = sum_tolerance;
      ADDR_DISCARDED: register_rdata[COUNT_W-1:0] = discarded_count;
      ADDR_IGNORED: register_rdata[COUNT_W-1:0] = ignored_count;
      ADDR_DROPPED: register_rdata[COUNT_W-1:0] = dropped_count;
      default: register_rdata = '0;
    endcase
  end

  // Table read, gain words by halves
  always_comb begin
    table_rdata = '0;
    for (int view = 0; view < VIEWS; view++) begin
      if (gain_select[view]) begin
        table_rdata = table_rdata | (stage_addr[0] ? gain_rdata[view][63:32] : gain_rdata[view][31:0]);
      end
      if (atten_select[view]) begin
        table_rdata = table_rdata | atten_rdata[view];
      end
    end
  end

  // Response, loaded only when a request completes
  assign load_response = (decode && !table_start) || (state == RESPOND);

  always_comb begin
    if (state == RESPOND) begin
      next_error = bist_hit;
      next_rdata = (stage_write || bist_hit) ? '0 : table_rdata;
    end else begin
      next_error = refused;
      next_rdata = (stage_write || refused) ? '0 : register_rdata;
    end
  end

  clock_gate u_gate_response (
    .clk(clk),
    .enable(load_response),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // No reset: clk_cfg reads these only while response_ack is high
  always_ff @(posedge response_clk) begin
    response_error <= next_error;
    response_rdata <= next_rdata;
  end

endmodule
