// ============================================================================
// srp_secded_enc.sv  Extended Hamming SEC-DED check bit encoder
// ============================================================================

module srp_secded_enc #(
    parameter int DATA_WIDTH  = 57,
    parameter int CHECK_WIDTH = 7
) (
    input  logic [DATA_WIDTH-1:0]  data,
    output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;

  // Data bit k takes the k-th codeword position that is not a power of two
  function automatic int data_position(input int data_index);
    int position;
    position = 1;
    for (int k = 0; k <= data_index; k++) begin
      while ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      if (k < data_index) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [DATA_WIDTH-1:0] cover_mask(input int check_index);
    logic [DATA_WIDTH-1:0] mask;
    int position;
    for (int k = 0; k < DATA_WIDTH; k++) begin
      position = data_position(k);
      mask[k] = ((position >> check_index) % 2) == 1;
    end
    return mask;
  endfunction

  // Hamming check bits
  for (genvar j = 0; j < HAMMING_WIDTH; j++) begin : g_hamming
    localparam logic [DATA_WIDTH-1:0] MASK = cover_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // Overall parity
  assign check[HAMMING_WIDTH] = ^{check[HAMMING_WIDTH-1:0], data};

endmodule
