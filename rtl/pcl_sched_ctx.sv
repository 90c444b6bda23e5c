// Key contexts and retirement
module pcl_sched_ctx #(
  parameter int CONTEXTS = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [15:0] issue_handle,

  input  logic        admit,
  input  logic        admit_follow,
  input  logic [4:0]  admit_leader,
  output logic [4:0]  admit_ctx,

  input  logic        done_valid,
  input  logic [4:0]  done_ctx,
  input  logic [15:0] done_result,

  output logic        retire_valid,
  input  logic        retire_ready,
  output logic [31:0] retire_data,
  output logic        retire_taken,
  output logic [4:0]  retire_ctx,

  output logic [4:0]  used,
  output logic [4:0]  used_next
);

  logic [15:0]         handle [CONTEXTS];
  logic [CONTEXTS-1:0] follow;
  logic [4:0]          leader [CONTEXTS];
  logic [CONTEXTS-1:0] done;
  logic [15:0]         result [CONTEXTS];
  logic [4:0]          alloc_ptr;
  logic [4:0]          head;
  logic [4:0]          head_next;

  function automatic logic [4:0] step(input logic [4:0] index);
    return (index == 5'(CONTEXTS - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  // Load the retire register from the oldest context once it is done. Both
  // the head and the context after it are read from registered pointers, so
  // that the handshake only picks one of the two.
  logic        load;
  logic        head_done;
  logic        next_done;
  logic [31:0] head_data;
  logic [31:0] next_data;

  assign retire_taken = retire_valid & retire_ready;
  assign retire_ctx = head;
  assign head_done = done[head];
  assign next_done = done[head_next];
  assign head_data = {handle[head], result[head]};
  assign next_data = {handle[head_next], result[head_next]};
  assign load = retire_taken ? next_done : (~retire_valid & head_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
      retire_data <= '0;
    end else if (load) begin
      retire_valid <= 1'b1;
      retire_data <= retire_taken ? next_data : head_data;
    end else if (retire_taken) begin
      retire_valid <= 1'b0;
    end
  end

  assign used_next = used + 5'(issue_valid) - 5'(retire_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      admit_ctx <= '0;
      head <= '0;
      head_next <= 5'd1;
      used <= '0;
    end else begin
      if (issue_valid) begin
        alloc_ptr <= step(alloc_ptr);
      end
      if (admit) begin
        admit_ctx <= step(admit_ctx);
      end
      if (retire_taken) begin
        head <= head_next;
        head_next <= step(head_next);
      end
      used <= used_next;
    end
  end

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_ctx
    logic handle_clk;
    logic copy;

    // A follower takes its leader's hit, rule and overflow as the leader leaves
    assign copy = retire_taken & follow[i] & ~done[i] & leader[i] == head;

    pcl_clock_gate u_gate (
      .clk     (clk),
      .enable  (issue_valid && alloc_ptr == 5'(i)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (handle_clk)
    );

    logic [15:0] handle_stored;

    always_ff @(posedge handle_clk) begin
      if (rst) begin
        handle_stored <= '0;
      end else begin
        handle_stored <= issue_handle;
      end
    end

    assign handle[i] = handle_stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        follow[i] <= 1'b0;
        leader[i] <= '0;
        done[i] <= 1'b0;
        result[i] <= '0;
      end else begin
        if (issue_valid && alloc_ptr == 5'(i)) begin
          follow[i] <= 1'b0;
          done[i] <= 1'b0;
        end else if (retire_taken && head == 5'(i)) begin
          follow[i] <= 1'b0;
          done[i] <= 1'b0;
        end else if (copy) begin
          done[i] <= 1'b1;
          result[i] <= retire_data[15:0];
        end else if (done_valid && done_ctx == 5'(i)) begin
          done[i] <= 1'b1;
          result[i] <= done_result;
        end
        if (admit && admit_ctx == 5'(i) && admit_follow) begin
          follow[i] <= 1'b1;
          leader[i] <= admit_leader;
        end
      end
    end
  end

  // Check that credits keep contexts from overrunning
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_valid && used == 5'(CONTEXTS) && !retire_taken))
        else $error("context array overrun");
      assert (!(done_valid && follow[done_ctx]))
        else $error("result for a following context");
    end
  end

endmodule
