`timescale 1ns/1ps

module ccu_tb;

  import ccu_model_pkg::*;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] WINDOW = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] INJECT = 8'h03;
  localparam logic [7:0] CLEAR = 8'h04;
  localparam logic [7:0] EVENTS_ACCEPTED = 8'h08;
  localparam logic [7:0] EVENTS_DROPPED = 8'h09;
  localparam logic [7:0] EVICTIONS_WINDOW = 8'h0A;
  localparam logic [7:0] EVICTIONS_FULL = 8'h0B;
  localparam logic [7:0] ERRORS_CORRECTED = 8'h0C;
  localparam logic [7:0] ERRORS_UNCORRECTABLE = 8'h0D;

  localparam int KIND_UNIFORM = 0;
  localparam int KIND_PERMUTATION = 1;
  localparam int KIND_HOT = 2;

  localparam real RESET_NS = 50.0;
  localparam int RING_TIMEOUT = 200;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  // The resets start high and fall just after time zero, because the synchronizers' asynchronous clear
  // acts on an edge in simulation and must act from any start state of the flip-flops.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic egress_valid;
  logic egress_ready = 1'b0;
  logic [135:0] egress_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  ccu_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ccu_model model;
  ccu_staging_model strict;
  ccu_staging_model planner;

  string test_name = "";
  int seed = 1;
  real clk_period = 1.176;
  int failures = 0;

  // failure report
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (failures >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Assertions are held off until the first core reset ends. A partition's bank_rst_n comes from a top
  // register that follows the core reset one clock edge late, so from an arbitrary start state the
  // partition runs for that edge before it is reset.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    void'($value$plusargs("seed=%d", seed));
    phase = 0.1 * real'((seed * 37) % 97);
    #(phase);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // stimulus state
  typedef struct {
    int gap;
    logic [127:0] data;
  } stimulus_t;

  stimulus_t beat_queue[$];
  bit traffic_on = 1'b0;
  int traffic_pct = 100;
  int traffic_kind = KIND_UNIFORM;
  int north_pct = 50;
  bit avoid_north = 1'b0;
  int hot[$];
  int order[4096];
  int order_next = 0;
  int ready_pct = 100;
  int ready_low_left = 0;

  // observation state
  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  bit egress_seen_valid = 1'b0;
  bit egress_seen_ready = 1'b0;
  logic [135:0] egress_seen_data = '0;
  longint accepted_total = 0;
  longint beats_total = 0;
  longint stall_cycles = 0;
  bit strict_on = 1'b0;
  int probe_connection = -1;
  longint probe_accept = -1;
  longint probe_beat = -1;
  int stream_connection = -1;
  int stream_events[$];
  int log_connection[$];
  int log_events[$];
  bit log_clear[$];
  int multi_event_beats = 0;
  longint first_ready_edge = -1;
  longint first_transfer_edge = -1;

  function automatic logic [127:0] random_event(int connection);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[11:0] = connection[11:0];
    data[31:16] = 16'($urandom_range(65535, 1));
    data[39:32] = 8'($urandom_range(255, 1));
    if ($urandom_range(3) != 0) begin
      data[47:40] = 8'(1 << $urandom_range(7));
    end
    if ($urandom_range(1) == 0) begin
      data[79:48] = 32'($urandom_range(1000));
    end
    return data;
  endfunction

  function automatic int pick_connection();
    int connection;
    case (traffic_kind)
      KIND_PERMUTATION: begin
        connection = order[order_next];
        order_next = (order_next + 1) % 4096;
      end
      KIND_HOT: connection = hot[$urandom_range(hot.size() - 1)];
      default: connection = $urandom_range(4095);
    endcase
    if (!model.eight_bank && connection[2] && $urandom_range(99) >= north_pct) begin
      connection[2] = 1'b0;
    end
    if (avoid_north) begin
      connection[2] = 1'b0;
    end
    return connection;
  endfunction

  bit drive_valid = 1'b0;
  logic [127:0] drive_data = '0;
  bit last_transferred = 1'b0;

  function automatic void next_beat();
    stimulus_t item;
    drive_valid = 1'b0;
    drive_data = {$urandom, $urandom, $urandom, $urandom};
    if (beat_queue.size() != 0) begin
      if (beat_queue[0].gap > 0) begin
        beat_queue[0].gap--;
      end else begin
        item = beat_queue.pop_front();
        drive_valid = 1'b1;
        drive_data = item.data;
      end
    end else if (traffic_on && $urandom_range(99) < traffic_pct) begin
      drive_valid = 1'b1;
      drive_data = random_event(pick_connection());
    end
  endfunction

  // core side: checks at each edge, then the next inputs
  always @(posedge clk) begin
    int connection;
    int expected;

    cycle++;
    if (!rst_n) begin
      first_ready_edge = -1;
      first_transfer_edge = -1;
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2 && s_axis_tready) begin
        fail("s_axis_tready high while rst_n is low");
      end
      if (core_low_edges >= 2 && egress_valid) begin
        fail("egress_valid high while rst_n is low");
      end
      egress_seen_valid = 1'b0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 100) begin
        core_high_edges++;
      end
      if (core_high_edges <= 2 && s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d cycles after rst_n rose", core_high_edges));
      end
      if (s_axis_tready && first_ready_edge < 0) begin
        first_ready_edge = cycle;
      end
      if (s_axis_tvalid && s_axis_tready && first_transfer_edge < 0) begin
        first_transfer_edge = cycle;
      end

      // ingress
      if (s_axis_tvalid && !s_axis_tready) begin
        stall_cycles++;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        last_transferred = 1'b1;
        accepted_total++;
        connection = int'(s_axis_tdata[11:0]);
        if (model.accept(s_axis_tdata)) begin
          if (strict_on) begin
            strict.accept(connection);
          end
        end
        if (connection == probe_connection) begin
          probe_accept = cycle;
        end
      end

      // egress handshake rules
      if (egress_seen_valid && !egress_seen_ready) begin
        if (!egress_valid) begin
          fail("egress_valid fell without a transfer");
        end else if (egress_data != egress_seen_data) begin
          fail($sformatf("egress_data changed while stalled: %h to %h", egress_seen_data, egress_data));
        end
      end
      egress_seen_valid = egress_valid;
      egress_seen_ready = egress_ready;
      egress_seen_data = egress_data;

      // egress beat against the model
      if (egress_valid && egress_ready) begin
        beats_total++;
        if (model.check_beat(egress_data, cycle)) begin
          fail(model.message);
        end else begin
          connection = model.beat_connection;
          log_connection.push_back(connection);
          log_events.push_back(model.beat_events);
          log_clear.push_back(model.beat_clear);
          if (model.beat_events > 1) begin
            multi_event_beats++;
          end
          if (strict_on && !model.beat_clear) begin
            expected = strict.take(connection);
            if (expected != model.beat_events) begin
              fail($sformatf("connection %0d left staging with %0d events, the staging order gives %0d",
                             connection, model.beat_events, expected));
            end
          end
          if (connection == stream_connection) begin
            stream_events.push_back(model.beat_events);
          end
          if (connection == probe_connection) begin
            probe_beat = cycle;
          end
        end
      end
    end
  end

  // inputs change on the falling edge, clear of any clock delta inside the design
  always @(negedge clk) begin
    if (last_transferred || !s_axis_tvalid) begin
      next_beat();
      s_axis_tvalid = drive_valid;
      s_axis_tdata = drive_data;
    end
    if (ready_low_left > 0) begin
      ready_low_left--;
      egress_ready = 1'b0;
    end else begin
      egress_ready = ($urandom_range(99) < ready_pct);
    end
    last_transferred = 1'b0;
  end

  // ring side: frames leaving the slice
  longint ring_cycle = 0;
  longint ring_reset_edge = -1000;
  int ring_low_edges = 0;
  int ring_count = 0;
  logic [55:0] ring_buffer = '0;
  logic [55:0] ring_frames[$];
  longint frame_first_edge = 0;
  longint round_trip = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_reset_edge = ring_cycle;
      if (ring_low_edges >= 2 && ring_out_valid) begin
        fail("ring_out_valid high while ring_rst_n is low");
      end
      ring_count = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_out_valid) begin
        ring_buffer[8 * ring_count +: 8] = ring_out_data;
        ring_count++;
        if (ring_count == 7) begin
          ring_frames.push_back(ring_buffer);
          ring_count = 0;
        end
      end else if (ring_count != 0) begin
        if (ring_cycle - ring_reset_edge > 40) begin
          fail($sformatf("a frame of %0d bytes left the slice", ring_count));
        end
        ring_count = 0;
      end
    end
  end

  // ring host
  task automatic ring_send(logic [55:0] frame, bit immediate, int bytes);
    for (int i = 0; i < bytes; i++) begin
      if (immediate && i == 1) begin
        @(posedge ring_clk);
      end
      if (!(immediate && i == 0)) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
      if (i == 0) begin
        frame_first_edge = ring_cycle + 1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // one process serves every frame, so the frame code is built once
  typedef struct {
    logic [7:0] hop;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit immediate;
    int timeout;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int ring_issued = 0;
  int ring_completed = 0;
  bit ring_returned = 1'b0;
  logic [55:0] ring_reply = '0;
  event ring_request_posted;
  event ring_done;

  task automatic ring_access(input logic [7:0] hop, input bit write, input logic [7:0] address,
                             input logic [31:0] data, input bit immediate, input int timeout,
                             output bit returned, output logic [55:0] reply);
    ring_request_t request;
    int ticket;
    request.hop = hop;
    request.write = write;
    request.address = address;
    request.data = data;
    request.immediate = immediate;
    request.timeout = timeout;
    ring_requests.push_back(request);
    -> ring_request_posted;
    ring_issued++;
    ticket = ring_issued;
    while (ring_completed < ticket) begin
      @(ring_done);
    end
    returned = ring_returned;
    reply = ring_reply;
  endtask

  initial begin
    ring_request_t request;
    logic [7:0] command;
    logic [55:0] frame;
    logic [55:0] reply;
    bit done;
    bit refused;
    forever begin
      while (ring_requests.size() == 0) begin
        @(ring_request_posted);
      end
      request = ring_requests.pop_front();
      command = {2'b00, 5'($urandom), request.write};
      frame = {request.data, request.address, command, request.hop};
      ring_returned = 1'b0;
      reply = '0;
      if (ring_frames.size() != 0) begin
        fail($sformatf("unexpected frame %h from the slice", ring_frames[0]));
        ring_frames.delete();
      end
      ring_send(frame, request.immediate, 7);
      for (int i = 0; i < request.timeout; i++) begin
        @(posedge ring_clk);
        if (ring_frames.size() != 0) begin
          break;
        end
      end
      if (ring_frames.size() != 0) begin
        round_trip = ring_cycle - frame_first_edge;
        ring_returned = 1'b1;
        reply = ring_frames.pop_front();
        done = reply[15];
        refused = reply[14];
        if (reply[7:0] != request.hop - 8'd1) begin
          fail($sformatf("frame returned with hop count %0d, sent %0d", reply[7:0], request.hop));
        end
        if (reply[13:8] != command[5:0]) begin
          fail($sformatf("frame command bits [5:0] returned %b, sent %b", reply[13:8], command[5:0]));
        end
        if (reply[23:16] != request.address) begin
          fail($sformatf("frame address returned %h, sent %h", reply[23:16], request.address));
        end
        if (request.hop != 8'd0) begin
          if (done || refused || reply[55:24] != request.data) begin
            fail($sformatf("forwarded frame changed: sent %h, returned %h", frame, reply));
          end
        end else begin
          if (done == refused) begin
            fail($sformatf("executed frame returned with done %b and refused %b", done, refused));
          end
          if ((request.write || refused) && reply[55:24] != request.data) begin
            fail($sformatf("frame data changed: sent %h, returned %h", request.data, reply[55:24]));
          end
        end
      end
      ring_reply = reply;
      ring_completed++;
      -> ring_done;
    end
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    bit returned;
    logic [55:0] reply;
    ring_access(8'd0, 1'b1, address, data, 1'b0, RING_TIMEOUT, returned, reply);
    if (!returned) begin
      fail($sformatf("write to register %h did not return", address));
    end else if (!reply[15]) begin
      fail($sformatf("write to register %h returned without done", address));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit returned;
    logic [55:0] reply;
    ring_access(8'd0, 1'b0, address, 32'($urandom), 1'b0, RING_TIMEOUT, returned, reply);
    data = reply[55:24];
    if (!returned) begin
      fail($sformatf("read of register %h did not return", address));
    end else if (!reply[15]) begin
      fail($sformatf("read of register %h returned without done", address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // common tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring(real nanoseconds);
    #(nanoseconds);
  endtask

  task automatic wait_stimulus();
    for (int i = 0; i < 20000; i++) begin
      if (beat_queue.size() == 0 && !s_axis_tvalid) begin
        return;
      end
      @(posedge clk);
    end
    fail("ingress beats were not taken");
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    wait_stimulus();
    for (int i = 0; i < 20000; i++) begin
      if (model.idle()) begin
        break;
      end
      @(posedge clk);
    end
    if (!model.idle()) begin
      fail($sformatf("drain: %0d events and %0d clears never left", model.pending_events, model.pending_clears));
    end
    wait_cycles(40);
  endtask

  task automatic push_event(int gap, int connection);
    stimulus_t item;
    item.gap = gap;
    item.data = random_event(connection);
    beat_queue.push_back(item);
  endtask

  task automatic check_counters(string what, output logic [31:0] window_evictions, output logic [31:0] full_evictions);
    logic [31:0] value;
    logic [31:0] low;
    expect_register(EVENTS_ACCEPTED, model.events_accepted, {what, " EVENTS_ACCEPTED"});
    expect_register(EVENTS_DROPPED, model.events_dropped, {what, " EVENTS_DROPPED"});
    reg_read(EVICTIONS_WINDOW, window_evictions);
    reg_read(EVICTIONS_FULL, full_evictions);
    if (window_evictions + full_evictions != model.evictions) begin
      fail($sformatf("%s: EVICTIONS_WINDOW %0d + EVICTIONS_FULL %0d, expected %0d update beats",
                     what, window_evictions, full_evictions, model.evictions));
    end
    reg_read(ERRORS_CORRECTED, value);
    low = model.errors_corrected;
    if (value < low || value > low + model.corrected_unsure) begin
      fail($sformatf("%s: ERRORS_CORRECTED %0d, expected %0d to %0d", what, value, low, low + model.corrected_unsure));
    end
    reg_read(ERRORS_UNCORRECTABLE, value);
    low = model.errors_uncorrectable;
    if (value < low || value > low + model.uncorrectable_unsure) begin
      fail($sformatf("%s: ERRORS_UNCORRECTABLE %0d, expected %0d to %0d", what, value, low, low + model.uncorrectable_unsure));
    end
    $display("counters %s: accepted %0d dropped %0d window %0d full %0d, error counts open by the bypass %0d and %0d", what,
             model.events_accepted, model.events_dropped, window_evictions, full_evictions,
             model.corrected_unsure, model.uncorrectable_unsure);
  endtask

  task automatic final_counters(string what);
    logic [31:0] window_evictions;
    logic [31:0] full_evictions;
    check_counters(what, window_evictions, full_evictions);
  endtask

  task automatic zero_counters();
    for (int address = 8; address <= 13; address++) begin
      reg_write(8'(address), 32'd0);
    end
    model.events_accepted = '0;
    model.events_dropped = '0;
    model.evictions = '0;
    model.errors_corrected = '0;
    model.errors_uncorrectable = '0;
    model.corrected_unsure = 0;
    model.uncorrectable_unsure = 0;
  endtask

  task automatic wait_initialized(logic [7:0] banks);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(STATUS, status);
      if ((status[15:8] & banks) == banks) begin
        return;
      end
    end
    fail($sformatf("STATUS %h: banks %b never initialized", status, banks));
  endtask

  // a write that changes the bank count keeps north events away from the
  // ingress until it has returned, because the bench can't see its edge
  task automatic control_write(logic [31:0] value);
    bit changes_mode;
    changes_mode = value[0] != model.eight_bank;
    if (changes_mode) begin
      avoid_north = 1'b1;
      for (int i = 0; i < 20000; i++) begin
        if (!(s_axis_tvalid && s_axis_tdata[2]) && beat_queue.size() == 0) begin
          break;
        end
        @(posedge clk);
      end
      if (s_axis_tvalid && s_axis_tdata[2]) begin
        fail("a north event stayed at the ingress");
      end
    end
    reg_write(CONTROL, value);
    model.eight_bank = value[0];
    model.north_reset = value[2];
    if (value[2]) begin
      for (int bank = 4; bank < 8; bank++) begin
        model.reset_bank(bank);
      end
    end
    avoid_north = 1'b0;
  endtask

  task automatic host_gap(bit spaced);
    int choice;
    if (!spaced) begin
      return;
    end
    choice = $urandom_range(3);
    if (choice == 1) begin
      #($urandom_range(2000));
    end else if (choice == 2) begin
      #2000.0;
    end
  endtask

  task automatic power_up_north(bit spaced);
    host_gap(spaced);
    control_write(32'h4);
    host_gap(spaced);
    control_write(32'h0);
    host_gap(spaced);
    control_write(32'h1);
  endtask

  task automatic power_down_north(bit spaced, bit hold_reset = 1'b1);
    logic [31:0] status;
    bit idle;
    host_gap(spaced);
    control_write(32'h0);
    idle = 1'b0;
    for (int i = 0; i < 60 && !idle; i++) begin
      host_gap(spaced && i == 0);
      reg_read(STATUS, status);
      idle = status[0];
    end
    if (!idle) begin
      fail("STATUS never showed the north row idle");
    end else if (model.north_pending() != 0) begin
      fail($sformatf("STATUS shows the north row idle with %0d north updates outstanding", model.north_pending()));
    end
    host_gap(spaced);
    control_write(32'h2);
    if (!hold_reset) begin
      return;
    end
    host_gap(spaced);
    control_write(32'h6);
  endtask

  // resets start away from both clock edges
  task automatic align_to_core();
    @(posedge clk);
    #(clk_period * 0.3);
  endtask

  task automatic align_to_ring(int edges);
    repeat (edges) @(posedge ring_clk);
    #(1.5 + 0.5 * real'($urandom_range(12)));
    @(posedge clk);
    #(clk_period * 0.3);
  endtask

  task automatic assert_resets(bit core, bit ring);
    if (core) begin
      rst_n = 1'b0;
      model.reset();
      strict_on = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  task automatic bring_up();
    for (int i = 0; i < 4096; i++) begin
      order[i] = i;
    end
    order.shuffle();
    model = new();
    #0.001;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 10.0);
    align_to_core();
    ring_rst_n = 1'b1;
    #(clk_period * 3.0);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_initialized(8'h0F);
    expect_register(CONTROL, 32'h6, "after reset");
    expect_register(WINDOW, 32'h40, "after reset");
    expect_register(INJECT, 32'h0, "after reset");
  endtask

  task automatic start_traffic(int kind, int pct);
    traffic_kind = kind;
    traffic_pct = pct;
    traffic_on = 1'b1;
  endtask

  function automatic int fresh_connection(int bank);
    return bank + 8 * $urandom_range(511);
  endfunction

  // single-connection stream: every beat but the last must carry at least
  // window + 2 events, since an entry can't leave before a + window + 1
  task automatic check_stream(int window, int minimum_beats, string what);
    int short_beats;
    int exact_beats;
    short_beats = 0;
    exact_beats = 0;
    for (int i = 0; i + 1 < stream_events.size(); i++) begin
      if (stream_events[i] < window + 2) begin
        short_beats++;
      end
      if (stream_events[i] == window + 2) begin
        exact_beats++;
      end
    end
    if (short_beats != 0) begin
      fail($sformatf("%s: %0d beats left before their window of %0d", what, short_beats, window));
    end
    if (stream_events.size() < minimum_beats) begin
      fail($sformatf("%s: %0d window expiries, expected at least %0d", what, stream_events.size(), minimum_beats));
    end
    $display("%s: %0d beats, %0d with exactly %0d events", what, stream_events.size(), exact_beats, window + 2);
    stream_connection = -1;
    stream_events.delete();
  endtask

  // peak load: one event per cycle, uniform, no repeat within 4096 events
  task automatic test_workload();
    longint first_accept;
    longint first_cycle;
    real rate;
    logic [31:0] window_evictions;
    logic [31:0] full_evictions;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    ready_pct = 100;
    start_traffic(KIND_PERMUTATION, 100);
    wait_cycles(300);
    first_accept = accepted_total;
    first_cycle = cycle;
    $display("FIGURE measure_start_ns %0d", longint'($realtime));
    wait_cycles(6000);
    rate = 100.0 * real'(accepted_total - first_accept) / real'(cycle - first_cycle);
    $display("FIGURE measure_end_ns %0d", longint'($realtime));
    $display("FIGURE ingress_rate_pct %.2f", rate);

    // a full buffer takes one event a cycle; only a bank out of credits may
    // stall the head, which a permutation leaves rare
    if (rate < 99.0) begin
      fail($sformatf("ingress took %.2f%% of cycles at peak load, expected one event a cycle", rate));
    end
    drain();
    if (multi_event_beats != 0) begin
      fail($sformatf("%0d beats merged events although no connection repeated", multi_event_beats));
    end
    check_counters("workload", window_evictions, full_evictions);
    if (window_evictions < 12 || window_evictions > 20) begin
      fail($sformatf("%0d entries left on their window at the end of the stream, expected STAGE_ENTRIES (12 to 20)", window_evictions));
    end
    $display("FIGURE stage_entries %0d", window_evictions);
  endtask

  // the bench can't see the staging buffer, so the eviction cycle is derived
  // from the acceptance edge t0: S0 takes the beat at t0, S1 registers its hit
  // at t0+1 and S2 allocates at edge a = t0+2. With the bank idle the entry
  // leaves at edge a+WINDOW+1, that is in cycle e = t0+WINDOW+2, and the egress
  // transfer is the cycle before the handshake edge t1. The latency is then
  // t1-1-e = t1-t0-WINDOW-3, and an added ingress stage shows up in it.
  task automatic test_latency();
    int windows[3] = '{0, 1, 6};
    int banks[$];
    int latency;
    int worst;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    worst = 0;
    foreach (windows[w]) begin
      reg_write(WINDOW, windows[w]);
      banks = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 4};
      banks.shuffle();
      foreach (banks[b]) begin
        probe_connection = fresh_connection(banks[b]);
        probe_accept = -1;
        probe_beat = -1;
        wait_cycles($urandom_range(3));
        push_event(0, probe_connection);
        for (int i = 0; i < 400 && probe_beat < 0; i++) begin
          @(posedge clk);
        end
        if (probe_beat < 0 || probe_accept < 0) begin
          fail($sformatf("no beat for connection %0d of bank %0d", probe_connection, banks[b]));
        end else begin
          latency = int'(probe_beat - probe_accept) - windows[w] - 3;
          $display("latency bank %0d window %0d: %0d cycles", banks[b], windows[w], latency);
          if (latency > worst) begin
            worst = latency;
          end
        end
        wait_cycles(20);
      end
    end
    probe_connection = -1;
    $display("FIGURE eviction_latency_cycles %0d", worst);
    drain();
    final_counters("latency");
  endtask

  // planned staging sequences, built against a copy of the staging order
  function automatic int staged_connection(int position);
    return planner.entry_connection[position];
  endfunction

  function automatic bit is_staged(int connection);
    foreach (planner.entry_connection[i]) begin
      if (planner.entry_connection[i] == connection) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int new_connection(int bank);
    int connection;
    do begin
      connection = (bank < 0) ? $urandom_range(4095) : fresh_connection(bank);
    end while (is_staged(connection));
    return connection;
  endfunction

  task automatic plan_event(int gap, int connection);
    push_event(gap, connection);
    planner.accept(connection);
  endtask

  task automatic test_coalesce();
    int first[$];
    int entries;
    int beats;
    int pattern;
    int older;
    int bank;
    int connection;
    longint first_stalls;
    logic [31:0] window_evictions;
    logic [31:0] full_evictions;

    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    zero_counters();

    // staging size from full-buffer evictions
    reg_write(WINDOW, 32'd65535);
    log_connection.delete();
    log_events.delete();
    while (first.size() < 40) begin
      connection = $urandom_range(4095);
      if (!(connection inside {first})) begin
        first.push_back(connection);
        push_event(0, connection);
      end
    end
    wait_stimulus();
    wait_cycles(150);
    beats = log_connection.size();
    entries = 40 - beats;
    $display("FIGURE stage_entries %0d", entries);
    if (entries < 12 || entries > 20) begin
      fail($sformatf("%0d entries staged, STAGE_ENTRIES is 12 to 20", entries));
      entries = (entries < 12) ? 12 : 20;
    end
    foreach (log_connection[i]) begin
      bit oldest;
      oldest = 1'b0;
      for (int j = 0; j < beats; j++) begin
        oldest |= first[j] == log_connection[i];
      end
      if (!oldest || log_events[i] != 1) begin
        fail($sformatf("full-buffer eviction of connection %0d with %0d events is not one of the %0d oldest",
                       log_connection[i], log_events[i], beats));
      end
    end

    // full buffer with repeats of the second-oldest entry, also under back-pressure
    strict = new(entries);
    planner = new(entries);
    for (int i = beats; i < 40; i++) begin
      strict.preload(first[i], 1);
      planner.preload(first[i], 1);
    end
    strict_on = 1'b1;
    for (int step = 0; step < 260; step++) begin
      if (step == 130) begin
        wait_stimulus();
        ready_pct = 40;
      end
      pattern = $urandom_range(6);
      bank = ($urandom_range(2) == 0) ? $urandom_range(7) : -1;
      case (pattern)
        0: plan_event($urandom_range(1), new_connection(bank));
        1: begin
          older = staged_connection(1);
          plan_event(0, new_connection(bank));
          plan_event($urandom_range(1), older);
        end
        2: begin
          older = staged_connection(1);
          plan_event(0, new_connection(bank));
          plan_event(0, new_connection(bank));
          plan_event($urandom_range(2), older);
        end
        3: plan_event(0, staged_connection(0));
        4: begin
          older = staged_connection(0);
          plan_event(0, new_connection(bank));
          plan_event(0, older);
        end
        5: plan_event($urandom_range(2), staged_connection($urandom_range(entries - 1)));
        default: begin
          older = staged_connection(1);
          plan_event(0, older);
          plan_event(0, new_connection(bank));
          plan_event(0, older);
        end
      endcase
    end
    wait_stimulus();

    // full buffer with the head starved of credits
    ready_pct = 100;
    ready_low_left = 200;
    first_stalls = stall_cycles;
    for (int i = 0; i < 60; i++) begin
      if (i % 5 == 4) begin
        plan_event(0, staged_connection(1));
      end else begin
        plan_event(0, new_connection(2));
      end
    end
    wait_stimulus();
    if (stall_cycles == first_stalls) begin
      fail("the ingress never stalled with the head starved of credits");
    end
    wait_cycles(300);
    if (strict.outstanding != 0) begin
      fail($sformatf("%0d full-buffer evictions never reached the egress", strict.outstanding));
    end
    check_counters("full buffer", window_evictions, full_evictions);
    if (window_evictions != 0) begin
      fail($sformatf("EVICTIONS_WINDOW %0d with a window of 65535", window_evictions));
    end

    // window 0 drains the buffer in allocation order
    strict.flush();
    reg_write(WINDOW, 32'd0);
    drain();
    if (strict.outstanding != 0) begin
      fail($sformatf("%0d staged entries never left after the window fell to 0", strict.outstanding));
    end
    strict_on = 1'b0;
    check_counters("after draining", window_evictions, full_evictions);
    if (window_evictions != entries) begin
      fail($sformatf("EVICTIONS_WINDOW %0d after draining %0d entries", window_evictions, entries));
    end

    // window 0, back-to-back events for one connection
    stream_connection = fresh_connection($urandom_range(7));
    for (int i = 0; i < 200; i++) begin
      push_event(0, stream_connection);
    end
    drain();
    check_stream(0, 90, "window 0 stream");

    // one event per cycle across more than 100 expiries, while the age
    // counter carries into its top bit (2^16 cycles after the core reset)
    reg_write(WINDOW, 32'd3);
    wait_cycles((cycle < 65400) ? int'(65400 - cycle) : 0);
    stream_connection = fresh_connection($urandom_range(7));
    for (int i = 0; i < 620; i++) begin
      push_event(0, stream_connection);
    end
    drain();
    check_stream(3, 100, "window 3 stream");

    // short window with a few hot connections among other traffic
    reg_write(WINDOW, 32'd5);
    hot.delete();
    repeat (3) begin
      hot.push_back($urandom_range(4095));
    end
    hot.push_back(hot[0] ^ 8);
    start_traffic(KIND_HOT, 100);
    wait_cycles(800);
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(200);
    drain();

    // largest window with fewer connections than entries: nothing leaves
    reg_write(WINDOW, 32'd65535);
    strict = new(entries);
    strict_on = 1'b1;
    hot.delete();
    repeat (entries - 2) begin
      hot.push_back($urandom_range(4095));
    end
    for (int i = 0; i < 300; i++) begin
      push_event($urandom_range(3) == 0 ? $urandom_range(4) : 0, hot[$urandom_range(hot.size() - 1)]);
    end
    wait_stimulus();
    wait_cycles(200);
    strict.flush();
    reg_write(WINDOW, 32'd0);
    drain();
    strict_on = 1'b0;
    if (strict.outstanding != 0) begin
      fail($sformatf("%0d coalesced entries never left", strict.outstanding));
    end
    final_counters("coalesce");
  endtask

  // updates to one bank 1 to 6 cycles apart
  task automatic test_spacing();
    int index;
    int partner;
    int bank;
    int relations[4] = '{0, 1, 256, 2};
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    reg_write(WINDOW, 32'd0);
    for (int round = 0; round < 2; round++) begin
      bank = (round == 0) ? 0 : $urandom_range(1, 7);
      for (int spacing = 1; spacing <= 6; spacing++) begin
        foreach (relations[r]) begin
          index = $urandom_range(511);
          partner = index ^ relations[r];
          push_event(30, bank + 8 * index);
          push_event(spacing - 1, bank + 8 * partner);
          push_event(spacing - 1, bank + 8 * index);
          push_event(spacing - 1, bank + 8 * partner);
          push_event(spacing - 1, bank + 8 * index);
        end
      end
    end
    wait_stimulus();
    hot.delete();
    index = $urandom_range(511);
    hot.push_back(3 + 8 * index);
    hot.push_back(3 + 8 * (index ^ 1));
    hot.push_back(3 + 8 * (index ^ 256));
    for (int i = 0; i < 500; i++) begin
      push_event($urandom_range(5), hot[$urandom_range(2)]);
    end
    wait_stimulus();
    reg_write(WINDOW, 32'd2);
    for (int i = 0; i < 300; i++) begin
      push_event($urandom_range(5), hot[$urandom_range(2)]);
    end
    drain();
    final_counters("spacing");
  endtask

  // four-bank mode, dropped events and north power cycles
  task automatic test_fourbank();
    logic [31:0] status;
    int burst[$];
    int connection;
    int south;
    int lost;
    longint write_trip;
    bit idle;
    bring_up();
    north_pct = 50;
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(1200);
    reg_read(STATUS, status);
    if (status[15:8] != 8'h0F || !status[0]) begin
      fail($sformatf("STATUS %h in four-bank mode after reset, expected banks 0 to 3 initialized and the north row idle", status));
    end
    power_up_north(1'b1);
    wait_cycles(800);
    wait_initialized(8'hFF);
    for (int power_cycle = 0; power_cycle < 2; power_cycle++) begin
      power_down_north(1'b1);
      reg_read(STATUS, status);
      if (status[15:12] != 4'h0) begin
        fail($sformatf("STATUS %h with the north row in reset", status));
      end
      wait_cycles($urandom_range(400));
      power_up_north(1'b1);
      wait_cycles(600);
    end

    // a clear and an error for a north row held in reset are discarded
    power_down_north(1'b0);
    traffic_on = 1'b0;
    drain();
    reg_write(WINDOW, 32'd0);
    write_trip = round_trip;
    connection = fresh_connection(5);
    reg_write(CLEAR, connection);
    if (round_trip > write_trip + 1) begin
      fail($sformatf("a clear for a bank in reset took %0d ring cycles, a register write %0d", round_trip, write_trip));
    end
    reg_write(INJECT, 32'h0D);
    model.arm(5, 1);
    expect_register(INJECT, 32'h0D, "error armed for a bank in reset");
    south = fresh_connection(1);
    model.request_clear(south);
    reg_write(CLEAR, south);
    drain();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    push_event(0, connection);
    push_event(8, connection);
    drain();

    // the host resets the north row early, with updates still in its banks
    burst.delete();
    while (burst.size() < 48) begin
      connection = fresh_connection(4 + burst.size() % 4);
      if (!(connection inside {burst})) begin
        burst.push_back(connection);
      end
    end
    ready_low_left = 1500;
    foreach (burst[i]) begin
      push_event(0, burst[i]);
    end
    wait_stimulus();
    wait_cycles(30);
    control_write(32'h6);
    while (ready_low_left > 0) begin
      @(posedge clk);
    end
    wait_cycles(60);
    idle = 1'b0;
    for (int i = 0; i < 10 && !idle; i++) begin
      reg_read(STATUS, status);
      idle = status[0];
    end
    lost = model.lose_north();
    $display("north row reset early: %0d of 48 updates lost", lost);
    if (!idle) begin
      fail($sformatf("STATUS %h: the north row never showed idle after it was reset with updates in flight", status));
    end
    if (lost == 0) begin
      fail("the early north row reset found no update in the row");
    end

    // burst to bank 4 right after a power-up
    power_up_north(1'b0);
    burst.delete();
    repeat (24) begin
      burst.push_back(fresh_connection(4));
    end
    for (int i = 0; i < 160; i++) begin
      push_event(0, burst[$urandom_range(23)]);
    end
    wait_stimulus();
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(600);
    drain();
    reg_read(STATUS, status);
    if (status != 32'h0000_FF01) begin
      fail($sformatf("STATUS %h after draining in eight-bank mode, expected 0000ff01", status));
    end
    released_under_clamps();
    final_counters("four-bank");
  endtask

  // power-up in the wrong order, with the north row out of reset while the
  // clamps are on, so the credits at the end of its initialization are lost
  task automatic released_under_clamps();
    logic [31:0] status;
    int burst[$];
    int connection;
    int staged;

    power_down_north(1'b0);
    control_write(32'h2);
    wait_cycles(400);
    control_write(32'h0);
    control_write(32'h1);
    reg_read(STATUS, status);
    if (status[15:8] != 8'h0F) begin
      fail($sformatf("STATUS %h after a release under the clamps, expected banks 4 to 7 not initialized", status));
    end

    // events for banks 4 to 7 wait, with none sent to a bank without a credit
    burst.delete();
    while (burst.size() < 8) begin
      connection = fresh_connection(4 + burst.size() % 4);
      if (!(connection inside {burst})) begin
        burst.push_back(connection);
      end
    end
    foreach (burst[i]) begin
      push_event($urandom_range(3), burst[i]);
      push_event($urandom_range(3), burst[i]);
    end
    push_event(0, fresh_connection(1));
    wait_stimulus();
    staged = model.north_pending();
    wait_cycles(1500);
    if (staged != 16) begin
      fail($sformatf("%0d of 16 north events outstanding once the ingress took them", staged));
    end
    if (model.north_pending() != staged) begin
      fail($sformatf("%0d north updates left staging with the north credits lost in the clamps", staged - model.north_pending()));
    end
    reg_read(STATUS, status);
    if (status[15:12] != 4'h0 || status[0]) begin
      fail($sformatf("STATUS %h with north events waiting for credits, expected banks 4 to 7 not initialized and the row busy", status));
    end

    // a second power-up in the right order returns the credits, and every event is applied once
    power_up_north(1'b1);
    wait_initialized(8'hFF);
    drain();
    $display("north row released under the clamps: %0d north events waited for the second power-up", staged);
    reg_read(STATUS, status);
    if (status != 32'h0000_FF01) begin
      fail($sformatf("STATUS %h after the second power-up and a drain, expected 0000ff01", status));
    end
  endtask

  // ring reset alone in each ring cycle of a write
  task automatic test_ring_reset();
    logic [31:0] window_value;
    logic [31:0] value;
    logic [31:0] new_value;
    bit returned;
    logic [55:0] reply;
    int span;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    window_value = 32'd12;
    reg_write(WINDOW, window_value);
    start_traffic(KIND_UNIFORM, 100);
    reg_read(WINDOW, value);
    span = int'(round_trip) + 2;
    $display("ring round trip %0d ring cycles", round_trip);
    for (int offset = 0; offset <= span; offset++) begin
      new_value = 32'($urandom_range(40, 1));
      if (new_value == window_value) begin
        new_value++;
      end
      returned = 1'b0;
      fork
        ring_access(8'd0, 1'b1, WINDOW, new_value, 1'b0, 60, returned, reply);
        begin
          @(posedge ring_clk);
          align_to_ring(offset);
          assert_resets(1'b0, 1'b1);
        end
      join
      wait_ring(100.0);
      reg_read(WINDOW, value);
      if (returned && reply[15]) begin
        if (value != new_value) begin
          fail($sformatf("ring reset at offset %0d: WINDOW %h after a write of %h returned done", offset, value, new_value));
        end
      end else if (value != window_value && value != new_value) begin
        fail($sformatf("ring reset at offset %0d: WINDOW %h, expected %h or %h", offset, value, window_value, new_value));
      end
      window_value = value;
      expect_register(CONTROL, 32'h1, "after ring reset");
      if (offset % 4 == 0) begin
        traffic_kind = (traffic_kind == KIND_UNIFORM) ? KIND_PERMUTATION : KIND_UNIFORM;
      end
    end

    // a frame in the first ring cycles after the reset ends; the release
    // synchronizer holds the node for two ring edges, so from the third on it
    // must take the frame
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      new_value = 32'($urandom_range(40, 1));
      wait_ring(50.0);
      align_to_ring(0);
      assert_resets(1'b0, 1'b1);
      if (edge_number > 1) begin
        repeat (edge_number - 1) @(posedge ring_clk);
        #1.0;
      end
      ring_access(8'd0, 1'b1, WINDOW, new_value, 1'b1, 60, returned, reply);
      if (edge_number >= 3 && !(returned && reply[15])) begin
        fail($sformatf("a write sampled at ring edge %0d after the ring reset was not executed", edge_number));
      end
      reg_read(WINDOW, value);
      if (returned && reply[15]) begin
        window_value = new_value;
      end
      if (value != window_value) begin
        fail($sformatf("WINDOW %h after a frame at ring edge %0d, expected %h", value, edge_number, window_value));
      end
      window_value = value;
    end
    for (int hold = 300; hold < 304; hold++) begin
      starved_clear(hold, 1'b0);
    end
    starved_clear(1000, 1'b1);
    starved_clear(1001, 1'b1);
    drain();
    final_counters("ring reset");
  endtask

  // A CLEAR write for a bank without credits, with the egress held for hold cycles. The write returns
  // once the clear has left dispatch, and its clear gives one beat. A ring reset can withdraw the
  // request instead, and the acknowledge of the clear must then not go to the next frame.
  task automatic starved_clear(int hold, bit abandon);
    int bank;
    int connection;
    int burst[$];
    logic [31:0] value;
    logic [55:0] reply;
    bit returned;
    longint first_edge;

    traffic_on = 1'b0;
    drain();
    reg_write(WINDOW, 32'd0);
    bank = $urandom_range(7);

    // egress held until the bank has no credit left
    while (burst.size() < 40) begin
      connection = fresh_connection(bank);
      if (!(connection inside {burst})) begin
        burst.push_back(connection);
      end
    end
    do begin
      connection = fresh_connection(bank);
    end while (connection inside {burst});
    ready_low_left = hold;
    foreach (burst[i]) begin
      push_event(0, burst[i]);
    end
    wait_cycles(150);
    model.request_clear(connection);

    if (!abandon) begin
      reg_write(CLEAR, connection);
      if (ready_low_left != 0) begin
        fail($sformatf("a CLEAR write for bank %0d returned while the bank had no credit", bank));
      end
      drain();
      return;
    end

    // ring reset four ring cycles after the request rose
    first_edge = frame_first_edge;
    fork
      ring_access(8'd0, 1'b1, CLEAR, 32'(connection), 1'b0, 30, returned, reply);
      begin
        wait (frame_first_edge != first_edge);
        wait (ring_cycle == frame_first_edge + 12);
        align_to_ring(0);
        assert_resets(1'b0, 1'b1);
      end
    join
    if (returned) begin
      fail($sformatf("a CLEAR write for bank %0d returned although a ring reset withdrew its request", bank));
    end

    // the next write waits for the clear and is then executed
    if (ready_low_left == 0) begin
      fail("the egress was released before the write that follows the abandoned clear");
    end
    value = 32'($urandom_range(40, 1));
    reg_write(WINDOW, value);
    expect_register(WINDOW, value, "write after a ring reset that abandoned a clear");
    drain();
  endtask

  // rst_n alone, and both resets together, in each ring cycle of a write
  task automatic reset_trial(bit core, bit ring, int offset);
    logic [31:0] value;
    logic [31:0] new_value;
    bit returned;
    logic [55:0] reply;
    new_value = 32'($urandom_range(40, 1));
    returned = 1'b0;
    fork
      ring_access(8'd0, 1'b1, WINDOW, new_value, 1'b0, 80, returned, reply);
      begin
        @(posedge ring_clk);
        align_to_ring(offset);
        assert_resets(core, ring);
      end
    join
    if (!ring && !returned) begin
      fail($sformatf("core reset at ring offset %0d lost a frame", offset));
    end
    wait_ring(100.0);
    reg_read(WINDOW, value);
    if (returned && reply[15]) begin
      if (value != 32'h40 && value != new_value) begin
        fail($sformatf("reset at ring offset %0d: WINDOW %h, expected 40 or %h", offset, value, new_value));
      end
    end else if (value != 32'h40) begin
      fail($sformatf("reset at ring offset %0d: WINDOW %h, expected the reset value 40", offset, value));
    end
    expect_register(CONTROL, 32'h6, "after core reset");
    expect_register(INJECT, 32'h0, "after core reset");
  endtask

  task automatic test_core_reset(bit ring);
    logic [31:0] status;
    logic [31:0] value;
    bit returned;
    logic [55:0] reply;
    int span;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    reg_write(WINDOW, 32'd9);

    // from eight-bank peak traffic, with an event and a frame in the first cycle after
    start_traffic(KIND_PERMUTATION, 100);
    wait_cycles(500 + $urandom_range(300));
    align_to_core();
    assert_resets(1'b1, ring);
    if (ring) begin
      repeat (2) @(posedge ring_clk);
    end
    ring_access(8'd0, 1'b1, WINDOW, 32'd7, 1'b1, 60, returned, reply);
    if (!(returned && reply[15])) begin
      fail("a write in the first ring cycle after the reset was not executed");
      expect_register(WINDOW, 32'h40, "after reset");
    end else begin
      expect_register(WINDOW, 32'd7, "after reset");
    end
    if (first_transfer_edge != first_ready_edge) begin
      fail($sformatf("the event held through the reset was taken at edge %0d, s_axis_tready first rose at edge %0d",
                     first_transfer_edge, first_ready_edge));
    end
    expect_register(CONTROL, 32'h6, "after reset");
    reg_read(STATUS, status);
    if (status[15:12] != 4'h0) begin
      fail($sformatf("STATUS %h after reset", status));
    end
    drain();
    final_counters("after the first reset");
    reg_write(WINDOW, 32'h40);

    // each ring cycle of a write, from a random start state
    reg_read(WINDOW, value);
    span = int'(round_trip) + 2;
    for (int offset = 0; offset <= span; offset++) begin
      north_pct = $urandom_range(100);
      ready_pct = ($urandom_range(1) == 0) ? 100 : $urandom_range(20, 90);
      start_traffic($urandom_range(1) ? KIND_UNIFORM : KIND_PERMUTATION, $urandom_range(50, 100));
      if (offset % 8 == 3) begin
        power_up_north(1'b0);
        reg_write(WINDOW, 32'($urandom_range(30)));
      end
      wait_cycles($urandom_range(200));
      reset_trial(1'b1, ring, offset);
      if (offset % 6 == 5) begin
        ready_pct = 100;
        drain();
        final_counters("after a reset");
      end
    end

    // frames while the core is held in reset are refused
    if (!ring) begin
      align_to_core();
      rst_n = 1'b0;
      model.reset();
      #(RESET_NS);
      ring_access(8'd0, 1'b1, WINDOW, 32'd5, 1'b0, RING_TIMEOUT, returned, reply);
      if (!returned || !reply[14]) begin
        fail("a write while rst_n is low was not refused");
      end
      ring_access(8'd0, 1'b0, EVENTS_ACCEPTED, 32'd0, 1'b0, RING_TIMEOUT, returned, reply);
      if (!returned || !reply[14]) begin
        fail("a read while rst_n is low was not refused");
      end
      align_to_core();
      rst_n = 1'b1;
    end
    ready_pct = 100;
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(500);
    drain();
    expect_register(WINDOW, 32'h40, "after the last reset");
    final_counters("core reset");
  endtask

  // injected errors, clears and every ring register
  // style 0 arms and updates, 1 writes INJECT without an error bit before the
  // update, 2 sets both error bits, 3 lets a clear of the record take the error
  task automatic error_case(int bank, int kind, int spacing, int style);
    int connection;
    logic [31:0] armed;
    logic [31:0] written;
    int bypassed;
    connection = fresh_connection(bank);
    push_event(0, connection);
    drain();
    armed = {27'd0, kind == 2 || style == 2, kind == 1 || style == 2, 3'(bank)};
    reg_write(INJECT, armed);
    model.arm(bank, (style == 2) ? 2 : kind);
    expect_register(INJECT, armed, "armed error");
    written = armed;
    if (style == 1) begin
      written = {27'd0, 2'b00, 3'($urandom)};
      reg_write(INJECT, written);
      expect_register(INJECT, written, "INJECT written without an error bit");
    end
    bypassed = model.bypass_beats;
    if (style == 3) begin
      model.request_clear(connection);
      reg_write(CLEAR, connection);
      drain();
    end
    push_event(0, connection);
    push_event(spacing - 1, connection);
    drain();
    expect_register(INJECT, written, "INJECT after the error was written");
    $display("error %0d style %0d bank %0d spacing %0d: %s", kind, style, bank, spacing,
             (model.bypass_beats != bypassed) ? "overwritten by the bypass" : "found in the SRAM");
    push_event(0, connection);
    push_event(7, connection);
    push_event(1, connection);
    push_event(7, connection);
    drain();
    if (model.uncorrectable[connection]) begin
      model.request_clear(connection);
      reg_write(CLEAR, connection);
      drain();
      push_event(0, connection);
      push_event(7, connection);
      drain();
    end
  endtask

  // an error armed for the write of an uncorrectable record is used up there,
  // so neither that record nor the next write in the bank shows it
  task automatic error_on_uncorrectable(int bank, int kind);
    int connection;
    int other;
    connection = fresh_connection(bank);
    do begin
      other = fresh_connection(bank);
    end while (other == connection);
    push_event(0, connection);
    push_event(0, other);
    drain();
    reg_write(INJECT, {27'd0, 2'b10, 3'(bank)});
    model.arm(bank, 2);
    push_event(0, connection);
    drain();
    push_event(0, connection);
    drain();
    if (!model.uncorrectable[connection]) begin
      fail($sformatf("connection %0d did not become uncorrectable", connection));
    end
    reg_write(INJECT, {27'd0, kind == 2, kind == 1, 3'(bank)});
    model.arm(bank, kind);
    push_event(0, connection);
    drain();
    push_event(0, other);
    drain();
    push_event(0, other);
    push_event(0, connection);
    drain();
    push_event(0, connection);
    drain();
    model.request_clear(connection);
    reg_write(CLEAR, connection);
    drain();
    push_event(0, connection);
    drain();
    $display("error %0d on the uncorrectable connection %0d: used up", kind, connection);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written;
    bit returned;
    logic [55:0] reply;
    int connection;
    int other;
    bit order_seen[$];
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    reg_write(WINDOW, 32'd0);
    for (int i = 0; i < 8; i++) begin
      error_case(i, 1 + (i % 2), (i < 4) ? 2 : 8, i % 4);
      error_case(7 - i, 2 - (i % 2), (i < 4) ? 8 : 2, (i + 2) % 4);
    end
    error_on_uncorrectable(3, 1);
    error_on_uncorrectable(6, 2);
    final_counters("errors");

    // a clear with events still staged: the events land on the cleared record
    reg_write(WINDOW, 32'd400);
    connection = fresh_connection(2);
    other = fresh_connection(6);
    push_event(0, connection);
    push_event(0, other);
    reg_write(WINDOW, 32'd0);
    drain();
    reg_write(WINDOW, 32'd2000);
    push_event(0, connection);
    push_event(3, connection);
    wait_stimulus();
    log_connection.delete();
    log_clear.delete();
    model.request_clear(connection);
    reg_write(CLEAR, connection);
    model.request_clear(other);
    reg_write(CLEAR, other);
    reg_write(WINDOW, 32'd0);
    drain();
    foreach (log_connection[i]) begin
      if (log_connection[i] == connection) begin
        order_seen.push_back(log_clear[i]);
      end
    end
    if (order_seen.size() != 2 || order_seen[0] != 1'b1) begin
      fail("a clear did not leave ahead of the events staged for its connection");
    end

    // every register written and read
    expect_register(CONTROL, 32'h1, "register pass");
    control_write(32'h1);
    expect_register(CONTROL, 32'h1, "register pass");
    reg_write(WINDOW, 32'h1234);
    expect_register(WINDOW, 32'h1234, "register pass");
    reg_write(WINDOW, 32'hFFFF_0007);
    expect_register(WINDOW, 32'h7, "register pass");
    reg_read(STATUS, status);
    reg_write(STATUS, ~status);
    expect_register(STATUS, status, "STATUS after a write");
    reg_write(INJECT, 32'h0D);
    model.arm(5, 1);
    expect_register(INJECT, 32'h0D, "register pass");
    reg_write(INJECT, 32'hFFFF_FFFA);
    model.arm(2, 2);
    expect_register(INJECT, 32'h1A, "register pass");
    reg_write(INJECT, 32'h0);
    expect_register(INJECT, 32'h0, "register pass");
    reg_read(CLEAR, value);
    for (int address = 8; address <= 13; address++) begin
      written = $urandom;
      reg_write(8'(address), written);
      expect_register(8'(address), written, "counter write");
      case (address)
        8: model.events_accepted = written;
        9: model.events_dropped = written;
        12: begin
          model.errors_corrected = written;
          model.corrected_unsure = 0;
        end
        13: begin
          model.errors_uncorrectable = written;
          model.uncorrectable_unsure = 0;
        end
        default: ;
      endcase
    end
    reg_read(EVICTIONS_WINDOW, value);
    reg_read(EVICTIONS_FULL, written);
    model.evictions = value + written;
    for (int i = 0; i < 7; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h05 : (i == 1) ? 8'h07 : (i == 2) ? 8'h0E : (i == 3) ? 8'h0F :
                (i == 4) ? 8'h10 : (i == 5) ? 8'h80 : 8'hFF;
      reg_write(address, $urandom);
      expect_register(address, 32'h0, "unused address");
    end

    // frames for other slices pass unchanged and change nothing here
    for (int i = 0; i < 4; i++) begin
      logic [7:0] hop;
      hop = (i == 0) ? 8'd1 : (i == 1) ? 8'd2 : (i == 2) ? 8'h80 : 8'hFF;
      ring_access(hop, 1'b1, WINDOW, 32'd99, 1'b0, RING_TIMEOUT, returned, reply);
      if (!returned) begin
        fail($sformatf("a frame with hop count %0d did not return", hop));
      end
    end
    expect_register(WINDOW, 32'h7, "after forwarded writes");

    // a gap discards a frame, and a frame arriving while one is held is discarded
    ring_send({32'd55, WINDOW, 8'h01, 8'h00}, 1'b0, 4);
    wait_ring(200.0);
    expect_register(WINDOW, 32'h7, "after a broken frame");
    fork
      ring_access(8'd0, 1'b1, WINDOW, 32'd21, 1'b0, RING_TIMEOUT, returned, reply);
      begin
        repeat (8) @(posedge ring_clk);
        ring_send({32'd22, WINDOW, 8'h01, 8'h00}, 1'b0, 7);
      end
    join
    wait_ring(400.0);
    if (ring_frames.size() != 0) begin
      fail("a frame sent while the slice held one came back");
      ring_frames.delete();
    end
    expect_register(WINDOW, 32'd21, "after a discarded frame");

    reg_write(WINDOW, 32'd3);
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(800);
    drain();
    final_counters("registers");
  endtask

  // back-pressure at eight-bank and four-bank peak
  task automatic test_backpressure();
    longint stalls;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    reg_write(WINDOW, 32'd16);
    start_traffic(KIND_PERMUTATION, 100);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(150 + $urandom_range(100));
      ready_low_left = 64;
    end
    wait_cycles(300);
    control_write(32'h0);
    north_pct = 0;
    start_traffic(KIND_UNIFORM, 100);
    for (int i = 0; i < 2; i++) begin
      wait_cycles(150 + $urandom_range(100));
      ready_low_left = 64;
    end
    wait_cycles(200);
    stalls = stall_cycles;
    ready_low_left = 250;
    wait_cycles(400);
    if (stall_cycles == stalls) begin
      fail("the ingress never stalled while the egress was held for 250 cycles");
    end
    ready_pct = 30;
    north_pct = 20;
    wait_cycles(800);
    ready_pct = 100;
    drain();
    final_counters("back-pressure");
  endtask

  // mixed random traffic, window changes and clears
  task automatic test_random();
    int connection;
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    hot.delete();
    repeat (6) begin
      hot.push_back($urandom_range(4095));
    end
    for (int phase = 0; phase < 10; phase++) begin
      ready_pct = ($urandom_range(2) == 0) ? 100 : $urandom_range(30, 95);
      start_traffic($urandom_range(KIND_HOT), $urandom_range(40, 100));
      reg_write(WINDOW, ($urandom_range(3) == 0) ? 32'd0 : 32'($urandom_range(60)));
      connection = hot[$urandom_range(5)];
      model.request_clear(connection);
      reg_write(CLEAR, connection);
      wait_cycles(300 + $urandom_range(300));
    end
    ready_pct = 100;
    drain();
    final_counters("random");
  endtask

  // an executed frame is back after 18 + m ring cycles, where m counts the ring cycles that the three
  // clk cycles of the access span
  function automatic int executed_round_trip();
    return 18 + int'($ceil(3.0 * clk_period / 10.0));
  endfunction

  // a clear behind the clamps is discarded at its access and returns like a register write
  task automatic clamped_clear(int connection, int bound, string what, output bit returned);
    logic [55:0] reply;
    ring_access(8'd0, 1'b1, CLEAR, 32'(connection), 1'b0, 100, returned, reply);
    if (!returned) begin
      fail($sformatf("%s: CLEAR write for connection %0d (bank %0d) did not return in 100 ring cycles, bound %0d",
                     what, connection, connection % 8, bound));
    end else if (!reply[15]) begin
      fail($sformatf("%s: CLEAR write for connection %0d returned without done", what, connection));
    end else if (round_trip > bound) begin
      fail($sformatf("%s: CLEAR write for connection %0d returned after %0d ring cycles, bound %0d",
                     what, connection, round_trip, bound));
    end
  endtask

  task automatic test_clamped_clear();
    int bound;
    int bank;
    int connections[$];
    int connection;
    bit returned;
    logic [55:0] reply;

    bound = executed_round_trip();
    bring_up();

    // north row released under the clamps after a core reset
    control_write(32'h2);
    wait_cycles(1000);
    clamped_clear(12'h075, bound, "released under the clamps", returned);
    if (returned) begin
      $display("clear of connection %0d under the clamps returned after %0d ring cycles", 12'h075, round_trip);
    end

    // minimum-length ring reset, then a CONTROL write
    align_to_ring(0);
    assert_resets(1'b0, 1'b1);
    wait_ring(100.0);
    ring_access(8'd0, 1'b1, CONTROL, 32'h6, 1'b0, 100, returned, reply);
    if (!returned || !reply[15]) begin
      fail("after a 50 ns ring reset a write of CONTROL = 6 did not return done in 100 ring cycles");
      bring_up();
    end else begin
      model.eight_bank = 1'b0;
      model.north_reset = 1'b1;
      for (int north = 4; north < 8; north++) begin
        model.reset_bank(north);
      end
    end

    // power-down steps 1 to 3 after eight-bank traffic, then ten clears for one north bank
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    start_traffic(KIND_UNIFORM, 100);
    wait_cycles(600);
    drain();
    power_down_north(1'b0, 1'b0);
    bank = 4 + $urandom_range(3);
    while (connections.size() < 10) begin
      connection = fresh_connection(bank);
      if (!(connection inside {connections})) begin
        connections.push_back(connection);
      end
    end
    foreach (connections[i]) begin
      clamped_clear(connections[i], bound, $sformatf("clamps on after power-down, clear %0d of 10", i + 1), returned);
      if (!returned) begin
        return;
      end
    end
    $display("ten clears for bank %0d with the clamps on returned within %0d ring cycles", bank, bound);

    // the row's reset zeroes every record, so events land on zero records
    control_write(32'h6);
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    foreach (connections[i]) begin
      push_event($urandom_range(3), connections[i]);
    end
    drain();
    final_counters("clamped clear");
  endtask

  // edge named relative to the access edge x of the CONTROL write
  function automatic string edge_name(longint relative);
    if (relative == 0) begin
      return "x";
    end
    return $sformatf("x%s%0d", (relative > 0) ? "+" : "-", (relative > 0) ? relative : -relative);
  endfunction

  // One north event at window 0 is accepted at edge x + offset of a write of CONTROL = 5. Its entry
  // leaves staging four edges after that, and it is lost if it leaves at x or earlier.
  task automatic north_reset_trial(int offset);
    int connection;
    longint first_edge;
    longint clk_edge;
    longint access_edge;
    longint leave_edge;
    real request_time;
    real span;
    bit lost;
    string outcome;

    connection = fresh_connection(4 + $urandom_range(3));
    probe_connection = connection;
    probe_accept = -1;
    probe_beat = -1;
    access_edge = -1;
    first_edge = frame_first_edge;
    fork
      control_write(32'h5);
      begin
        // the request rises at ring edge 8 of the frame, and the access is at the third clk edge after it
        wait (frame_first_edge != first_edge);
        wait (ring_cycle == frame_first_edge + 7);
        request_time = $realtime + 10.0;
        @(posedge clk);
        span = (request_time - $realtime) / clk_period;
        #0.1;
        clk_edge = cycle;
        if (span - $floor(span) < 0.0005 || span - $floor(span) > 0.9995) begin
          fail("the request rises on a clk edge, so its access edge is not defined");
        end
        access_edge = clk_edge + longint'($floor(span)) + 3;
        push_event(int'(access_edge + offset - clk_edge - 1), connection);
      end
    join
    wait_cycles(100);

    if (probe_accept != access_edge + offset) begin
      fail($sformatf("north event accepted at edge %0d, planned %0d", probe_accept, access_edge + offset));
    end
    leave_edge = probe_accept + 4;
    lost = leave_edge <= access_edge;
    if (probe_beat >= 0) begin
      fail($sformatf("the event accepted at edge %s left the egress while the north row was held in reset",
                     edge_name(offset)));
    end
    if (lost) begin
      void'(model.lose_north());
    end

    // release and drain
    control_write(32'h1);
    wait_initialized(8'hFF);
    for (int i = 0; i < 300 && probe_beat < 0; i++) begin
      @(posedge clk);
    end
    if (lost) begin
      outcome = "lost";
    end else if (probe_beat < 0) begin
      fail($sformatf("the event accepted at edge %s, still staged at edge x since it leaves at %s, was lost",
                     edge_name(offset), edge_name(leave_edge - access_edge)));
      void'(model.lose_north());
      outcome = "lost";
    end else begin
      outcome = "applied after the release";
    end
    $display("north reset at edge %0d: event for connection %0d accepted at %s, leaves staging at %s: %s", access_edge,
             connection, edge_name(offset), edge_name(leave_edge - access_edge), outcome);
    probe_connection = -1;
    drain();
  endtask

  task automatic test_north_reset_edge();
    bring_up();
    power_up_north(1'b0);
    wait_initialized(8'hFF);
    reg_write(WINDOW, 32'd0);
    for (int offset = -6; offset <= 1; offset++) begin
      north_reset_trial(offset);
    end
    final_counters("north reset edge");
  endtask

  // run
  bit test_known = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    #1.0;
    if (!test_known) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "latency") begin
      test_known = 1'b1;
      test_latency();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "coalesce") begin
      test_known = 1'b1;
      test_coalesce();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "spacing") begin
      test_known = 1'b1;
      test_spacing();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "fourbank") begin
      test_known = 1'b1;
      test_fourbank();
      test_clamped_clear();
      test_north_reset_edge();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "ring_reset") begin
      test_known = 1'b1;
      test_ring_reset();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "core_reset") begin
      test_known = 1'b1;
      test_core_reset(1'b0);
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "both_reset") begin
      test_known = 1'b1;
      test_core_reset(1'b1);
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "errors") begin
      test_known = 1'b1;
      test_errors();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "backpressure") begin
      test_known = 1'b1;
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "random") begin
      test_known = 1'b1;
      test_random();
      finish_run();
    end
  end

  // watchdog
  initial begin
    #400000.0;
    fail("watchdog: the run did not finish in 400 us");
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d events accepted, %0d update beats, %0d clear beats, %0d by the bypass, %0d stall cycles",
             test_name, accepted_total, model.update_beats, model.clear_beats, model.bypass_beats, stall_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

endmodule
