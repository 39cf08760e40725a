module ds_plru (
  input  logic [6:0] tree,
  input  logic [2:0] access_way,
  input  logic [7:0] allowed,
  output logic [6:0] updated,
  output logic [2:0] victim
);

  // access: every node on the path points away from the way
  always_comb begin
    updated = tree;
    updated[0] = ~access_way[2];
    updated[1 + access_way[2]] = ~access_way[1];
    updated[3 + access_way[2:1]] = ~access_way[0];
  end

  // victim: follow the pointers, but never into a half without an allowed way
  logic [1:0] half_any;
  logic [3:0] pair_any;
  logic       upper;
  logic       right;
  logic       odd;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_any[h] = |allowed[4 * h +: 4];
    end
    for (int p = 0; p < 4; p++) begin
      pair_any[p] = |allowed[2 * p +: 2];
    end
    upper = tree[0] ? half_any[1] | ~half_any[0] : ~half_any[0] & half_any[1];
    if (tree[1 + upper]) begin
      right = pair_any[2 * upper + 1] | ~pair_any[2 * upper];
    end else begin
      right = ~pair_any[2 * upper] & pair_any[2 * upper + 1];
    end
    if (tree[3 + {upper, right}]) begin
      odd = allowed[{upper, right, 1'b1}] | ~allowed[{upper, right, 1'b0}];
    end else begin
      odd = ~allowed[{upper, right, 1'b0}] & allowed[{upper, right, 1'b1}];
    end
    victim = {upper, right, odd};
  end

endmodule
