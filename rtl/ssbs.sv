// FR2 SSB beam-sweep synchronizer.
module ssbs #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic         ssb_strobe,

  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  output logic         irq,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Slot tag: {hyp[3:0], pol, seg[1:0], ssb[5:0], lag[4:0], first_sweep, last_sweep}
  localparam int TAG_BITS = 20;

  // RESETS
  logic rst_sync_n;
  logic cfg_port_rst_n;
  logic cfg_core_rst_n;

  ssbs_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_sync_n)
  );

  ssbs_reset_sync u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_port_rst_n)
  );

  // Compute reset seen by the bridge's configuration half
  ssbs_reset_sync u_rst_cfg_sync (
    .clk      (cfg_clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_core_rst_n)
  );

  // The bridge's compute half stays in reset until the configuration half's reset release has come back
  // through a synchronizer, by which time its request level has been cleared. A short rst_n pulse could
  // otherwise let the compute half sample the old request level and perform a held access twice.
  logic cfg_core_seen;
  logic bridge_rst_n;

  ssbs_sync u_cfg_core_seen_sync (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .async_in(cfg_core_rst_n),
    .sync_out(cfg_core_seen)
  );

  assign bridge_rst_n = rst_sync_n & cfg_core_seen;

  // PASS-THROUGH
  ssbs_passthru u_passthru (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (pt_in_valid),
    .in_data     (pt_in_data),
    .out_valid   (pt_out_valid),
    .out_data    (pt_out_data)
  );

  // REGISTER BRIDGE
  logic        acc_req;
  logic        acc_we;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  ssbs_cfg_bridge u_cfg_bridge (
    .cfg_clk       (cfg_clk),
    .cfg_port_rst_n(cfg_port_rst_n),
    .cfg_core_rst_n(cfg_core_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk           (clk),
    .rst_n         (bridge_rst_n),
    .acc_req       (acc_req),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata)
  );

  // REGISTER FILE
  logic        run_start;
  logic        run_abort;
  logic [5:0]  cfg_ssbs_m1;
  logic [7:0]  cfg_sweeps_m1;
  logic        running;
  logic        primed;
  logic        window_open;
  logic        overrun_event;
  logic        early_strobe_event;
  logic        window_strobe_event;
  logic        run_done;
  logic [31:0] seg_count;
  logic [31:0] lag_count;

  logic        coef_fw_req;
  logic        coef_fw_we;
  logic [8:0]  coef_fw_addr;
  logic [31:0] coef_fw_wdata;
  logic        coef_fw_done;
  logic [31:0] coef_fw_rdata;

  logic        rb_req;
  logic [3:0]  rb_bank;
  logic [10:0] rb_addr;
  logic [8:0]  rb_done;
  logic [15:0] rb_data [9];

  logic [31:0] rank_list [8];

  ssbs_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .acc_req            (acc_req),
    .acc_we             (acc_we),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_rdata          (acc_rdata),
    .run_start          (run_start),
    .run_abort          (run_abort),
    .cfg_ssbs_m1        (cfg_ssbs_m1),
    .cfg_sweeps_m1      (cfg_sweeps_m1),
    .running            (running),
    .primed             (primed),
    .window_open        (window_open),
    .overrun_event      (overrun_event),
    .early_strobe_event (early_strobe_event),
    .window_strobe_event(window_strobe_event),
    .run_done           (run_done),
    .seg_count          (seg_count),
    .lag_count          (lag_count),
    .rank_list          (rank_list),
    .coef_fw_req        (coef_fw_req),
    .coef_fw_we         (coef_fw_we),
    .coef_fw_addr       (coef_fw_addr),
    .coef_fw_wdata      (coef_fw_wdata),
    .coef_fw_done       (coef_fw_done),
    .coef_fw_rdata      (coef_fw_rdata),
    .rb_req             (rb_req),
    .rb_bank            (rb_bank),
    .rb_addr            (rb_addr),
    .rb_done            (rb_done),
    .rb_data            (rb_data),
    .irq                (irq)
  );

  // SEQUENCER
  logic                shift_en;
  logic [31:0]         shift_data;
  logic                slot_valid;
  logic [TAG_BITS-1:0] slot_tag;
  logic                flush;
  logic                pipe_busy;
  logic                datapath_busy;
  logic [8:0]          bank_busy;
  logic                ranker_busy;

  assign pipe_busy = datapath_busy | (|bank_busy) | ranker_busy;

  ssbs_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .ssb_strobe         (ssb_strobe),
    .run_start          (run_start),
    .run_abort          (run_abort),
    .cfg_ssbs_m1        (cfg_ssbs_m1),
    .cfg_sweeps_m1      (cfg_sweeps_m1),
    .pipe_busy          (pipe_busy),
    .shift_en           (shift_en),
    .shift_data         (shift_data),
    .slot_valid         (slot_valid),
    .slot_tag           (slot_tag),
    .flush              (flush),
    .running            (running),
    .primed             (primed),
    .window_open        (window_open),
    .overrun_event      (overrun_event),
    .early_strobe_event (early_strobe_event),
    .window_strobe_event(window_strobe_event),
    .seg_count          (seg_count),
    .lag_count          (lag_count),
    .run_done           (run_done)
  );

  // COEFFICIENT MEMORY
  logic [255:0] coef_word;

  ssbs_coef_mem u_coef_mem (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .coef_word    (coef_word),
    .fw_req       (coef_fw_req),
    .fw_we        (coef_fw_we),
    .fw_addr      (coef_fw_addr),
    .fw_wdata     (coef_fw_wdata),
    .fw_done      (coef_fw_done),
    .fw_rdata     (coef_fw_rdata)
  );

  // CORRELATOR, PHASE ALIGNER, COMBINER
  logic                seg_valid;
  logic [TAG_BITS-1:0] seg_tag;
  logic signed [17:0]  seg_i;
  logic signed [17:0]  seg_q;
  logic                aligned_valid;
  logic [TAG_BITS-1:0] aligned_tag;
  logic signed [19:0]  aligned_i;
  logic signed [19:0]  aligned_q;
  logic                metric_valid;
  logic [TAG_BITS-1:0] metric_tag;
  logic [15:0]         metric_value;
  logic                correlator_busy;
  logic                align_busy;
  logic                combiner_busy;

  assign datapath_busy = correlator_busy | align_busy | combiner_busy;

  ssbs_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .shift_en   (shift_en),
    .shift_data (shift_data),
    .slot_valid (slot_valid),
    .slot_tag   (slot_tag),
    .coef_word  (coef_word),
    .seg_valid  (seg_valid),
    .seg_tag    (seg_tag),
    .seg_i      (seg_i),
    .seg_q      (seg_q),
    .busy       (correlator_busy)
  );

  ssbs_phase_align u_phase_align (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .seg_valid    (seg_valid),
    .seg_tag      (seg_tag),
    .seg_i        (seg_i),
    .seg_q        (seg_q),
    .aligned_valid(aligned_valid),
    .aligned_tag  (aligned_tag),
    .aligned_i    (aligned_i),
    .aligned_q    (aligned_q),
    .busy         (align_busy)
  );

  ssbs_combiner #(
    .POLARIZATIONS(LANES == 32 ? 2 : 1)
  ) u_combiner (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .aligned_valid(aligned_valid),
    .aligned_tag  (aligned_tag),
    .aligned_i    (aligned_i),
    .aligned_q    (aligned_q),
    .metric_valid (metric_valid),
    .metric_tag   (metric_tag),
    .metric_value (metric_value),
    .busy         (combiner_busy)
  );

  // BANKS
  logic [8:0]  offer_valid;
  logic [15:0] offer_metric [9];
  logic [10:0] offer_addr   [9];

  for (genvar bank = 0; bank < 9; bank++) begin : g_bank
    ssbs_bank #(
      .INDEX(bank)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .flush        (flush),
      .metric_valid (metric_valid),
      .metric_tag   (metric_tag),
      .metric_value (metric_value),
      .rb_req       (rb_req),
      .rb_bank      (rb_bank),
      .rb_addr      (rb_addr),
      .rb_done      (rb_done[bank]),
      .rb_data      (rb_data[bank]),
      .offer_valid  (offer_valid[bank]),
      .offer_metric (offer_metric[bank]),
      .offer_addr   (offer_addr[bank]),
      .busy         (bank_busy[bank])
    );
  end

  // RANKER
  ssbs_ranker u_ranker (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .clear        (run_start),
    .flush        (flush),
    .offer_valid  (offer_valid),
    .offer_metric (offer_metric),
    .offer_addr   (offer_addr),
    .rank_list    (rank_list),
    .busy         (ranker_busy)
  );

  // SCAN
  // The chains are stitched after placement, and the outputs are driven from there.
  assign scan_out = '0;

endmodule
