// ============================================================================
// srp_request_stage.sv  Request register, credit and write slot
// ============================================================================

module srp_request_stage (
    input  logic        clk,
    input  logic        ready_rst_n,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [73:0] req_data,
    input  logic        write_pending,
    output logic        write_taken,
    input  logic        stage1_valid,
    input  logic        stage2_valid,
    input  logic        stage3_valid,
    input  logic [3:0]  queue_count,
    input  logic        queue_dequeue,
    output logic        stage0_valid,
    output logic        stage0_write,
    output logic [73:0] stage0_request
);

  localparam int QUEUE_DEPTH = 8;

  logic       write_slot;
  logic       accept;
  logic       load;
  logic [4:0] occupancy;
  logic       credit;
  logic       request_clk;

  assign accept = req_valid & req_ready;
  assign load = accept | write_slot;

  // Credit check
  // Operations in stages 0 to 3 each need a queue entry, and one more is kept
  // for the transfer that req_ready offers next. The sum leaves out this
  // edge's load, so req_valid only meets the final select.
  assign occupancy = 5'(queue_count)
                   + 5'(stage3_valid)
                   - 5'(queue_dequeue)
                   + 5'(stage0_valid)
                   + 5'(stage1_valid)
                   + 5'(stage2_valid);
  assign credit = load ? (occupancy < 5'(QUEUE_DEPTH - 1)) : (occupancy < 5'(QUEUE_DEPTH));

  // A pending table write takes the next free slot ahead of requests
  assign write_taken = write_pending & credit & ready_rst_n;

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      req_ready  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      req_ready  <= credit & ~write_taken;
      write_slot <= write_taken;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_write <= 1'b0;
    end else begin
      stage0_valid <= load;
      stage0_write <= write_slot;
    end
  end

  srp_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (accept),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    stage0_request <= req_data;
  end

endmodule
