// Label queue
module pcl_sched_labels #(
  parameter int DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         lab_valid,
  input  logic [51:0]  lab_src_addr,
  input  logic [51:0]  lab_dst_addr,
  input  logic [51:0]  lab_src_port,
  input  logic [51:0]  lab_dst_port,
  input  logic         lab_proto_hit,
  input  logic [11:0]  lab_proto,

  input  logic         pop,
  output logic         head_valid,
  output logic [172:0] head,
  output logic         head_load,
  output logic [172:0] next_head
);

  // The head register holds one key, the shift queue behind it the rest
  localparam int BEHIND = DEPTH - 1;
  localparam int CW = $clog2(DEPTH);

  logic [172:0] entry [BEHIND];
  logic [CW-1:0] fill;
  logic          queued;
  logic [172:0]  capped;

  // Clear labels beyond the cap, keep count and flag as the set's identity
  function automatic logic [51:0] address_set(input logic [51:0] set);
    logic [51:0] result;
    result = {set[51:48], 48'h0};
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < set[50:48]) begin
        result[12*i +: 12] = set[12*i +: 12];
      end
    end
    return result;
  endfunction

  function automatic logic [27:0] port_set(input logic [51:0] set);
    logic [27:0] result;
    result = {set[51:48], 24'h0};
    for (int i = 0; i < 2; i++) begin
      if (3'(i) < set[50:48]) begin
        result[12*i +: 12] = set[12*i +: 12];
      end
    end
    return result;
  endfunction

  assign capped = {
    address_set(lab_src_addr),
    address_set(lab_dst_addr),
    port_set(lab_src_port),
    port_set(lab_dst_port),
    lab_proto_hit,
    lab_proto & {12{lab_proto_hit}}
  };

  // Feed the head from the queue, or straight from the engines when it is empty
  logic shift;
  logic store;

  assign queued = fill != '0;
  assign next_head = queued ? entry[0] : capped;
  assign head_load = (queued | lab_valid) & (~head_valid | pop);
  assign shift = head_load & queued;
  assign store = lab_valid & (queued | ~head_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  logic head_clk;

  pcl_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= next_head;
    end
  end

  // Shift the queue on a head load and write behind the last entry. The data
  // select uses only the registered fill, so that the late pop reaches just the
  // clock gates.
  for (genvar i = 0; i < BEHIND; i++) begin : g_entry
    logic         write;
    logic         entry_clk;
    logic [172:0] incoming;
    logic [172:0] stored;

    if (i + 1 < BEHIND) begin : g_inner
      assign write = (shift & (CW'(i + 1) < fill))
                   | (store & (CW'(i) == fill - CW'(shift)));
      assign incoming = (CW'(i + 1) < fill) ? entry[i + 1] : capped;
    end else begin : g_last
      assign write = store & (CW'(i) == fill - CW'(shift));
      assign incoming = capped;
    end

    pcl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= incoming;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
    end else begin
      fill <= fill + CW'(store) - CW'(shift);
    end
  end

  // Check that credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !shift && fill == CW'(BEHIND)))
        else $error("label queue overrun");
      assert (!(pop && !head_valid))
        else $error("label queue underrun");
    end
  end

endmodule
