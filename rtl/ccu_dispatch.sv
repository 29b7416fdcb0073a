module ccu_dispatch (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic leave,
  input  logic [2:0] head_bank,
  input  logic [8:0] head_index,
  input  logic [119:0] leave_record,
  input  logic [7:0] bank_rst_n_next,
  input  logic [7:0] req_credit,
  input  logic clear_valid,
  input  logic [11:0] clear_conn,
  output logic clear_taken,
  output logic clear_go,
  output logic clear_go_next,
  output logic [7:0] credit_available,
  output logic [7:0] credit_available_next,
  output logic [7:0] req_valid,
  output logic req_clear,
  output logic [8:0] req_index,
  output logic [119:0] req_operands,
  output logic dispatch_north,
  output logic north_queued
);

  logic [7:0][3:0] credit;
  logic [7:0][3:0] credit_next;
  logic [7:0] sent;
  logic clear_busy;
  logic send;
  logic dispatch_clk;
  logic dispatch_valid;
  logic dispatch_clear;
  logic [2:0] dispatch_bank;
  logic [8:0] dispatch_index;
  logic [119:0] dispatch_operands;

  // credit counters
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      sent[b] = (leave & (head_bank == 3'(b))) | (clear_go & (clear_conn[2:0] == 3'(b)));
      credit_next[b] = bank_rst_n_next[b] ? (credit[b] + {3'd0, req_credit[b]} - {3'd0, sent[b]}) : 4'd0;
      credit_available_next[b] = (credit_next[b] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_available <= '0;
    end else begin
      credit <= credit_next;
      credit_available <= credit_available_next;
    end
  end

  // clear insertion
  // A clear is decided one cycle ahead, like the head, and is taken once per
  // rise of clear_valid because the control unit drops it only after clear_taken.
  assign clear_go_next = clear_valid & ~clear_busy & credit_available_next[clear_conn[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_go <= 1'b0;
      clear_busy <= 1'b0;
      clear_taken <= 1'b0;
    end else begin
      clear_go <= clear_go_next;
      clear_busy <= clear_go_next | (clear_busy & clear_valid);
      clear_taken <= clear_go;
    end
  end

  // dispatch register
  assign send = leave | clear_go;

  ccu_clock_gate u_dispatch_gate (
    .clk(clk),
    .enable(send | ~rst_n),
    .test_enable(scan_enable),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= send;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    dispatch_clear <= rst_n & clear_go;
    dispatch_bank <= rst_n ? (clear_go ? clear_conn[2:0] : head_bank) : 3'd0;
    dispatch_index <= rst_n ? (clear_go ? clear_conn[11:3] : head_index) : 9'd0;
    dispatch_operands <= (rst_n & leave) ? leave_record : 120'd0;
  end

  // spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_clear <= 1'b0;
      dispatch_north <= 1'b0;
    end else begin
      req_valid <= dispatch_valid ? (8'd1 << dispatch_bank) : 8'd0;
      req_clear <= dispatch_clear;
      dispatch_north <= dispatch_valid & dispatch_bank[2];
    end
  end

  always_ff @(posedge clk) begin
    req_index <= dispatch_index;
    req_operands <= dispatch_operands;
  end

  assign north_queued = (clear_valid & ~clear_busy & clear_conn[2]) | (clear_go & clear_conn[2]) | (dispatch_valid & dispatch_bank[2]) | dispatch_north;

  // checks
  head_credit: assert property (@(posedge clk) disable iff (!rst_n) !leave || (credit[head_bank] != 4'd0))
    else $error("ccu_dispatch: head left without a credit");

  for (genvar b = 0; b < 8; b++) begin : g_check
    credit_in_hand: assert property (@(posedge clk) disable iff (!rst_n) !sent[b] || (credit[b] != 4'd0))
      else $error("ccu_dispatch: request sent to bank %0d without a credit", b);

    credit_limit: assert property (@(posedge clk) disable iff (!rst_n) credit[b] <= 4'd8)
      else $error("ccu_dispatch: credit count of bank %0d above the queue depth", b);
  end

endmodule
