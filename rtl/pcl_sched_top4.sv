// Top-four address-pair merge
module pcl_sched_top4 (
  input  logic [111:0] old_top,
  input  logic [2:0]   old_kept,
  input  logic         old_over,
  input  logic [3:0]   new_valid,
  input  logic [27:0]  new_entry [4],
  input  logic [3:0]   new_wins_old [4],
  input  logic [3:0]   new_wins_new [4],
  output logic [111:0] top,
  output logic [2:0]   kept,
  output logic         over,
  output logic [3:0]   old_at [4],
  output logic [3:0]   new_at [4]
);

  // An entry is {label, priority, combination}. The higher priority wins,
  // then the lower combination number, which is unique within a key. The
  // compares arrive registered: new_wins_old[m][q] is high when new entry m
  // beats old entry q, and new_wins_new[m][n] when it beats new entry n.
  logic [27:0] old_entry [4];
  logic [3:0]  old_valid;
  logic [2:0]  old_rank [4];
  logic [2:0]  new_rank [4];
  logic [3:0]  total;

  for (genvar q = 0; q < 4; q++) begin : g_old
    assign old_entry[q] = old_top[28*q +: 28];
    assign old_valid[q] = 3'(q) < old_kept;
  end

  // Rank every entry by the entries that beat it
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      old_rank[q] = 3'(q);
      for (int m = 0; m < 4; m++) begin
        old_rank[q] = old_rank[q] + 3'(new_valid[m] & new_wins_old[m][q]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      new_rank[m] = '0;
      for (int q = 0; q < 4; q++) begin
        new_rank[m] = new_rank[m] + {2'b00, old_valid[q] & ~new_wins_old[m][q]};
      end
      for (int n = 0; n < 4; n++) begin
        new_rank[m] = new_rank[m] + 3'(new_valid[n] & new_wins_new[n][m]);
      end
    end
  end

  // Place the four best in order
  always_comb begin
    top = '0;
    for (int k = 0; k < 4; k++) begin
      old_at[k] = '0;
      new_at[k] = '0;
      for (int q = 0; q < 4; q++) begin
        old_at[k][q] = old_valid[q] && old_rank[q] == 3'(k);
        if (old_at[k][q]) begin
          top[28*k +: 28] = top[28*k +: 28] | old_entry[q];
        end
      end
      for (int m = 0; m < 4; m++) begin
        new_at[k][m] = new_valid[m] && new_rank[m] == 3'(k);
        if (new_at[k][m]) begin
          top[28*k +: 28] = top[28*k +: 28] | new_entry[m];
        end
      end
    end
  end

  // Count the hits, and flag overflow beyond four
  always_comb begin
    total = 4'(old_kept);
    for (int m = 0; m < 4; m++) begin
      total = total + 4'(new_valid[m]);
    end
  end

  assign kept = (total > 4'd4) ? 3'd4 : total[2:0];
  assign over = old_over | (total > 4'd4);

endmodule
