module gso_top (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         trst_n,

  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [8:0]   in_tuser,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic         out_abort,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 64'd0;

  // resets
  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic test_enable;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  assign test_enable = scan_en || test_mode;

  // lane reset registers
  logic [3:0] lane_rst_n;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= {4{core_rst_n_sync}};
  end

  // ingress
  logic         ingress_valid;
  logic         ingress_ready;
  logic [127:0] ingress_data;
  logic [15:0]  ingress_keep;
  logic         ingress_last;
  logic [8:0]   ingress_user;
  logic         ingress_cut;
  logic         segmenter_idle;
  logic         table_ready;
  logic         mbist_hold;

  ingress_skid u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .table_ready   (table_ready),
    .mbist_hold    (mbist_hold),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_keep  (ingress_keep),
    .ingress_last  (ingress_last),
    .ingress_user  (ingress_user),
    .ingress_cut   (ingress_cut)
  );

  // segmenter
  logic         drop_pulse;
  logic         grant_valid;
  logic [1:0]   grant_lane;
  logic [1:0]   lookup_ready;
  logic         lookup_issue;
  logic         lookup_valid;
  logic [8:0]   lookup_flow;
  logic         lookup_first;
  logic         result_valid;
  logic         result_accept;
  logic [10:0]  result_size;
  logic [15:0]  result_sequence_low;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [1:0]   beat_lane;
  logic [8:0]   beat_flow;
  logic [15:0]  beat_sequence_low;
  logic [10:0]  beat_length;

  segmenter u_segmenter (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .ingress_valid       (ingress_valid),
    .ingress_ready       (ingress_ready),
    .ingress_data        (ingress_data),
    .ingress_keep        (ingress_keep),
    .ingress_last        (ingress_last),
    .ingress_user        (ingress_user),
    .ingress_cut         (ingress_cut),
    .table_ready         (table_ready),
    .mbist_hold          (mbist_hold),
    .drop_pulse          (drop_pulse),
    .segmenter_idle      (segmenter_idle),
    .grant_valid         (grant_valid),
    .grant_lane          (grant_lane),
    .lookup_ready        (lookup_ready),
    .lookup_issue        (lookup_issue),
    .lookup_valid        (lookup_valid),
    .lookup_flow         (lookup_flow),
    .lookup_first        (lookup_first),
    .result_valid        (result_valid),
    .result_accept       (result_accept),
    .result_size         (result_size),
    .result_sequence_low (result_sequence_low),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_lane           (beat_lane),
    .beat_flow           (beat_flow),
    .beat_sequence_low   (beat_sequence_low),
    .beat_length         (beat_length)
  );

  // flow state
  logic [255:0] dsc_west_key;
  logic [63:0]  dsc_west_seq;
  logic [31:0]  dsc_west_salt;
  logic [255:0] dsc_east_key;
  logic [63:0]  dsc_east_seq;
  logic [31:0]  dsc_east_salt;
  logic         commit_valid;
  logic [8:0]   commit_flow;
  logic [255:0] commit_key;
  logic [63:0]  commit_seq;
  logic [63:0]  commit_config;
  logic         commit_done;
  logic         read_valid;
  logic [8:0]   read_flow;
  logic         read_done;
  logic [63:0]  read_seq;
  logic [63:0]  read_config;
  logic         flow_idle;
  logic         mbist_sel;
  logic         mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic         mbist_data;
  logic         sweep_request;
  logic [255:0] mbist_rdata_key0;
  logic [255:0] mbist_rdata_key1;
  logic [63:0]  mbist_rdata_seq0;
  logic [63:0]  mbist_rdata_seq1;
  logic [63:0]  mbist_rdata_config0;
  logic [63:0]  mbist_rdata_config1;

  flow_state u_flow_state (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .test_enable         (test_enable),
    .lookup_valid        (lookup_valid),
    .lookup_flow         (lookup_flow),
    .lookup_first        (lookup_first),
    .lookup_ready        (lookup_ready),
    .result_valid        (result_valid),
    .result_accept       (result_accept),
    .result_size         (result_size),
    .result_sequence_low (result_sequence_low),
    .dsc_west_key        (dsc_west_key),
    .dsc_west_seq        (dsc_west_seq),
    .dsc_west_salt       (dsc_west_salt),
    .dsc_east_key        (dsc_east_key),
    .dsc_east_seq        (dsc_east_seq),
    .dsc_east_salt       (dsc_east_salt),
    .commit_valid        (commit_valid),
    .commit_flow         (commit_flow),
    .commit_key          (commit_key),
    .commit_seq          (commit_seq),
    .commit_config       (commit_config),
    .commit_done         (commit_done),
    .read_valid          (read_valid),
    .read_flow           (read_flow),
    .read_done           (read_done),
    .read_seq            (read_seq),
    .read_config         (read_config),
    .table_ready         (table_ready),
    .flow_idle           (flow_idle),
    .mbist_hold          (mbist_hold),
    .mbist_sel           (mbist_sel),
    .mbist_ce            (mbist_ce),
    .mbist_we            (mbist_we),
    .mbist_addr          (mbist_addr),
    .mbist_data          (mbist_data),
    .sweep_request       (sweep_request),
    .mbist_rdata_key0    (mbist_rdata_key0),
    .mbist_rdata_key1    (mbist_rdata_key1),
    .mbist_rdata_seq0    (mbist_rdata_seq0),
    .mbist_rdata_seq1    (mbist_rdata_seq1),
    .mbist_rdata_config0 (mbist_rdata_config0),
    .mbist_rdata_config1 (mbist_rdata_config1)
  );

  // dispatch
  logic [3:0]        dsc_ready;
  logic [3:0]        dsc_valid;
  logic [3:0]        pt_ready;
  logic [3:0]        pt_valid;
  logic [127:0]      pt_west_data;
  logic [15:0]       pt_west_keep;
  logic              pt_west_last;
  logic [127:0]      pt_east_data;
  logic [15:0]       pt_east_keep;
  logic              pt_east_last;
  logic              sb_free;
  logic              sb_push;
  logic [8:0]        sb_flow;
  logic [1:0]        sb_lane;
  logic [10:0]       sb_size;
  logic [15:0]       sb_sequence_low;
  logic              record_pulse;
  logic              egress_idle;
  logic              core_idle;
  logic [3:0]        ct_valid;
  logic [3:0]        ct_ready;
  logic [3:0][127:0] ct_data;
  logic [3:0]        ct_last;
  logic [3:0]        ct_done;
  logic [3:0][31:0]  ct_sum;

  dispatch u_dispatch (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .grant_valid         (grant_valid),
    .grant_lane          (grant_lane),
    .lookup_issue        (lookup_issue),
    .result_valid        (result_valid),
    .result_accept       (result_accept),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_lane           (beat_lane),
    .beat_flow           (beat_flow),
    .beat_sequence_low   (beat_sequence_low),
    .beat_length         (beat_length),
    .dsc_ready           (dsc_ready),
    .dsc_valid           (dsc_valid),
    .pt_ready            (pt_ready),
    .pt_valid            (pt_valid),
    .pt_west_data        (pt_west_data),
    .pt_west_keep        (pt_west_keep),
    .pt_west_last        (pt_west_last),
    .pt_east_data        (pt_east_data),
    .pt_east_keep        (pt_east_keep),
    .pt_east_last        (pt_east_last),
    .sb_free             (sb_free),
    .sb_push             (sb_push),
    .sb_flow             (sb_flow),
    .sb_lane             (sb_lane),
    .sb_size             (sb_size),
    .sb_sequence_low     (sb_sequence_low),
    .record_pulse        (record_pulse),
    .segmenter_idle      (segmenter_idle),
    .flow_idle           (flow_idle),
    .egress_idle         (egress_idle),
    .core_idle           (core_idle)
  );

  // lanes: 0 north-west, 1 north-east, 2 south-west, 3 south-east
  logic [3:0]       lane_bist_start;
  logic [3:0]       lane_bist_done;
  logic [7:0]       lane_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  gso_lane u_lane0 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   (lane_scan_out[0]),
    .dsc_valid  (dsc_valid[0]),
    .dsc_ready  (dsc_ready[0]),
    .dsc_key    (dsc_west_key),
    .dsc_seq    (dsc_west_seq),
    .dsc_salt   (dsc_west_salt),
    .pt_valid   (pt_valid[0]),
    .pt_ready   (pt_ready[0]),
    .pt_data    (pt_west_data),
    .pt_keep    (pt_west_keep),
    .pt_last    (pt_west_last),
    .ct_valid   (ct_valid[0]),
    .ct_ready   (ct_ready[0]),
    .ct_data    (ct_data[0]),
    .ct_last    (ct_last[0]),
    .ct_done    (ct_done[0]),
    .ct_sum     (ct_sum[0]),
    .bist_start (lane_bist_start[0]),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[1:0])
  );

  gso_lane u_lane1 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   (lane_scan_out[1]),
    .dsc_valid  (dsc_valid[1]),
    .dsc_ready  (dsc_ready[1]),
    .dsc_key    (dsc_east_key),
    .dsc_seq    (dsc_east_seq),
    .dsc_salt   (dsc_east_salt),
    .pt_valid   (pt_valid[1]),
    .pt_ready   (pt_ready[1]),
    .pt_data    (pt_east_data),
    .pt_keep    (pt_east_keep),
    .pt_last    (pt_east_last),
    .ct_valid   (ct_valid[1]),
    .ct_ready   (ct_ready[1]),
    .ct_data    (ct_data[1]),
    .ct_last    (ct_last[1]),
    .ct_done    (ct_done[1]),
    .ct_sum     (ct_sum[1]),
    .bist_start (lane_bist_start[1]),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[3:2])
  );

  gso_lane u_lane2 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   (lane_scan_out[2]),
    .dsc_valid  (dsc_valid[2]),
    .dsc_ready  (dsc_ready[2]),
    .dsc_key    (dsc_west_key),
    .dsc_seq    (dsc_west_seq),
    .dsc_salt   (dsc_west_salt),
    .pt_valid   (pt_valid[2]),
    .pt_ready   (pt_ready[2]),
    .pt_data    (pt_west_data),
    .pt_keep    (pt_west_keep),
    .pt_last    (pt_west_last),
    .ct_valid   (ct_valid[2]),
    .ct_ready   (ct_ready[2]),
    .ct_data    (ct_data[2]),
    .ct_last    (ct_last[2]),
    .ct_done    (ct_done[2]),
    .ct_sum     (ct_sum[2]),
    .bist_start (lane_bist_start[2]),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[5:4])
  );

  gso_lane u_lane3 (
    .core_clk   (core_clk),
    .core_rst_n (lane_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   (lane_scan_out[3]),
    .dsc_valid  (dsc_valid[3]),
    .dsc_ready  (dsc_ready[3]),
    .dsc_key    (dsc_east_key),
    .dsc_seq    (dsc_east_seq),
    .dsc_salt   (dsc_east_salt),
    .pt_valid   (pt_valid[3]),
    .pt_ready   (pt_ready[3]),
    .pt_data    (pt_east_data),
    .pt_keep    (pt_east_keep),
    .pt_last    (pt_east_last),
    .ct_valid   (ct_valid[3]),
    .ct_ready   (ct_ready[3]),
    .ct_data    (ct_data[3]),
    .ct_last    (ct_last[3]),
    .ct_done    (ct_done[3]),
    .ct_sum     (ct_sum[3]),
    .bist_start (lane_bist_start[3]),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[7:6])
  );

  // egress
  egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .sb_push         (sb_push),
    .sb_flow         (sb_flow),
    .sb_lane         (sb_lane),
    .sb_size         (sb_size),
    .sb_sequence_low (sb_sequence_low),
    .sb_free         (sb_free),
    .egress_idle     (egress_idle),
    .ct_valid        (ct_valid),
    .ct_ready        (ct_ready),
    .ct_data         (ct_data),
    .ct_last         (ct_last),
    .ct_done         (ct_done),
    .ct_sum          (ct_sum),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tlast       (out_tlast),
    .out_abort       (out_abort)
  );

  // register port
  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n_sync),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .table_ready   (table_ready),
    .commit_valid  (commit_valid),
    .commit_flow   (commit_flow),
    .commit_key    (commit_key),
    .commit_seq    (commit_seq),
    .commit_config (commit_config),
    .commit_done   (commit_done),
    .read_valid    (read_valid),
    .read_flow     (read_flow),
    .read_done     (read_done),
    .read_seq      (read_seq),
    .read_config   (read_config),
    .drop_pulse    (drop_pulse),
    .record_pulse  (record_pulse)
  );

  // tap and mbist
  logic        mbist_request;
  logic        mbist_done;
  logic        mbist_busy;
  logic [13:0] mbist_fail;
  logic [15:0] mbist_cycles;

  tap_controller u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_request (mbist_request),
    .mbist_done    (mbist_done),
    .mbist_busy    (mbist_busy),
    .mbist_fail    (mbist_fail),
    .mbist_cycles  (mbist_cycles)
  );

  mbist_top u_mbist (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .mbist_request       (mbist_request),
    .mbist_done          (mbist_done),
    .mbist_busy          (mbist_busy),
    .mbist_fail          (mbist_fail),
    .mbist_cycles        (mbist_cycles),
    .mbist_hold          (mbist_hold),
    .core_idle           (core_idle),
    .table_ready         (table_ready),
    .sweep_request       (sweep_request),
    .lane_bist_start     (lane_bist_start),
    .lane_bist_done      (lane_bist_done),
    .lane_bist_fail      (lane_bist_fail),
    .mbist_sel           (mbist_sel),
    .mbist_ce            (mbist_ce),
    .mbist_we            (mbist_we),
    .mbist_addr          (mbist_addr),
    .mbist_data          (mbist_data),
    .mbist_rdata_key0    (mbist_rdata_key0),
    .mbist_rdata_key1    (mbist_rdata_key1),
    .mbist_rdata_seq0    (mbist_rdata_seq0),
    .mbist_rdata_seq1    (mbist_rdata_seq1),
    .mbist_rdata_config0 (mbist_rdata_config0),
    .mbist_rdata_config1 (mbist_rdata_config1)
  );

endmodule
