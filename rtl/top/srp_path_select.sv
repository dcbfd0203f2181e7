// ============================================================================
// srp_path_select.sv  Active candidate path of one policy entry
// ============================================================================

module srp_path_select (
    input  logic [65:0] entry,
    output logic        found,
    output logic [8:0]  list,
    output logic [3:0]  length
);

  logic [21:0] path0;
  logic [21:0] path1;
  logic [21:0] path2;
  logic        prefer0_over1;
  logic        prefer0_over2;
  logic        prefer1_over2;
  logic        choose0;
  logic        choose1;

  assign path0 = entry[21:0];
  assign path1 = entry[43:22];
  assign path2 = entry[65:44];

  // Pairwise preference, compared in parallel
  // A tie goes to the lower-numbered path.
  assign prefer0_over1 = path0[21] & (~path1[21] | (path0[20:13] >= path1[20:13]));
  assign prefer0_over2 = path0[21] & (~path2[21] | (path0[20:13] >= path2[20:13]));
  assign prefer1_over2 = path1[21] & (~path2[21] | (path1[20:13] >= path2[20:13]));

  assign choose0 = prefer0_over1 & prefer0_over2;
  assign choose1 = ~prefer0_over1 & prefer1_over2;

  assign found = path0[21] | path1[21] | path2[21];

  assign list = choose0 ? path0[12:4] : choose1 ? path1[12:4] : path2[12:4];
  assign length = choose0 ? path0[3:0] : choose1 ? path1[3:0] : path2[3:0];

endmodule
