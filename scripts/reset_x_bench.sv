// ============================================================================
// reset_x_bench.sv  Four-state reset and idle check of lashio_srp
// ============================================================================

`timescale 1ns / 1ps

module reset_x_bench;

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
  logic         scan_mode = 1'b0;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.4 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit     checking = 1'b0;
  int     unknown_count = 0;
  string  first_unknown = "";

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  function automatic void note_unknown(input string name);
    unknown_count++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    end
  endfunction

  // Bits are tested one at a time, because $isunknown on a wide vector is
  // unreliable in Icarus
  always @(negedge clk) begin
    if (checking) begin
      if (unknown(req_ready)) note_unknown("req_ready");
      if (unknown(res_valid)) note_unknown("res_valid");
      for (int i = 0; i < 200; i++) begin
        if (unknown(res_data[i])) note_unknown($sformatf("res_data[%0d]", i));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if (unknown(reg_ack)) note_unknown("reg_ack");
      for (int i = 0; i < 64; i++) begin
        if (unknown(reg_rdata[i])) note_unknown($sformatf("reg_rdata[%0d]", i));
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  string fault = "";
  int    accesses = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [63:0] data,
                        output logic [63:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    accesses++;
    if (waited >= 200 && fault == "") begin
      fault = $sformatf("register access 0x%04h not acknowledged", address);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // ==========================================================================
  // One programmed path: policy, list of one SID, cache, ECMP group, SRGB
  // ==========================================================================

  localparam logic [15:0] ENDPOINT  = 16'h0a51;
  localparam logic [31:0] COLOR     = 32'h0000_0064;
  localparam logic [8:0]  LIST      = 9'd37;
  localparam logic [27:0] SID       = 28'h00_1234a;
  localparam logic [7:0]  GROUP     = 8'd19;
  localparam logic [7:0]  NEIGHBOR  = 8'd77;
  localparam logic [19:0] SID_INDEX = 20'd10;
  localparam logic [19:0] SRGB_BASE = 20'd16000;
  localparam logic [15:0] NEXT_HOP  = 16'h0042;
  localparam logic [9:0]  TAG       = 10'h2c5;

  function automatic logic [8:0] bucket_of(input logic [47:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^ {6'b0, key[47:45]};
  endfunction

  function automatic logic [7:0] set_of(input logic [27:0] sid);
    return sid[7:0] ^ sid[15:8] ^ sid[23:16] ^ {4'b0, sid[27:24]};
  endfunction

  task automatic program_tables(output int ways);
    logic [8:0]   bucket;
    logic [119:0] entry;
    logic [21:0]  path;
    logic [63:0]  config_word;

    access(1'b0, 16'h4020, '0, config_word);
    ways = int'(config_word[2:0]);

    bucket = bucket_of({ENDPOINT, COLOR});
    path   = {1'b1, 8'd1, LIST, 4'd1};
    entry  = {1'b1, ENDPOINT, COLOR, 5'd0, 22'd0, 22'd0, path};
    write_register(16'h0000 | {5'd0, 1'b0, bucket, 1'b0}, entry[63:0]);
    write_register(16'h0000 | {5'd0, 1'b0, bucket, 1'b1}, {8'd0, entry[119:64]});
    write_register(16'h0000 | {5'd0, 1'b1, bucket, 1'b0}, '0);
    write_register(16'h0000 | {5'd0, 1'b1, bucket, 1'b1}, '0);

    write_register(16'h1000 | {5'd0, LIST, 2'd0}, {36'd0, SID});
    for (int word = 1; word < 4; word++) begin
      write_register(16'h1000 | {5'd0, LIST, 2'(word)}, '0);
    end

    for (int way = 0; way < ways; way++) begin
      write_register(16'h2000 + 16'(256 * way) + 16'(set_of(SID)),
                     way == 0 ? {7'd0, 1'b1, SID, GROUP, SID_INDEX} : 64'd0);
    end
    write_register(16'h3000 + 16'(GROUP), {13'd0, 3'd1, 40'd0, NEIGHBOR});
    write_register(16'h3100 + 16'(NEIGHBOR), {7'd0, 1'b1, SRGB_BASE, 20'd1000, NEXT_HOP});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int           results = 0;
  logic [199:0] result_data;

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1) begin
      results++;
      result_data = res_data;
    end
  end

  initial begin
    int ways;
    int waited;

    // Both resets asserted from the start. The outputs are watched from the
    // sixth reg_clk edge on, while both resets are still held.
    #30;
    checking = 1'b1;
    #10;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (40) @(posedge clk);
    program_tables(ways);

    // One request
    @(negedge clk);
    waited = 0;
    while (req_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    req_valid = 1'b1;
    req_data  = {ENDPOINT, COLOR, 16'h1357, TAG};
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = '0;

    repeat (80) @(posedge clk);
    #1;

    if (fault == "" && waited >= 100) fault = "req_ready never rose";
    if (fault == "" && ways == 0) fault = "CONFIG gives no cache ways";
    if (fault == "" && results != 1) fault = $sformatf("%0d results for one request", results);
    if (fault == "" && (result_data[199:190] !== TAG || result_data[189:185] !== 5'd0 ||
                        result_data[19:0] !== SRGB_BASE + SID_INDEX ||
                        result_data[175:160] !== NEXT_HOP)) begin
      fault = $sformatf("result 0x%050h does not resolve the programmed SID", result_data);
    end

    if (unknown_count == 0 && fault == "") begin
      $display("CHECK four_state_reset PASS no unknown bit on req_ready, res_valid, res_data, reg_ack or reg_rdata from 30 ns into reset to %0.0f ns (%0d register accesses, one request resolved, idle)",
               $realtime, accesses);
    end else if (unknown_count != 0) begin
      $display("CHECK four_state_reset FAIL %0d unknown output samples, first %s", unknown_count, first_unknown);
    end else begin
      $display("CHECK four_state_reset FAIL %s", fault);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("CHECK four_state_reset FAIL time-out at %0.0f ns", $realtime);
    $finish;
  end

endmodule
