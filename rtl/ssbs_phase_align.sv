// Phase aligner: differential phase of each segment, accumulated rotation and the four-segment sum.
module ssbs_phase_align (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               seg_valid,
  input  logic [19:0]        seg_tag,
  input  logic signed [17:0] seg_i,
  input  logic signed [17:0] seg_q,

  output logic               aligned_valid,
  output logic [19:0]        aligned_tag,
  output logic signed [19:0] aligned_i,
  output logic signed [19:0] aligned_q,
  output logic               busy
);

  localparam int STAGES = 7;
  localparam logic [19:0] SEG_FIELD = 20'h06000;

  // VALID AND TAG PIPELINE
  logic [STAGES:1] stage_valid;
  logic [19:0]     stage_tag [1:STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], seg_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_tag[stage] <= '0;
      end
    end else begin
      stage_tag[1] <= seg_tag;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  // SEGMENT DELAY
  logic [5:1] delay_enable;

  assign delay_enable = {stage_valid[4:1], seg_valid};

  for (genvar stage = 1; stage <= 5; stage++) begin : g_delay
    logic               delay_clk;
    logic signed [17:0] held_i;
    logic signed [17:0] held_q;

    ssbs_clock_gate u_delay_gate (
      .clk        (clk),
      .enable     (delay_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (delay_clk)
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge delay_clk) begin
        held_i <= seg_i;
        held_q <= seg_q;
      end
    end else begin : g_next
      always_ff @(posedge delay_clk) begin
        held_i <= g_delay[stage-1].held_i;
        held_q <= g_delay[stage-1].held_q;
      end
    end
  end

  // previous and delayed segment
  logic signed [17:0] previous_i;
  logic signed [17:0] previous_q;
  logic signed [17:0] delayed_i;
  logic signed [17:0] delayed_q;

  assign previous_i = g_delay[1].held_i;
  assign previous_q = g_delay[1].held_q;
  assign delayed_i = g_delay[5].held_i;
  assign delayed_q = g_delay[5].held_q;

  // DIFFERENTIAL PRODUCT, HALF PRODUCTS
  // z = S(s) conj(S(s-1)). Each component of the previous segment is split at bit 9, and this stage holds the
  // eight 18 x 9 half products. Segment sums stay within -65280..65536, so both parts of z fit 34 bits.
  logic signed [8:0]  previous_i_high;
  logic signed [9:0]  previous_i_low;
  logic signed [8:0]  previous_q_high;
  logic signed [9:0]  previous_q_low;

  assign previous_i_high = previous_i[17:9];
  assign previous_i_low = {1'b0, previous_i[8:0]};
  assign previous_q_high = previous_q[17:9];
  assign previous_q_low = {1'b0, previous_q[8:0]};

  logic               half_clk;
  logic signed [24:0] ii_high;
  logic signed [26:0] ii_low;
  logic signed [24:0] qq_high;
  logic signed [26:0] qq_low;
  logic signed [24:0] qi_high;
  logic signed [26:0] qi_low;
  logic signed [24:0] iq_high;
  logic signed [26:0] iq_low;

  ssbs_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (seg_valid),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    ii_high <= 25'(seg_i) * 25'(previous_i_high);
    ii_low <= 27'(seg_i) * 27'(previous_i_low);
    qq_high <= 25'(seg_q) * 25'(previous_q_high);
    qq_low <= 27'(seg_q) * 27'(previous_q_low);
    qi_high <= 25'(seg_q) * 25'(previous_i_high);
    qi_low <= 27'(seg_q) * 27'(previous_i_low);
    iq_high <= 25'(seg_i) * 25'(previous_q_high);
    iq_low <= 27'(seg_i) * 27'(previous_q_low);
  end

  // DIFFERENTIAL PRODUCT, FULL PRECISION
  // Re z = Si Si' + Sq Sq' and Im z = Sq Si' - Si Sq', with S' the previous segment
  logic               differential_clk;
  logic signed [33:0] differential_re;
  logic signed [33:0] differential_im;

  ssbs_clock_gate u_differential_gate (
    .clk        (clk),
    .enable     (stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (differential_clk)
  );

  always_ff @(posedge differential_clk) begin
    differential_re <= (34'(ii_high) <<< 9) + (34'(qq_high) <<< 9) + 34'(ii_low) + 34'(qq_low);
    differential_im <= (34'(qi_high) <<< 9) - (34'(iq_high) <<< 9) + 34'(qi_low) - 34'(iq_low);
  end

  // QUANTIZER
  logic       step_valid;
  logic [3:0] step;

  ssbs_phase_quant #(
    .WIDTH(34)
  ) u_quant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .flush    (flush),
    .in_valid (stage_valid[2]),
    .in_re    (differential_re),
    .in_im    (differential_im),
    .out_valid(step_valid),
    .out_step (step)
  );

  // PHASE ACCUMULATOR
  // Segment 0 restarts at phase 0, and its step, taken against the previous group, is unused. The rotator takes
  // the new phase from the adder, so the phase register is the only loop.
  logic       phase_clk;
  logic [3:0] phase;
  logic [3:0] phase_next;

  assign phase_next = (stage_tag[5][14:13] == 2'd0) ? 4'd0 : phase + step;

  ssbs_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (step_valid),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  // ROTATOR
  logic               rotated_valid;
  logic signed [19:0] rotated_i;
  logic signed [19:0] rotated_q;

  ssbs_rotator u_rotator (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .flush    (flush),
    .in_valid (step_valid),
    .in_phase (phase_next),
    .in_i     (delayed_i),
    .in_q     (delayed_q),
    .out_valid(rotated_valid),
    .out_i    (rotated_i),
    .out_q    (rotated_q)
  );

  // SEGMENT SUM
  logic sum_clk;

  ssbs_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (rotated_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (stage_tag[7][14:13] == 2'd0) begin
      aligned_i <= rotated_i;
      aligned_q <= rotated_q;
    end else begin
      aligned_i <= aligned_i + rotated_i;
      aligned_q <= aligned_q + rotated_q;
    end
  end

  // OUTPUT
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= rotated_valid && (stage_tag[7][14:13] == 2'd3);
    end
  end

  assign aligned_valid = sum_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_tag <= '0;
    end else begin
      aligned_tag <= stage_tag[7] & ~SEG_FIELD;
    end
  end

  assign busy = (|stage_valid) || sum_valid;

endmodule
