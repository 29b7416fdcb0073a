`timescale 1ns/1ps

module clamp_xsim_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 0.37;
  localparam real RESET_NS = 50.0;
  localparam int DRAIN_CYCLES = 400;
  localparam int RING_TIMEOUT = 100;
  localparam int MIN_EVENTS = 2000;
  localparam int MIN_BEATS = 1000;
  localparam int MIN_RING_READS = 20;
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] EVENTS_ACCEPTED = 8'h08;
  localparam logic [7:0] EVENTS_DROPPED = 8'h09;
  localparam logic [7:0] EVICTIONS_WINDOW = 8'h0A;
  localparam logic [7:0] EVICTIONS_FULL = 8'h0B;
  localparam logic [7:0] ERRORS_CORRECTED = 8'h0C;
  localparam logic [7:0] ERRORS_UNCORRECTABLE = 8'h0D;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  wire egress_valid;
  logic egress_ready = 1'b0;
  wire [135:0] egress_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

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

  int seed = 1;
  int traffic_cycles = 4000;
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  bit traffic_on = 1'b0;
  bit ready_forced = 1'b0;
  int ready_low_left = 0;

  longint checked_cycles = 0;
  longint unknown_flop_cycles = 0;
  longint unknown_port_cycles = 0;
  longint first_unknown_cycle = -1;
  int reported = 0;
  int unknown_now = 0;

  longint accepted = 0;
  longint accepted_north = 0;
  longint beats = 0;
  longint north_beats = 0;
  longint ready_low_cycles = 0;
  int ring_reads = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("CLAMP XSIM FAIL at cycle %0d: %s", cycle, text);
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // unknown state
  function automatic void flop_unknown(string name);
    unknown_now++;
    if (reported < REPORT_LIMIT) begin
      $display("cycle %0d: flip-flop %s unknown", cycle, name);
      reported++;
    end
  endfunction

  function automatic void port_unknown(string name, string value);
    unknown_now++;
    if (reported < REPORT_LIMIT) begin
      $display("cycle %0d: port %s unknown (%s)", cycle, name, value);
      reported++;
    end
  endfunction

  int deposits = 0;

  `include "flops.svh"

  function automatic void check_ports();
    if ($isunknown(s_axis_tready)) port_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
    if ($isunknown(egress_valid)) port_unknown("egress_valid", $sformatf("%b", egress_valid));
    if ($isunknown(egress_data)) port_unknown("egress_data", $sformatf("%h", egress_data));
    if ($isunknown(ring_out_valid)) port_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_data)) port_unknown("ring_out_data", $sformatf("%b", ring_out_data));
    if ($isunknown(scan_out)) port_unknown("scan_out", $sformatf("%b", scan_out));
  endfunction

  // every output of the north partitions, as the top sees it
  function automatic bit north_unknown();
    return {dut.u_bank_4.req_credit, dut.u_bank_4.rsp_valid, dut.u_bank_4.rsp_index, dut.u_bank_4.rsp_record,
            dut.u_bank_4.rsp_corrected, dut.u_bank_4.rsp_uncorrectable, dut.u_bank_4.count_corrected,
            dut.u_bank_4.count_uncorrectable, dut.u_bank_4.scan_out} === {137{1'bx}}
        && {dut.u_bank_5.req_credit, dut.u_bank_5.rsp_valid, dut.u_bank_5.rsp_index, dut.u_bank_5.rsp_record,
            dut.u_bank_5.rsp_corrected, dut.u_bank_5.rsp_uncorrectable, dut.u_bank_5.count_corrected,
            dut.u_bank_5.count_uncorrectable, dut.u_bank_5.scan_out} === {137{1'bx}}
        && {dut.u_bank_6.req_credit, dut.u_bank_6.rsp_valid, dut.u_bank_6.rsp_index, dut.u_bank_6.rsp_record,
            dut.u_bank_6.rsp_corrected, dut.u_bank_6.rsp_uncorrectable, dut.u_bank_6.count_corrected,
            dut.u_bank_6.count_uncorrectable, dut.u_bank_6.scan_out} === {137{1'bx}}
        && {dut.u_bank_7.req_credit, dut.u_bank_7.rsp_valid, dut.u_bank_7.rsp_index, dut.u_bank_7.rsp_record,
            dut.u_bank_7.rsp_corrected, dut.u_bank_7.rsp_uncorrectable, dut.u_bank_7.count_corrected,
            dut.u_bank_7.count_uncorrectable, dut.u_bank_7.scan_out} === {137{1'bx}};
  endfunction

  // every state element is read once the clk edge has settled. A ring flip-flop changes at most
  // once between two such reads, so reading on clk covers each ring edge too.
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      #(CLK_PERIOD * 0.25);
      unknown_now = 0;
      check_flops();
      if (unknown_now != 0) begin
        unknown_flop_cycles++;
        first_unknown_cycle = (first_unknown_cycle < 0) ? cycle : first_unknown_cycle;
      end
      unknown_now = 0;
      check_ports();
      if (unknown_now != 0) begin
        unknown_port_cycles++;
        first_unknown_cycle = (first_unknown_cycle < 0) ? cycle : first_unknown_cycle;
      end
      checked_cycles++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      accepted++;
      if (s_axis_tdata[2]) begin
        accepted_north++;
      end
    end
    if (rst_n && egress_valid && egress_ready) begin
      beats++;
      if (egress_data[122]) begin
        north_beats++;
      end
    end
    if (!egress_ready) begin
      ready_low_cycles++;
    end
  end

  // ingress and egress, changed on the falling edge
  function automatic int unsigned draw(int unsigned low, int unsigned high);
    return low + $urandom(seed) % (high - low + 1);
  endfunction

  function automatic logic [127:0] random_event();
    logic [127:0] data;
    data = {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
    data[11:0] = 12'(draw(0, 4095));
    return data;
  endfunction

  always @(negedge clk) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid = traffic_on && draw(0, 99) < 90;
      s_axis_tdata = random_event();
    end
    if (ready_forced) begin
      egress_ready = 1'b1;
    end else if (ready_low_left > 0) begin
      ready_low_left--;
      egress_ready = 1'b0;
    end else if (draw(0, 199) == 0) begin
      ready_low_left = draw(8, 80);
      egress_ready = 1'b0;
    end else begin
      egress_ready = draw(0, 99) < 90;
    end
  end

  // ring host
  logic [55:0] ring_reply;
  int ring_bytes = 0;
  bit ring_returned = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) begin
      ring_reply[8 * ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 7) begin
        ring_returned = 1'b1;
        ring_bytes = 0;
      end
    end else begin
      ring_bytes = 0;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, output bit returned);
    logic [55:0] frame;
    frame = {32'($urandom(seed)), address, 8'h00, 8'h00};
    ring_returned = 1'b0;
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int i = 0; i < RING_TIMEOUT && !ring_returned; i++) begin
      @(posedge ring_clk);
    end
    data = ring_reply[55:24];
    returned = ring_returned && ring_reply[23:0] == {address, 8'h80, 8'hFF};
    if (!ring_returned) begin
      fail($sformatf("read of register %h did not return", address));
    end else if (!returned) begin
      fail($sformatf("read of register %h returned frame %h", address, ring_reply));
    end else begin
      ring_reads++;
      if ($isunknown(data)) fail($sformatf("register %h reads %h", address, data));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit returned;
    ring_read(address, value, returned);
    if (returned && value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // reads during traffic: status and counters, the counters only rising
  task automatic poll_registers();
    logic [7:0] addresses [8] = '{CONTROL, STATUS, EVENTS_ACCEPTED, EVENTS_DROPPED, EVICTIONS_WINDOW, EVICTIONS_FULL,
                                  ERRORS_CORRECTED, ERRORS_UNCORRECTABLE};
    logic [31:0] last [8];
    logic [31:0] value;
    bit returned;
    int index;
    index = 0;
    foreach (last[i]) begin
      last[i] = '0;
    end
    while (traffic_on) begin
      ring_read(addresses[index], value, returned);
      if (!returned) begin
        continue;
      end
      case (addresses[index])
        CONTROL: begin
          if (value !== 32'h6) fail($sformatf("CONTROL reads %h in four-bank mode", value));
        end
        STATUS: begin
          if (value[15:12] !== 4'h0 || value[31:16] !== '0) fail($sformatf("STATUS reads %h", value));
          if (value[11:8] !== 4'hF && last[index][11:8] === 4'hF) fail($sformatf("STATUS reads %h after %h", value, last[index]));
        end
        ERRORS_CORRECTED, ERRORS_UNCORRECTABLE: begin
          if (value !== '0) fail($sformatf("error counter %h reads %h", addresses[index], value));
        end
        default: begin
          if (value < last[index]) fail($sformatf("counter %h fell from %0d to %0d", addresses[index], last[index], value));
        end
      endcase
      last[index] = value;
      index = (index + 1) % 8;
    end
  endtask

  logic [31:0] window_evictions;
  logic [31:0] full_evictions;
  bit window_returned;
  bit full_returned;

  initial begin
    // both resets for the minimum length, with power-up values on the way
    repeat (20) @(posedge clk);
    @(negedge clk);
    deposit_flops();
    @(posedge ring_clk);
    @(negedge clk);
    release_flops();
    $display("power-up values given to %0d state elements that the reset had left unknown", deposits);
    #(RESET_NS - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    #(CLK_PERIOD * 0.5);
    if (!north_unknown()) begin
      fail("an output of u_bank_4 to u_bank_7 is known");
    end

    // four-bank traffic, with ring reads once the ring has left reset
    traffic_on = 1'b1;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        poll_registers();
      end
      begin
        repeat (traffic_cycles) @(posedge clk);
        traffic_on = 1'b0;
      end
    join
    @(negedge clk);
    while (s_axis_tvalid) begin
      @(negedge clk);
    end
    ready_forced = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);

    // counters against the ports
    expect_register(STATUS, 32'h0000_0F01);
    expect_register(CONTROL, 32'h6);
    expect_register(EVENTS_ACCEPTED, 32'(accepted));
    expect_register(EVENTS_DROPPED, 32'(accepted_north));
    ring_read(EVICTIONS_WINDOW, window_evictions, window_returned);
    ring_read(EVICTIONS_FULL, full_evictions, full_returned);
    if (window_returned && full_returned && window_evictions + full_evictions !== 32'(beats)) begin
      fail($sformatf("EVICTIONS_WINDOW %0d and EVICTIONS_FULL %0d against %0d egress beats", window_evictions,
                     full_evictions, beats));
    end
    expect_register(ERRORS_CORRECTED, 32'h0);
    expect_register(ERRORS_UNCORRECTABLE, 32'h0);
    if (!north_unknown()) begin
      fail("an output of u_bank_4 to u_bank_7 is known");
    end

    // verdict
    $display("cycles checked %0d, state elements %0d, cycles with an unknown flip-flop %0d, with an unknown port %0d",
             checked_cycles, `CLAMP_FLOPS, unknown_flop_cycles, unknown_port_cycles);
    $display("events accepted %0d, of them for banks 4 to 7 %0d, egress beats %0d (window %0d, full %0d), ready low %0d cycles, ring reads %0d",
             accepted, accepted_north, beats, window_evictions, full_evictions, ready_low_cycles, ring_reads);
    if (first_unknown_cycle >= 0) fail($sformatf("unknown state from cycle %0d on", first_unknown_cycle));
    if (north_beats != 0) fail($sformatf("%0d egress beats for banks 4 to 7", north_beats));
    if (accepted < MIN_EVENTS) fail($sformatf("only %0d events accepted", accepted));
    if (accepted_north == 0) fail("no event for banks 4 to 7 accepted");
    if (beats < MIN_BEATS) fail($sformatf("only %0d egress beats", beats));
    if (ring_reads < MIN_RING_READS) fail($sformatf("only %0d ring reads", ring_reads));
    if (`CLAMP_FLOPS == 0) fail("no state element to check");
    if (errors == 0) begin
      $display("CLAMP XSIM PASS: %0d cycles, %0d state elements, %0d events, %0d egress beats", checked_cycles,
               `CLAMP_FLOPS, accepted, beats);
    end else begin
      $display("CLAMP XSIM FAIL: %0d checks", errors);
    end
    $finish;
  end

  initial begin
    #(20000.0);
    fail("watchdog: the run did not end in 20 us");
    $finish;
  end

endmodule
