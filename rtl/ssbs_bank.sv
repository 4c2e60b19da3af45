// Metric bank of one hypothesis with sweep accumulation and readback.
module ssbs_bank #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        metric_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] metric_tag,      // polarization and segment unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] metric_value,

  input  logic        rb_req,
  input  logic [3:0]  rb_bank,
  input  logic [10:0] rb_addr,
  output logic        rb_done,
  output logic [15:0] rb_data,

  output logic        offer_valid,
  output logic [15:0] offer_metric,
  output logic [10:0] offer_addr,
  output logic        busy
);

  // METRIC CAPTURE
  logic        hit;
  logic        access_valid;
  logic [10:0] access_addr;    // {ssb, lag}
  logic        access_first;
  logic        access_last;
  logic        access_clk;
  logic [15:0] access_metric;

  assign hit = metric_valid & (metric_tag[19:16] == 4'(INDEX));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= hit;
    end
  end

  // The captured address and metric are used until the offer, four cycles on.
  // This relies on the engine sending a bank at most one metric every 72 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_addr <= '0;
      access_first <= 1'b0;
      access_last <= 1'b0;
    end else if (hit) begin
      access_addr <= metric_tag[12:2];
      access_first <= metric_tag[1];
      access_last <= metric_tag[0];
    end
  end

  ssbs_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (hit),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_metric <= metric_value;
  end

  // READ, MERGE AND WRITE STAGES
  logic read_valid;
  logic write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
      write_valid <= read_valid;
    end
  end

  // READBACK
  logic rb_pending;
  logic rb_read;
  logic rb_return;

  // Firmware reads only in cycles that the engine leaves free.
  assign rb_read = rb_pending & ~access_valid & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_return <= 1'b0;
      rb_done <= 1'b0;
    end else begin
      rb_pending <= (rb_pending & ~rb_read) | (rb_req & (rb_bank == 4'(INDEX)));
      rb_return <= rb_read;
      rb_done <= rb_return;
    end
  end

  // SRAM
  logic         sram_access;
  logic         sram_clk;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [127:0] merged_word;

  assign sram_access = access_valid | write_valid | rb_read;
  assign sram_address = (access_valid | write_valid) ? access_addr[10:3] : rb_addr[10:3];

  ssbs_clock_gate u_sram_gate (
    .clk        (clk),
    .enable     (sram_access),
    .test_enable(scan_en),
    .gated_clk  (sram_clk)
  );

  ssbs_sram_256x128 u_sram (
    .clk         (sram_clk),
    .chip_enable (sram_access),
    .write_enable(write_valid),
    .address     (sram_address),
    .write_data  (merged_word),
    .read_data   (sram_read_data)
  );

  // READ WORD
  // The addressed metric is selected as the word is registered, which keeps the
  // lane select out of the adder path into the SRAM write data.
  logic         word_clk;
  logic [2:0]   lane;
  logic [127:0] word;
  logic [15:0]  old_metric;

  assign lane = rb_return ? rb_addr[2:0] : access_addr[2:0];

  ssbs_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (read_valid | rb_return),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= sram_read_data;
    old_metric <= sram_read_data[16*lane +: 16];
  end

  // LANE MERGE
  // The upper byte is added and saturated for both carries of the lower byte, which selects one of them
  // last. The merged word must reach the SRAM, whose clock leads the registers, within the cycle.
  logic [8:0]  low_sum;
  logic [8:0]  high_sum;
  logic [8:0]  high_sum_carry;
  logic [15:0] saturated;
  logic [15:0] saturated_carry;
  logic [15:0] new_metric;

  assign low_sum = {1'b0, old_metric[7:0]} + {1'b0, access_metric[7:0]};
  assign high_sum = {1'b0, old_metric[15:8]} + {1'b0, access_metric[15:8]};
  assign high_sum_carry = {1'b0, old_metric[15:8]} + {1'b0, access_metric[15:8]} + 9'd1;
  assign saturated = high_sum[8] ? 16'hffff : {high_sum[7:0], low_sum[7:0]};
  assign saturated_carry = high_sum_carry[8] ? 16'hffff : {high_sum_carry[7:0], low_sum[7:0]};
  assign new_metric = access_first ? access_metric : (low_sum[8] ? saturated_carry : saturated);

  for (genvar part = 0; part < 8; part++) begin : g_merge
    assign merged_word[16*part +: 16] = (access_addr[2:0] == part) ? new_metric : word[16*part +: 16];
  end

  // OFFER
  logic offer_load;
  logic offer_clk;

  assign offer_load = write_valid & access_last;
  assign offer_addr = access_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= offer_load;
    end
  end

  ssbs_clock_gate u_offer_gate (
    .clk        (clk),
    .enable     (offer_load),
    .test_enable(scan_en),
    .gated_clk  (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_metric <= new_metric;
  end

  // READBACK DATA
  assign rb_data = old_metric;

  assign busy = access_valid | read_valid | write_valid | offer_valid;

endmodule
