`timescale 1ns/1ps

module clamp_xsim_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 0.37;
  localparam real RESET_NS = 50.0;
  localparam int DRAIN_CYCLES = 400;
  localparam int RING_TIMEOUT = 100;
  localparam int SUPPLY_GOOD_CYCLES = 50;
  localparam int STATUS_READS = 60;
  localparam int MIN_EVENTS = 500;
  localparam int MIN_BEATS = 250;
  localparam int MIN_RING_READS = 5;
  localparam int REPORT_LIMIT = 20;
  localparam int PHASES = 7;
  localparam int CONNECTIONS = 4096;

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
  int traffic_cycles = 2000;
  int errors = 0;
  longint cycle = 0;
  bit checking = 1'b0;
  bit traffic_on = 1'b0;
  bit avoid_north = 1'b0;
  bit polling = 1'b0;
  bit ready_forced = 1'b0;
  int ready_low_left = 0;

  // phases of the run, and what was read and seen in each
  string phase_name [PHASES] = '{"four-bank after reset, VDD_SW off", "power-up", "eight-bank traffic", "power-down",
                                 "four-bank traffic, VDD_SW off", "power-up", "eight-bank traffic and drain"};
  int phase = 0;
  int phases_run = 0;
  longint phase_cycles [PHASES];
  int phase_north_read [PHASES];
  longint phase_flop_cycles [PHASES];
  longint phase_port_cycles [PHASES];
  longint phase_events [PHASES];
  longint phase_north_events [PHASES];
  longint phase_dropped [PHASES];
  longint phase_beats [PHASES];
  longint phase_north_beats [PHASES];
  int phase_ring_reads [PHASES];

  longint checked_cycles = 0;
  longint first_unknown_cycle = -1;
  int reported = 0;
  int unknown_now = 0;

  longint accepted = 0;
  longint dropped = 0;
  longint beats = 0;
  longint ready_low_cycles = 0;
  int ring_reads = 0;

  // expected record of each connection, merged from every event applied since its bank last started
  bit eight_bank = 1'b0;
  logic [119:0] expected_record [CONNECTIONS];
  logic [119:0] last_record [CONNECTIONS];
  bit touched [CONNECTIONS];
  bit updated [CONNECTIONS];

  initial begin
    foreach (expected_record[connection]) begin
      expected_record[connection] = '0;
      last_record[connection] = '0;
      touched[connection] = 1'b0;
      updated[connection] = 1'b0;
    end
  end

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
  `include "north.svh"

  function automatic void check_ports();
    if ($isunknown(s_axis_tready)) port_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
    if ($isunknown(egress_valid)) port_unknown("egress_valid", $sformatf("%b", egress_valid));
    if ($isunknown(egress_data)) port_unknown("egress_data", $sformatf("%h", egress_data));
    if ($isunknown(ring_out_valid)) port_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
    if ($isunknown(ring_out_data)) port_unknown("ring_out_data", $sformatf("%b", ring_out_data));
    if ($isunknown(scan_out)) port_unknown("scan_out", $sformatf("%b", scan_out));
  endfunction

  // every output of the north partitions, as the top sees it
  function automatic logic [136:0] north_outputs(int bank);
    case (bank)
      4: return {dut.u_bank_4.req_credit, dut.u_bank_4.rsp_valid, dut.u_bank_4.rsp_index, dut.u_bank_4.rsp_record,
                 dut.u_bank_4.rsp_corrected, dut.u_bank_4.rsp_uncorrectable, dut.u_bank_4.count_corrected,
                 dut.u_bank_4.count_uncorrectable, dut.u_bank_4.scan_out};
      5: return {dut.u_bank_5.req_credit, dut.u_bank_5.rsp_valid, dut.u_bank_5.rsp_index, dut.u_bank_5.rsp_record,
                 dut.u_bank_5.rsp_corrected, dut.u_bank_5.rsp_uncorrectable, dut.u_bank_5.count_corrected,
                 dut.u_bank_5.count_uncorrectable, dut.u_bank_5.scan_out};
      6: return {dut.u_bank_6.req_credit, dut.u_bank_6.rsp_valid, dut.u_bank_6.rsp_index, dut.u_bank_6.rsp_record,
                 dut.u_bank_6.rsp_corrected, dut.u_bank_6.rsp_uncorrectable, dut.u_bank_6.count_corrected,
                 dut.u_bank_6.count_uncorrectable, dut.u_bank_6.scan_out};
      default: return {dut.u_bank_7.req_credit, dut.u_bank_7.rsp_valid, dut.u_bank_7.rsp_index, dut.u_bank_7.rsp_record,
                       dut.u_bank_7.rsp_corrected, dut.u_bank_7.rsp_uncorrectable, dut.u_bank_7.count_corrected,
                       dut.u_bank_7.count_uncorrectable, dut.u_bank_7.scan_out};
    endcase
  endfunction

  task automatic expect_north_unknown();
    for (int bank = 4; bank < 8; bank++) begin
      if (north_outputs(bank) !== {137{1'bx}}) fail($sformatf("an output of u_bank_%0d is known without VDD_SW", bank));
    end
  endtask

  // req_credit and rsp_valid lead, and are low in reset
  task automatic expect_north_reset();
    logic [136:0] value;
    for (int bank = 4; bank < 8; bank++) begin
      value = north_outputs(bank);
      if ($isunknown(value)) fail($sformatf("u_bank_%0d outputs %h in reset", bank, value));
      else if (value[136:135] !== 2'b00) fail($sformatf("u_bank_%0d gives a credit or response in reset", bank));
    end
  endtask

  // the powered partitions' own state is read once, at the end of eight-bank traffic. Their macros
  // read unknown words at power-up, which stay in registers that no later read has reloaded.
  task automatic expect_north_known();
    for (int bank = 4; bank < 8; bank++) begin
      if ($isunknown(north_outputs(bank))) fail($sformatf("u_bank_%0d outputs %h", bank, north_outputs(bank)));
    end
    #(CLK_PERIOD * 0.25);
    unknown_now = 0;
    check_north_flops();
    phase_north_read[phase] = `CLAMP_NORTH_FLOPS;
    if (unknown_now != 0) fail($sformatf("%0d state elements of u_bank_4 to u_bank_7 unknown", unknown_now));
  endtask

  // every always-on state element is read once the clk edge has settled. A ring flip-flop changes at most
  // once between two such reads, so reading on clk covers each ring edge too.
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      #(CLK_PERIOD * 0.25);
      unknown_now = 0;
      check_flops();
      if (unknown_now != 0) begin
        phase_flop_cycles[phase]++;
        first_unknown_cycle = (first_unknown_cycle < 0) ? cycle : first_unknown_cycle;
      end
      unknown_now = 0;
      check_ports();
      if (unknown_now != 0) begin
        phase_port_cycles[phase]++;
        first_unknown_cycle = (first_unknown_cycle < 0) ? cycle : first_unknown_cycle;
      end
      phase_cycles[phase]++;
      checked_cycles++;
    end
  end

  // events applied to the expected records, beats kept as the last record of their connection
  function automatic logic [119:0] merge(logic [119:0] record, logic [127:0] data);
    logic [32:0] bytes_sum;
    logic [16:0] packets_sum;
    logic [119:0] result;
    bytes_sum = {1'b0, record[31:0]} + 33'(data[31:16]);
    packets_sum = {1'b0, record[47:32]} + 17'(data[39:32]);
    result[31:0] = bytes_sum[32] ? '1 : bytes_sum[31:0];
    result[47:32] = packets_sum[16] ? '1 : packets_sum[15:0];
    result[79:48] = record[79:48] > data[79:48] ? record[79:48] : data[79:48];
    result[87:80] = record[87:80] | data[47:40];
    result[119:88] = record[119:88] + data[111:80];
    return result;
  endfunction

  always @(posedge clk) begin
    int connection;
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      connection = int'(s_axis_tdata[11:0]);
      accepted++;
      phase_events[phase]++;
      if (s_axis_tdata[2]) begin
        phase_north_events[phase]++;
      end
      if (s_axis_tdata[2] && !eight_bank) begin
        dropped++;
        phase_dropped[phase]++;
      end else begin
        expected_record[connection] = merge(expected_record[connection], s_axis_tdata);
        touched[connection] = 1'b1;
      end
    end
    if (rst_n && egress_valid && egress_ready) begin
      connection = int'(egress_data[131:120]);
      beats++;
      phase_beats[phase]++;
      if (egress_data[122]) begin
        phase_north_beats[phase]++;
      end
      if (!touched[connection]) begin
        fail($sformatf("egress beat for connection %0d, which has no event applied", connection));
      end
      if (egress_data[135:132] !== 4'h0) begin
        fail($sformatf("egress beat for connection %0d with bits [135:132] %b", connection, egress_data[135:132]));
      end
      last_record[connection] = egress_data[119:0];
      updated[connection] = 1'b1;
    end
    if (!egress_ready) begin
      ready_low_cycles++;
    end
  end

  // the last beat of each connection in the banks given must carry every event applied to it
  task automatic check_records(input bit north_only);
    int compared;
    string banks;
    compared = 0;
    banks = "";
    if (north_only) begin
      banks = " in u_bank_4 to u_bank_7";
    end
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      if (north_only && !connection[2] || !touched[connection]) begin
        continue;
      end
      compared++;
      if (!updated[connection]) begin
        fail($sformatf("connection %0d has events applied and no egress beat", connection));
      end else if (last_record[connection] !== expected_record[connection]) begin
        fail($sformatf("connection %0d left as %h, expected %h", connection, last_record[connection],
                       expected_record[connection]));
      end
    end
    $display("cycle %0d: %0d records compared with their events%s", cycle, compared, banks);
    if (compared == 0) fail("no record to compare");
  endtask

  // the north records are rewritten to zero when the row leaves reset
  task automatic forget_north_records();
    for (int connection = 4; connection < CONNECTIONS; connection++) begin
      if (connection[2]) begin
        expected_record[connection] = '0;
        touched[connection] = 1'b0;
        updated[connection] = 1'b0;
      end
    end
  endtask

  // ingress and egress, changed on the falling edge
  function automatic int unsigned draw(int unsigned low, int unsigned high);
    return low + $urandom(seed) % (high - low + 1);
  endfunction

  function automatic logic [127:0] random_event();
    logic [127:0] data;
    data = {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
    data[11:0] = 12'(draw(0, 4095));
    if (avoid_north) begin
      data[2] = 1'b0;
    end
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
      phase_ring_reads[phase]++;
      if ($isunknown(data)) fail($sformatf("register %h reads %h", address, data));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] frame;
    frame = {data, address, 8'h01, 8'h00};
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
    if (!ring_returned) begin
      fail($sformatf("write of %h to register %h did not return", data, address));
    end else if (ring_reply[23:0] !== {address, 8'h81, 8'hFF}) begin
      fail($sformatf("write of %h to register %h returned frame %h", data, address, ring_reply));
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

  // reads during traffic: control, status and counters, the counters only rising
  task automatic poll_registers(input logic [31:0] control, input logic [3:0] north_initialized);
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
    while (polling) begin
      ring_read(addresses[index], value, returned);
      if (!returned) begin
        continue;
      end
      case (addresses[index])
        CONTROL: begin
          if (value !== control) fail($sformatf("CONTROL reads %h, expected %h", value, control));
        end
        STATUS: begin
          if (value[15:12] !== north_initialized || value[31:16] !== '0 || value[7:1] !== '0) begin
            fail($sformatf("STATUS reads %h", value));
          end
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

  task automatic traffic_phase(input logic [31:0] control, input logic [3:0] north_initialized);
    polling = 1'b1;
    fork
      poll_registers(control, north_initialized);
      begin
        repeat (traffic_cycles) @(posedge clk);
        polling = 1'b0;
      end
    join
  endtask

  // a write that changes the bank count keeps north events from the ingress until it has returned,
  // because the bench can't see the edge at which it takes effect
  task automatic control_write(input logic [31:0] value);
    bit changes_mode;
    changes_mode = value[0] != eight_bank;
    if (changes_mode) begin
      avoid_north = 1'b1;
      @(negedge clk);
      while (s_axis_tvalid && s_axis_tdata[2]) begin
        @(negedge clk);
      end
    end
    ring_write(CONTROL, value);
    eight_bank = value[0];
    if (value[2]) begin
      forget_north_records();
    end
    avoid_north = 1'b0;
    $display("cycle %0d: CONTROL written %h", cycle, value);
  endtask

  task automatic wait_status(input logic [31:0] mask, input string state);
    logic [31:0] value;
    bit returned;
    for (int i = 0; i < STATUS_READS; i++) begin
      ring_read(STATUS, value, returned);
      if (returned && (value & mask) === mask) begin
        $display("cycle %0d: STATUS reads %h, %s", cycle, value, state);
        return;
      end
    end
    fail($sformatf("STATUS never reads %s in %0d reads", state, STATUS_READS));
  endtask

  // VDD_SW raised: power-up values in every north register for two edges, then the held reset
  // brings the outputs to their reset values before the clamps open
  task automatic power_up();
    rail_on();
    foreach (power_up_value[i]) begin
      power_up_value[i] = 1'($urandom(seed));
    end
    deposit_north_flops();
    repeat (2) @(posedge clk);
    @(negedge clk);
    release_north_flops();
    $display("cycle %0d: VDD_SW on, power-up values in %0d state elements of u_bank_4 to u_bank_7", cycle,
             `CLAMP_NORTH_FLOPS);
    repeat (SUPPLY_GOOD_CYCLES) @(posedge clk);
    expect_north_reset();

    control_write(32'h4);
    control_write(32'h0);
    wait_status(32'h0000_F000, "u_bank_4 to u_bank_7 initialized");
    control_write(32'h1);
  endtask

  logic [31:0] power_down_writes [8];
  string writes_file;

  // one hex value a line, lines from // on ignored
  task automatic read_writes(input string file);
    int handle;
    int count;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", file));
      return;
    end
    count = 0;
    while (count < 8 && $fgets(line, handle) != 0) begin
      if ($sscanf(line, "%h", power_down_writes[count]) == 1) begin
        count++;
      end
    end
    $fclose(handle);
    $display("power-down writes after idle from %s: %0d", file, count);
  endtask

  task automatic power_down();
    control_write(32'h0);
    wait_status(32'h0000_0001, "north row idle");
    check_records(1'b1);
    for (int i = 0; i < 8 && !$isunknown(power_down_writes[i]); i++) begin
      control_write(power_down_writes[i]);
    end
    @(posedge clk);
    #(CLK_PERIOD * 0.5);
    rail_off();
    $display("cycle %0d: VDD_SW off", cycle);
  endtask

  function automatic bit next_phase();
    phases_run = phase + 1;
    if (first_unknown_cycle >= 0) begin
      return 1'b0;
    end
    phase++;
    return 1'b1;
  endfunction

  task automatic run_phases();
    // four-bank traffic after reset, with ring reads once the ring has left reset
    traffic_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    traffic_phase(32'h6, 4'h0);
    expect_north_unknown();
    if (!next_phase()) return;

    power_up();
    if (!next_phase()) return;

    traffic_phase(32'h1, 4'hF);
    expect_north_known();
    if (!next_phase()) return;

    power_down();
    if (!next_phase()) return;

    traffic_phase(32'h6, 4'h0);
    expect_north_unknown();
    if (!next_phase()) return;

    power_up();
    if (!next_phase()) return;

    traffic_phase(32'h1, 4'hF);
    traffic_on = 1'b0;
    @(negedge clk);
    while (s_axis_tvalid) begin
      @(negedge clk);
    end
    ready_forced = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);
    expect_north_known();
    phases_run = PHASES;
  endtask

  logic [31:0] window_evictions;
  logic [31:0] full_evictions;
  bit window_returned;
  bit full_returned;

  initial begin
    foreach (power_down_writes[i]) begin
      power_down_writes[i] = 'x;
    end
    power_down_writes[0] = 32'h2;
    power_down_writes[1] = 32'h6;
    if ($value$plusargs("power_down=%s", writes_file)) begin
      foreach (power_down_writes[i]) begin
        power_down_writes[i] = 'x;
      end
      read_writes(writes_file);
    end

    // VDD_SW off and both resets for the minimum length, with power-up values on the way
    rail_off();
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
    expect_north_unknown();

    run_phases();

    // counters against the ports, and every record against its events
    if (phases_run == PHASES) begin
      expect_register(STATUS, 32'h0000_FF01);
      expect_register(CONTROL, 32'h1);
      expect_register(EVENTS_ACCEPTED, 32'(accepted));
      expect_register(EVENTS_DROPPED, 32'(dropped));
      ring_read(EVICTIONS_WINDOW, window_evictions, window_returned);
      ring_read(EVICTIONS_FULL, full_evictions, full_returned);
      if (window_returned && full_returned && window_evictions + full_evictions !== 32'(beats)) begin
        fail($sformatf("EVICTIONS_WINDOW %0d and EVICTIONS_FULL %0d against %0d egress beats", window_evictions,
                       full_evictions, beats));
      end
      expect_register(ERRORS_CORRECTED, 32'h0);
      expect_register(ERRORS_UNCORRECTABLE, 32'h0);
      check_records(1'b0);
    end

    // verdict
    for (int i = 0; i < phases_run; i++) begin
      $display("phase %0d %s: %0d cycles, %0d state elements, %0d of u_bank_4 to u_bank_7 at its end, %0d events (banks 4 to 7 %0d, dropped %0d), %0d egress beats (banks 4 to 7 %0d), %0d ring reads, cycles with an unknown flip-flop %0d, with an unknown port %0d",
               i + 1, phase_name[i], phase_cycles[i], `CLAMP_FLOPS, phase_north_read[i], phase_events[i], phase_north_events[i],
               phase_dropped[i], phase_beats[i], phase_north_beats[i], phase_ring_reads[i], phase_flop_cycles[i],
               phase_port_cycles[i]);
    end
    $display("events accepted %0d, dropped %0d, egress beats %0d (window %0d, full %0d), ready low %0d cycles, ring reads %0d",
             accepted, dropped, beats, window_evictions, full_evictions, ready_low_cycles, ring_reads);
    if (first_unknown_cycle >= 0) fail($sformatf("unknown state from cycle %0d on", first_unknown_cycle));
    if (phases_run < PHASES) fail($sformatf("run stopped after phase %0d of %0d", phases_run, PHASES));
    foreach (phase_name[i]) begin
      if (i % 2 == 1 || i >= phases_run) begin
        continue;
      end
      if (phase_events[i] < MIN_EVENTS) fail($sformatf("phase %0d: only %0d events accepted", i + 1, phase_events[i]));
      if (phase_beats[i] < MIN_BEATS) fail($sformatf("phase %0d: only %0d egress beats", i + 1, phase_beats[i]));
      if (phase_ring_reads[i] < MIN_RING_READS) fail($sformatf("phase %0d: only %0d ring reads", i + 1, phase_ring_reads[i]));
      if (phase_north_events[i] == 0) fail($sformatf("phase %0d: no event for banks 4 to 7", i + 1));
      if (i % 4 == 0 && phase_north_beats[i] != 0) fail($sformatf("phase %0d: %0d egress beats for banks 4 to 7", i + 1, phase_north_beats[i]));
      if (i % 4 == 2 && phase_north_beats[i] == 0) fail($sformatf("phase %0d: no egress beat for banks 4 to 7", i + 1));
    end
    if (`CLAMP_FLOPS == 0 || `CLAMP_NORTH_FLOPS == 0) fail("no state element to check");
    if (errors == 0) begin
      $display("CLAMP XSIM PASS: %0d cycles, %0d state elements, %0d of u_bank_4 to u_bank_7, %0d events, %0d egress beats",
               checked_cycles, `CLAMP_FLOPS, `CLAMP_NORTH_FLOPS, accepted, beats);
    end else begin
      $display("CLAMP XSIM FAIL: %0d checks", errors);
    end
    $finish;
  end

  initial begin
    #(60000.0);
    fail("watchdog: the run did not end in 60 us");
    $finish;
  end

endmodule
