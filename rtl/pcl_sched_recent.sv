// Recent key table
module pcl_sched_recent #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [103:0]     key_addr,
  input  logic [55:0]      key_port,
  input  logic [12:0]      key_proto,
  input  logic             key_load,
  input  logic [172:0]     next_key,
  input  logic             enable,

  output logic             whole_match,
  output logic [4:0]       whole_root,
  output logic [3:0]       whole_addr_owner,
  output logic [3:0]       whole_port_owner,
  output logic             whole_addr_ok,
  output logic             whole_port_ok,
  output logic             addr_match,
  output logic [3:0]       addr_owner,
  output logic             port_match,
  output logic [3:0]       port_owner,

  input  logic             push,
  input  logic [3:0]       push_addr_owner,
  input  logic [3:0]       push_port_owner,
  input  logic [4:0]       push_root,
  input  logic             push_addr_ok,
  input  logic             push_port_ok,

  input  logic [SLOTS-1:0] slot_free,
  input  logic             retire_taken,
  input  logic [4:0]       retire_ctx,
  input  logic             bank_write
);

  logic [172:0] parts [4];
  logic [3:0]   owner_addr [4];
  logic [3:0]   owner_port [4];
  logic [4:0]   root [4];
  logic [3:0]   addr_ok;
  logic [3:0]   port_ok;
  logic [3:0]   whole_ok;

  logic [3:0]   addr_live;
  logic [3:0]   port_live;
  logic [3:0]   whole_live;
  logic [3:0]   same_addr;
  logic [3:0]   same_port;
  logic [3:0]   same_whole;

  // Compare the next head key with the table as it will stand after this
  // edge, so that admission starts from registered match flags. The push only
  // selects among finished compares, since it settles late.
  logic [172:0] known [5];
  logic [4:0]   equal_addr;
  logic [4:0]   equal_port;
  logic [4:0]   equal_proto;
  logic [3:0]   next_addr;
  logic [3:0]   next_port;
  logic [3:0]   next_proto;

  assign known[0] = {key_addr, key_port, key_proto};

  for (genvar k = 0; k < 4; k++) begin : g_known
    assign known[k + 1] = parts[k];
  end

  for (genvar k = 0; k < 5; k++) begin : g_equal
    assign equal_addr[k] = known[k][172:69] == next_key[172:69];
    assign equal_port[k] = known[k][68:13] == next_key[68:13];
    assign equal_proto[k] = known[k][12:0] == next_key[12:0];
  end

  assign next_addr = push ? equal_addr[3:0] : equal_addr[4:1];
  assign next_port = push ? equal_port[3:0] : equal_port[4:1];
  assign next_proto = push ? equal_proto[3:0] : equal_proto[4:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      same_addr <= '0;
      same_port <= '0;
      same_whole <= '0;
    end else if (key_load) begin
      same_addr <= next_addr;
      same_port <= next_port;
      same_whole <= next_addr & next_port & next_proto;
    end
  end

  // Drop owners released and leaders retired in this cycle
  for (genvar k = 0; k < 4; k++) begin : g_live
    assign addr_live[k] = addr_ok[k] & ~slot_free[owner_addr[k]];
    assign port_live[k] = port_ok[k] & ~slot_free[owner_port[k]];
    assign whole_live[k] = whole_ok[k] & ~(retire_taken & root[k] == retire_ctx);
  end

  // Take the youngest matching entry
  always_comb begin
    whole_match = 1'b0;
    whole_root = '0;
    whole_addr_owner = '0;
    whole_port_owner = '0;
    whole_addr_ok = 1'b0;
    whole_port_ok = 1'b0;
    addr_match = 1'b0;
    addr_owner = '0;
    port_match = 1'b0;
    port_owner = '0;
    for (int k = 3; k >= 0; k--) begin
      if (enable && whole_live[k] && same_whole[k]) begin
        whole_match = 1'b1;
        whole_root = root[k];
        whole_addr_owner = owner_addr[k];
        whole_port_owner = owner_port[k];
        whole_addr_ok = addr_live[k];
        whole_port_ok = port_live[k];
      end
      if (enable && addr_live[k] && same_addr[k]) begin
        addr_match = 1'b1;
        addr_owner = owner_addr[k];
      end
      if (enable && port_live[k] && same_port[k]) begin
        port_match = 1'b1;
        port_owner = owner_port[k];
      end
    end
  end

  // Shift the labels in through one clock gate
  logic parts_clk;

  pcl_clock_gate u_gate (
    .clk     (clk),
    .enable  (push),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (parts_clk)
  );

  always_ff @(posedge parts_clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        parts[k] <= '0;
        owner_addr[k] <= '0;
        owner_port[k] <= '0;
        root[k] <= '0;
      end
    end else begin
      parts[0] <= {key_addr, key_port, key_proto};
      owner_addr[0] <= push_addr_owner;
      owner_port[0] <= push_port_owner;
      root[0] <= push_root;
      for (int k = 1; k < 4; k++) begin
        parts[k] <= parts[k-1];
        owner_addr[k] <= owner_addr[k-1];
        owner_port[k] <= owner_port[k-1];
        root[k] <= root[k-1];
      end
    end
  end

  // Update the valid flags, all cleared by a bank write
  always_ff @(posedge clk) begin
    if (rst || bank_write) begin
      addr_ok <= '0;
      port_ok <= '0;
      whole_ok <= '0;
    end else if (push) begin
      addr_ok <= {addr_live[2:0], push_addr_ok};
      port_ok <= {port_live[2:0], push_port_ok};
      whole_ok <= {whole_live[2:0], 1'b1};
    end else begin
      addr_ok <= addr_live;
      port_ok <= port_live;
      whole_ok <= whole_live;
    end
  end

endmodule
