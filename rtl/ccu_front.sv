module ccu_front #(
  parameter int STAGE_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic eight_bank_mode,
  input  logic [15:0] window,
  input  logic [7:0] bank_rst_n_next,
  input  logic clear_valid,
  input  logic [11:0] clear_conn,
  output logic clear_taken,
  output logic [7:0] req_valid,
  output logic req_clear,
  output logic [8:0] req_index,
  output logic [119:0] req_operands,
  input  logic [7:0] req_credit,
  output logic count_accepted,
  output logic count_dropped,
  output logic count_evict_window,
  output logic count_evict_full,
  output logic north_pending,
  output logic dispatch_north
);

  logic stall;
  logic event_valid;
  logic [11:0] event_conn;
  logic [95:0] event_increment;
  logic north_held;

  logic s1_valid;
  logic [11:0] s1_conn;
  logic [95:0] s1_increment;
  logic [STAGE_ENTRIES-1:0] hit;
  logic hit_any;

  logic s2_valid;
  logic [STAGE_ENTRIES-1:0] s2_hit;
  logic [STAGE_ENTRIES-1:0] s2_hit_bytes;
  logic [STAGE_ENTRIES-1:0] s2_hit_packets;
  logic [STAGE_ENTRIES-1:0] s2_hit_timestamp;
  logic [STAGE_ENTRIES-1:0] s2_hit_flags;
  logic [STAGE_ENTRIES-1:0] s2_hit_sequence;
  logic [11:0] s2_conn;
  logic [95:0] s2_increment;
  logic s2_merge;
  logic s2_alloc;

  logic [STAGE_ENTRIES-1:0] entry_valid;
  logic [STAGE_ENTRIES-1:0] entry_old;
  logic [STAGE_ENTRIES-1:0][11:0] entry_tag;
  logic [STAGE_ENTRIES-1:0][16:0] entry_stamp;
  logic [STAGE_ENTRIES-1:0][119:0] entry_record;
  logic [STAGE_ENTRIES-1:0] entry_north;

  logic leave;
  logic head_expired;
  logic [2:0] head_bank;
  logic [STAGE_ENTRIES-1:0] head_select;
  logic [STAGE_ENTRIES-1:0] tail_select;
  logic [STAGE_ENTRIES-1:0] leaving;
  logic [STAGE_ENTRIES-1:0] alloc_select;
  logic [STAGE_ENTRIES-1:0] write_select;
  logic [16:0] stamp;
  logic age_mark;
  logic age_half;

  logic [119:0] read_record;
  logic [119:0] merged;
  logic [119:0] head_record;
  logic [11:0] head_conn;
  logic head_merge;
  logic [119:0] leave_record;

  logic clear_go;
  logic clear_go_next;
  logic [7:0] credit_available;
  logic [7:0] credit_available_next;
  logic north_queued;

  // ingress and s0
  ccu_front_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .eight_bank_mode(eight_bank_mode),
    .event_take(~stall),
    .event_valid(event_valid),
    .event_conn(event_conn),
    .event_increment(event_increment),
    .north_held(north_held),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped)
  );

  // s1 search
  // A stalled event stays in s1 and is compared again in every cycle, so the
  // cycle in which the stall ends sees the entries as they are then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && event_valid) begin
      s1_conn <= event_conn;
      s1_increment <= event_increment;
    end
  end

  assign leaving = head_select & {STAGE_ENTRIES{leave}};

  ccu_stage_search #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_search (
    .search_valid(s1_valid),
    .search_conn(s1_conn),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_leaving(leaving),
    .alloc_valid(s2_alloc),
    .alloc_conn(s2_conn),
    .alloc_select(tail_select),
    .hit(hit),
    .hit_any(hit_any)
  );

  // s2 merge or allocate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~stall;
    end
  end

  // hit select copies
  // s2_hit drives the control logic and each record field group has its own
  // copy, so that no register drives the whole read mux. keep stops synthesis
  // from merging the equal registers back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_hit <= '0;
      s2_hit_bytes <= '0;
      s2_hit_packets <= '0;
      s2_hit_timestamp <= '0;
      s2_hit_flags <= '0;
      s2_hit_sequence <= '0;
    end else begin
      s2_hit <= hit;
      s2_hit_bytes <= hit;
      s2_hit_packets <= hit;
      s2_hit_timestamp <= hit;
      s2_hit_flags <= hit;
      s2_hit_sequence <= hit;
    end
  end

  always_ff @(posedge clk) begin
    s2_conn <= s1_conn;
    s2_increment <= s1_increment;
  end

  assign s2_merge = s2_valid & (|s2_hit);
  assign s2_alloc = s2_valid & ~(|s2_hit);
  assign alloc_select = tail_select & {STAGE_ENTRIES{s2_alloc}};
  assign write_select = (s2_hit & ~leaving) | alloc_select;

  // a miss reads zero, so one merge serves both merge and allocation
  always_comb begin
    read_record = '0;
    head_record = '0;
    head_conn = '0;
    for (int i = 0; i < STAGE_ENTRIES; i++) begin
      read_record[31:0] = read_record[31:0] | ({32{s2_hit_bytes[i]}} & entry_record[i][31:0]);
      read_record[47:32] = read_record[47:32] | ({16{s2_hit_packets[i]}} & entry_record[i][47:32]);
      read_record[79:48] = read_record[79:48] | ({32{s2_hit_timestamp[i]}} & entry_record[i][79:48]);
      read_record[87:80] = read_record[87:80] | ({8{s2_hit_flags[i]}} & entry_record[i][87:80]);
      read_record[119:88] = read_record[119:88] | ({32{s2_hit_sequence[i]}} & entry_record[i][119:88]);
      head_record = head_record | ({120{head_select[i]}} & entry_record[i]);
      head_conn = head_conn | ({12{head_select[i]}} & entry_tag[i]);
    end
  end

  ccu_stage_merge u_merge (
    .record(read_record),
    .increment(s2_increment),
    .merged(merged)
  );

  // entries
  ccu_stage_entries #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .alloc_select(alloc_select),
    .alloc_conn(s2_conn),
    .alloc_stamp(stamp),
    .write_select(write_select),
    .write_record(merged),
    .free_select(leaving),
    .age_mark(age_mark),
    .age_half(age_half),
    .entry_valid(entry_valid),
    .entry_old(entry_old),
    .entry_tag(entry_tag),
    .entry_stamp(entry_stamp),
    .entry_record(entry_record)
  );

  // entry order and eviction
  ccu_stage_order #(
    .STAGE_ENTRIES(STAGE_ENTRIES)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .window(window),
    .search_valid(s1_valid),
    .search_hit(hit_any),
    .alloc(s2_alloc),
    .alloc_bank(s2_conn[2:0]),
    .entry_old(entry_old),
    .entry_tag(entry_tag),
    .entry_stamp(entry_stamp),
    .credit_available(credit_available),
    .credit_available_next(credit_available_next),
    .clear_go(clear_go),
    .clear_go_next(clear_go_next),
    .leave(leave),
    .head_expired(head_expired),
    .head_bank(head_bank),
    .head_select(head_select),
    .tail_select(tail_select),
    .stall(stall),
    .stamp(stamp),
    .age_mark(age_mark),
    .age_half(age_half)
  );

  // an event merged into the leaving head in its last cycle leaves with it
  assign head_merge = |(s2_hit & head_select);
  assign leave_record = head_merge ? merged : head_record;

  // dispatch and spine
  ccu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .leave(leave),
    .head_bank(head_bank),
    .head_index(head_conn[11:3]),
    .leave_record(leave_record),
    .bank_rst_n_next(bank_rst_n_next),
    .req_credit(req_credit),
    .clear_valid(clear_valid),
    .clear_conn(clear_conn),
    .clear_taken(clear_taken),
    .clear_go(clear_go),
    .clear_go_next(clear_go_next),
    .credit_available(credit_available),
    .credit_available_next(credit_available_next),
    .req_valid(req_valid),
    .req_clear(req_clear),
    .req_index(req_index),
    .req_operands(req_operands),
    .dispatch_north(dispatch_north),
    .north_queued(north_queued)
  );

  // eviction counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_evict_window <= 1'b0;
      count_evict_full <= 1'b0;
    end else begin
      count_evict_window <= leave & head_expired;
      count_evict_full <= leave & ~head_expired;
    end
  end

  // north row activity
  always_comb begin
    for (int i = 0; i < STAGE_ENTRIES; i++) begin
      entry_north[i] = entry_valid[i] & entry_tag[i][2];
    end
  end

  assign north_pending = north_held | (s1_valid & s1_conn[2]) | (s2_valid & s2_conn[2]) | (|entry_north) | north_queued;

  // checks
  merge_into_live: assert property (@(posedge clk) disable iff (!rst_n) !s2_merge || (|(s2_hit & entry_valid)))
    else $error("ccu_front: merge into a freed staging entry");

  hit_copies_equal: assert property (@(posedge clk) disable iff (!rst_n) (s2_hit_bytes == s2_hit) && (s2_hit_packets == s2_hit) && (s2_hit_timestamp == s2_hit) && (s2_hit_flags == s2_hit) && (s2_hit_sequence == s2_hit))
    else $error("ccu_front: staging hit select copies differ");

  alloc_into_free: assert property (@(posedge clk) disable iff (!rst_n) !s2_alloc || (|(tail_select & (~entry_valid | leaving))))
    else $error("ccu_front: allocation into a live staging entry");

endmodule
