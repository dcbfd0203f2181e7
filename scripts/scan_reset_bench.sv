// ============================================================================
// scan_reset_bench.sv  Test-mode reset bypass of a lashio_srp netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_reset_bench;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [73:0]  req_data  = '0;
  logic         res_valid;
  logic [199:0] res_data;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [63:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [63:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b1;
  logic [20:0]  scan_in   = '0;
  logic [20:0]  scan_out;

  lashio_srp dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .req_valid(req_valid),
      .req_ready(req_ready),
      .req_data (req_data),
      .res_valid(res_valid),
      .res_data (res_data),
      .reg_clk  (reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req  (reg_req),
      .reg_write(reg_write),
      .reg_addr (reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack  (reg_ack),
      .reg_rdata(reg_rdata),
      .scan_en  (scan_en),
      .scan_mode(scan_mode),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

  always #0.4 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;
  string first_failure = "";
  string name = "scan_reset";

  initial void'($value$plusargs("name=%s", name));

  task automatic expect_ready(input logic value, input string when);
    if (req_ready !== value) begin
      failures++;
      if (first_failure == "") begin
        first_failure = $sformatf("req_ready %b, expected %b, %s (%0.1f ns)", req_ready, value, when, $realtime);
      end
    end
  endtask

  // With scan_mode high both resets bypass their synchronizers, so req_ready
  // follows rst_n at the next edge and the rest of the core with it
  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    expect_ready(1'b0, "with rst_n low");

    for (int round = 0; round < 3; round++) begin
      @(posedge clk);
      #0.3;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #0.1;
      expect_ready(1'b1, $sformatf("on the third edge after rst_n rose, round %0d", round));
      if (res_valid !== 1'b0) begin
        failures++;
        if (first_failure == "") first_failure = $sformatf("res_valid %b after reset, round %0d", res_valid, round);
      end
      repeat (round + 2) @(posedge clk);
      #0.5;
      rst_n = 1'b0;
      @(posedge clk);
      #0.1;
      expect_ready(1'b0, $sformatf("on the first edge after rst_n fell, round %0d", round));
      repeat (round + 1) @(posedge clk);
    end

    if (failures == 0) begin
      $display("CHECK %s PASS req_ready follows rst_n through the test-mode bypass in 3 rounds", name);
    end else begin
      $display("CHECK %s FAIL %0d misses, first: %s", name, failures, first_failure);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("CHECK %s FAIL cannot run: time limit", name);
    $finish;
  end

endmodule
