// Three-view strip cluster finder

module macroom_ecf
  import macroom_pkg::*;
(
  // Clocks and resets
  input  logic        clk_trig,
  input  logic        clk_cfg,
  input  logic        rst_trig_n,
  input  logic        rst_cfg_n,

  // Strip receivers
  input  logic        strip_u_valid,
  input  logic        strip_u_start,
  input  logic [51:0] strip_u_energy,
  input  logic        strip_v_valid,
  input  logic        strip_v_start,
  input  logic [51:0] strip_v_energy,
  input  logic        strip_w_valid,
  input  logic        strip_w_start,
  input  logic [51:0] strip_w_energy,

  // Cluster output framer
  output logic        cluster_valid,
  output logic        cluster_last,
  output logic [63:0] cluster_word,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

endmodule
