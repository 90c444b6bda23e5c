// Bank image and lookup
`timescale 1ns/1ps

module pcl_tb_bank_image;

  localparam logic [23:0] Q [0:37] = '{
    24'h24B63A, 24'h9A74AB, 24'hE1B3AC, 24'h174626, 24'hADBBAF, 24'hD75123, 24'h94501A, 24'h751A71,
    24'h573F6C, 24'hEA7191, 24'hD2EA5D, 24'hB4CF31, 24'h0F4E18, 24'h43C23E, 24'h8A56BC, 24'hE1F2D2,
    24'hC01FEF, 24'h8CA751, 24'hBBE422, 24'hCDF49D, 24'h95B972, 24'hC0494F, 24'hDFC4DB, 24'hD703D9,
    24'h219E6F, 24'h680239, 24'hCD666E, 24'h1E9EAE, 24'hA30B2B, 24'h0D22C8, 24'hDFD022, 24'hA31F2F,
    24'h9E740C, 24'hE04DE3, 24'hDE38ED, 24'hB9938C, 24'hCB9168, 24'h3DB87B
  };

  // Words by bank, row and word, as their addresses order them
  logic [31:0] words [0:12287];

  // Draw that placed each entry, -1 for none
  int owner [0:6143];

  task automatic clear();
    foreach (words[i])
      words[i] = '0;
    foreach (owner[i])
      owner[i] = -1;
  endtask

  function automatic logic [23:0] hash(logic [1:0] kind, logic [35:0] key);
    logic [37:0] x;
    logic [23:0] h;
    x = {kind, key};
    h = '0;
    for (int i = 0; i < 38; i++)
      if (x[i])
        h ^= Q[i];
    return h;
  endfunction

  // Row of a probe, numbered bank * 256 + row
  function automatic int row_of(logic [1:0] kind, logic [35:0] key);
    logic [23:0] h;
    h = hash(kind, key);
    return int'((32'(h[15:0]) * 32'd12) >> 16) * 256 + int'(h[23:16]);
  endfunction

  function automatic int bank_of(logic [1:0] kind, logic [35:0] key);
    return row_of(kind, key) / 256;
  endfunction

  function automatic logic [17:0] entry_address(int row, int slot);
    return 18'h10000 + 18'(16 * row + 8 * slot);
  endfunction

  // Keep a write to a bank word
  function automatic void note(logic [17:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    int index;
    if (address < 18'h10000 || address >= 18'h1C000)
      return;
    index = int'(address - 18'h10000) >> 2;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        words[index][8 * i +: 8] = data[8 * i +: 8];
  endfunction

  // Best entry of a probe's row that equals its kind and key
  function automatic bit lookup(input logic [1:0] kind, input logic [35:0] key, output logic [13:0] result,
                                output logic [11:0] rank);
    int row;
    logic [63:0] entry;
    bit found;
    row = row_of(kind, key);
    found = 0;
    result = '0;
    rank = '0;
    for (int slot = 0; slot < 2; slot++) begin
      entry = {words[4 * row + 2 * slot + 1], words[4 * row + 2 * slot]};
      if (entry[63:62] == kind && entry[61:26] == key &&
          (!found || entry[11:0] > rank || (entry[11:0] == rank && entry[25:12] < result))) begin
        result = entry[25:12];
        rank = entry[11:0];
        found = 1;
      end
    end
    return found;
  endfunction

  // Take a slot of a row that no entry of this draw holds, or return -1
  function automatic int take_slot(int row, int draw);
    for (int slot = 0; slot < 2; slot++)
      if (owner[2 * row + slot] < draw) begin
        owner[2 * row + slot] = draw;
        return slot;
      end
    return -1;
  endfunction

  // Classify a key from its label sets and its protocol label
  // An engine's labels stand at 4 * engine + i, and every count is within
  // its engine's cap, so only more than four address-pair hits set overflow.
  function automatic void classify(input logic [11:0] labels [0:15], input int counts [0:3],
                                   input logic [11:0] protocol, output logic [15:0] outcome, output int probes);
    logic [11:0] pair_label [0:15];
    logic [11:0] pair_rank [0:15];
    bit pair_hit [0:15];
    bit taken [0:15];
    logic [11:0] kept [$];
    logic [11:0] port_hit [$];
    logic [13:0] result;
    logic [11:0] rank;
    logic [13:0] best_rule;
    logic [11:0] best_rank;
    bit hit;
    int hits;
    int best;

    // Look up the address pairs by combination number
    probes = 0;
    hits = 0;
    for (int c = 0; c < 16; c++) begin
      pair_hit[c] = 0;
      taken[c] = 0;
    end
    for (int i = 0; i < counts[0]; i++)
      for (int j = 0; j < counts[1]; j++) begin
        probes++;
        pair_hit[4 * i + j] = lookup(2'b01, {labels[i], labels[4 + j], 12'h000}, result, rank);
        pair_label[4 * i + j] = result[11:0];
        pair_rank[4 * i + j] = rank;
        if (pair_hit[4 * i + j])
          hits++;
      end

    // Keep the four best, by priority and then by the lower combination number
    kept = {};
    for (int k = 0; k < 4; k++) begin
      best = -1;
      for (int c = 0; c < 16; c++)
        if (pair_hit[c] && !taken[c] && (best < 0 || pair_rank[c] > pair_rank[best]))
          best = c;
      if (best >= 0) begin
        taken[best] = 1;
        kept.push_back(pair_label[best]);
      end
    end

    // Look up the port pairs
    port_hit = {};
    for (int i = 0; i < counts[2]; i++)
      for (int j = 0; j < counts[3]; j++) begin
        probes++;
        if (lookup(2'b10, {labels[8 + i], labels[12 + j], 12'h000}, result, rank))
          port_hit.push_back(result[11:0]);
      end

    // Cross the kept pairs with the port-pair hits
    hit = 0;
    best_rule = '0;
    best_rank = '0;
    foreach (kept[a])
      foreach (port_hit[p]) begin
        probes++;
        if (lookup(2'b11, {kept[a], port_hit[p], protocol}, result, rank) &&
            (!hit || rank > best_rank || (rank == best_rank && result < best_rule))) begin
          best_rule = result;
          best_rank = rank;
          hit = 1;
        end
      end
    outcome = {best_rule, hit, hits > 4};
  endfunction

  // Classify a key with four labels in each address engine and one in each port engine
  function automatic void classify_wide(input logic [11:0] sources [0:3], input logic [11:0] destinations [0:3],
                                        input logic [11:0] source_port, input logic [11:0] destination_port,
                                        input logic [11:0] protocol, output logic [15:0] outcome,
                                        output int probes);
    logic [11:0] pair_label [0:15];
    logic [11:0] pair_rank [0:15];
    bit pair_hit [0:15];
    bit taken [0:15];
    logic [11:0] kept [$];
    logic [13:0] result;
    logic [11:0] rank;
    logic [11:0] port_pair;
    logic [13:0] best_rule;
    logic [11:0] best_rank;
    bit port_hit;
    bit hit;
    int hits;
    int best;

    // Look up all sixteen address pairs
    hits = 0;
    for (int c = 0; c < 16; c++) begin
      pair_hit[c] = lookup(2'b01, {sources[c / 4], destinations[c % 4], 12'h000}, result, rank);
      pair_label[c] = result[11:0];
      pair_rank[c] = rank;
      taken[c] = 0;
      if (pair_hit[c])
        hits++;
    end

    // Keep the four best, by priority and then by the lower combination number
    kept = {};
    for (int k = 0; k < 4; k++) begin
      best = -1;
      for (int c = 0; c < 16; c++)
        if (pair_hit[c] && !taken[c] && (best < 0 || pair_rank[c] > pair_rank[best]))
          best = c;
      if (best >= 0) begin
        taken[best] = 1;
        kept.push_back(pair_label[best]);
      end
    end

    // Cross the kept pairs with the port pair
    port_hit = lookup(2'b10, {source_port, destination_port, 12'h000}, result, rank);
    port_pair = result[11:0];
    probes = 17;
    hit = 0;
    best_rule = '0;
    best_rank = '0;
    if (port_hit)
      foreach (kept[a]) begin
        probes++;
        if (lookup(2'b11, {kept[a], port_pair, protocol}, result, rank) &&
            (!hit || rank > best_rank || (rank == best_rank && result < best_rule))) begin
          best_rule = result;
          best_rank = rank;
          hit = 1;
        end
      end
    outcome = {best_rule, hit, hits > 4};
  endfunction

endmodule
