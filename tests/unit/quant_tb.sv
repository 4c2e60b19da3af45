module quant_tb;

  localparam int WIDTH = 34;
  localparam int RANDOM_COUNT = 20000;
  localparam int DRAIN_CYCLES = 64;
  localparam logic [63:0] SEED = 64'h5eed_0f_9a5e_2025;

  // Convergents of tan(11.25) and tan(33.75) with denominators above 2^33
  localparam logic [127:0] LOW_NUMERATOR = 128'd3506908854;
  localparam logic [127:0] LOW_DENOMINATOR = 128'd17630421377;
  localparam logic [127:0] HIGH_NUMERATOR = 128'd9129316234;
  localparam logic [127:0] HIGH_DENOMINATOR = 128'd13662987285;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    flush = 1'b0;
  logic                    in_valid = 1'b0;
  logic signed [WIDTH-1:0] in_re = '0;
  logic signed [WIDTH-1:0] in_im = '0;
  logic [3:0]              in_expected = '0;
  logic                    out_valid;
  logic [3:0]              out_step;

  always #5 clk = !clk;

  ssbs_phase_quant dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .flush    (flush),
    .in_valid (in_valid),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_valid(out_valid),
    .out_step (out_step)
  );

  // EXACT RULE
  // Turn z into the first quadrant, fold it about 45 degrees and compare y/x with the two boundary fractions.
  // Folded components stay below both denominators, so the comparison never meets equality.
  function automatic logic [3:0] exact_step(input logic signed [WIDTH-1:0] re, input logic signed [WIDTH-1:0] im);
    logic signed [WIDTH+1:0] x;
    logic signed [WIDTH+1:0] y;
    logic signed [WIDTH+1:0] turned;
    logic [127:0]            wide_x;
    logic [127:0]            wide_y;
    int                      turns;
    int                      step;

    if (re == 0 && im == 0) begin
      return 4'd0;
    end
    x = (WIDTH+2)'(re);
    y = (WIDTH+2)'(im);
    turns = 0;
    while (!(x > 0 && y >= 0)) begin
      turned = x;
      x = y;
      y = -turned;
      turns++;
    end

    if (y > x) begin
      wide_x = 128'(y);
      wide_y = 128'(x);
    end else begin
      wide_x = 128'(x);
      wide_y = 128'(y);
    end
    step = 0;
    if (wide_y * LOW_DENOMINATOR > wide_x * LOW_NUMERATOR) begin
      step++;
    end
    if (wide_y * HIGH_DENOMINATOR > wide_x * HIGH_NUMERATOR) begin
      step++;
    end
    if (y > x) begin
      step = 4 - step;
    end
    return 4'(step + 4 * turns);
  endfunction

  // VECTORS
  typedef struct {
    logic signed [WIDTH-1:0] re;
    logic signed [WIDTH-1:0] im;
    logic [3:0]              step;
  } vector_t;

  vector_t vectors [$];

  function automatic string load(input string path);
    int          file;
    string       line;
    logic [83:0] fields;
    vector_t     vector;

    file = $fopen(path, "r");
    if (file == 0) begin
      return {"cannot open ", path};
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", fields) != 1) begin
        $fclose(file);
        return {"unreadable line: ", line};
      end

      // Components are written as 40-bit fields and must fit the 34-bit ports
      if (fields[83:WIDTH+43] != {(41-WIDTH){fields[WIDTH+43]}}
          || fields[43:WIDTH+3] != {(41-WIDTH){fields[WIDTH+3]}}) begin
        $fclose(file);
        return {"component wider than the port: ", line};
      end
      vector.re = fields[WIDTH+43:44];
      vector.im = fields[WIDTH+3:4];
      vector.step = fields[3:0];
      if (vector.step != exact_step(vector.re, vector.im)) begin
        $fclose(file);
        return $sformatf("table gives step %0d for z = %0d %0dj, the exact rule %0d", vector.step, vector.re,
                         vector.im, exact_step(vector.re, vector.im));
      end
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      return {"no vectors in ", path};
    end
    return "";
  endfunction

  // RANDOM SOURCE
  logic [63:0] state = SEED;

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  // Full-range components shifted right by a random amount, so small magnitudes are common too
  function automatic vector_t random_vector();
    vector_t     vector;
    logic [63:0] bits;
    int          shift;

    bits = next_random();
    shift = int'(bits[63:59]) % 34;
    vector.re = $signed(bits[WIDTH-1:0]) >>> shift;
    bits = next_random();
    shift = int'(bits[63:59]) % 34;
    vector.im = $signed(bits[WIDTH-1:0]) >>> shift;
    vector.step = exact_step(vector.re, vector.im);
    return vector;
  endfunction

  // CHECKER
  // Outputs are matched to inputs in order by out_valid, and a flush discards every input still in flight.
  typedef struct {
    vector_t vector;
    int      cycle;
  } sent_t;

  sent_t pending [$];
  int    cycle = 0;
  int    kept = 0;
  int    flushed = 0;
  int    checked = 0;
  int    errors = 0;
  int    latency_min = 1 << 30;
  int    latency_max = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid === 1'bx || (rst_n && out_valid && $isunknown(out_step))) begin
      $display("quant_tb: unknown output in cycle %0d", cycle);
      errors++;
    end
    if (out_valid === 1'b1) begin
      if (pending.size() == 0) begin
        $display("quant_tb: output step %0d in cycle %0d without an input", out_step, cycle);
        errors++;
      end else begin
        sent_t sent;
        int    latency;

        sent = pending.pop_front();
        latency = cycle - sent.cycle;
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (out_step !== sent.vector.step) begin
          if (errors < 20) begin
            $display("quant_tb: z = %0d %0dj gave step %0d, expected %0d", sent.vector.re, sent.vector.im,
                     out_step, sent.vector.step);
          end
          errors++;
        end
        checked++;
      end
    end
    if (flush) begin
      flushed += pending.size() + int'(in_valid);
      kept -= pending.size();
      pending.delete();
    end else if (in_valid) begin
      pending.push_back('{vector: '{re: in_re, im: in_im, step: in_expected}, cycle: cycle});
      kept++;
    end
  end

  // STIMULUS
  task automatic drive(input vector_t vector);
    @(negedge clk);
    in_valid = 1'b1;
    in_re = vector.re;
    in_im = vector.im;
    in_expected = vector.step;
  endtask

  // Runs of one to eight inputs back to back, then zero to three idle cycles
  int run_left = 0;

  task automatic send(input vector_t vector);
    logic [63:0] bits;

    if (run_left == 0) begin
      bits = next_random();
      run_left = 1 + int'(bits[2:0]);
      repeat (int'(bits[4:3])) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
    end
    drive(vector);
    run_left--;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  string path;
  string problem;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit/quant.hex";
    end
    problem = load(path);
    if (problem != "") begin
      $display("quant_tb: %s", problem);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Table vectors back to back, then with gaps
    foreach (vectors[index]) begin
      drive(vectors[index]);
    end
    idle(DRAIN_CYCLES);
    foreach (vectors[index]) begin
      send(vectors[index]);
    end

    // Random z from the bench's own rule
    repeat (RANDOM_COUNT) begin
      send(random_vector());
    end
    idle(DRAIN_CYCLES);

    // Flush with inputs in flight and two arriving with it
    repeat (3) begin
      drive(random_vector());
    end
    flush = 1'b1;
    drive(random_vector());
    @(negedge clk);
    flush = 1'b0;
    in_valid = 1'b0;
    idle(DRAIN_CYCLES);

    // Inputs just after the flush still come out
    repeat (4) begin
      drive(random_vector());
    end
    idle(DRAIN_CYCLES);

    if (checked != kept || pending.size() != 0) begin
      $display("quant_tb: %0d outputs for %0d inputs kept, %0d still pending", checked, kept, pending.size());
      errors++;
    end
    $display("quant_tb: %0d table vectors twice, %0d random, %0d checked, %0d flushed, latency %0d to %0d cycles",
             vectors.size(), RANDOM_COUNT, checked, flushed, latency_min, latency_max);
    $display("quant_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
