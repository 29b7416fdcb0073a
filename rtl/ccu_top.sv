module ccu_top #(
  parameter int STAGE_ENTRIES = 20
) (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,

  output logic egress_valid,
  input  logic egress_ready,
  output logic [135:0] egress_data,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_enable,
  input  logic scan_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  logic core_rst_n;
  logic ring_side_rst_n;
  logic core_active_ring;

  logic eight_bank_mode;
  logic clamps_on;
  logic north_pass;
  logic [15:0] window;
  logic [7:0] bank_rst_n;
  logic [7:0] bank_rst_n_next;
  logic [7:0] inject_single;
  logic [7:0] inject_double;
  logic clear_valid;
  logic [11:0] clear_conn;
  logic clear_taken;

  logic [7:0] req_valid;
  logic req_clear;
  logic [8:0] req_index;
  logic [119:0] req_operands;
  logic count_accepted;
  logic count_dropped;
  logic count_evict_window;
  logic count_evict_full;
  logic north_pending;
  logic dispatch_north;

  logic [7:0] req_credit;
  logic [7:0] rsp_valid;
  logic [8:0] rsp_index [8];
  logic [119:0] rsp_record [8];
  logic [7:0] rsp_corrected;
  logic [7:0] rsp_uncorrectable;
  logic [7:0] rsp_credit;
  logic [7:0] count_corrected;
  logic [7:0] count_uncorrectable;

  logic [7:4] north_req_credit;
  logic [7:4] north_rsp_valid;
  logic [8:0] north_rsp_index [7:4];
  logic [119:0] north_rsp_record [7:4];
  logic [7:4] north_rsp_corrected;
  logic [7:4] north_rsp_uncorrectable;
  logic [7:4] north_count_corrected;
  logic [7:4] north_count_uncorrectable;
  logic [1:0] north_scan_out [7:4];

  logic [3:0] column_valid;
  logic [131:0] column_data [4];
  logic [3:0] column_credit;
  logic [3:0] collector_valid;
  logic [131:0] collector_data [4];
  logic [3:0] collector_credit;
  logic [3:0] north_sent;
  logic [3:0] north_buffered;
  logic egress_north;

  logic ring_request;
  logic ring_write;
  logic [7:0] ring_address;
  logic [31:0] ring_write_data;
  logic ring_acknowledge;
  logic [31:0] ring_read_data;

  // resets
  ccu_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .ring_side_rst_n(ring_side_rst_n),
    .core_active_ring(core_active_ring)
  );

  // staging and dispatch
  ccu_front #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_front (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .eight_bank_mode(eight_bank_mode),
    .window(window),
    .bank_rst_n_next(bank_rst_n_next),
    .clear_valid(clear_valid),
    .clear_conn(clear_conn),
    .clear_taken(clear_taken),
    .req_valid(req_valid),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_evict_window(count_evict_window),
    .count_evict_full(count_evict_full),
    .north_pending(north_pending),
    .dispatch_north(dispatch_north)
  );

  // south banks
  ccu_bank u_bank_0 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[0]),
    .req_valid(req_valid[0]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_index(rsp_index[0]),
    .rsp_record(rsp_record[0]),
    .rsp_corrected(rsp_corrected[0]),
    .rsp_uncorrectable(rsp_uncorrectable[0]),
    .rsp_credit(rsp_credit[0]),
    .count_corrected(count_corrected[0]),
    .count_uncorrectable(count_uncorrectable[0]),
    .inject_single(inject_single[0]),
    .inject_double(inject_double[0]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  ccu_bank u_bank_1 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[1]),
    .req_valid(req_valid[1]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_index(rsp_index[1]),
    .rsp_record(rsp_record[1]),
    .rsp_corrected(rsp_corrected[1]),
    .rsp_uncorrectable(rsp_uncorrectable[1]),
    .rsp_credit(rsp_credit[1]),
    .count_corrected(count_corrected[1]),
    .count_uncorrectable(count_uncorrectable[1]),
    .inject_single(inject_single[1]),
    .inject_double(inject_double[1]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  ccu_bank u_bank_2 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[2]),
    .req_valid(req_valid[2]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_index(rsp_index[2]),
    .rsp_record(rsp_record[2]),
    .rsp_corrected(rsp_corrected[2]),
    .rsp_uncorrectable(rsp_uncorrectable[2]),
    .rsp_credit(rsp_credit[2]),
    .count_corrected(count_corrected[2]),
    .count_uncorrectable(count_uncorrectable[2]),
    .inject_single(inject_single[2]),
    .inject_double(inject_double[2]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  ccu_bank u_bank_3 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[3]),
    .req_valid(req_valid[3]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(req_credit[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_index(rsp_index[3]),
    .rsp_record(rsp_record[3]),
    .rsp_corrected(rsp_corrected[3]),
    .rsp_uncorrectable(rsp_uncorrectable[3]),
    .rsp_credit(rsp_credit[3]),
    .count_corrected(count_corrected[3]),
    .count_uncorrectable(count_uncorrectable[3]),
    .inject_single(inject_single[3]),
    .inject_double(inject_double[3]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // north banks, on the switched rail
  ccu_bank u_bank_4 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[4]),
    .req_valid(req_valid[4]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(north_req_credit[4]),
    .rsp_valid(north_rsp_valid[4]),
    .rsp_index(north_rsp_index[4]),
    .rsp_record(north_rsp_record[4]),
    .rsp_corrected(north_rsp_corrected[4]),
    .rsp_uncorrectable(north_rsp_uncorrectable[4]),
    .rsp_credit(rsp_credit[4]),
    .count_corrected(north_count_corrected[4]),
    .count_uncorrectable(north_count_uncorrectable[4]),
    .inject_single(inject_single[4]),
    .inject_double(inject_double[4]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(north_scan_out[4])
  );

  ccu_bank u_bank_5 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[5]),
    .req_valid(req_valid[5]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(north_req_credit[5]),
    .rsp_valid(north_rsp_valid[5]),
    .rsp_index(north_rsp_index[5]),
    .rsp_record(north_rsp_record[5]),
    .rsp_corrected(north_rsp_corrected[5]),
    .rsp_uncorrectable(north_rsp_uncorrectable[5]),
    .rsp_credit(rsp_credit[5]),
    .count_corrected(north_count_corrected[5]),
    .count_uncorrectable(north_count_uncorrectable[5]),
    .inject_single(inject_single[5]),
    .inject_double(inject_double[5]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:10]),
    .scan_out(north_scan_out[5])
  );

  ccu_bank u_bank_6 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[6]),
    .req_valid(req_valid[6]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(north_req_credit[6]),
    .rsp_valid(north_rsp_valid[6]),
    .rsp_index(north_rsp_index[6]),
    .rsp_record(north_rsp_record[6]),
    .rsp_corrected(north_rsp_corrected[6]),
    .rsp_uncorrectable(north_rsp_uncorrectable[6]),
    .rsp_credit(rsp_credit[6]),
    .count_corrected(north_count_corrected[6]),
    .count_uncorrectable(north_count_uncorrectable[6]),
    .inject_single(inject_single[6]),
    .inject_double(inject_double[6]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(north_scan_out[6])
  );

  ccu_bank u_bank_7 (
    .clk(clk),
    .bank_rst_n(bank_rst_n[7]),
    .req_valid(req_valid[7]),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .req_credit(north_req_credit[7]),
    .rsp_valid(north_rsp_valid[7]),
    .rsp_index(north_rsp_index[7]),
    .rsp_record(north_rsp_record[7]),
    .rsp_corrected(north_rsp_corrected[7]),
    .rsp_uncorrectable(north_rsp_uncorrectable[7]),
    .rsp_credit(rsp_credit[7]),
    .count_corrected(north_count_corrected[7]),
    .count_uncorrectable(north_count_uncorrectable[7]),
    .inject_single(inject_single[7]),
    .inject_double(inject_double[7]),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:14]),
    .scan_out(north_scan_out[7])
  );

  // every north output passes a clamp, opened in scan_mode because the clamp control sits on a chain
  assign north_pass = !(clamps_on && !scan_mode);

  ccu_clamp #(
    .WIDTH(137)
  ) u_clamp_4 (
    .d({north_scan_out[4], north_count_uncorrectable[4], north_count_corrected[4], north_rsp_uncorrectable[4], north_rsp_corrected[4], north_rsp_record[4], north_rsp_index[4], north_rsp_valid[4], north_req_credit[4]}),
    .pass(north_pass),
    .q({scan_out[9:8], count_uncorrectable[4], count_corrected[4], rsp_uncorrectable[4], rsp_corrected[4], rsp_record[4], rsp_index[4], rsp_valid[4], req_credit[4]})
  );

  ccu_clamp #(
    .WIDTH(137)
  ) u_clamp_5 (
    .d({north_scan_out[5], north_count_uncorrectable[5], north_count_corrected[5], north_rsp_uncorrectable[5], north_rsp_corrected[5], north_rsp_record[5], north_rsp_index[5], north_rsp_valid[5], north_req_credit[5]}),
    .pass(north_pass),
    .q({scan_out[11:10], count_uncorrectable[5], count_corrected[5], rsp_uncorrectable[5], rsp_corrected[5], rsp_record[5], rsp_index[5], rsp_valid[5], req_credit[5]})
  );

  ccu_clamp #(
    .WIDTH(137)
  ) u_clamp_6 (
    .d({north_scan_out[6], north_count_uncorrectable[6], north_count_corrected[6], north_rsp_uncorrectable[6], north_rsp_corrected[6], north_rsp_record[6], north_rsp_index[6], north_rsp_valid[6], north_req_credit[6]}),
    .pass(north_pass),
    .q({scan_out[13:12], count_uncorrectable[6], count_corrected[6], rsp_uncorrectable[6], rsp_corrected[6], rsp_record[6], rsp_index[6], rsp_valid[6], req_credit[6]})
  );

  ccu_clamp #(
    .WIDTH(137)
  ) u_clamp_7 (
    .d({north_scan_out[7], north_count_uncorrectable[7], north_count_corrected[7], north_rsp_uncorrectable[7], north_rsp_corrected[7], north_rsp_record[7], north_rsp_index[7], north_rsp_valid[7], north_req_credit[7]}),
    .pass(north_pass),
    .q({scan_out[15:14], count_uncorrectable[7], count_corrected[7], rsp_uncorrectable[7], rsp_corrected[7], rsp_record[7], rsp_index[7], rsp_valid[7], req_credit[7]})
  );

  // chains through the top's own flip-flops are not stitched in the RTL
  assign scan_out[20:16] = '0;

  // column merges: bank c south, bank c+4 north
  ccu_column_merge #(
    .CREDITS(4)
  ) u_column_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .south_bank_rst_n(bank_rst_n[0]),
    .north_bank_rst_n(bank_rst_n[4]),
    .south_valid(rsp_valid[0]),
    .south_index(rsp_index[0]),
    .south_record(rsp_record[0]),
    .south_corrected(rsp_corrected[0]),
    .south_uncorrectable(rsp_uncorrectable[0]),
    .south_credit(rsp_credit[0]),
    .north_valid(rsp_valid[4]),
    .north_index(rsp_index[4]),
    .north_record(rsp_record[4]),
    .north_corrected(rsp_corrected[4]),
    .north_uncorrectable(rsp_uncorrectable[4]),
    .north_credit(rsp_credit[4]),
    .beat_valid(column_valid[0]),
    .beat_data(column_data[0]),
    .beat_credit(column_credit[0]),
    .north_sent(north_sent[0]),
    .north_buffered(north_buffered[0])
  );

  ccu_column_merge #(
    .CREDITS(4)
  ) u_column_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .south_bank_rst_n(bank_rst_n[1]),
    .north_bank_rst_n(bank_rst_n[5]),
    .south_valid(rsp_valid[1]),
    .south_index(rsp_index[1]),
    .south_record(rsp_record[1]),
    .south_corrected(rsp_corrected[1]),
    .south_uncorrectable(rsp_uncorrectable[1]),
    .south_credit(rsp_credit[1]),
    .north_valid(rsp_valid[5]),
    .north_index(rsp_index[5]),
    .north_record(rsp_record[5]),
    .north_corrected(rsp_corrected[5]),
    .north_uncorrectable(rsp_uncorrectable[5]),
    .north_credit(rsp_credit[5]),
    .beat_valid(column_valid[1]),
    .beat_data(column_data[1]),
    .beat_credit(column_credit[1]),
    .north_sent(north_sent[1]),
    .north_buffered(north_buffered[1])
  );

  ccu_column_merge #(
    .CREDITS(2)
  ) u_column_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .south_bank_rst_n(bank_rst_n[2]),
    .north_bank_rst_n(bank_rst_n[6]),
    .south_valid(rsp_valid[2]),
    .south_index(rsp_index[2]),
    .south_record(rsp_record[2]),
    .south_corrected(rsp_corrected[2]),
    .south_uncorrectable(rsp_uncorrectable[2]),
    .south_credit(rsp_credit[2]),
    .north_valid(rsp_valid[6]),
    .north_index(rsp_index[6]),
    .north_record(rsp_record[6]),
    .north_corrected(rsp_corrected[6]),
    .north_uncorrectable(rsp_uncorrectable[6]),
    .north_credit(rsp_credit[6]),
    .beat_valid(column_valid[2]),
    .beat_data(column_data[2]),
    .beat_credit(column_credit[2]),
    .north_sent(north_sent[2]),
    .north_buffered(north_buffered[2])
  );

  ccu_column_merge #(
    .CREDITS(2)
  ) u_column_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .south_bank_rst_n(bank_rst_n[3]),
    .north_bank_rst_n(bank_rst_n[7]),
    .south_valid(rsp_valid[3]),
    .south_index(rsp_index[3]),
    .south_record(rsp_record[3]),
    .south_corrected(rsp_corrected[3]),
    .south_uncorrectable(rsp_uncorrectable[3]),
    .south_credit(rsp_credit[3]),
    .north_valid(rsp_valid[7]),
    .north_index(rsp_index[7]),
    .north_record(rsp_record[7]),
    .north_corrected(rsp_corrected[7]),
    .north_uncorrectable(rsp_uncorrectable[7]),
    .north_credit(rsp_credit[7]),
    .beat_valid(column_valid[3]),
    .beat_data(column_data[3]),
    .beat_credit(column_credit[3]),
    .north_sent(north_sent[3]),
    .north_buffered(north_buffered[3])
  );

  // spine registers for the two west columns, beats east and credits west
  ccu_spine_register u_spine_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_in_valid(column_valid[0]),
    .beat_in_data(column_data[0]),
    .beat_out_valid(collector_valid[0]),
    .beat_out_data(collector_data[0]),
    .credit_in(collector_credit[0]),
    .credit_out(column_credit[0])
  );

  ccu_spine_register u_spine_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_in_valid(column_valid[1]),
    .beat_in_data(column_data[1]),
    .beat_out_valid(collector_valid[1]),
    .beat_out_data(collector_data[1]),
    .credit_in(collector_credit[1]),
    .credit_out(column_credit[1])
  );

  assign collector_valid[3:2] = column_valid[3:2];
  assign collector_data[2] = column_data[2];
  assign collector_data[3] = column_data[3];
  assign column_credit[3:2] = collector_credit[3:2];

  // collector and egress register
  ccu_collector #(
    .WEST_DEPTH(4),
    .EAST_DEPTH(2)
  ) u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_enable(scan_enable),
    .beat_valid(collector_valid),
    .beat_data_0(collector_data[0]),
    .beat_data_1(collector_data[1]),
    .beat_data_2(collector_data[2]),
    .beat_data_3(collector_data[3]),
    .beat_credit(collector_credit),
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_ready(egress_ready),
    .egress_north(egress_north)
  );

  // registers and the core half of the ring handshake
  ccu_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_acknowledge(ring_acknowledge),
    .ring_read_data(ring_read_data),
    .eight_bank_mode(eight_bank_mode),
    .clamps_on(clamps_on),
    .window(window),
    .bank_rst_n(bank_rst_n),
    .bank_rst_n_next(bank_rst_n_next),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .clear_valid(clear_valid),
    .clear_conn(clear_conn),
    .clear_taken(clear_taken),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_evict_window(count_evict_window),
    .count_evict_full(count_evict_full),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .north_pending(north_pending),
    .dispatch_north(dispatch_north),
    .north_sent(north_sent),
    .north_buffered(north_buffered),
    .egress_north(egress_north)
  );

  // register ring node
  ccu_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_side_rst_n),
    .core_active(core_active_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request(ring_request),
    .request_write(ring_write),
    .request_address(ring_address),
    .request_data(ring_write_data),
    .acknowledge(ring_acknowledge),
    .read_data(ring_read_data)
  );

endmodule
