// Stage-2 probe generator
module pcl_sched_gen2 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic [47:0]  load_pair,
  input  logic [2:0]   load_pair_count,
  input  logic [47:0]  load_port,
  input  logic [3:0]   load_port_mask,
  input  logic [11:0]  load_proto,
  input  logic         load_proto_hit,
  input  logic [3:0]   load_slot,
  output logic [4:0]   load_total,

  input  logic [3:0]   lane_free,
  output logic [3:0]   emit,
  output logic [55:0]  emit_entry [4],

  output logic         pending,
  output logic         finishing,
  output logic [2:0]   slot_class
);

  logic [3:0]  slot;
  logic [47:0] pair;
  logic [47:0] port;
  logic [2:0]  port_count;
  logic [11:0] proto;
  logic [4:0]  left;
  logic [3:0]  next;

  // Pack the port-pair hits to the front of the list
  logic [47:0] packed_port;
  logic [2:0]  packed_count;

  // Every select is constant, so that the packing reads alike in every tool
  always_comb begin
    packed_port = '0;
    packed_count = '0;
    for (int k = 0; k < 4; k++) begin
      if (load_port_mask[k]) begin
        for (int place = 0; place < 4; place++) begin
          if (packed_count[1:0] == 2'(place)) begin
            packed_port[12*place +: 12] = load_port[12*k +: 12];
          end
        end
        packed_count = packed_count + 3'd1;
      end
    end
  end

  assign load_total = load_proto_hit ? 5'(load_pair_count * packed_count) : 5'd0;

  // Hold the key's hits, clocked only on a load
  logic key_clk;

  pcl_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (rst) begin
      pair <= '0;
      port <= '0;
      port_count <= '0;
      proto <= '0;
      slot <= '0;
    end else begin
      pair <= load_pair;
      port <= packed_port;
      port_count <= packed_count;
      proto <= load_proto;
      slot <= load_slot;
    end
  end

  // Split a flat index into pair-hit and port-hit numbers
  function automatic logic [3:0] pair_of(input logic [3:0] index, input logic [2:0] width);
    logic [1:0] i;
    logic [1:0] j;
    case (width)
      3'd1: begin
        i = index[1:0];
        j = 2'd0;
      end
      3'd2: begin
        i = index[2:1];
        j = {1'b0, index[0]};
      end
      3'd3: begin
        i = 2'(index / 4'd3);
        j = 2'(index % 4'd3);
      end
      default: begin
        i = index[3:2];
        j = index[1:0];
      end
    endcase
    return {i, j};
  endfunction

  // Take the bank as (h[15:0] * 12) >> 16
  function automatic logic [3:0] bank_of(input logic [15:0] hash);
    return 4'(({4'h0, hash} * 20'd12) >> 16);
  endfunction

  // Build the next four final probes from registers alone
  // The hash is an XOR of one constant per set key bit, so the hash of a key
  // is the XOR of the hashes of its address pair, its port pair and its
  // protocol (with the kind's bits). Each part is hashed from its register
  // alongside the pair and port select, and the select then picks hashes, so
  // that only one XOR follows it.
  logic [23:0] pair_hash [4];
  logic [23:0] port_hash [4];
  logic [23:0] proto_hash;

  for (genvar n = 0; n < 4; n++) begin : g_part_hash
    pcl_sched_hash u_pair_hash (
      .kind  (2'b00),
      .key   ({pair[12*n +: 12], 24'h0}),
      .value (pair_hash[n])
    );
    pcl_sched_hash u_port_hash (
      .kind  (2'b00),
      .key   ({12'h0, port[12*n +: 12], 12'h0}),
      .value (port_hash[n])
    );
  end

  pcl_sched_hash u_proto_hash (
    .kind  (2'b11),
    .key   ({24'h0, proto}),
    .value (proto_hash)
  );

  logic [55:0] upcoming [4];

  for (genvar k = 0; k < 4; k++) begin : g_upcoming
    logic [3:0]  index;
    logic [3:0]  which;
    logic [35:0] key;
    logic [23:0] hash;

    assign index = next + 4'(k);
    assign which = pair_of(index, port_count);
    assign key = {pair[12*which[3:2] +: 12], port[12*which[1:0] +: 12], proto};
    assign hash = pair_hash[which[3:2]] ^ port_hash[which[1:0]] ^ proto_hash;

    assign upcoming[k] = {key, hash[23:16], bank_of(hash[15:0]), slot, 4'h0};
  end

  // Place them in the free lanes, in lane order
  logic [2:0] rank [4];
  logic [2:0] free_count;
  logic [2:0] emitted;

  always_comb begin
    free_count = '0;
    for (int r = 0; r < 4; r++) begin
      rank[r] = free_count;
      free_count = free_count + 3'(lane_free[r]);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_final
    assign emit[r] = lane_free[r] & (5'(rank[r]) < left);

    always_comb begin
      emit_entry[r] = upcoming[0];
      for (int k = 1; k <= r; k++) begin
        if (rank[r] == 3'(k)) begin
          emit_entry[r] = upcoming[k];
        end
      end
    end
  end

  always_comb begin
    emitted = '0;
    for (int r = 0; r < 4; r++) begin
      emitted = emitted + 3'(emit[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      left <= '0;
      next <= '0;
    end else if (load) begin
      left <= load_total;
      next <= '0;
    end else begin
      left <= left - 5'(emitted);
      next <= next + 4'(emitted);
    end
  end

  assign slot_class = slot[2:0];
  assign pending = left != '0;
  assign finishing = left <= 5'(free_count);

endmodule
