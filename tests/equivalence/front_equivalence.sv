module front_equivalence #(
  parameter int STAGE_ENTRIES = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic eight_bank_mode,
  input  logic [15:0] window,
  input  logic [7:0] bank_rst_n,
  input  logic clear_valid,
  input  logic [11:0] clear_conn,
  input  logic [7:0] req_credit
);

  logic frozen_tready;
  logic frozen_clear_taken;
  logic [7:0] frozen_req_valid;
  logic frozen_req_clear;
  logic [8:0] frozen_req_index;
  logic [119:0] frozen_req_operands;
  logic [3:0] frozen_counts;
  logic frozen_north_pending;
  logic frozen_dispatch_north;

  logic current_tready;
  logic current_clear_taken;
  logic [7:0] current_req_valid;
  logic current_req_clear;
  logic [8:0] current_req_index;
  logic [119:0] current_req_operands;
  logic [3:0] current_counts;
  logic current_north_pending;
  logic current_dispatch_north;

  logic [145:0] frozen_ports;
  logic [145:0] current_ports;

  // frozen front
  frozen_ccu_front #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_frozen (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(frozen_tready),
    .s_axis_tdata(s_axis_tdata),
    .eight_bank_mode(eight_bank_mode),
    .window(window),
    .bank_rst_n(bank_rst_n),
    .clear_valid(clear_valid),
    .clear_conn(clear_conn),
    .clear_taken(frozen_clear_taken),
    .req_valid(frozen_req_valid),
    .req_clear(frozen_req_clear),
    .req_index(frozen_req_index),
    .req_operands(frozen_req_operands),
    .req_credit(req_credit),
    .count_accepted(frozen_counts[0]),
    .count_dropped(frozen_counts[1]),
    .count_evict_window(frozen_counts[2]),
    .count_evict_full(frozen_counts[3]),
    .north_pending(frozen_north_pending),
    .dispatch_north(frozen_dispatch_north)
  );

  // current front
  ccu_front #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_current (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(current_tready),
    .s_axis_tdata(s_axis_tdata),
    .eight_bank_mode(eight_bank_mode),
    .window(window),
    .bank_rst_n_next(bank_rst_n),
    .clear_valid(clear_valid),
    .clear_conn(clear_conn),
    .clear_taken(current_clear_taken),
    .req_valid(current_req_valid),
    .req_clear(current_req_clear),
    .req_index(current_req_index),
    .req_operands(current_req_operands),
    .req_credit(req_credit),
    .count_accepted(current_counts[0]),
    .count_dropped(current_counts[1]),
    .count_evict_window(current_counts[2]),
    .count_evict_full(current_counts[3]),
    .north_pending(current_north_pending),
    .dispatch_north(current_dispatch_north)
  );

  assign frozen_ports = {frozen_tready, frozen_clear_taken, frozen_req_valid, frozen_req_clear, frozen_req_index, frozen_req_operands, frozen_counts, frozen_north_pending, frozen_dispatch_north};
  assign current_ports = {current_tready, current_clear_taken, current_req_valid, current_req_clear, current_req_index, current_req_operands, current_counts, current_north_pending, current_dispatch_north};

  // every output in every step
  always_comb begin
    ports_equal: assert (current_ports == frozen_ports);
  end

endmodule
