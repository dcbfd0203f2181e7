// ============================================================================
// srp_dispatch_queue.sv  Eight-entry dispatch queue with long-list hold
// ============================================================================

module srp_dispatch_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enqueue,
    input  logic        entry_write,
    input  logic [2:0]  entry_status,
    input  logic [8:0]  entry_list,
    input  logic [3:0]  entry_length,
    input  logic        entry_long,
    input  logic [15:0] entry_flow_hash,
    input  logic [9:0]  entry_tag,
    output logic        dequeue,
    output logic [3:0]  count,
    output logic        head_write,
    output logic [2:0]  head_status,
    output logic [8:0]  head_list,
    output logic [3:0]  head_length,
    output logic        head_long,
    output logic [15:0] head_flow_hash,
    output logic [9:0]  head_tag
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 44;

  logic [ENTRY_WIDTH-1:0] storage   [DEPTH];
  logic [ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0] head;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic                   hold;

  assign entry = {entry_write, entry_status, entry_list, entry_length, entry_long, entry_flow_hash, entry_tag};

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    srp_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (enqueue && (write_pointer == 3'(i))),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= entry;
    end

    assign storage[i] = value;
  end

  // Head and dequeue
  // A long list keeps the head for a second cycle while the lanes take its
  // second group of SIDs.
  assign head = storage[read_pointer];
  assign {head_write, head_status, head_list, head_length, head_long, head_flow_hash, head_tag} = head;
  assign dequeue = (count != 4'd0) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      hold          <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(enqueue);
      read_pointer  <= read_pointer + 3'(dequeue);
      count         <= count + 4'(enqueue) - 4'(dequeue);
      hold          <= dequeue & head_long;
    end
  end

  // Overflow check, from the first reset on, because the count is undefined
  // before it. The flag has no load in synthesis.
  logic check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_armed && rst_n) begin
      assert (!(enqueue && !dequeue && (count == 4'(DEPTH))));
    end
  end

endmodule
