// Register file, interrupt and firmware access to the memories.
module ssbs_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  output logic        run_start,
  output logic        run_abort,
  output logic [5:0]  cfg_ssbs_m1,
  output logic [7:0]  cfg_sweeps_m1,
  input  logic        running,
  input  logic        primed,
  input  logic        window_open,
  input  logic        overrun_event,
  input  logic        early_strobe_event,
  input  logic        window_strobe_event,
  input  logic        run_done,
  input  logic [31:0] seg_count,
  input  logic [31:0] lag_count,
  input  logic [31:0] rank_list [8],

  output logic        coef_fw_req,
  output logic        coef_fw_we,
  output logic [8:0]  coef_fw_addr,
  output logic [31:0] coef_fw_wdata,
  input  logic        coef_fw_done,
  input  logic [31:0] coef_fw_rdata,

  output logic        rb_req,
  output logic [3:0]  rb_bank,
  output logic [10:0] rb_addr,
  input  logic [8:0]  rb_done,
  input  logic [15:0] rb_data [9],

  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h53534201;

  // ADDRESS DECODE
  logic select_ctrl;
  logic select_config;
  logic select_status;
  logic select_irq_status;
  logic select_irq_enable;
  logic select_rb_addr;
  logic select_coef;
  logic write;

  assign select_ctrl = acc_addr == 12'h001;
  assign select_config = acc_addr == 12'h002;
  assign select_status = acc_addr == 12'h003;
  assign select_irq_status = acc_addr == 12'h004;
  assign select_irq_enable = acc_addr == 12'h005;
  assign select_rb_addr = acc_addr == 12'h010;
  assign select_coef = acc_addr[11:9] == 3'b100;
  assign write = acc_req & acc_we;

  // RUN CONTROL
  logic start_write;
  logic abort_write;
  logic start_busy_event;

  assign abort_write = write & select_ctrl & acc_wdata[1];
  assign start_write = write & select_ctrl & acc_wdata[0] & ~acc_wdata[1];
  assign start_busy_event = start_write & running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_abort <= 1'b0;
    end else begin
      run_start <= start_write & ~running;
      run_abort <= abort_write;
    end
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ssbs_m1 <= '0;
      cfg_sweeps_m1 <= '0;
    end else if (write && select_config && !running) begin
      cfg_ssbs_m1 <= acc_wdata[5:0];
      cfg_sweeps_m1 <= acc_wdata[15:8];
    end
  end

  // STATUS AND INTERRUPT
  logic [4:0] sticky;          // STATUS bits 12:8
  logic [4:0] sticky_events;
  logic [4:0] sticky_clear;
  logic       coef_busy_event;
  logic       done;
  logic       irq_enable;
  logic       error_event;     // STATUS bits 10:8
  logic       irq_error;
  logic       irq_error_enable;

  assign sticky_events = {start_busy_event, coef_busy_event, window_strobe_event, early_strobe_event, overrun_event};
  assign sticky_clear = (write && select_status) ? acc_wdata[12:8] : 5'd0;
  assign error_event = overrun_event | early_strobe_event | window_strobe_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
      done <= 1'b0;
      irq_enable <= 1'b0;
      irq_error <= 1'b0;
      irq_error_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
      done <= (done & ~(write & select_irq_status & acc_wdata[0])) | run_done;
      irq_error <= (irq_error & ~(write & select_irq_status & acc_wdata[1])) | error_event;
      if (write && select_irq_enable) begin
        irq_enable <= acc_wdata[0];
        irq_error_enable <= acc_wdata[1];
      end
      irq <= (done & irq_enable) | (irq_error & irq_error_enable);
    end
  end

  // RESULTS
  logic [31:0] results [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        results[entry] <= '0;
      end
    end else if (run_done) begin
      for (int entry = 0; entry < 8; entry++) begin
        results[entry] <= rank_list[entry];
      end
    end
  end

  // COEFFICIENT WINDOW
  logic coef_access;
  logic coef_wait;

  assign coef_access = acc_req & select_coef & ~running;
  assign coef_busy_event = acc_req & select_coef & running;
  assign coef_fw_we = acc_we;
  assign coef_fw_addr = acc_addr[8:0];
  assign coef_fw_wdata = acc_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_fw_req <= 1'b0;
      coef_wait <= 1'b0;
    end else begin
      coef_fw_req <= coef_access;
      coef_wait <= (coef_wait & ~coef_fw_done) | coef_access;
    end
  end

  // BANK READBACK
  logic        rb_write;
  logic        rb_valid_bank;
  logic        rb_wait;
  logic [15:0] rb_value;
  logic [15:0] rb_result;

  assign rb_write = write & select_rb_addr;
  assign rb_valid_bank = acc_wdata[15:12] <= 4'd8;

  always_comb begin
    rb_value = '0;
    for (int bank = 0; bank < 9; bank++) begin
      rb_value = rb_value | (rb_data[bank] & {16{rb_done[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_req <= 1'b0;
      rb_wait <= 1'b0;
      rb_bank <= '0;
      rb_addr <= '0;
      rb_result <= '0;
    end else begin
      rb_req <= rb_write & rb_valid_bank;
      rb_wait <= (rb_wait & ~(|rb_done)) | (rb_write & rb_valid_bank);
      if (rb_write) begin
        rb_bank <= acc_wdata[15:12];
        rb_addr <= acc_wdata[10:0];
      end
      if (rb_write && !rb_valid_bank) begin
        rb_result <= '0;
      end else if (rb_wait && |rb_done) begin
        rb_result <= rb_value;
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (acc_addr)
      12'h000: read_value = ID_VALUE;
      12'h002: read_value = {16'd0, cfg_sweeps_m1, 2'd0, cfg_ssbs_m1};
      12'h003: read_value = {19'd0, sticky, 5'd0, window_open, primed, running};
      12'h004: read_value = {30'd0, irq_error, done};
      12'h005: read_value = {30'd0, irq_error_enable, irq_enable};
      12'h006: read_value = seg_count;
      12'h007: read_value = lag_count;
      12'h008, 12'h009, 12'h00a, 12'h00b, 12'h00c, 12'h00d, 12'h00e, 12'h00f: read_value = results[acc_addr[2:0]];
      12'h010: read_value = {16'd0, rb_bank, 1'b0, rb_addr};
      12'h011: read_value = {16'd0, rb_result};
      default: read_value = '0;
    endcase
  end

  // COMPLETION
  logic immediate;

  assign immediate = acc_req & ~coef_access & ~(rb_write & rb_valid_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_done <= immediate | (coef_wait & coef_fw_done) | (rb_wait & |rb_done);
      if (immediate) begin
        acc_rdata <= acc_we ? 32'd0 : read_value;
      end else if (coef_wait && coef_fw_done) begin
        acc_rdata <= acc_we ? 32'd0 : coef_fw_rdata;
      end else begin
        acc_rdata <= '0;
      end
    end
  end

endmodule
