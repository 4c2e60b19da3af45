`timescale 1ns/1ps

module ssbs_tb;

  // SETTINGS
  localparam int DONE_LATENCY = 98;          // from the plan, section Latency
  localparam logic [31:0] ID_VALUE = 32'h5353_4201;
  localparam int ACCESS_LIMIT = 16;          // cfg_clk cycles
  localparam real CFG_HIGH_NS = 2.034;
  localparam real CFG_LOW_NS = 2.035;
  localparam real CFG_PERIOD_NS = CFG_HIGH_NS + CFG_LOW_NS;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_METRICS = 9 * 2048;
  localparam int QUIET_CYCLES = 8;           // clk cycles with no input after rst_n rises
  localparam int NOISE_CYCLES = 420;         // compute reset length, 140 samples at a gap of 3
  localparam int DONE_TIMEOUT = 4000;        // clk cycles past the expected DONE
  localparam int BANK_WRITE = 26;            // cycles from the shift of a lag to its write in bank 0
  localparam int READBACK_REQUEST = 2;       // cycles from the RB_ADDR write to the request in a bank

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_CONFIG = 12'h002;
  localparam logic [11:0] REG_STATUS = 12'h003;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h005;
  localparam logic [11:0] REG_SEG_COUNT = 12'h006;
  localparam logic [11:0] REG_LAG_COUNT = 12'h007;
  localparam logic [11:0] REG_RESULT = 12'h008;
  localparam logic [11:0] REG_RB_ADDR = 12'h010;
  localparam logic [11:0] REG_RB_DATA = 12'h011;
  localparam logic [11:0] REG_COEF = 12'h800;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_PRIMED = 32'h2;
  localparam logic [31:0] STATUS_WINDOW = 32'h4;
  localparam logic [31:0] STATUS_OVERRUN = 32'h100;
  localparam logic [31:0] STATUS_EARLY_STROBE = 32'h200;
  localparam logic [31:0] STATUS_WINDOW_STROBE = 32'h400;
  localparam logic [31:0] STATUS_COEF_BUSY = 32'h800;
  localparam logic [31:0] STATUS_START_BUSY = 32'h1000;
  localparam logic [31:0] STATUS_STICKY = 32'h1F00;
  localparam logic [31:0] STATUS_ERRORS = 32'h0700;   // events that set IRQ_STATUS.ERROR
  localparam logic [31:0] STATUS_FIELDS = 32'h1F07;
  localparam logic [31:0] CONFIG_FIELDS = 32'hFF3F;
  localparam logic [31:0] RB_ADDR_FIELDS = 32'hF7FF;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_FIELDS = 32'h3;
  localparam logic [31:0] ALL = 32'hFFFF_FFFF;

  // DESIGN
  logic         clk = 0;
  logic         rst_n = 1;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 1;
  logic         smp_valid = 0;
  logic [31:0]  smp_data = 0;
  logic         ssb_strobe = 0;
  logic         pt_in_valid = 0;
  logic [255:0] pt_in_data = 0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         irq;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [11:0]  cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  ssbs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .ssb_strobe  (ssb_strobe),
    .pt_in_valid (pt_in_valid),
    .pt_in_data  (pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data (pt_out_data),
    .irq         (irq),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Cycle n of a clock is the one that ends with its rising edge n, the edge that samples the inputs driven in it.
  // Inputs are driven and outputs sampled at the falling edge.
  real     clk_period = 0.904;
  int      clk_high_ps = 452;
  int      clk_low_ps = 452;
  longint  clk_edges = 0;
  realtime clk_edge_time = 0.0;
  real     cfg_start = 1.3;
  realtime cfg_rise_at = 0.0;                // a later rise of cfg_clk is held back to this time
  longint  cfg_edges = 0;
  realtime cfg_edge_time = 0.0;

  // CASE SET
  // The 16-lane build reads its own cases, since one polarization per sweep changes every metric.
  string case_root = "tests/cases/";
  int    lanes = 32;

  initial begin
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 32;
  end

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9042;
    clk_high_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    clk_period = (clk_high_ps + clk_low_ps) / 1000.0;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1;
      #(clk_high_ps / 1000.0);
      clk = 0;
    end
  end

  initial begin
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_start))
      cfg_start = 1.3;
    #(cfg_start);
    forever begin
      cfg_clk = 1;
      #(CFG_HIGH_NS);
      cfg_clk = 0;
      #(CFG_LOW_NS);
      if (cfg_rise_at > $realtime)
        #(cfg_rise_at - $realtime);
    end
  end

  function automatic realtime clk_edge_at(input longint clock_edge);
    return clk_edge_time + (clock_edge - clk_edges) * clk_period;
  endfunction

  // RESET HISTORY
  // A reset marks a cycle if it was low at any time in it, since the synchronizers assert at once.
  bit rst_low_seen = 1;
  bit cfg_low_seen = 1;
  bit reset_ring [8];
  bit cfg_reset_ring [8];
  bit cfg_req_ring [8];

  initial
    for (int index = 0; index < 8; index++) begin
      reset_ring[index] = 1;
      cfg_reset_ring[index] = 1;
      cfg_req_ring[index] = 0;
    end

  always @(negedge rst_n) begin
    rst_low_seen = 1;
    cfg_low_seen = 1;
  end

  always @(negedge cfg_rst_n)
    cfg_low_seen = 1;

  // Outputs are judged only once a reset has been seen at three edges of their clock.
  int reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 3)
      reset_edges++;
    reset_ring[(clk_edges + 1) % 8] = rst_low_seen || !rst_n;
    rst_low_seen = !rst_n;
    clk_edges = clk_edges + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge cfg_clk) begin
    if ((!rst_n || !cfg_rst_n) && cfg_reset_edges < 3)
      cfg_reset_edges++;
    cfg_reset_ring[(cfg_edges + 1) % 8] = cfg_low_seen || !rst_n || !cfg_rst_n;
    cfg_req_ring[(cfg_edges + 1) % 8] = cfg_req;
    cfg_low_seen = !rst_n || !cfg_rst_n;
    cfg_edges = cfg_edges + 1;
    cfg_edge_time = $realtime;
  end

  function automatic bit reset_in(input longint cycle);
    return reset_ring[cycle % 8];
  endfunction

  // VERDICT
  bit finished = 0;
  int deferred_errors = 0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("MISMATCH %s (at %0.3f ns, clk cycle %0d)", message, $realtime, clk_edges + 1);
      $display("BENCH FAIL");
      $finish;
    end
    wait (0);
  endtask

  task automatic defer_error(input string message);
    deferred_errors++;
    $display("MISMATCH %s", message);
  endtask

  task automatic conclude();
    if (!finished) begin
      finished = 1;
      if (deferred_errors > 0)
        $display("BENCH FAIL");
      else
        $display("BENCH PASS");
      $finish;
    end
    wait (0);
  endtask

  longint watchdog_cycles = 400000;

  always @(posedge clk)
    if (clk_edges > watchdog_cycles)
      fail($sformatf("watchdog: the run passed %0d clk cycles", watchdog_cycles));

  // FOUR-STATE CHECKS
  bit compute_armed = 0;

  always @(negedge clk) begin
    if (reset_edges == 3)
      compute_armed = 1;
    if (compute_armed && $isunknown(irq))
      fail("irq is unknown after reset");
  end

  // PASS-THROUGH
  // Random beats, bursts and single beats between idle cycles. The output of cycle m repeats the input of cycle m-2.
  bit           pt_armed = 0;
  bit           pt_drive_valid = 1;
  bit           pt_hold_known = 0;
  logic [255:0] pt_hold;
  bit           pt_valid_ring [4] = '{0, 0, 0, 0};
  logic [255:0] pt_data_ring [4];
  longint       pt_quiet_until = 0;
  int           pt_mode = 0;
  int           pt_mode_left = 0;
  int           pt_idle_left = 0;
  longint       pt_beats = 0;

  always @(posedge rst_n)
    pt_quiet_until = clk_edges + 1 + QUIET_CYCLES;

  always @(negedge clk) begin : passthru
    longint       cycle;
    bit           expected;
    bit           valid;
    logic [255:0] data;
    cycle = clk_edges + 1;

    // Check
    if (reset_edges == 3)
      pt_armed = 1;
    if (pt_armed) begin
      expected = pt_valid_ring[(cycle - 2) % 4] && !reset_in(cycle - 2) && !reset_in(cycle - 1);
      if ($isunknown(pt_out_valid))
        fail("pt_out_valid is unknown after reset");
      if (pt_out_valid !== expected)
        fail($sformatf("pt_out_valid is %b, expected %b from the input two cycles earlier", pt_out_valid, expected));
      if (expected) begin
        if (pt_out_data !== pt_data_ring[(cycle - 2) % 4])
          fail("pt_out_data differs from pt_in_data two cycles earlier");
        pt_hold = pt_out_data;
        pt_hold_known = 1;
        pt_beats++;
      end else if (pt_hold_known && pt_out_data !== pt_hold) begin
        // A beat in the first stage when rst_n asserts may move its data on without its valid.
        if (reset_in(cycle - 1) && !reset_in(cycle - 2) && pt_valid_ring[(cycle - 2) % 4]
            && pt_out_data === pt_data_ring[(cycle - 2) % 4])
          pt_hold = pt_out_data;
        else
          fail("pt_out_data changed while pt_out_valid is 0");
      end
    end

    // Next beat
    if (pt_mode_left == 0) begin
      pt_mode = $urandom_range(3);
      pt_mode_left = $urandom_range(64, 16);
    end
    pt_mode_left--;
    case (pt_mode)
      0: valid = 0;
      1: begin
        valid = pt_idle_left == 0;
        pt_idle_left = valid ? $urandom_range(3, 1) : pt_idle_left - 1;
      end
      2: valid = 1;
      default: valid = $urandom_range(1);
    endcase
    if (!pt_drive_valid || (rst_n && cycle <= pt_quiet_until))
      valid = 0;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = $urandom;
    pt_valid_ring[cycle % 4] = valid;
    pt_data_ring[cycle % 4] = data;
    pt_in_valid = valid;
    pt_in_data = data;
  end

  // REGISTER PORT MONITOR
  bit cfg_armed = 0;
  bit cfg_ack_before = 0;

  always @(negedge cfg_clk) begin
    longint cycle;
    cycle = cfg_edges + 1;
    if (cfg_reset_edges == 3)
      cfg_armed = 1;
    if (cfg_armed) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown after reset");
      if (cfg_ack) begin
        if (cfg_reset_ring[(cycle - 1) % 8])
          fail("cfg_ack while a reset is asserted");
        if (cfg_ack_before)
          fail("cfg_ack longer than one cycle");
        if (!cfg_req_ring[(cycle - 1) % 8])
          fail("cfg_ack without a request");
      end else if (cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata is 0x%08h outside cfg_ack", cfg_rdata));
      end
      cfg_ack_before = cfg_ack;
    end
  end

  // REGISTER PORT MASTER
  // The request is held until cfg_ack has been seen, through any reset, and dropped in the cycle after it.
  bit     cfg_busy = 0;
  bit     cfg_drop_pending = 0;
  longint cfg_issue_cycle = 0;
  longint cfg_release_cycle = 0;
  int     cfg_latency = 0;                   // cfg_clk cycles from request to acknowledge, last access
  int     cfg_latency_max = 0;
  int     cfg_latency_min = 1000;

  always @(posedge rst_n or posedge cfg_rst_n)
    if (rst_n && cfg_rst_n)
      cfg_release_cycle = cfg_edges + 1;

  always @(negedge cfg_clk)
    if (cfg_drop_pending) begin
      cfg_drop_pending = 0;
      cfg_req = 0;
      cfg_we = 1'($urandom);
      cfg_addr = 12'($urandom);
      cfg_wdata = $urandom;
    end

  task automatic cfg_issue(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_drop_pending = 0;
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : $urandom;
    cfg_issue_cycle = cfg_edges + 1;
    cfg_busy = 1;
  endtask

  task automatic cfg_complete(output logic [31:0] read_data);
    longint cycle;
    longint start;
    bit     reset_during;
    reset_during = !rst_n || !cfg_rst_n;
    forever begin
      @(negedge cfg_clk);
      cycle = cfg_edges + 1;
      if (cfg_ack === 1'b1)
        break;
      if (!rst_n || !cfg_rst_n)
        reset_during = 1;
      start = cfg_release_cycle > cfg_issue_cycle ? cfg_release_cycle : cfg_issue_cycle;
      if (rst_n && cfg_rst_n && cycle - start >= ACCESS_LIMIT)
        fail($sformatf("%s of 0x%03h not acknowledged within %0d cfg_clk cycles",
                       cfg_we ? "write" : "read", cfg_addr, ACCESS_LIMIT));
    end
    read_data = cfg_rdata;
    cfg_latency = int'(cycle - cfg_issue_cycle);
    if (!reset_during && cfg_latency > cfg_latency_max)
      cfg_latency_max = cfg_latency;
    if (!reset_during && cfg_latency < cfg_latency_min)
      cfg_latency_min = cfg_latency;
    cfg_busy = 0;
    cfg_drop_pending = 1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    @(negedge cfg_clk);
    cfg_issue(1'b1, address, data);
    cfg_complete(ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_issue(1'b0, address, 32'h0);
    cfg_complete(data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected & mask, mask));
  endtask

  // Issues the access at once, as in the first cycle after a reset ends, unless a rising edge is too near.
  task automatic reg_access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
    if ($realtime - cfg_edge_time > CFG_PERIOD_NS - 0.5)
      @(negedge cfg_clk);
    else if ($realtime - cfg_edge_time < 0.2)
      #0.2;
    cfg_issue(write, address, data);
    cfg_complete(read_data);
  endtask

  // Holds back the rise of cfg_clk that captures the request to a fixed phase after clk edge clock_edge.
  task automatic reg_write_aligned(input longint clock_edge, input real phase, input logic [11:0] address,
                                   input logic [31:0] data);
    realtime     target;
    logic [31:0] ignored;
    target = clk_edge_at(clock_edge) + phase * clk_period;
    forever begin
      @(negedge cfg_clk);
      if (target - $realtime < CFG_LOW_NS)
        fail("bench: an aligned access was scheduled too late");
      if (target - $realtime < CFG_LOW_NS + CFG_PERIOD_NS)
        break;
    end
    cfg_rise_at = target;
    cfg_issue(1'b1, address, data);
    cfg_complete(ignored);
  endtask

  task automatic shift_cfg_phase(input real delay);
    @(negedge cfg_clk);
    cfg_rise_at = $realtime + CFG_LOW_NS + delay;
  endtask

  // CASE FILES
  logic [31:0] case_config [8];
  logic [31:0] case_coef [512];
  logic [63:0] samples [MAX_SAMPLES];
  logic [31:0] case_metrics [MAX_METRICS];
  logic [31:0] case_results [8];
  longint      sample_offset [MAX_SAMPLES];  // port cycle after the stream start
  string       case_name;
  int          sample_count = 0;
  int          metric_count = 0;
  int          last_lag_line = 0;
  bit          done_expected = 0;
  int          readback_index = 0;             // the metric written last, read back just after irq

  function automatic bit is_value_line(input string line);
    string character;
    for (int index = 0; index < line.len(); index++) begin
      character = line.substr(index, index);
      if (character == "/")
        return 0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r")
        return 1;
    end
    return 0;
  endfunction

  function automatic int count_values(input string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (is_value_line(line))
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic expect_count(input string path, input int expected);
    int found;
    found = count_values(path);
    if (found < 0)
      fail($sformatf("cannot read %s", path));
    if (found != expected)
      fail($sformatf("%s holds %0d values, expected %0d", path, found, expected));
  endtask

  task automatic load_case(input string name);
    string  folder;
    int     best;
    longint gap;
    longint lead;
    case_name = name;
    folder = {case_root, name, "/"};

    expect_count({folder, "config.hex"}, 8);
    $readmemh({folder, "config.hex"}, case_config);
    sample_count = int'(case_config[1]);
    metric_count = int'(case_config[5]);
    last_lag_line = int'(case_config[6]);
    done_expected = case_config[7][0];
    if (sample_count < 1 || sample_count > MAX_SAMPLES || metric_count > MAX_METRICS)
      fail($sformatf("%s: sample or metric count out of range", name));
    if (done_expected && last_lag_line >= sample_count)
      fail($sformatf("%s: the last lag line %0d is past the stream", name, last_lag_line));

    expect_count({folder, "coef.hex"}, 512);
    $readmemh({folder, "coef.hex"}, case_coef);
    expect_count({folder, "samples.hex"}, sample_count);
    $readmemh({folder, "samples.hex"}, samples, 0, sample_count - 1);
    expect_count({folder, "metrics.hex"}, metric_count);
    if (metric_count > 0)
      $readmemh({folder, "metrics.hex"}, case_metrics, 0, metric_count - 1);
    expect_count({folder, "results.hex"}, 8);
    $readmemh({folder, "results.hex"}, case_results);

    for (int line = 0; line < sample_count; line++) begin
      gap = longint'(samples[line][47:32]);
      lead = longint'(samples[line][62:48]);
      if (gap < 1 || (samples[line][63] && lead > gap))
        fail($sformatf("%s: samples.hex line %0d has gap %0d and strobe lead %0d", name, line, gap, lead));
      sample_offset[line] = (line == 0 ? 0 : sample_offset[line - 1]) + gap;
    end

    best = 0;
    for (int index = 0; index < metric_count; index++) begin
      if (case_metrics[index][31:28] > 8 || case_metrics[index][27])
        fail($sformatf("%s: metrics.hex line %0d is 0x%08h", name, index, case_metrics[index]));
      if (case_metrics[index][31:16] > case_metrics[best][31:16])
        best = index;
    end
    readback_index = best;

    watchdog_cycles = clk_edges + 8 * sample_offset[sample_count - 1] + 400 * metric_count + 200000;
    $display("case %s: %0d samples over %0d cycles, %0d metrics", name, sample_count,
             sample_offset[sample_count - 1], metric_count);
  endtask

  // SEQUENCER TIMING
  // The holding register, the slot schedule and the window rules of Interface, sections Sample bus and
  // Windows and runs, applied to the case's stream. They give the cycles that the last lag sample waits,
  // which add to DONE_LATENCY, and cross-check the case.
  int          model_lags;
  int          model_last_line;
  int          model_first_window_line;
  int          model_last_window_line;
  longint      model_wait;
  logic [31:0] model_sticky;
  bit          model_done;
  longint      model_shift [MAX_SAMPLES];
  int          model_window [MAX_SAMPLES];   // window of a lag line, -1 for other lines
  longint      model_line_shift [MAX_SAMPLES];

  task automatic model_stream(input bit primed_at_start);
    int     windows_total;
    int     windows_opened;
    int     window_lags;
    bit     window_active;
    longint window_strobe;
    longint lag31_port;
    bit     held;
    longint held_shift;
    longint lag_shift;
    int     shifted_before;
    int     shift_total;
    longint strobe;
    longint port;
    longint shift;
    bit     primed;

    windows_total = (int'(case_config[0][5:0]) + 1) * (int'(case_config[0][15:8]) + 1);
    windows_opened = 0;
    window_lags = 0;
    window_active = 0;
    window_strobe = 0;
    lag31_port = -1;
    held = 0;
    held_shift = 0;
    lag_shift = -1000;
    shifted_before = 0;
    shift_total = 0;
    model_lags = 0;
    model_last_line = -1;
    model_first_window_line = -1;
    model_last_window_line = -1;
    model_wait = 0;
    model_sticky = 0;

    for (int line = 0; line < sample_count; line++) begin
      port = sample_offset[line];
      model_window[line] = -1;

      // Strobe, seen by the block in the cycle after its port cycle
      if (samples[line][63]) begin
        strobe = port - longint'(samples[line][62:48]);
        while (shifted_before < shift_total && model_shift[shifted_before] <= strobe)
          shifted_before++;
        primed = primed_at_start || shifted_before >= 128;
        if (windows_opened == windows_total) begin
        end else if (!primed) begin
          model_sticky |= STATUS_EARLY_STROBE;
        end else if (window_active && (window_lags < 32 || lag31_port >= strobe)) begin
          model_sticky |= STATUS_WINDOW_STROBE;
        end else begin
          windows_opened++;
          window_active = 1;
          window_strobe = strobe;
          window_lags = 0;
          lag31_port = -1;
        end
      end

      // Holding register
      if (held && held_shift > port) begin
        model_sticky |= STATUS_OVERRUN;
        continue;
      end
      shift = port + 2;
      if (shift > lag_shift && shift < lag_shift + 72)
        shift = lag_shift + 72;
      held = 1;
      held_shift = shift;
      model_shift[shift_total] = shift;
      shift_total++;

      // Lags of the open window
      if (window_active && window_lags < 32 && port > window_strobe) begin
        if (window_lags == 0 && model_first_window_line < 0)
          model_first_window_line = line;
        if (window_lags == 0)
          model_last_window_line = line;
        window_lags++;
        model_window[line] = windows_opened - 1;
        model_line_shift[line] = shift;
        if (window_lags == 32)
          lag31_port = port;
        model_lags++;
        model_last_line = line;
        model_wait = shift - (port + 2);
        lag_shift = shift;
      end
    end
    model_done = windows_opened == windows_total && window_lags == 32;
  endtask

  task automatic check_case_timing(input bit primed_at_start);
    model_stream(primed_at_start);
    if (model_done != done_expected || (done_expected && model_last_line != last_lag_line)
        || 32'(model_lags) != case_config[4] || 32'(72 * lanes / 32 * model_lags) != case_config[3]
        || model_sticky != (case_config[2] & STATUS_STICKY))
      fail({$sformatf("case %s disagrees with the sample bus and window rules: ", case_name),
            $sformatf("lags %0d, last lag line %0d, status 0x%04h, done %0b from the rules; ",
                      model_lags, model_last_line, model_sticky, model_done),
            $sformatf("%0d, %0d, 0x%04h, %0b in config.hex", case_config[4], last_lag_line, case_config[2],
                      done_expected)});
    if (model_first_window_line < 0)
      fail($sformatf("case %s opens no window", case_name));
  endtask

  // SAMPLE PLAYER
  bit     player_busy = 0;
  bit     player_started = 0;
  bit     player_stop = 0;
  int     player_line = -1;                  // last line driven
  longint stream_start = 0;

  function automatic longint port_cycle(input int line);
    return stream_start + sample_offset[line];
  endfunction

  function automatic int next_strobe(input int from);
    for (int line = from; line < sample_count; line++)
      if (samples[line][63])
        return line;
    return sample_count;
  endfunction

  task automatic play_samples();
    int     line;
    int     strobe_line;
    longint cycle;
    line = 0;
    strobe_line = next_strobe(0);
    player_line = -1;
    @(negedge clk);
    stream_start = clk_edges + 1;
    player_started = 1;
    while (line < sample_count && !player_stop) begin
      cycle = clk_edges + 1;
      smp_valid = cycle == port_cycle(line);
      smp_data = smp_valid ? samples[line][31:0] : $urandom;
      ssb_strobe = 0;
      while (strobe_line < sample_count
             && cycle == port_cycle(strobe_line) - longint'(samples[strobe_line][62:48])) begin
        ssb_strobe = 1;
        strobe_line = next_strobe(strobe_line + 1);
      end
      if (smp_valid) begin
        player_line = line;
        line++;
      end
      @(negedge clk);
    end
    smp_valid = 0;
    ssb_strobe = 0;
    player_stop = 0;
    player_busy = 0;
  endtask

  task automatic launch_player();
    player_busy = 1;
    player_started = 0;
    player_stop = 0;
    fork
      play_samples();
    join_none
    wait (player_started);
  endtask

  task automatic stop_player();
    if (player_busy) begin
      player_stop = 1;
      wait (!player_busy);
    end
  endtask

  task automatic drive_samples(input int count, input int gap);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      smp_valid = 1;
      smp_data = $urandom;
      repeat (gap - 1) begin
        @(negedge clk);
        smp_valid = 0;
      end
    end
    @(negedge clk);
    smp_valid = 0;
  endtask

  // Samples and strobes while rst_n is asserted, which the block must ignore
  task automatic drive_noise(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      smp_valid = step % 3 == 0;
      smp_data = $urandom;
      ssb_strobe = step % 64 == 31;
    end
    @(negedge clk);
    smp_valid = 0;
    ssb_strobe = 0;
  endtask

  // IRQ
  bit error_expected = 0;                    // IRQ_STATUS.ERROR as the case runs leave it

  always @(negedge rst_n)
    error_expected = 0;

  function automatic logic [31:0] irq_status_expected(input bit done);
    return {30'h0, error_expected, done};
  endfunction

  task automatic expect_irq(input bit expected, input string what);
    @(negedge clk);
    if (irq !== expected)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
  endtask

  task automatic wait_for_irq(input longint deadline, output longint seen);
    forever begin
      @(negedge clk);
      if (irq === 1'b1) begin
        seen = clk_edges + 1;
        return;
      end
      if (clk_edges + 1 > deadline)
        fail("irq did not rise: no DONE at the end of the run");
    end
  endtask

  task automatic watch_irq(input longint last_cycle, output longint fall, output longint rise);
    fall = -1;
    rise = -1;
    while (clk_edges + 1 < last_cycle) begin
      @(negedge clk);
      if (fall < 0 && irq === 1'b0)
        fall = clk_edges + 1;
      else if (fall >= 0 && rise < 0 && irq === 1'b1)
        rise = clk_edges + 1;
    end
  endtask

  // STEPS
  task automatic power_up();
    #0.05;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (6) @(negedge cfg_clk);
    #0.7;
    cfg_rst_n = 1;
    repeat (3) @(negedge clk);
    #0.13;
    rst_n = 1;
  endtask

  task automatic check_reset_values(input logic [31:0] config_value, input logic [31:0] irq_enable);
    reg_expect(REG_ID, ALL, ID_VALUE, "ID");
    reg_expect(REG_CTRL, ALL, 0, "CTRL");
    reg_expect(REG_CONFIG, CONFIG_FIELDS, config_value, "CONFIG after reset");
    reg_expect(REG_STATUS, STATUS_FIELDS, 0, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, irq_enable, "IRQ_ENABLE after reset");
    reg_expect(REG_SEG_COUNT, ALL, 0, "SEG_COUNT after reset");
    reg_expect(REG_LAG_COUNT, ALL, 0, "LAG_COUNT after reset");
    for (int index = 0; index < 8; index++)
      reg_expect(REG_RESULT + 12'(index), ALL, 0, $sformatf("RESULT%0d after reset", index));
    reg_expect(REG_RB_ADDR, RB_ADDR_FIELDS, 0, "RB_ADDR after reset");
    reg_expect(REG_RB_DATA, 32'hFFFF, 0, "RB_DATA after reset");
    expect_irq(0, "after reset");
  endtask

  task automatic load_coefficients();
    for (int index = 0; index < 512; index++)
      reg_write(REG_COEF + 12'(index), case_coef[index]);
  endtask

  task automatic check_coefficients();
    int index;
    for (int step = 0; step < 14; step++) begin
      index = step < 8 ? step : step == 8 ? 8 * 35 + 7 : step == 9 ? 511 : $urandom_range(511);
      reg_expect(REG_COEF + 12'(index), ALL, case_coef[index], $sformatf("COEF 0x%03h", REG_COEF + 12'(index)));
    end
  endtask

  task automatic prepare_case();
    load_coefficients();
    check_coefficients();
    configure();
  endtask

  task automatic configure();
    reg_write(REG_CONFIG, case_config[0]);
    reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_DONE, "IRQ_ENABLE");
  endtask

  task automatic check_metric(input int index);
    logic [31:0] value;
    logic [31:0] entry;
    entry = case_metrics[index];
    reg_write(REG_RB_ADDR, {16'h0, entry[31:28], 1'b0, entry[26:16]});
    reg_read(REG_RB_DATA, value);
    if (value[15:0] !== entry[15:0])
      fail($sformatf("bank %0d metric address %0d (SSB %0d, lag %0d) reads %0d, expected %0d",
                     entry[31:28], entry[26:16], entry[26:21], entry[20:16], value[15:0], entry[15:0]));
  endtask

  function automatic int find_metric(input int bank, input int address);
    for (int index = 0; index < metric_count; index++)
      if (case_metrics[index][31:28] == 4'(bank) && case_metrics[index][26:16] == 11'(address))
        return index;
    return -1;
  endfunction

  task automatic check_results(input string what);
    for (int index = 0; index < 8; index++)
      reg_expect(REG_RESULT + 12'(index), ALL, case_results[index], $sformatf("RESULT%0d %s", index, what));
  endtask

  // Clears the sticky bits and DONE, starts a run and plays the case
  task automatic start_case_run(input bit clear_done);
    reg_write(REG_STATUS, STATUS_STICKY);
    if (clear_done) begin
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
      reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0), "IRQ_STATUS after a write 1 to clear DONE");
      expect_irq(0, "with DONE cleared");
    end
    reg_expect(REG_STATUS, STATUS_STICKY | STATUS_RUNNING, 0, "STATUS before START");
    reg_write(REG_CTRL, CTRL_START);
    reg_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING, "STATUS.RUNNING after START");
    launch_player();
  endtask

  task automatic check_latency(input longint seen);
    longint latency;
    latency = seen - 1 - port_cycle(last_lag_line) - model_wait;
    if (model_wait > 0)
      $display("DONE latency %0d cycles after a wait of %0d cycles in the holding register", latency, model_wait);
    else
      $display("DONE latency %0d cycles", latency);
    if (latency != DONE_LATENCY)
      defer_error($sformatf("DONE latency is %0d cycles, the plan gives %0d", latency, DONE_LATENCY));
  endtask

  task automatic check_run_end(input logic [31:0] extra_sticky, input bit done);
    logic [31:0] sticky;
    check_results("at the end of the run");
    reg_expect(REG_SEG_COUNT, ALL, case_config[3], "SEG_COUNT");
    reg_expect(REG_LAG_COUNT, ALL, case_config[4], "LAG_COUNT");
    sticky = (case_config[2] | extra_sticky) & STATUS_STICKY;
    if ((sticky & STATUS_ERRORS) != 0)
      error_expected = 1;
    if (done)
      reg_expect(REG_STATUS, STATUS_FIELDS, sticky | STATUS_PRIMED, "STATUS at the end of the run");
    else
      reg_expect(REG_STATUS, STATUS_STICKY | STATUS_RUNNING, sticky | STATUS_RUNNING, "STATUS without DONE");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(done), "IRQ_STATUS at the end of the run");
    expect_irq(done, "at the end of the run");
    for (int index = 0; index < metric_count; index++)
      check_metric(index);
    $display("run of %s: results, counts, status and %0d metrics match", case_name, metric_count);
  endtask

  // Waits for DONE, reads back the last metric at once, then checks everything against the case
  task automatic finish_case_run(input logic [31:0] extra_sticky, output longint seen);
    seen = -1;
    if (done_expected) begin
      wait_for_irq(port_cycle(last_lag_line) + model_wait + DONE_LATENCY + DONE_TIMEOUT, seen);
      check_metric(readback_index);
      check_latency(seen);
    end
    wait (!player_busy);
    if (!done_expected) begin
      repeat (1000) begin
        @(negedge clk);
        if (irq !== 1'b0)
          fail("irq rose in a run that has not ended");
      end
    end
    check_run_end(extra_sticky, done_expected);
  endtask

  task automatic full_case_run(input bit primed_at_start, input logic [31:0] extra_sticky, output longint seen);
    check_case_timing(primed_at_start);
    start_case_run(1);
    finish_case_run(extra_sticky, seen);
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [8] = '{12'h012, 12'h013, 12'h01F, 12'h042, 12'h105, 12'h402, 12'h7F0, 12'h7FF};
    logic [31:0] config_value;
    logic [31:0] enable_value;
    logic [31:0] rb_value;
    reg_read(REG_CONFIG, config_value);
    reg_read(REG_IRQ_ENABLE, enable_value);
    reg_read(REG_RB_ADDR, rb_value);
    foreach (addresses[index]) begin
      reg_write(addresses[index], ALL);
      reg_expect(addresses[index], ALL, 0, "unmapped address");
    end
    reg_expect(REG_CONFIG, CONFIG_FIELDS, config_value, "CONFIG after writes to unmapped addresses");
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, enable_value, "IRQ_ENABLE after writes to unmapped addresses");
    reg_expect(REG_RB_ADDR, RB_ADDR_FIELDS, rb_value, "RB_ADDR after writes to unmapped addresses");
  endtask

  // Clock cycles from the clk edge after a request's capture edge to the register write, measured on irq
  // with the flags of `enable` set and the capture edge held at a fixed phase of clk.
  task automatic measure_write_delay(input logic [31:0] enable, output longint write_delay);
    longint delay [3];
    foreach (delay[attempt]) begin
      longint capture;
      longint fall;
      longint rise;
      repeat (8) @(negedge cfg_clk);
      capture = clk_edges + 24;
      fork
        reg_write_aligned(capture - 1, 0.35, REG_IRQ_ENABLE, 0);
        watch_irq(capture + 60, fall, rise);
      join
      if (fall < 0)
        fail("irq did not fall when IRQ_ENABLE was cleared");
      delay[attempt] = fall - 2 - capture;
      reg_write(REG_IRQ_ENABLE, enable);
      expect_irq(1, "after IRQ_ENABLE was set again");
    end
    if (delay[0] != delay[1] || delay[1] != delay[2])
      $display("register write delay varies: %0d, %0d, %0d clk cycles", delay[0], delay[1], delay[2]);
    write_delay = delay[2];
    $display("register write takes effect %0d clk cycles after the capture edge", write_delay);
  endtask

  // TESTS
  task automatic test_case(input string name);
    longint seen;
    power_up();
    check_reset_values(0, 0);
    load_case(name);
    prepare_case();
    full_case_run(0, 0, seen);
  endtask

  task automatic test_workload();
    logic [31:0] segments;
    logic [31:0] lags;
    test_case("workload");
    reg_read(REG_SEG_COUNT, segments);
    reg_read(REG_LAG_COUNT, lags);
    if (lags == 0)
      fail("LAG_COUNT is 0 after the workload");
    $display("FIGURE segments_per_sample %0g", real'(segments) / real'(lags));
  endtask

  task automatic test_dr4_peak();
    logic [31:0] head;
    test_case("dr4_peak");
    head = case_results[0];
    if (!head[31] || head[30:27] != 8 || head[20:16] != 31 || head[26:21] != case_config[0][5:0])
      fail("the dr4_peak case does not put its strongest peak at lag 31 of the last SSB for hypothesis 8");
  endtask

  // A stream and coefficients that give every lag of every hypothesis the same metric. With x = -128 - 128j
  // and c = -8 - 8j each lane adds 2048j, so S = 65536j in every segment, each step is 0, A = 262144j and
  // m = 2 * 1024 * 1024 >> 8 = 8192. Over eight sweeps every word passes 32768 and then saturates.
  task automatic build_constant_case();
    int SWEEPS;
    int METRIC;
    int stored;
    // One polarization per sweep at 16 lanes halves the metric, so twice the sweeps reach saturation.
    SWEEPS = lanes == 16 ? 16 : 8;
    METRIC = lanes == 16 ? 4096 : 8192;
    case_name = "constant";
    sample_count = 128 + 32 * SWEEPS;
    for (int line = 0; line < sample_count; line++) begin
      samples[line] = {1'b0, 15'd0, 16'd72, 32'h8080_8080};
      if (line >= 128 && (line - 128) % 32 == 0)
        samples[line][63:48] = {1'b1, 15'd36};
      sample_offset[line] = 72 * longint'(line + 1);
    end
    foreach (case_coef[index])
      case_coef[index] = 32'h8888_8888;
    stored = METRIC * SWEEPS > 65535 ? 65535 : METRIC * SWEEPS;
    metric_count = 9 * 32;
    for (int index = 0; index < metric_count; index++)
      case_metrics[index] = {4'(index / 32), 1'b0, 11'(index % 32), 16'(stored)};
    for (int index = 0; index < 8; index++)
      case_results[index] = {1'b1, 4'(index), 6'd0, 5'd0, 16'(stored)};
    last_lag_line = sample_count - 1;
    done_expected = 1;
    readback_index = metric_count - 1;
    case_config = '{32'(SWEEPS - 1) << 8, 32'(sample_count), 0, 32'(72 * lanes / 32 * 32 * SWEEPS), 32'(32 * SWEEPS),
                    32'(metric_count), 32'(last_lag_line), 1};
    watchdog_cycles = clk_edges + 8 * sample_offset[sample_count - 1] + 400 * metric_count + 200000;
    $display("case %s: %0d samples over %0d cycles, %0d metrics of %0d", case_name, sample_count,
             sample_offset[sample_count - 1], metric_count, stored);
  endtask

  task automatic test_saturate();
    longint seen;
    test_case("saturate");
    build_constant_case();
    prepare_case();
    full_case_run(1, 0, seen);
  endtask

  function automatic string directed_case(input string name);
    if (count_values({case_root, name, "/config.hex"}) >= 0)
      return name;
    return "short";
  endfunction

  task automatic test_abort();
    longint      seen;
    longint      latency_base;
    longint      write_delay;
    longint      abort_edge;
    int          abort_line;
    logic [31:0] status;
    power_up();
    check_reset_values(0, 0);
    load_case(directed_case("abort"));
    prepare_case();
    full_case_run(0, 0, seen);
    latency_base = seen - 1 - port_cycle(last_lag_line) - model_wait;
    abort_line = model_first_window_line + 10;
    if (abort_line > last_lag_line - 2)
      fail("the abort case is too short to abort in its first window");

    // Idle
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1), "IRQ_STATUS after ABORT while idle");
    reg_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    reg_expect(REG_STATUS, STATUS_RUNNING, 0, "RUNNING after START with ABORT while idle");
    expect_irq(1, "after ABORT while idle");
    check_results("after ABORT while idle");
    measure_write_delay(IRQ_DONE, write_delay);

    // ABORT with slots in flight in the first window
    check_case_timing(1);
    start_case_run(1);
    wait (player_line >= abort_line);
    reg_write(REG_CTRL, CTRL_ABORT);
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_WINDOW, 0, "STATUS after ABORT");
    stop_player();
    repeat (600) begin
      @(negedge clk);
      if (irq !== 1'b0)
        fail("irq rose after ABORT");
    end
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0), "IRQ_STATUS after ABORT");
    check_results("after ABORT");

    // START with ABORT after the last slot is issued and before it retires, then START at once
    start_case_run(1);
    abort_edge = (port_cycle(last_lag_line) + model_wait + 74 + port_cycle(last_lag_line) + model_wait
                  + latency_base - 1) / 2;
    $display("ABORT aimed %0d cycles after the last slot is issued and %0d cycles before DONE",
             abort_edge - (port_cycle(last_lag_line) + model_wait + 74),
             port_cycle(last_lag_line) + model_wait + latency_base - 1 - abort_edge);
    wait (clk_edges >= abort_edge - write_delay - 40);
    reg_write_aligned(abort_edge - write_delay - 1, 0.35, REG_CTRL, CTRL_START | CTRL_ABORT);
    stop_player();
    reg_write(REG_CTRL, CTRL_START);
    repeat (600) begin
      @(negedge clk);
      if (irq !== 1'b0)
        fail("irq rose after ABORT between the last slot and the end of the run");
    end
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail("RUNNING is 0 after START that follows an abort");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(0),
               "IRQ_STATUS after ABORT between the last slot and the end of the run");
    check_results("after ABORT between the last slot and the end of the run");
    launch_player();
    finish_case_run(0, seen);
  endtask

  // BANK READBACK DURING A RUN
  logic [15:0] bank_image [9][2048];         // last final metric written at each address
  bit          bank_known [9][2048];

  task automatic record_bank_image();
    logic [31:0] entry;
    for (int index = 0; index < metric_count; index++) begin
      entry = case_metrics[index];
      bank_image[entry[31:28]][entry[26:16]] = entry[15:0];
      bank_known[entry[31:28]][entry[26:16]] = 1;
    end
  endtask

  // No case writes metric addresses this high, so these words keep whatever the banks held at power-up.
  function automatic int quiet_address(input int bank);
    return 1024 + 97 * bank;
  endfunction

  task automatic read_bank(input int bank, input int address, output logic [15:0] value);
    logic [31:0] data;
    reg_write(REG_RB_ADDR, {16'h0, 4'(bank), 1'b0, 11'(address)});
    reg_read(REG_RB_DATA, data);
    value = data[15:0];
  endtask

  // RB_ADDR reads of unwritten words while the engine writes the same bank, at every phase of the slot schedule.
  // Each phase reads the bank whose estimated write cycle lies from three cycles before it to four after it,
  // which leaves room for error in the estimate. Only windows over words that already hold metrics count,
  // because a read that wrongly takes the write cycle returns the old word.
  task automatic readback_phase_sweep(input longint write_delay);
    logic [15:0] quiet [9];
    logic [15:0] value;
    logic [31:0] data;
    int          covered [72];
    int          reads;
    int          least;
    int          phase;
    int          bank;
    int          hazard;
    int          line;
    int          window;
    int          windows_total;
    longint      grid;
    longint      capture;
    longint      stop;
    longint      seen;

    load_case("workload");
    for (int index = 1; index < sample_count; index++)
      if (samples[index][47:32] != 16'd72)
        fail("bench: the workload case does not deliver its samples 72 cycles apart");
    prepare_case();
    for (bank = 0; bank < 9; bank++) begin
      if (find_metric(bank, quiet_address(bank)) >= 0)
        fail("bench: the workload case writes a word that the readback sweep takes as unwritten");
      read_bank(bank, quiet_address(bank), quiet[bank]);
    end

    check_case_timing(1);
    windows_total = (int'(case_config[0][5:0]) + 1) * (int'(case_config[0][15:8]) + 1);
    hazard = int'(((BANK_WRITE - READBACK_REQUEST - write_delay) % 72 + 72) % 72);
    foreach (covered[index])
      covered[index] = 0;
    reads = 0;
    start_case_run(1);
    grid = stream_start + sample_offset[0] + 2;
    stop = port_cycle(last_lag_line) - 20;
    forever begin
      least = covered[0];
      foreach (covered[index])
        if (covered[index] < least)
          least = covered[index];
      capture = clk_edges + 12;
      while (covered[int'(((capture - grid) % 72 + 72) % 72)] > least)
        capture++;
      if (capture > stop)
        break;
      phase = int'(((capture - grid) % 72 + 72) % 72);
      bank = ((phase - hazard + 3) % 72 + 72) % 72 / 8;
      reg_write_aligned(capture - 1, 0.35, REG_RB_ADDR, {16'h0, 4'(bank), 1'b0, 11'(quiet_address(bank))});
      reg_read(REG_RB_DATA, data);
      if (data[15:0] !== quiet[bank])
        fail($sformatf("bank %0d word of address %0d reads %0d during a run, %0d before it (phase %0d)",
                       bank, quiet_address(bank), data[15:0], quiet[bank], phase));
      reads++;

      line = int'((capture + write_delay + READBACK_REQUEST - BANK_WRITE - 8 * bank - grid + 36) / 72);
      window = line >= 0 && line < sample_count ? model_window[line] : -1;
      if (window == 0 || window >= windows_total - (int'(case_config[0][5:0]) + 1))
        covered[phase]++;
    end

    finish_case_run(0, seen);
    for (bank = 0; bank < 9; bank++) begin
      read_bank(bank, quiet_address(bank), value);
      if (value !== quiet[bank])
        fail($sformatf("bank %0d word of address %0d reads %0d after a run, %0d before it",
                       bank, quiet_address(bank), value, quiet[bank]));
    end
    least = covered[0];
    foreach (covered[index])
      if (covered[index] < least)
        least = covered[index];
    $display("%0d bank readbacks during the run, each schedule phase covered at least %0d times over written words",
             reads, least);
    if (least == 0)
      fail("bench: the readbacks did not reach every phase of the slot schedule over written words");
    record_bank_image();
  endtask

  // Reads of the metric in progress, in a run that rewrites the first SSB of the workload with other values.
  // Each read returns the metric before or after its update.
  task automatic readback_update_sweep(input longint write_delay);
    logic [31:0] data;
    logic [15:0] prior;
    logic [15:0] updated;
    logic [15:0] kept;
    int          counts [3];
    int          hazard;
    int          bank;
    int          offset;
    int          lag;
    int          index;
    longint      capture;
    longint      seen;

    load_case(directed_case("collide"));
    if (case_config[0] != 0)
      fail("bench: the collide case is not a single window");
    prepare_case();
    check_case_timing(1);
    hazard = int'(BANK_WRITE - READBACK_REQUEST - write_delay);
    counts = '{0, 0, 0};
    bank = 0;
    offset = -6;
    start_case_run(1);
    for (int line = model_first_window_line; line < sample_count; line++) begin
      if (model_window[line] != 0)
        continue;
      capture = stream_start + model_line_shift[line] + hazard + 8 * bank + offset;
      if (capture < clk_edges + 12)
        continue;
      lag = line - model_first_window_line;
      index = find_metric(bank, lag);
      if (index < 0 || !bank_known[bank][lag])
        fail("bench: a readback has no known value before and after the update");
      prior = bank_image[bank][lag];
      updated = case_metrics[index][15:0];
      reg_write_aligned(capture - 1, 0.35, REG_RB_ADDR, {16'h0, 4'(bank), 1'b0, 11'(lag)});
      reg_read(REG_RB_DATA, data);
      if (data[15:0] !== prior && data[15:0] !== updated)
        fail($sformatf("bank %0d lag %0d reads %0d during its update, neither %0d before nor %0d after it",
                       bank, lag, data[15:0], prior, updated));
      counts[prior == updated ? 2 : data[15:0] === prior ? 0 : 1]++;
      bank = (bank + 5) % 9;
      offset = offset == 6 ? -6 : offset + 1;
    end
    $display("metrics read during their update: %0d before it, %0d after it, %0d unchanged by it",
             counts[0], counts[1], counts[2]);
    finish_case_run(0, seen);

    // Words of the workload that this run does not write
    index = 0;
    for (bank = 0; bank < 9; bank++)
      for (int address = 0; address < 2048; address++)
        if (bank_known[bank][address] && find_metric(bank, address) < 0) begin
          read_bank(bank, address, kept);
          if (kept !== bank_image[bank][address])
            fail($sformatf("bank %0d address %0d reads %0d, the last run to write it left %0d",
                           bank, address, kept, bank_image[bank][address]));
          index++;
        end
    $display("%0d metrics outside the run kept their values", index);
  endtask

  // RB_ADDR reads of words outside the run, with the request placed from four cycles before each bank's write
  // cycle to four after it. The read takes a lane that holds another value in the word being written, so a read
  // let into the write cycle returns that word's lane instead.
  task automatic readback_write_sweep(input longint write_delay);
    logic [31:0] data;
    logic [15:0] expected;
    int          hazard;
    int          step;
    int          bank;
    int          offset;
    int          lag;
    int          address;
    int          runs;
    longint      capture;
    longint      seen;

    record_bank_image();
    hazard = int'(BANK_WRITE - READBACK_REQUEST - write_delay);
    step = 0;
    runs = 0;
    while (step < 81 && runs < 6) begin
      check_case_timing(1);
      start_case_run(1);
      runs++;
      for (int line = model_first_window_line; line < sample_count && step < 81; line++) begin
        if (model_window[line] != 0)
          continue;
        bank = step % 9;
        offset = step / 9 - 4;
        capture = stream_start + model_line_shift[line] + hazard + 8 * bank + offset;
        if (capture < clk_edges + 12)
          continue;
        if (capture > port_cycle(last_lag_line))
          break;

        // Address outside the run whose lane differs from the written word
        lag = line - model_first_window_line;
        address = -1;
        for (int candidate = 32; candidate < 2048 && address < 0; candidate++)
          if (bank_known[bank][candidate] && bank_known[bank][(lag & ~7) + candidate % 8]
              && bank_image[bank][candidate] !== bank_image[bank][(lag & ~7) + candidate % 8])
            address = candidate;
        if (address < 0 || find_metric(bank, address) >= 0)
          fail($sformatf("bench: bank %0d has no word outside the run that differs from lag %0d", bank, lag));
        expected = bank_image[bank][address];

        reg_write_aligned(capture - 1, 0.35, REG_RB_ADDR, {16'h0, 4'(bank), 1'b0, 11'(address)});
        reg_read(REG_RB_DATA, data);
        if (data[15:0] !== expected)
          fail($sformatf("bank %0d address %0d reads %0d with its request %0d cycles from the write of lag %0d, expected %0d",
                         bank, address, data[15:0], offset, lag, expected));
        step++;
      end
      finish_case_run(0, seen);
    end
    $display("%0d readbacks around the bank write cycles in %0d runs", step, runs);
    if (step < 81)
      fail("bench: the readbacks did not reach every bank at every offset from its write cycle");
  endtask

  task automatic test_collide();
    longint      seen;
    longint      readback_delay;
    longint      latency_base;
    longint      write_delay;
    longint      offset;
    logic [31:0] value;
    int          ssb_last;
    int          index;
    power_up();
    check_reset_values(0, 0);
    load_case(directed_case("collide"));
    prepare_case();
    check_unmapped();
    for (int bank = 9; bank < 16; bank += 3) begin
      reg_write(REG_RB_ADDR, {16'h0, 4'(bank), 12'h000});
      reg_expect(REG_RB_DATA, ALL, 0, $sformatf("RB_DATA of bank %0d", bank));
    end

    // Requests that meet a run
    check_case_timing(0);
    start_case_run(1);
    wait (player_line >= model_first_window_line + 2);
    reg_write(REG_COEF + 12'd3, ~case_coef[3]);
    reg_expect(REG_COEF + 12'd3, ALL, 0, "COEF read during a run");
    reg_expect(REG_STATUS, STATUS_COEF_BUSY | STATUS_RUNNING, STATUS_COEF_BUSY | STATUS_RUNNING, "COEF_BUSY");
    reg_write(REG_CTRL, CTRL_START);
    reg_expect(REG_STATUS, STATUS_START_BUSY | STATUS_RUNNING, STATUS_START_BUSY | STATUS_RUNNING, "START_BUSY");
    reg_write(REG_CONFIG, case_config[0] ^ 32'h0000_0302);
    reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG written during a run");
    check_unmapped();

    // Bank readback in the last window, of lags already retired and of the lag in progress
    wait (player_line >= model_last_window_line + 6);
    ssb_last = int'(case_config[0][5:0]);
    for (int step = 0; step < 3; step++) begin
      index = find_metric(step == 0 ? 0 : step == 1 ? 8 : 4, 32 * ssb_last + 1 + step);
      if (index < 0)
        fail("the collide case has no metric in its last window");
      check_metric(index);
    end
    reg_write(REG_RB_ADDR, {16'h0, 4'd8, 1'b0, 11'(32 * ssb_last + player_line - model_last_window_line)});
    reg_read(REG_RB_DATA, value);
    $display("metric read while its lag was in progress: %0d", value[15:0]);
    finish_case_run(STATUS_COEF_BUSY | STATUS_START_BUSY, seen);
    reg_expect(REG_COEF + 12'd3, ALL, case_coef[3], "COEF written during a run");
    reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG after the run");
    latency_base = seen - 1 - port_cycle(last_lag_line) - model_wait;

    measure_write_delay(IRQ_DONE, write_delay);
    readback_delay = write_delay;

    // Write 1 to clear DONE aimed at the cycle in which the run's end sets it again
    for (int attempt = 0; attempt < 2; attempt++) begin
      longint set_edge;
      longint capture;
      longint fall;
      longint rise;
      bit     done_after;
      check_case_timing(1);
      start_case_run(0);
      set_edge = port_cycle(last_lag_line) + model_wait + latency_base - 1;
      capture = set_edge - write_delay;
      wait (clk_edges >= capture - 40);
      fork
        reg_write_aligned(capture - 1, 0.35, REG_IRQ_STATUS, IRQ_DONE);
        watch_irq(set_edge + 40, fall, rise);
      join
      offset = fall < 0 ? 0 : fall - 2 - set_edge;
      if (fall < 0) begin
        $display("write 1 to clear DONE met the DONE event in the same cycle, and DONE stayed set");
        done_after = 1;
      end else if (offset == 0) begin
        fail("a write 1 to clear DONE in the cycle of a new DONE event cleared it");
      end else if (offset < 0) begin
        $display("write 1 to clear DONE reached %0d cycles before the DONE event, not the same cycle", -offset);
        if (rise != set_edge + 2)
          fail("DONE did not rise again after an earlier write 1 to clear");
        done_after = 1;
      end else begin
        $display("write 1 to clear DONE reached %0d cycles after the DONE event, not the same cycle", offset);
        done_after = 0;
      end
      wait (!player_busy);
      check_run_end(0, done_after);
      if (fall < 0)
        break;
      write_delay += offset;
      if (attempt == 1)
        $display("the same-cycle case was not reached in two attempts");
      else if (!done_after)
        full_case_run(1, 0, seen);
    end

    // Bank readback against the engine's accesses
    readback_phase_sweep(readback_delay);
    readback_update_sweep(readback_delay);
    readback_write_sweep(readback_delay);
  endtask

  // rst_n alone, with samples and beats offered while it is asserted
  task automatic compute_reset(input real release_phase, input bit passthru_idle);
    rst_n = 0;
    stop_player();
    pt_drive_valid = !passthru_idle;
    drive_noise(NOISE_CYCLES);
    #(release_phase * clk_period);
    rst_n = 1;
    pt_drive_valid = 1;
  endtask

  // A request close behind the last acknowledge waits for the request level to fall, so the shortest access,
  // which the in-flight resets are timed from, is measured on requests after an idle port.
  task automatic isolated_reads();
    logic [31:0] value;
    repeat (4) begin
      repeat (8) @(negedge cfg_clk);
      reg_read(REG_ID, value);
    end
  endtask

  // rst_n asserted `offset` cfg_clk cycles after the capture edge of an access
  task automatic compute_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                             input real offset, input real release_phase,
                                             output logic [31:0] read_data);
    repeat (8) @(negedge cfg_clk);
    fork
      begin
        @(negedge cfg_clk);
        cfg_issue(write, address, data);
        cfg_complete(read_data);
      end
      begin
        wait (cfg_busy);
        @(posedge cfg_clk);
        #(offset * CFG_PERIOD_NS);
        if (!cfg_busy)
          fail("bench: the access was acknowledged before rst_n asserted");
        compute_reset(release_phase, 0);
      end
    join
  endtask

  task automatic test_rst_compute();
    longint      seen;
    logic [31:0] value;
    logic [31:0] other_config;
    real         span;
    power_up();
    check_reset_values(0, 0);
    load_case(directed_case("rst_compute"));
    prepare_case();
    full_case_run(0, 0, seen);
    isolated_reads();
    span = cfg_latency_min - 1.0;
    if (span < 1.0)
      fail($sformatf("bench: an access takes %0d cfg_clk cycles, too few to reset it in flight", cfg_latency_min));
    other_config = case_config[0] ^ 32'h0000_0105;

    // Write in flight in mid-traffic
    start_case_run(1);
    wait (player_line >= model_first_window_line + 8);
    compute_reset_during_access(1, REG_CONFIG, other_config, 0.3, 0.3, value);
    check_reset_values(other_config, 0);
    check_coefficients();
    check_metric(readback_index);

    // Read in flight, middle of the access
    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
    shift_cfg_phase(0.37);
    compute_reset_during_access(0, REG_IRQ_ENABLE, 0, 0.5 * span, 0.7, value);
    if ((value & IRQ_FIELDS) !== 0)
      fail("a read of IRQ_ENABLE in flight at rst_n did not return the reset value");

    // Write in flight, late in the access
    shift_cfg_phase(1.13);
    compute_reset_during_access(1, REG_IRQ_ENABLE, IRQ_FIELDS, span - 0.4, 0.1, value);
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_FIELDS, "IRQ_ENABLE written in flight at rst_n");

    // Read of CONFIG in flight, with the pass-through idle through the reset
    shift_cfg_phase(2.71);
    repeat (8) @(negedge cfg_clk);
    fork
      begin
        @(negedge cfg_clk);
        cfg_issue(0, REG_CONFIG, 0);
        cfg_complete(value);
      end
      begin
        wait (cfg_busy);
        @(posedge cfg_clk);
        #(0.6 * CFG_PERIOD_NS);
        if (!cfg_busy)
          fail("bench: the access was acknowledged before rst_n asserted");
        compute_reset(0.55, 1);
      end
    join
    if ((value & CONFIG_FIELDS) !== 0)
      fail("a read of CONFIG in flight at rst_n did not return the reset value");
    check_reset_values(0, 0);

    // Accesses in the first cfg_clk cycle after the reset ends
    @(negedge cfg_clk);
    #1.7;
    compute_reset(0.2, 0);
    reg_access_now(0, REG_ID, 0, value);
    if (value !== ID_VALUE)
      fail("ID read in the first cycle after rst_n reads wrong");
    @(negedge cfg_clk);
    #0.4;
    compute_reset(0.85, 0);
    reg_access_now(1, REG_CONFIG, case_config[0], value);
    reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG written in the first cycle after rst_n");

    // Priming counts only samples taken after the reset
    drive_samples(127, 3);
    repeat (16) @(negedge clk);
    reg_expect(REG_STATUS, STATUS_FIELDS, 0, "STATUS after 127 samples");
    drive_samples(1, 3);
    repeat (16) @(negedge clk);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED, "STATUS after 128 samples");

    // The case again after a reset, with the coefficients kept
    compute_reset(0.4, 0);
    configure();
    full_case_run(0, 0, seen);
  endtask

  // cfg_rst_n alone with an access in flight
  task automatic cfg_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input real offset, input int hold, output logic [31:0] read_data);
    repeat (8) @(negedge cfg_clk);
    fork
      begin
        @(negedge cfg_clk);
        cfg_issue(write, address, data);
        cfg_complete(read_data);
      end
      begin
        wait (cfg_busy);
        @(posedge cfg_clk);
        #(offset * CFG_PERIOD_NS);
        if (!cfg_busy)
          fail("bench: the access was acknowledged before cfg_rst_n asserted");
        cfg_rst_n = 0;
        repeat (hold) @(negedge cfg_clk);
        #(0.3 + 0.9 * offset);
        cfg_rst_n = 1;
      end
    join
  endtask

  task automatic cfg_reset_idle(input int hold, input real release_delay);
    @(negedge cfg_clk);
    #0.9;
    cfg_rst_n = 0;
    repeat (hold) @(negedge cfg_clk);
    #(release_delay);
    cfg_rst_n = 1;
  endtask

  // A write 1 to clear DONE in flight at cfg_rst_n, and a new DONE while it is asserted
  task automatic cfg_reset_w1c_run(input int attempt, input longint latency_base, input real span);
    longint      fall;
    longint      rise;
    longint      deadline;
    logic [31:0] ignored;
    check_case_timing(1);
    start_case_run(0);
    wait (player_line >= model_first_window_line + 4);
    repeat (8) @(negedge cfg_clk);
    fall = -1;
    rise = -1;
    fork
      begin
        @(negedge cfg_clk);
        cfg_issue(1, REG_IRQ_STATUS, IRQ_DONE);
        cfg_complete(ignored);
      end
      begin
        wait (cfg_busy);
        if (attempt == 0) begin
          @(posedge cfg_clk);
          #((span - 0.4 < 1.6 ? span - 0.4 : 1.6) * CFG_PERIOD_NS);
        end else begin
          for (int step = 0; step < 200 && irq !== 1'b0; step++)
            @(negedge clk);
          if (irq !== 1'b0)
            fail("irq did not fall after a write 1 to clear DONE");
          fall = clk_edges + 1;
          #0.1;
        end
        if (!cfg_busy)
          fail("bench: the write 1 to clear was acknowledged before cfg_rst_n asserted");
        cfg_rst_n = 0;
        if (fall < 0)
          $display("cfg_rst_n asserted before the write 1 to clear reached IRQ_STATUS");
        else
          $display("cfg_rst_n asserted after the write 1 to clear reached IRQ_STATUS");
        deadline = port_cycle(last_lag_line) + model_wait + latency_base + 200;
        while (clk_edges + 1 < deadline && !(rise >= 0 && clk_edges + 1 > rise + 20)) begin
          @(negedge clk);
          if (fall < 0 && irq === 1'b0)
            fall = clk_edges + 1;
          if (fall >= 0 && rise < 0 && irq === 1'b1)
            rise = clk_edges + 1;
        end
        #0.77;
        cfg_rst_n = 1;
      end
    join
    if (fall < 0)
      fail("a write 1 to clear DONE taken before cfg_rst_n was not performed while cfg_rst_n was asserted");
    if (rise < 0)
      fail("no DONE event while cfg_rst_n was asserted");
    check_latency(rise);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1),
               "IRQ_STATUS after cfg_rst_n with a write 1 to clear in flight");
    expect_irq(1, "after cfg_rst_n with a write 1 to clear in flight");
    wait (!player_busy);
    check_run_end(0, 1);
  endtask

  task automatic test_rst_cfg();
    longint      seen;
    longint      latency_base;
    logic [31:0] value;
    logic [31:0] values [3];
    real         span;
    power_up();
    check_reset_values(0, 0);
    load_case(directed_case("rst_cfg"));
    prepare_case();
    full_case_run(0, 0, seen);
    latency_base = seen - 1 - port_cycle(last_lag_line) - model_wait;
    isolated_reads();
    span = cfg_latency_min - 1.0;
    if (span < 1.0)
      fail($sformatf("bench: an access takes %0d cfg_clk cycles, too few to reset it in flight", cfg_latency_min));

    // Writes and reads of a plain register in flight, at three phase offsets
    values = '{case_config[0] ^ 32'h0000_2a15, case_config[0] ^ 32'h0000_0733, case_config[0] ^ 32'h0000_c10a};
    foreach (values[attempt]) begin
      real offset;
      offset = attempt == 0 ? 0.3 : attempt == 1 ? 0.5 * span : span - 0.4;
      shift_cfg_phase(0.29 * (attempt + 1));
      cfg_reset_during_access(1, REG_CONFIG, values[attempt], offset, 4 + attempt, value);
      reg_expect(REG_CONFIG, CONFIG_FIELDS, values[attempt], "CONFIG written in flight at cfg_rst_n");
      cfg_reset_during_access(0, REG_CONFIG, 0, span - offset, 5, value);
      if ((value & CONFIG_FIELDS) !== (values[attempt] & CONFIG_FIELDS))
        fail("a read of CONFIG in flight at cfg_rst_n returned wrong data");
      cfg_reset_during_access(0, REG_ID, 0, offset, 3, value);
      if (value !== ID_VALUE)
        fail("a read of ID in flight at cfg_rst_n returned wrong data");
    end

    // A request raised while cfg_rst_n is asserted
    @(negedge cfg_clk);
    #0.5;
    cfg_rst_n = 0;
    fork
      reg_write(REG_CONFIG, case_config[0]);
      begin
        repeat (5) @(negedge cfg_clk);
        #1.1;
        cfg_rst_n = 1;
      end
    join
    reg_expect(REG_CONFIG, CONFIG_FIELDS, case_config[0], "CONFIG written while cfg_rst_n was asserted");

    // Accesses in the first cfg_clk cycle after the reset ends
    cfg_reset_idle(3, 0.6);
    reg_access_now(0, REG_ID, 0, value);
    if (value !== ID_VALUE)
      fail("ID read in the first cycle after cfg_rst_n reads wrong");
    cfg_reset_idle(4, 2.9);
    reg_access_now(1, REG_CONFIG, values[0], value);
    reg_expect(REG_CONFIG, CONFIG_FIELDS, values[0], "CONFIG written in the first cycle after cfg_rst_n");
    reg_write(REG_CONFIG, case_config[0]);

    // The compute domain kept its state
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, irq_status_expected(1), "IRQ_STATUS after configuration resets");
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED | (case_config[2] & STATUS_STICKY),
               "STATUS after configuration resets");
    expect_irq(1, "after configuration resets");
    check_results("after configuration resets");

    cfg_reset_w1c_run(0, latency_base, span);
    cfg_reset_w1c_run(1, latency_base, span);
  endtask

  // SHORT COMPUTE RESET WITH A HELD START
  // The request is captured one cfg_clk period before the edge that takes it, and rst_n falls `offset` ns after
  // that edge, for `low` ns, with a clk edge `clk_lead` ns after the fall. START is the held write because a
  // second execution meets the run that the first one started and sets START_BUSY, where a write 1 to clear
  // would look the same after one execution or two.
  task automatic short_reset_start(input real offset, input real low, input real clk_lead, output bit twice);
    realtime     fall;
    realtime     capture;
    logic [31:0] status;
    logic [31:0] ignored;
    string       outcome;
    fall = clk_edge_at(clk_edges + 24) - clk_lead;
    capture = fall - offset - CFG_PERIOD_NS;
    forever begin
      @(negedge cfg_clk);
      if (capture - $realtime < CFG_LOW_NS)
        fail("bench: a short reset was scheduled too late");
      if (capture - $realtime < CFG_LOW_NS + CFG_PERIOD_NS)
        break;
    end
    cfg_rise_at = capture;
    fork
      begin
        cfg_issue(1'b1, REG_CTRL, CTRL_START);
        cfg_complete(ignored);
      end
      begin
        #(fall - $realtime);
        if (!cfg_busy)
          fail("bench: START was acknowledged before rst_n asserted");
        rst_n = 0;
        #(low);
        rst_n = 1;
      end
    join

    reg_read(REG_STATUS, status);
    twice = status[12];
    outcome = !status[0] ? "START lost" : twice ? "START performed twice" : "START performed once";
    $display("rst_n low %0.3f ns from %0.3f ns after the taking cfg_clk edge, clk edge %0.3f ns after the fall: %s",
             low, offset, clk_lead, outcome);
    if (!status[0])
      defer_error($sformatf("START held through a %0.3f ns rst_n pulse at %0.3f ns did not start a run", low, offset));
    else if (twice)
      defer_error($sformatf("START held through a %0.3f ns rst_n pulse at %0.3f ns was performed twice (START_BUSY)",
                            low, offset));
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a short rst_n");
    expect_irq(0, "after a short rst_n");

    reg_write(REG_CTRL, CTRL_ABORT);
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_expect(REG_STATUS, STATUS_RUNNING | STATUS_STICKY, 0, "STATUS after ABORT");
  endtask

  task automatic test_rst_short();
    real offsets [12] = '{0.1, 0.4, 1.0, 2.0, 3.0, 3.9, 0.6, 1.4, 2.5, 0.2, 1.7, 0.3};
    real lows [12] = '{1.8, 1.8, 1.8, 1.8, 1.8, 1.8, 0.5, 0.5, 0.3, 3.5, 0.3, 1.2};
    real leads [12] = '{2.0, 2.0, 2.0, 2.0, 2.0, 2.0, 0.7, 0.7, 0.4, 3.7, 0.9, 1.6};
    int  doubled;
    bit  twice;
    power_up();
    check_reset_values(0, 0);
    reg_write(REG_CONFIG, 32'h0000_0000);
    doubled = 0;
    foreach (offsets[point]) begin
      short_reset_start(offsets[point], lows[point], leads[point], twice);
      doubled += twice;
    end
    $display("short rst_n pulses: START performed twice at %0d of %0d phases", doubled, $size(offsets));
  endtask

  task automatic test_strobe_sample();
    logic [31:0] entry;
    bit          found [3];
    test_case("strobe_sample");

    // Peaks of hypotheses 2, 5 and 7 end on the first sample after each window's strobe
    found = '{0, 0, 0};
    for (int index = 0; index < 8; index++) begin
      entry = case_results[index];
      for (int window = 0; window < 3; window++)
        if (entry[31] && entry[30:27] == (window == 0 ? 2 : window == 1 ? 5 : 7) && entry[26:21] == window
            && entry[20:16] == 0)
          found[window] = 1;
    end
    if (!found[0] || !found[1] || !found[2])
      fail("the strobe_sample case does not put its three peaks at lag 0");
  endtask

  // Results sorted by metric, equal metrics in offer order (SSB, lag, hypothesis), empty entries last
  task automatic check_offer_order(input string what);
    logic [31:0] entry;
    logic [31:0] previous;
    for (int index = 0; index < 8; index++) begin
      reg_read(REG_RESULT + 12'(index), entry);
      if (index > 0 && entry[31]) begin
        if (!previous[31] || entry[15:0] > previous[15:0])
          fail($sformatf("%s: RESULT%0d is 0x%08h after 0x%08h", what, index, entry, previous));
        if (entry[15:0] == previous[15:0] && {entry[26:16], entry[30:27]} <= {previous[26:16], previous[30:27]})
          fail($sformatf("%s: RESULT%0d (0x%08h) ties with RESULT%0d (0x%08h) and was offered earlier",
                         what, index, entry, index - 1, previous));
      end
      previous = entry;
    end
  endtask

  task automatic test_rank_ties();
    longint seen;
    test_case("rank_ties");
    check_offer_order("nine equal metrics");

    load_case("rank_saturated");
    prepare_case();
    full_case_run(1, 0, seen);
    check_offer_order("ties at 65535");

    load_case("rank_zero");
    prepare_case();
    full_case_run(1, 0, seen);
    check_offer_order("zero metrics");
    if (case_results[7] !== 32'h8000_0000 + (32'd5 << 27))
      fail("the rank_zero case does not end its results with hypothesis 5 at metric 0");
  endtask

  // ERROR INTERRUPT
  // The interface does not give the cycle in which an overrun or a strobe sets its STATUS bit, so the bench
  // measures each event's lag from its port cycle on irq and then holds the STATUS bit to the same cycle with
  // a write 1 to clear on either side of it.
  longint overrun_lag = -1;                  // port cycle of the dropped sample to the cycle that sets OVERRUN
  longint strobe_lag = -1;                   // port cycle of an early strobe to the cycle that sets EARLY_STROBE
  longint window_lag = -1;                   // the same for WINDOW_STROBE
  bit     irq_hold = 0;                      // irq must stay at irq_level while this is set
  bit     irq_level = 0;
  string  irq_hold_what;

  always @(negedge clk)
    if (irq_hold && irq !== irq_level)
      fail($sformatf("%s: irq is %b, expected %b throughout", irq_hold_what, irq, irq_level));

  task automatic hold_irq(input bit level, input string what);
    irq_level = level;
    irq_hold_what = what;
    irq_hold = 1;
  endtask

  // An overrun drops the sample of port cycle `dropped`, which follows one in the cycle before it. A strobe goes
  // in port cycle `strobe`. A negative cycle leaves that event out.
  task automatic drive_event(input longint dropped, input longint strobe);
    longint first;
    longint last;
    first = dropped >= 0 ? dropped - 1 : strobe;
    if (strobe >= 0 && strobe < first)
      first = strobe;
    last = dropped > strobe ? dropped : strobe;
    if (first <= clk_edges + 1)
      fail("bench: an event was scheduled too late");
    do
      @(negedge clk);
    while (clk_edges + 1 < first);
    for (longint cycle = first; cycle <= last; cycle++) begin
      smp_valid = dropped >= 0 && (cycle == dropped - 1 || cycle == dropped);
      smp_data = $urandom;
      ssb_strobe = cycle == strobe;
      @(negedge clk);
    end
    smp_valid = 0;
    ssb_strobe = 0;
  endtask

  // irq after an event in port cycle `port`, with ERROR clear before it
  task automatic expect_error_irq(input longint port, input longint lag, input bit enabled, input string what);
    longint cycle;
    bit     expected;
    forever begin
      cycle = clk_edges + 1;
      expected = enabled && cycle >= port + lag + 2;
      if (irq !== expected)
        fail($sformatf("%s in port cycle %0d: irq is %b in cycle %0d, expected %b", what, port, irq, cycle, expected));
      if (cycle >= port + lag + 12)
        break;
      @(negedge clk);
    end
  endtask

  task automatic measure_error_lag(input longint dropped, input longint strobe, output longint lag);
    longint port;
    longint rise;
    string  what;
    what = dropped >= 0 ? "overrun" : "strobe";
    expect_irq(0, "before an event with ERROR clear and enabled");
    port = dropped >= 0 ? dropped : strobe;
    drive_event(dropped, strobe);
    rise = -1;
    while (clk_edges + 1 < port + 40) begin
      if (rise < 0 && irq === 1'b1)
        rise = clk_edges + 1;
      else if (rise >= 0 && irq !== 1'b1)
        fail("irq fell with ERROR set and enabled");
      @(negedge clk);
    end
    if (rise < 0)
      fail($sformatf("irq did not rise after the %s with ERROR enabled", what));
    lag = rise - 2 - port;
    $display("%s in port cycle %0d sets ERROR in cycle %0d (lag %0d)", what, port, port + lag, lag);
  endtask

  // A write whose capture edge is held so that it takes effect `offset` cycles after an event's port cycle. The
  // overrun and the strobe are placed by their offsets from that port cycle, and a negative offset leaves one out.
  task automatic write_at_event(input longint dropped, input longint strobe, input longint offset,
                                input logic [11:0] address, input logic [31:0] data, input longint write_delay,
                                output longint port, output longint fall, output longint rise);
    repeat (8) @(negedge cfg_clk);
    port = clk_edges + 40;
    fork
      reg_write_aligned(port + offset - write_delay - 1, 0.35, address, data);
      drive_event(dropped < 0 ? -1 : port + dropped, strobe < 0 ? -1 : port + strobe);
      watch_irq(port + offset + 40, fall, rise);
    join
  endtask

  // STATUS bit `status_bit` is set by the event `lag` cycles after its port cycle: a write 1 to clear in that cycle
  // leaves it set, one a cycle later clears it. ERROR and the STATUS bit are set before.
  task automatic check_status_cycle(input longint dropped, input longint strobe, input longint lag,
                                    input logic [31:0] status_bit, input longint write_delay, input string what);
    longint      port;
    longint      fall;
    longint      rise;
    logic [31:0] status;
    for (int late = 0; late < 2; late++) begin
      write_at_event(dropped, strobe, lag + late, REG_STATUS, status_bit, write_delay, port, fall, rise);
      if (fall >= 0)
        fail($sformatf("irq fell after a write 1 to clear %s", what));
      reg_read(REG_STATUS, status);
      if ((status & status_bit) !== (late ? 0 : status_bit))
        fail($sformatf("%s reads %b after a write 1 to clear at lag %0d, where ERROR's lag is %0d",
                       what, (status & status_bit) != 0, lag + late, lag));
    end
  endtask

  // Write 1 to clear ERROR in the cycle of an overrun. ERROR is set and enabled and DONE is clear, so irq follows
  // ERROR one cycle later and shows a write that lands early or late.
  task automatic clear_error_at_overrun(input longint write_delay);
    longint port;
    longint fall;
    longint rise;
    expect_irq(1, "before a write 1 to clear ERROR aimed at an overrun");
    write_at_event(0, -1, overrun_lag, REG_IRQ_STATUS, IRQ_ERROR, write_delay, port, fall, rise);
    if (fall >= 0 && rise >= 0)
      fail($sformatf("bench: the write 1 to clear ERROR landed %0d cycles before the overrun", rise - fall));
    if (fall >= 0 && fall - 2 == port + overrun_lag)
      fail("a write 1 to clear ERROR in the cycle of an overrun cleared it");
    if (fall >= 0)
      fail($sformatf("bench: the write 1 to clear ERROR landed %0d cycles after the overrun",
                     fall - 2 - port - overrun_lag));
    $display("write 1 to clear ERROR met an overrun in the same cycle, and ERROR stayed set");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "ERROR after a write 1 to clear in the cycle of an overrun");
  endtask

  // A write aligned to a clk phase, and the cycle in which irq first shows it
  task automatic write_irq_timed(input logic [11:0] address, input logic [31:0] data, input longint write_delay,
                                 input bit level, input string what);
    longint capture;
    longint changed;
    if (irq !== !level)
      fail($sformatf("bench: irq is %b before %s", irq, what));
    repeat (8) @(negedge cfg_clk);
    capture = clk_edges + 24;
    changed = -1;
    fork
      reg_write_aligned(capture - 1, 0.35, address, data);
      while (clk_edges + 1 < capture + 60) begin
        @(negedge clk);
        if (changed < 0 && irq === level)
          changed = clk_edges + 1;
      end
    join
    if (changed < 0)
      fail($sformatf("%s: irq did not change", what));
    if (changed != capture + write_delay + 2)
      fail($sformatf("%s: irq changed %0d cycles after the capture edge, and after %0d cycles for DONE",
                     what, changed - capture, write_delay + 2));
  endtask

  task automatic test_error_irq();
    longint      seen;
    longint      write_delay;
    longint      error_delay;
    longint      dropped;
    logic [31:0] enables [4] = '{IRQ_ERROR, IRQ_FIELDS, IRQ_DONE, 0};
    power_up();
    check_reset_values(0, 0);
    foreach (enables[index]) begin
      reg_write(REG_IRQ_ENABLE, enables[index]);
      reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, enables[index], "IRQ_ENABLE written");
    end

    // DONE and its write delay, the reference for ERROR
    load_case(directed_case("short"));
    prepare_case();
    full_case_run(0, 0, seen);
    measure_write_delay(IRQ_DONE, write_delay);

    // Overrun with only ERROR enabled
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
    expect_irq(0, "with DONE set and only IRQ_ENABLE.ERROR");
    measure_error_lag(clk_edges + 6, -1, overrun_lag);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_FIELDS, "IRQ_STATUS after an overrun");
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED | STATUS_OVERRUN, "STATUS after an overrun");
    measure_write_delay(IRQ_ERROR, error_delay);
    if (error_delay != write_delay)
      fail($sformatf("irq follows IRQ_ENABLE.ERROR %0d cycles after the capture edge, and IRQ_ENABLE.DONE after %0d",
                     error_delay + 2, write_delay + 2));

    // Each flag keeps its own clear
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a write 1 to clear DONE");
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_expect(REG_STATUS, STATUS_STICKY, 0, "STATUS after a write 1 to clear OVERRUN");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a write 1 to clear OVERRUN");
    expect_irq(1, "with ERROR set and enabled");
    write_irq_timed(REG_IRQ_STATUS, IRQ_ERROR, write_delay, 0, "write 1 to clear ERROR");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");

    // Overrun with ERROR masked, then its enable
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    dropped = clk_edges + 6;
    drive_event(dropped, -1);
    expect_error_irq(dropped, overrun_lag, 0, "overrun with ERROR masked");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an overrun with ERROR masked");
    write_irq_timed(REG_IRQ_ENABLE, IRQ_FIELDS, write_delay, 1, "IRQ_ENABLE.ERROR set with ERROR set");
    write_irq_timed(REG_IRQ_ENABLE, IRQ_DONE, write_delay, 0, "IRQ_ENABLE.ERROR cleared with ERROR set");
    reg_write(REG_IRQ_STATUS, IRQ_FIELDS);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear both flags");
    reg_expect(REG_STATUS, STATUS_STICKY, STATUS_OVERRUN, "STATUS after a write 1 to clear ERROR");

    // Overrun with OVERRUN already set, and the cycle that sets both
    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
    expect_irq(0, "with both flags clear");
    dropped = clk_edges + 6;
    drive_event(dropped, -1);
    expect_error_irq(dropped, overrun_lag, 1, "overrun with STATUS.OVERRUN already set");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an overrun with OVERRUN already set");
    check_status_cycle(0, -1, overrun_lag, STATUS_OVERRUN, write_delay, "OVERRUN");

    clear_error_at_overrun(write_delay);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");
    expect_irq(0, "with ERROR cleared");
  endtask

  task automatic test_error_strobes();
    longint strobe;
    longint dropped;
    longint write_delay;
    power_up();
    check_reset_values(0, 0);
    reg_write(REG_CONFIG, 32'h0000_0001);
    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
    reg_write(REG_CTRL, CTRL_START);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING, "STATUS after START");

    // Early strobes, the second with EARLY_STROBE already set
    measure_error_lag(-1, clk_edges + 6, strobe_lag);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_EARLY_STROBE, "STATUS after an early strobe");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after an early strobe");
    measure_write_delay(IRQ_FIELDS, write_delay);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_irq(0, "after a write 1 to clear ERROR");
    strobe = clk_edges + 6;
    drive_event(-1, strobe);
    expect_error_irq(strobe, strobe_lag, 1, "early strobe with EARLY_STROBE already set");
    check_status_cycle(-1, 0, strobe_lag, STATUS_EARLY_STROBE, write_delay, "EARLY_STROBE");

    // Early strobe and overrun in one cycle
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    measure_error_lag(clk_edges + 6, -1, overrun_lag);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    dropped = clk_edges + 6;
    drive_event(dropped, dropped + overrun_lag - strobe_lag);
    expect_error_irq(dropped, overrun_lag, 1, "early strobe and overrun in one cycle");
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_EARLY_STROBE | STATUS_OVERRUN,
               "STATUS after an early strobe and an overrun in one cycle");
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR");

    // Busy events
    hold_irq(0, "START_BUSY and COEF_BUSY");
    reg_write(REG_CTRL, CTRL_START);
    reg_write(REG_COEF + 12'd5, 32'h1234_5678);
    reg_expect(REG_COEF + 12'd9, ALL, 0, "COEF read during a run");
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_START_BUSY | STATUS_COEF_BUSY,
               "STATUS after START and coefficient accesses during a run");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after START_BUSY and COEF_BUSY");

    // Priming and the strobe that opens the first window
    drive_samples(128, 3);
    drive_event(-1, clk_edges + 6);
    repeat (8) @(negedge clk);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_START_BUSY
               | STATUS_COEF_BUSY, "STATUS with the first window open");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a strobe that opened a window");
    irq_hold = 0;
    reg_write(REG_STATUS, STATUS_STICKY);

    // Window strobes, then one with an overrun whose first sample is lag 0
    measure_error_lag(-1, clk_edges + 6, window_lag);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_WINDOW_STROBE,
               "STATUS after a window strobe");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, IRQ_ERROR, "IRQ_STATUS after a window strobe");
    check_status_cycle(-1, 0, window_lag, STATUS_WINDOW_STROBE, write_delay, "WINDOW_STROBE");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_irq(0, "after a write 1 to clear ERROR");
    dropped = clk_edges + 6;
    drive_event(dropped, dropped + overrun_lag - window_lag);
    expect_error_irq(dropped, overrun_lag, 1, "window strobe and overrun in one cycle");
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW | STATUS_WINDOW_STROBE
               | STATUS_OVERRUN, "STATUS after a window strobe and an overrun in one cycle");
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);

    // Strobes that set nothing: in the run's last window and with no run
    hold_irq(0, "strobes that set no STATUS bit");
    drive_samples(31, 100);
    repeat (80) @(negedge clk);
    drive_event(-1, clk_edges + 6);
    repeat (8) @(negedge clk);
    drive_event(-1, clk_edges + 6);
    repeat (8) @(negedge clk);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_RUNNING | STATUS_PRIMED | STATUS_WINDOW,
               "STATUS after a strobe in the last window");
    reg_write(REG_CTRL, CTRL_ABORT);
    drive_event(-1, clk_edges + 6);
    repeat (8) @(negedge clk);
    reg_expect(REG_STATUS, STATUS_FIELDS, STATUS_PRIMED, "STATUS after a strobe with no run");
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after strobes that set no STATUS bit");
    irq_hold = 0;
  endtask

  task automatic test_error_resets();
    longint      dropped;
    logic [31:0] value;
    power_up();
    check_reset_values(0, 0);
    load_case(directed_case("short"));
    prepare_case();
    check_case_timing(0);
    reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);
    measure_error_lag(clk_edges + 6, -1, overrun_lag);

    // cfg_rst_n alone in mid-traffic, then a read in the first cycle after it
    start_case_run(0);
    wait (player_line >= model_first_window_line + 4);
    hold_irq(1, "cfg_rst_n with ERROR set and enabled");
    cfg_reset_idle(4, 0.6);
    reg_access_now(0, REG_IRQ_STATUS, 0, value);
    if ((value & IRQ_FIELDS) !== IRQ_ERROR)
      fail($sformatf("IRQ_STATUS read in the first cycle after cfg_rst_n is 0x%08h", value));
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_FIELDS, "IRQ_ENABLE after cfg_rst_n");
    irq_hold = 0;

    // rst_n alone in mid-traffic, with a read of IRQ_STATUS in flight
    compute_reset_during_access(0, REG_IRQ_STATUS, 0, 0.5, 0.3, value);
    if ((value & IRQ_FIELDS) !== 0)
      fail("a read of IRQ_STATUS in flight at rst_n did not return the reset value");
    check_reset_values(0, 0);

    // Enable written in the first cycle after rst_n
    @(negedge cfg_clk);
    #1.1;
    compute_reset(0.6, 0);
    reg_access_now(1, REG_IRQ_ENABLE, IRQ_ERROR, value);
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, IRQ_ERROR, "IRQ_ENABLE written in the first cycle after rst_n");
    dropped = clk_edges + 6;
    drive_event(dropped, -1);
    expect_error_irq(dropped, overrun_lag, 1, "overrun after rst_n");

    // Write 1 to clear ERROR in flight at cfg_rst_n
    cfg_reset_during_access(1, REG_IRQ_STATUS, IRQ_ERROR, 0.5, 4, value);
    reg_expect(REG_IRQ_STATUS, IRQ_FIELDS, 0, "IRQ_STATUS after a write 1 to clear ERROR in flight at cfg_rst_n");
    expect_irq(0, "after a write 1 to clear ERROR in flight at cfg_rst_n");

    // Overrun while cfg_rst_n is asserted
    @(negedge cfg_clk);
    #0.9;
    cfg_rst_n = 0;
    dropped = clk_edges + 6;
    drive_event(dropped, -1);
    expect_error_irq(dropped, overrun_lag, 1, "overrun while cfg_rst_n is asserted");
    @(negedge cfg_clk);
    #2.3;
    cfg_rst_n = 1;
    reg_access_now(0, REG_IRQ_STATUS, 0, value);
    if ((value & IRQ_FIELDS) !== IRQ_ERROR)
      fail($sformatf("IRQ_STATUS read in the first cycle after cfg_rst_n is 0x%08h", value));

    // Read of ERROR in the first cycle after rst_n
    @(negedge cfg_clk);
    #0.4;
    compute_reset(0.2, 0);
    reg_access_now(0, REG_IRQ_STATUS, 0, value);
    if ((value & IRQ_FIELDS) !== 0)
      fail($sformatf("IRQ_STATUS read in the first cycle after rst_n is 0x%08h", value));
    reg_expect(REG_IRQ_ENABLE, IRQ_FIELDS, 0, "IRQ_ENABLE after rst_n");
    expect_irq(0, "after rst_n");
  endtask

  // RESET SWEEP
  // Each reset alone is asserted in every cfg_clk cycle of an access, from the request's first cycle to the one
  // after its acknowledge, at offsets just after an edge, either side of the falling edge and just before an edge.
  localparam int SWEEP_START = 0;            // write of CTRL.START, which a second execution turns into START_BUSY
  localparam int SWEEP_COEF_WRITE = 1;
  localparam int SWEEP_COEF_READ = 2;
  localparam int SWEEP_ENABLE_READ = 3;      // read of IRQ_ENABLE, which rst_n clears
  localparam logic [11:0] SWEEP_COEF = REG_COEF + 12'h02B;
  localparam logic [11:0] SWEEP_NEIGHBOUR = REG_COEF + 12'h02A;

  bit          sweep_watch = 0;
  bit          sweep_traffic = 0;
  bit          sweep_sampling = 0;
  bit          sweep_cfg_reset_before = 0;   // cfg_rst_n low at the last cfg_clk edge
  bit          sweep_reset_before = 0;       // rst_n low at the last cfg_clk edge
  int          sweep_acks = 0;
  logic [31:0] sweep_coef_value;

  // A port output sampled at an edge was registered at the edge before, so it must be 0 if a reset was low then.
  always @(posedge cfg_clk) begin
    if (sweep_watch && sweep_cfg_reset_before && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail($sformatf("cfg_ack %b and cfg_rdata 0x%08h at a cfg_clk edge while cfg_rst_n is asserted",
                     cfg_ack, cfg_rdata));
    if (sweep_watch && sweep_reset_before && cfg_ack !== 1'b0)
      fail("cfg_ack at a cfg_clk edge while rst_n is asserted");
    sweep_cfg_reset_before = !cfg_rst_n;
    sweep_reset_before = !rst_n;
  end

  always @(negedge cfg_clk)
    if (cfg_ack === 1'b1)
      sweep_acks++;

  task automatic sweep_samples();
    sweep_sampling = 1;
    while (sweep_traffic) begin
      @(negedge clk);
      smp_valid = 1;
      smp_data = $urandom;
      @(negedge clk);
      smp_valid = 0;
      repeat (70) @(negedge clk);
    end
    sweep_sampling = 0;
  endtask

  function automatic string sweep_name(input int kind);
    case (kind)
      SWEEP_START: return "START write";
      SWEEP_COEF_WRITE: return "COEF write";
      SWEEP_COEF_READ: return "COEF read";
      default: return "IRQ_ENABLE read";
    endcase
  endfunction

  // One access, with rst_n or cfg_rst_n asserted `delay` ns after the cfg_clk edge that begins the request's first
  // cycle, for `hold` cycles and 1.1 ns. A negative delay runs the access without a reset. `early` tells that the
  // acknowledge was seen before the reset was released.
  task automatic sweep_access(input int kind, input bit cfg_side, input real delay, input int hold,
                              output bit early, output int latency);
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [31:0] expected;
    realtime     acked;
    realtime     released;
    int          acks;
    bit          cleared;
    bit          reset_state;
    string       reset_name;
    string       what;

    // Setup
    reset_name = cfg_side ? "cfg_rst_n" : "rst_n";
    what = $sformatf("%s, %s asserted %0.3f ns after the edge that begins the request's first cycle",
                     sweep_name(kind), reset_name, delay);
    if (delay < 0.0)
      what = $sformatf("%s without a reset", sweep_name(kind));
    write = kind == SWEEP_START || kind == SWEEP_COEF_WRITE;
    address = kind == SWEEP_START ? REG_CTRL : kind == SWEEP_ENABLE_READ ? REG_IRQ_ENABLE : SWEEP_COEF;
    previous = sweep_coef_value;
    data = kind == SWEEP_START ? CTRL_START : ~sweep_coef_value;
    if (kind == SWEEP_ENABLE_READ)
      reg_write(REG_IRQ_ENABLE, IRQ_FIELDS);

    // Access and reset
    @(posedge cfg_clk);
    acks = sweep_acks;
    released = $realtime + 1.0e6;
    fork
      begin
        @(negedge cfg_clk);
        cfg_issue(write, address, data);
        cfg_complete(read_data);
        acked = $realtime;
        latency = cfg_latency;
      end
      begin
        if (delay >= 0.0) begin
          #(delay);
          if (cfg_side)
            cfg_rst_n = 0;
          else
            rst_n = 0;
          #(hold * CFG_PERIOD_NS + 1.1);
          if (cfg_side)
            cfg_rst_n = 1;
          else
            rst_n = 1;
          released = $realtime;
        end
      end
    join
    repeat (4) @(negedge cfg_clk);
    if (sweep_acks - acks != 1)
      fail($sformatf("%s: acknowledged %0d times", what, sweep_acks - acks));

    // With rst_n, an access acknowledged before the release was performed before the reset cleared its effect,
    // and one acknowledged after it was performed against the reset state.
    early = acked < released;
    cleared = delay >= 0.0 && !cfg_side && early;
    reset_state = delay >= 0.0 && !cfg_side && !early;
    case (kind)
      SWEEP_START: begin
        reg_read(REG_STATUS, value);
        if (value[12])
          fail($sformatf("%s: START performed twice (STATUS 0x%08h)", what, value));
        if (value[0] && cleared)
          fail($sformatf("%s: START acknowledged before the reset was performed again after it", what));
        if (!value[0] && !cleared)
          fail($sformatf("%s: START not performed", what));
        if ((value & STATUS_STICKY) != 0)
          fail($sformatf("%s: STATUS 0x%08h has a sticky bit set", what, value));
        if (value[0])
          reg_write(REG_CTRL, CTRL_ABORT);
      end
      SWEEP_COEF_WRITE: begin
        reg_read(SWEEP_COEF, value);
        if (value === previous)
          fail($sformatf("%s: the word kept 0x%08h", what, value));
        if (value !== data)
          fail($sformatf("%s: the word reads 0x%08h, neither 0x%08h nor 0x%08h", what, value, previous, data));
        sweep_coef_value = data;
      end
      SWEEP_COEF_READ: begin
        if (read_data !== sweep_coef_value)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, sweep_coef_value));
      end
      default: begin
        expected = reset_state ? 32'h0 : IRQ_FIELDS;
        if (read_data !== expected)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, expected));
      end
    endcase
  endtask

  task automatic test_rst_sweep();
    real         offsets [4] = '{0.03, 1.2, 2.9, 4.04};
    logic [31:0] neighbour;
    bit          early;
    int          latency;
    int          cycles;
    int          ignored;
    int          points;
    int          late;
    int          point;
    string       reset_name;
    power_up();
    reg_expect(REG_ID, ALL, ID_VALUE, "ID");
    neighbour = 32'h3C5A_E196;
    sweep_coef_value = 32'h96E1_5A3C;
    reg_write(SWEEP_NEIGHBOUR, neighbour);
    reg_write(SWEEP_COEF, sweep_coef_value);
    sweep_traffic = 1;
    fork
      sweep_samples();
    join_none
    sweep_watch = 1;

    point = 0;
    for (int side = 0; side < 2; side++)
      for (int kind = 0; kind < 4; kind++) begin
        // The longest access so far sets the range, because the latency moves with the phase of clk.
        sweep_access(kind, side[0], -1.0, 0, early, latency);
        cycles = (latency > cfg_latency_max ? latency : cfg_latency_max) + 2;
        points = 0;
        late = 0;
        for (int cycle = 0; cycle < cycles; cycle++)
          foreach (offsets[index]) begin
            sweep_access(kind, side[0], cycle * CFG_PERIOD_NS + offsets[index], 2 + point % 3, early, ignored);
            points++;
            point++;
            late += !early;
          end
        reset_name = side ? "cfg_rst_n" : "rst_n";
        $display("%s, %s: %0d points in %0d cycles, %0d acknowledged after the release",
                 reset_name, sweep_name(kind), points, cycles, late);
      end

    sweep_watch = 0;
    sweep_traffic = 0;
    wait (!sweep_sampling);
    reg_expect(SWEEP_NEIGHBOUR, ALL, neighbour, "coefficient word beside the swept one");
  endtask

  // MAIN
  // A run may name several tests, separated by commas, to stay within the twelve runs that sign-off allows.
  task automatic run_test(input string test);
    if (test == "workload")
      test_workload();
    else if (test == "dr4_peak")
      test_dr4_peak();
    else if (test == "abort")
      test_abort();
    else if (test == "collide")
      test_collide();
    else if (test == "rst_compute")
      test_rst_compute();
    else if (test == "rst_cfg")
      test_rst_cfg();
    else if (test == "saturate")
      test_saturate();
    else if (test == "rst_short")
      test_rst_short();
    else if (test == "strobe_sample")
      test_strobe_sample();
    else if (test == "rank_ties")
      test_rank_ties();
    else if (test == "error_irq")
      test_error_irq();
    else if (test == "error_strobes")
      test_error_strobes();
    else if (test == "error_resets")
      test_error_resets();
    else if (test == "rst_sweep")
      test_rst_sweep();
    else
      test_case(test);
  endtask

  initial begin : main
    string tests;
    string test;
    int    start;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    start = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests.substr(index, index) == ",") begin
        test = tests.substr(start, index - 1);
        start = index + 1;
        $display("test %s, clk period %0.3f ns, cfg_clk period %0.3f ns", test, clk_period, CFG_PERIOD_NS);
        run_test(test);
      end
    $display("pass-through beats checked: %0d, longest access: %0d cfg_clk cycles", pt_beats, cfg_latency_max);
    conclude();
  end

endmodule
