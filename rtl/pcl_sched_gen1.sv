// Stage-1 probe generator
module pcl_sched_gen1 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         load,
  input  logic [47:0]  load_src,
  input  logic [2:0]   load_src_count,
  input  logic [47:0]  load_dst,
  input  logic [2:0]   load_dst_count,
  input  logic [23:0]  load_port_src,
  input  logic [1:0]   load_port_src_count,
  input  logic [23:0]  load_port_dst,
  input  logic [1:0]   load_port_dst_count,
  input  logic         load_own_addr,
  input  logic         load_own_port,
  input  logic [3:0]   load_slot,

  input  logic [7:0]   lane_free,
  output logic [7:0]   emit,
  output logic [55:0]  emit_entry [8],

  output logic         pending,
  output logic         finishing,
  output logic [2:0]   slot_class
);

  logic [3:0]  slot;
  logic [47:0] src;
  logic [47:0] dst;
  logic [2:0]  dst_count;
  logic [23:0] port_src;
  logic [23:0] port_dst;
  logic [23:0] src_hash [4];
  logic [23:0] dst_hash [4];
  logic [4:0]  address_left;
  logic [3:0]  address_next;
  logic [3:0]  port_left;

  // Hash each address label on its own as the key is loaded. The hash is
  // linear, so a pair's hash is the XOR of its two label hashes, and the
  // stage-1 kind goes with the source half.
  logic [23:0] load_src_hash [4];
  logic [23:0] load_dst_hash [4];

  for (genvar k = 0; k < 4; k++) begin : g_label_hash
    pcl_sched_hash u_src_hash (
      .kind  (2'b01),
      .key   ({load_src[12*k +: 12], 24'h000000}),
      .value (load_src_hash[k])
    );

    pcl_sched_hash u_dst_hash (
      .kind  (2'b00),
      .key   ({12'h000, load_dst[12*k +: 12], 12'h000}),
      .value (load_dst_hash[k])
    );
  end

  // Hold the key's labels, clocked only on a load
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
      src <= '0;
      dst <= '0;
      dst_count <= '0;
      port_src <= '0;
      port_dst <= '0;
      slot <= '0;
      for (int k = 0; k < 4; k++) begin
        src_hash[k] <= '0;
        dst_hash[k] <= '0;
      end
    end else begin
      src <= load_src;
      dst <= load_dst;
      dst_count <= load_dst_count;
      port_src <= load_port_src;
      port_dst <= load_port_dst;
      slot <= load_slot;
      for (int k = 0; k < 4; k++) begin
        src_hash[k] <= load_src_hash[k];
        dst_hash[k] <= load_dst_hash[k];
      end
    end
  end

  // Split a flat pair index into source and destination label numbers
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

  // Build the next four address-pair probes from registers alone
  logic [55:0] upcoming [4];

  for (genvar k = 0; k < 4; k++) begin : g_upcoming
    logic [3:0]  index;
    logic [3:0]  pair;
    logic [23:0] hash;

    assign index = address_next + 4'(k);
    assign pair = pair_of(index, dst_count);
    assign hash = src_hash[pair[3:2]] ^ dst_hash[pair[1:0]];
    assign upcoming[k] = {src[12*pair[3:2] +: 12], dst[12*pair[1:0] +: 12], 12'h000,
                          hash[23:16], bank_of(hash[15:0]), slot, pair};
  end

  // Place them in the free address lanes, in lane order
  logic [2:0] rank [4];
  logic [2:0] address_free;
  logic [2:0] address_emitted;

  always_comb begin
    address_free = '0;
    for (int r = 0; r < 4; r++) begin
      rank[r] = address_free;
      address_free = address_free + 3'(lane_free[r]);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_address
    assign emit[r] = lane_free[r] & (5'(rank[r]) < address_left);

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
    address_emitted = '0;
    for (int r = 0; r < 4; r++) begin
      address_emitted = address_emitted + 3'(emit[r]);
    end
  end

  // Place port pairs in the lane of their combination number
  for (genvar k = 0; k < 4; k++) begin : g_port
    logic [35:0] key;
    logic [23:0] hash;

    assign emit[4 + k] = lane_free[4 + k] & port_left[k];
    assign key = {port_src[12*(k/2) +: 12], port_dst[12*(k%2) +: 12], 12'h000};

    pcl_sched_hash u_hash (
      .kind  (2'b10),
      .key   (key),
      .value (hash)
    );

    assign emit_entry[4 + k] = {key, hash[23:16], bank_of(hash[15:0]), slot, 4'(k)};
  end

  // Track what is left of the key
  logic [3:0] port_need;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_need[k] = load_own_port
                   & (2'(k / 2) < load_port_src_count)
                   & (2'(k % 2) < load_port_dst_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_left <= '0;
      address_next <= '0;
      port_left <= '0;
    end else if (load) begin
      address_left <= load_own_addr ? 5'(load_src_count * load_dst_count) : 5'd0;
      address_next <= '0;
      port_left <= port_need;
    end else begin
      address_left <= address_left - 5'(address_emitted);
      address_next <= address_next + 4'(address_emitted);
      port_left <= port_left & ~emit[7:4];
    end
  end

  assign slot_class = slot[2:0];
  assign pending = (address_left != '0) | (port_left != '0);
  assign finishing = (address_left <= 5'(address_free)) & ((port_left & ~lane_free[7:4]) == '0);

endmodule
