// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import atc_pkg::*;

  // ==========================================================================
  // Clocks, resets and inputs
  // ==========================================================================

  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        presetn = 1'b0;

  logic        dma_req_valid   [2];
  logic [5:0]  dma_req_iface   [2];
  logic [27:0] dma_req_vpn     [2];
  logic [7:0]  dma_req_tag     [2];
  logic        dma_rsp_ready   [2];
  logic [1:0]  cpl_valid       = 2'b00;
  logic        walk_req_ready  = 1'b1;
  logic        walk_fill_valid = 1'b0;
  logic [6:0]  walk_fill_id    = 7'h0;
  logic [35:0] walk_fill_ppn   = 36'h0;
  logic        tdisp_valid     = 1'b0;
  logic [5:0]  tdisp_iface     = 6'h0;
  logic [1:0]  tdisp_state     = 2'b00;
  logic        psel            = 1'b0;
  logic        penable         = 1'b0;
  logic [11:0] paddr           = 12'h0;

  wire         dma_req_ready   [2];
  wire         dma_rsp_valid   [2];
  wire  [5:0]  dma_rsp_status  [2];
  wire         cpl_ready;
  wire         walk_req_valid;
  wire  [6:0]  walk_req_id;
  wire         walk_fill_ready;
  wire         tdisp_ready;
  wire  [1:0]  tdisp_status;
  wire         tdisp_done_valid;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  hazel_atc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dma0_req_valid   (dma_req_valid[0]),
    .dma0_req_ready   (dma_req_ready[0]),
    .dma0_req_iface   (dma_req_iface[0]),
    .dma0_req_vpn     (dma_req_vpn[0]),
    .dma0_req_tag     (dma_req_tag[0]),
    .dma0_req_write   (1'b0),
    .dma0_req_trusted (1'b0),
    .dma1_req_valid   (dma_req_valid[1]),
    .dma1_req_ready   (dma_req_ready[1]),
    .dma1_req_iface   (dma_req_iface[1]),
    .dma1_req_vpn     (dma_req_vpn[1]),
    .dma1_req_tag     (dma_req_tag[1]),
    .dma1_req_write   (1'b0),
    .dma1_req_trusted (1'b0),
    .dma0_rsp_valid   (dma_rsp_valid[0]),
    .dma0_rsp_ready   (dma_rsp_ready[0]),
    .dma0_rsp_tag     (),
    .dma0_rsp_ppn     (),
    .dma0_rsp_iface   (),
    .dma0_rsp_epoch   (),
    .dma0_rsp_status  (dma_rsp_status[0]),
    .dma1_rsp_valid   (dma_rsp_valid[1]),
    .dma1_rsp_ready   (dma_rsp_ready[1]),
    .dma1_rsp_tag     (),
    .dma1_rsp_ppn     (),
    .dma1_rsp_iface   (),
    .dma1_rsp_epoch   (),
    .dma1_rsp_status  (dma_rsp_status[1]),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_iface0       (6'd1),
    .cpl_iface1       (6'd1),
    .cpl_epoch0       (4'd0),
    .cpl_epoch1       (4'd0),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_id      (walk_req_id),
    .walk_req_iface   (),
    .walk_req_vpn     (),
    .walk_req_trusted (),
    .walk_req_write   (),
    .walk_fill_valid  (walk_fill_valid),
    .walk_fill_ready  (walk_fill_ready),
    .walk_fill_id     (walk_fill_id),
    .walk_fill_ppn    (walk_fill_ppn),
    .walk_fill_perm   (2'b11),
    .walk_fill_fault  (1'b0),
    .tdisp_valid      (tdisp_valid),
    .tdisp_ready      (tdisp_ready),
    .tdisp_iface      (tdisp_iface),
    .tdisp_state      (tdisp_state),
    .tdisp_status     (tdisp_status),
    .tdisp_done_valid (tdisp_done_valid),
    .tdisp_done_ready (1'b1),
    .tdisp_done_iface (),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (1'b0),
    .paddr            (paddr),
    .pwdata           (32'h0),
    .pstrb            (4'h0),
    .pprot            (3'h0),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (20'h0),
    .scan_out         ()
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Checks: every control output known in every cycle once checking starts
  // ==========================================================================

  bit     checking;
  int     failures;
  longint cycle;

  task automatic expect_known(logic value, string name);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("XCHECK FAIL at %0.1f ns, cycle %0d: %s is %b", $realtime, cycle, name, value);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      expect_known(dma_req_ready[0], "dma0_req_ready");
      expect_known(dma_req_ready[1], "dma1_req_ready");
      expect_known(dma_rsp_valid[0], "dma0_rsp_valid");
      expect_known(dma_rsp_valid[1], "dma1_rsp_valid");
      for (int b = 0; b < 6; b++) begin
        expect_known(dma_rsp_status[0][b], $sformatf("dma0_rsp_status[%0d]", b));
        expect_known(dma_rsp_status[1][b], $sformatf("dma1_rsp_status[%0d]", b));
      end
      expect_known(cpl_ready, "cpl_ready");
      expect_known(walk_req_valid, "walk_req_valid");
      expect_known(walk_fill_ready, "walk_fill_ready");
      expect_known(tdisp_ready, "tdisp_ready");
      expect_known(tdisp_status[0], "tdisp_status[0]");
      expect_known(tdisp_status[1], "tdisp_status[1]");
      expect_known(tdisp_done_valid, "tdisp_done_valid");
    end
  end

  always @(negedge pclk)
    if (checking) begin
      expect_known(pready, "pready");
      expect_known(pslverr, "pslverr");
    end

  // ==========================================================================
  // Neighbours: a walker answering after ten cycles, responses always taken
  // ==========================================================================

  logic [6:0] walk_ids [$];
  longint     walk_due [$];

  always @(posedge clk) begin
    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      walk_ids.push_back(walk_req_id);
      walk_due.push_back(cycle + 10);
    end
    #0.2;
    walk_fill_valid = 1'b0;
    if (walk_due.size() > 0 && walk_due[0] <= cycle && rst_n) begin
      walk_fill_valid = 1'b1;
      walk_fill_id    = walk_ids.pop_front();
      walk_fill_ppn   = {29'h0, walk_fill_id} + 36'h1000;
      void'(walk_due.pop_front());
    end
  end

  task automatic lookup(int port, logic [5:0] iface, logic [27:0] vpn, logic [7:0] tag);
    @(posedge clk);
    #0.2;
    dma_req_valid[port] = 1'b1;
    dma_req_iface[port] = iface;
    dma_req_vpn[port]   = vpn;
    dma_req_tag[port]   = tag;
    do @(posedge clk); while (dma_req_ready[port] !== 1'b1);
    #0.2;
    dma_req_valid[port] = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    #1.0;
    psel  = 1'b1;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    failures = 0;
    checking = 1'b0;
    cycle    = 0;
    for (int p = 0; p < 2; p++) begin
      dma_req_valid[p] = 1'b0;
      dma_req_iface[p] = 6'h0;
      dma_req_vpn[p]   = 28'h0;
      dma_req_tag[p]   = 8'h0;
      dma_rsp_ready[p] = 1'b1;
    end

    // Both resets at their minimum length, released apart
    #70.3;
    presetn = 1'b1;
    #2.6;
    rst_n = 1'b1;
    checking = 1'b1;
    $display("XCHECK checking from %0.1f ns", $realtime);

    // Misses in every slice, then hits and an idle slot after each
    for (int k = 0; k < 16; k++)
      lookup(k % 2, 6'd1, {18'h0, 2'b00, k[5:0], 2'b00} ^ {26'h0, k[1:0]}, k[7:0]);
    repeat (60) @(posedge clk);
    for (int k = 0; k < 16; k++) begin
      lookup(k % 2, 6'd1, {18'h0, 2'b00, k[5:0], 2'b00} ^ {26'h0, k[1:0]}, 8'(k + 16));
      @(posedge clk);
    end

    // A transition and register reads
    @(posedge clk);
    #0.2;
    tdisp_valid = 1'b1;
    tdisp_iface = 6'd1;
    tdisp_state = 2'd1;
    do @(posedge clk); while (tdisp_ready !== 1'b1);
    #0.2;
    tdisp_valid = 1'b0;
    apb_read(12'h000);
    apb_read(12'h014);
    repeat (100) @(posedge clk);

    if (failures == 0) begin
      $display("XCHECK PASS: every control output known for %0d cycles after reset", cycle);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown samples of control outputs", failures);
    $fatal(1, "control outputs unknown after reset");
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
