// Phase quantizer: nearest multiple of 22.5 degrees, decided exactly.
module ssbs_phase_quant #(
  parameter int WIDTH = 34
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,

  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic [3:0]              out_step
);

  // Boundary fraction a/b for 11.25 degrees. It lies strictly between the two neighbours of the tangent among
  // fractions with denominator up to 2^34, so Y b > X a decides the side of the boundary exactly for every
  // operand pair with X up to 2^34. It is picked for few signed digits, not as a convergent. The 33.75 degree
  // boundary is the 11.25 degree one seen from the 22.5 degree line, so one fraction serves both.
  localparam int          DIGITS = 45;
  localparam int          WIDE = WIDTH + 1;  // X = x + y takes one more bit
  localparam int          TEST = WIDE + 42;
  localparam int          LOW = 34;  // columns added before the carry-save register
  localparam int          HIGH = TEST - LOW;
  localparam logic [43:0] NUMERATOR = 44'd550288553999;
  localparam logic [43:0] DENOMINATOR = 44'd2766487379584;

  // Canonical signed digits, minus digits in the upper half
  function automatic logic [2*DIGITS-1:0] recode(input logic [43:0] constant);
    logic [DIGITS:0]   rest;
    logic [DIGITS-1:0] plus;
    logic [DIGITS-1:0] minus;

    rest = (DIGITS+1)'(constant);
    plus = '0;
    minus = '0;
    for (int position = 0; position < DIGITS; position++) begin
      if (rest[0] && rest[1]) begin
        minus[position] = 1'b1;
        rest = rest + 1'b1;
      end else if (rest[0]) begin
        plus[position] = 1'b1;
        rest = rest - 1'b1;
      end
      rest = rest >> 1;
    end
    return {minus, plus};
  endfunction

  // VALID
  logic fold_valid;
  logic partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fold_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fold_valid <= in_valid;
      partial_valid <= fold_valid;
      out_valid <= partial_valid;
    end
  end

  // OCTANT FOLD
  logic             re_negative;
  logic             im_negative;
  logic [WIDTH-1:0] magnitude_re;
  logic [WIDTH-1:0] magnitude_im;
  logic [WIDTH:0]   re_minus_im;
  logic [WIDTH:0]   re_plus_im;
  logic             swap;

  assign re_negative = in_re[WIDTH-1];
  assign im_negative = in_im[WIDTH-1];
  assign magnitude_re = re_negative ? -in_re : in_re;
  assign magnitude_im = im_negative ? -in_im : in_im;

  assign re_minus_im = (WIDTH+1)'(in_re) - (WIDTH+1)'(in_im);
  assign re_plus_im = (WIDTH+1)'(in_re) + (WIDTH+1)'(in_im);

  // Equal magnitudes may swap or not, because 45 degrees lies inside step 2, but z = 0 must not swap.
  always_comb begin
    case ({re_negative, im_negative})
      2'b00: swap = re_minus_im[WIDTH];
      2'b01: swap = re_plus_im[WIDTH];
      2'b10: swap = !re_plus_im[WIDTH];
      default: swap = !re_minus_im[WIDTH];
    endcase
  end

  logic [WIDTH-1:0] folded_x;
  logic [WIDTH-1:0] folded_y;

  assign folded_x = swap ? magnitude_im : magnitude_re;
  assign folded_y = swap ? magnitude_re : magnitude_im;

  // BOUNDARY OPERANDS
  // Within the octant step 1 lies between 11.25 and 33.75 degrees. Below 26.57 degrees (2y <= x) only the
  // 11.25 degree boundary can separate steps 0 and 1, and the test takes (X, Y) = (x, y). Above it only the
  // 33.75 degree boundary can separate steps 1 and 2. Reflecting in the 22.5 degree line maps the angle
  // theta to 45 - theta and (x, y) to a multiple of (x + y, x - y), so there the test takes (X, Y) =
  // (x + y, x - y) against the same 11.25 degree boundary, and above it means step 1.
  logic             reflect;

  assign reflect = {folded_y, 1'b0} > WIDE'(folded_x);

  logic             fold_clk;
  logic [WIDTH-1:0] fold_x;
  logic [WIDTH-1:0] fold_y;
  logic             fold_reflect;
  logic             fold_swap;
  logic             fold_re_negative;
  logic             fold_im_negative;

  ssbs_clock_gate u_fold_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_x <= folded_x;
    fold_y <= folded_y;
    fold_reflect <= reflect;
    fold_swap <= swap;
    fold_re_negative <= re_negative;
    fold_im_negative <= im_negative;
  end

  logic [WIDE-1:0]  operand_x;
  logic [WIDTH-1:0] operand_y;

  assign operand_x = fold_reflect ? WIDE'(fold_x) + WIDE'(fold_y) : WIDE'(fold_x);
  assign operand_y = fold_reflect ? fold_x - fold_y : fold_y;

  // BOUNDARY PRODUCT
  // The shifted terms of Y b - X a - 1 are summed in a tree of 3:2 compressors. A negative term enters as the
  // complement of its operand and the constant row makes up the difference, so no row carries sign bits. Sums
  // wrap at TEST bits, which hold the result.
  localparam logic [2*DIGITS-1:0] Y_DIGITS = recode(DENOMINATOR);
  localparam logic [2*DIGITS-1:0] X_DIGITS = recode(NUMERATOR);
  localparam logic [DIGITS-1:0]   Y_PLUS = Y_DIGITS[DIGITS-1:0];
  localparam logic [DIGITS-1:0]   Y_MINUS = Y_DIGITS[2*DIGITS-1:DIGITS];
  localparam logic [DIGITS-1:0]   X_PLUS = X_DIGITS[2*DIGITS-1:DIGITS];  // X is subtracted
  localparam logic [DIGITS-1:0]   X_MINUS = X_DIGITS[DIGITS-1:0];
  localparam int                  ROWS = $countones({Y_PLUS, Y_MINUS, X_PLUS, X_MINUS}) + 1;

  // -(v << k) = (~v << k) - ((2^n - 1) << k) for an n-bit v
  localparam logic [TEST-1:0]     ONES_Y = TEST'({WIDTH{1'b1}});
  localparam logic [TEST-1:0]     ONES_X = TEST'({WIDE{1'b1}});
  localparam logic [TEST-1:0]     CORRECTION = TEST'((ONES_Y * TEST'(Y_MINUS)) + (ONES_X * TEST'(X_MINUS)) + 1);

  logic [TEST-1:0]  rows [ROWS];
  logic [TEST-1:0]  tree_sum;
  logic [TEST-1:0]  tree_carry;
  logic [WIDE-1:0]  inverse_x;
  logic [WIDTH-1:0] inverse_y;

  assign inverse_x = ~operand_x;
  assign inverse_y = ~operand_y;

  // rows
  always_comb begin
    int row;

    row = 0;
    for (int position = 0; position < DIGITS; position++) begin
      if (Y_PLUS[position]) begin
        rows[row] = TEST'(operand_y) << position;
        row++;
      end
      if (Y_MINUS[position]) begin
        rows[row] = TEST'(inverse_y) << position;
        row++;
      end
      if (X_PLUS[position]) begin
        rows[row] = TEST'(operand_x) << position;
        row++;
      end
      if (X_MINUS[position]) begin
        rows[row] = TEST'(inverse_x) << position;
        row++;
      end
    end
    rows[ROWS-1] = -CORRECTION;
  end

  // Wallace reduction in place
  always_comb begin
    logic [TEST-1:0] work [ROWS];
    logic [TEST-1:0] first;
    logic [TEST-1:0] second;
    logic [TEST-1:0] third;
    int              count;
    int              next;
    int              index;

    for (int row = 0; row < ROWS; row++) begin
      work[row] = rows[row];
    end
    count = ROWS;
    while (count > 2) begin
      next = 0;
      index = 0;
      while (index + 2 < count) begin
        first = work[index];
        second = work[index+1];
        third = work[index+2];
        work[next] = first ^ second ^ third;
        work[next+1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
        index += 3;
      end
      while (index < count) begin
        work[next] = work[index];
        next++;
        index++;
      end
      count = next;
    end
    tree_sum = work[0];
    tree_carry = work[1];
  end

  // CARRY-SAVE REGISTER
  // The low LOW columns are added before the register and only their carry is kept, which halves the flops.
  logic [LOW:0]      low_total;
  logic              partial_clk;
  logic [HIGH-1:0]   partial_sum;
  logic [HIGH-1:0]   partial_carry;
  logic              partial_low_carry;
  logic              partial_reflect;
  logic              partial_swap;
  logic              partial_re_negative;
  logic              partial_im_negative;

  assign low_total = (LOW+1)'(tree_sum[LOW-1:0]) + (LOW+1)'(tree_carry[LOW-1:0]);

  ssbs_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (fold_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= tree_sum[TEST-1:LOW];
    partial_carry <= tree_carry[TEST-1:LOW];
    partial_low_carry <= low_total[LOW];
    partial_reflect <= fold_reflect;
    partial_swap <= fold_swap;
    partial_re_negative <= fold_re_negative;
    partial_im_negative <= fold_im_negative;
  end

  // BOUNDARY SIGN
  // Y b - X a is never 0 for X > 0, so its sign after subtracting 1 tells above from below. z = 0 reads as
  // below the boundary without reflection, so it takes step 0.
  logic [HIGH-1:0] margin;
  logic            above;
  logic [1:0]      octant_step;
  logic [3:0]      quadrant_step;
  logic [3:0]      half_step;
  logic [3:0]      full_step;

  assign margin = partial_sum + partial_carry + HIGH'(partial_low_carry);
  assign above = !margin[HIGH-1];

  always_comb begin
    if (above) begin
      octant_step = 2'd1;
    end else if (partial_reflect) begin
      octant_step = 2'd2;
    end else begin
      octant_step = 2'd0;
    end
  end

  // unfold
  assign quadrant_step = partial_swap ? 4'd4 - 4'(octant_step) : 4'(octant_step);
  assign half_step = partial_im_negative ? 4'd0 - quadrant_step : quadrant_step;
  assign full_step = partial_re_negative ? 4'd8 - half_step : half_step;

  logic step_clk;

  ssbs_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    out_step <= full_step;
  end

endmodule
