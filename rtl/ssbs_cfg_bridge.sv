// Four-phase crossing of the register port into the compute clock.
module ssbs_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_port_rst_n,
  input  logic        cfg_core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_req,
  output logic        acc_we,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // PORT CAPTURE
  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_port_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    port_we <= cfg_we;
    port_addr <= cfg_addr;
    port_wdata <= cfg_wdata;
  end

  // CONFIGURATION HALF
  logic        request_level;
  logic        ack_seen;
  logic        take;
  logic        give_ack;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] read_hold;
  logic [31:0] port_rdata;

  // take and give_ack are formed from registers only. A reset synchronizer output falls at any point of a cycle,
  // and the registers that it does not reset would otherwise take different views of it at one edge.
  assign take = port_req & ~request_level & ~ack_seen;
  assign give_ack = port_req & request_level & ack_seen & ~cfg_ack;

`ifndef SYNTHESIS
  // Simulation check that the two decisions change only at a cfg_clk edge. A change between edges would reach
  // the registers that they steer at different times in silicon, though a zero-delay run sees one decision.
  realtime decision_edge_time = 0.0;

  always @(posedge cfg_clk)
    decision_edge_time = $realtime;

  always @(take or give_ack)
    if ($realtime != decision_edge_time)
      $error("cfg bridge: take or give_ack changed %0.3f ns after a cfg_clk edge", $realtime - decision_edge_time);
`endif

  ssbs_sync u_ack_sync (
    .clk     (cfg_clk),
    .rst_n   (cfg_core_rst_n),
    .async_in(ack_level),
    .sync_out(ack_seen)
  );

  // The request level falls on the acknowledge actually given. An acknowledge lost to a port reset
  // leaves it at 1, and the access is answered once the held request is seen after the release.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_core_rst_n) begin
      request_level <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (cfg_ack) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      held_we <= port_we;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  // PORT ACKNOWLEDGE
  always_ff @(posedge cfg_clk) begin
    if (!cfg_port_rst_n || !cfg_core_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= give_ack;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (give_ack) begin
      port_rdata <= read_hold;
    end
  end

  // The read data register is not reset but masked by cfg_ack, so its bits never decide apart from cfg_ack.
  assign cfg_rdata = port_rdata & {32{cfg_ack}};

  // COMPUTE HALF
  logic request_seen;
  logic active;
  logic start;

  assign start = request_seen & ~ack_level & ~active;

  ssbs_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req <= 1'b0;
      active <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      acc_req <= start;
      active <= (active & ~acc_done) | start;
      if (acc_done) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      read_hold <= acc_rdata;
    end
  end

endmodule
