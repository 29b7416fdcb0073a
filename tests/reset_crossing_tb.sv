`timescale 1ns/1ps

module reset_crossing_tb;

  localparam logic [7:0] WINDOW = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam real RING_PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic s_axis_tready;
  logic egress_valid;
  logic [135:0] egress_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [20:0] scan_out;

  ccu_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'd0),
    .egress_valid(egress_valid),
    .egress_ready(1'b1),
    .egress_data(egress_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(1'b0),
    .scan_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("RESET CROSSING FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  always #0.588 clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // partitions are reset one edge after the top, so assertions wait for the first release
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // frames leaving the slice
  longint ring_edges = 0;
  longint frame_first_edge = 0;
  logic [55:0] returned_frames[$];
  logic [55:0] frame_buffer = '0;
  int byte_count = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_out_valid) begin
      frame_buffer[8 * byte_count +: 8] = ring_out_data;
      byte_count++;
      if (byte_count == 7) begin
        returned_frames.push_back(frame_buffer);
        byte_count = 0;
      end
    end else begin
      byte_count = 0;
    end
  end

  // one frame to this slice, hop count 0, and its return
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input int timeout,
                        output bit returned, output logic [55:0] reply);
    logic [55:0] frame;
    frame = {data, address, 7'd0, write, 8'd0};
    if (returned_frames.size() != 0) begin
      fail($sformatf("unexpected frame %h from the slice", returned_frames[0]));
      returned_frames.delete();
    end
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
      if (i == 0) begin
        frame_first_edge = ring_edges + 1;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
    for (int i = 0; i < timeout && returned_frames.size() == 0; i++) begin
      @(posedge ring_clk);
    end
    returned = returned_frames.size() != 0;
    reply = returned ? returned_frames.pop_front() : '0;
    if (returned && (reply[7:0] != 8'hFF || reply[13:8] != {5'd0, write} || reply[23:16] != address)) begin
      fail($sformatf("frame %h returned as %h", frame, reply));
    end
  endtask

  // A core reset that clears u_core_to_ring_sync between two ring_clk edges reaches every flip-flop
  // of the ring node that samples core_active at the next edge, and each can resolve it differently.
  // The outcome that keeps the request high while the frame goes back refused is deposited there.
  // core_active and the state are read 100 ps and 1 ps ahead of each edge, because Verilator does not
  // reliably wake a testbench process on a signal inside the design.
  bit monitor_on = 1'b0;
  int injections = 0;
  int early_changes = 0;

  initial begin
    real edge_time;
    logic active_early;
    logic active_late;
    logic [2:0] state_before;
    state_before = '0;
    active_early = 1'b0;
    active_late = 1'b0;
    forever begin
      @(posedge ring_clk);
      edge_time = $realtime;
      if (monitor_on && active_early != active_late) begin
        early_changes++;
        if (state_before == dut.u_ring.RAISE || state_before == dut.u_ring.WAIT) begin
          #0.001;
          dut.u_ring.request = 1'b1;
          dut.u_ring.state = dut.u_ring.SEND;
          injections++;
          $display("core_active changed in the 100 ps before the ring_clk edge at %0.3f ns: deposited request 1 and state SEND",
                   edge_time);
        end
      end
      #(edge_time + RING_PERIOD - 0.1 - $realtime);
      active_early = dut.u_ring.core_active;
      #0.099;
      active_late = dut.u_ring.core_active;
      state_before = dut.u_ring.state;
    end
  end

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #60.0;
    ring_rst_n = 1'b1;
    #50.0;
  endtask

  // rst_n falls lead ns ahead of a ring_clk edge of a WINDOW write, counted from the edge that takes byte 0
  task automatic trial(int edge_number, real lead);
    logic [31:0] value;
    logic [55:0] reply;
    logic [2:0] state_seen;
    bit returned;
    longint first_edge;
    int fired;
    string expected_state;
    string deposit;
    string read;

    value = 32'($urandom_range(40, 1));
    fired = injections;
    first_edge = frame_first_edge;
    fork
      access(1'b1, WINDOW, value, 60, returned, reply);
      begin
        wait (frame_first_edge != first_edge);
        wait (ring_edges == frame_first_edge + longint'(edge_number) - 1);
        #(RING_PERIOD - lead);
        state_seen = dut.u_ring.state;
        rst_n = 1'b0;
        #60.0;
        rst_n = 1'b1;
      end
    join

    // the write meets the reset in the ring node
    expected_state = (edge_number == 8) ? "RAISE" : "WAIT";
    if (state_seen != ((edge_number == 8) ? dut.u_ring.RAISE : dut.u_ring.WAIT)) begin
      fail($sformatf("the ring node was in state %0d, not %s, when rst_n fell", state_seen, expected_state));
    end
    if (!returned) begin
      fail("the WINDOW write met by the core reset did not return");
    end else if (reply[15:14] != 2'b01) begin
      fail($sformatf("the WINDOW write met by the core reset returned with command %h, expected refused", reply[15:8]));
    end

    // the next frame once the core has left reset
    #100.0;
    access(1'b0, WINDOW, 32'($urandom), 100, returned, reply);
    deposit = (injections != fired) ? "deposited" : "nothing deposited";
    read = returned ? $sformatf("returned command %h data %h", reply[15:8], reply[55:24]) : "did not return";
    $display("rst_n fell %0.0f ps before ring_clk edge %0d (%s): %s, WINDOW read %s", 1000.0 * lead, edge_number,
             expected_state, deposit, read);
    if (!returned) begin
      fail("a read of WINDOW after the core reset did not return in 100 ring_clk cycles");
      ring_reset();
    end else if (reply[15:14] != 2'b10 || reply[55:24] != 32'h40) begin
      fail($sformatf("a read of WINDOW after the core reset returned command %h and %h, expected done and 00000040",
                     reply[15:8], reply[55:24]));
    end
  endtask

  initial begin
    real leads[3] = '{0.09, 0.05, 0.01};
    logic [55:0] reply;
    bit returned;

    // The resets fall just after time zero, because the synchronizers' asynchronous clear acts on an
    // edge in simulation.
    #0.001;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    ring_rst_n = 1'b1;
    #3.0;
    rst_n = 1'b1;
    #100.0;

    // banks 0 to 3 initialized, so the cell models are known to work
    for (int i = 0; i < 20; i++) begin
      access(1'b0, STATUS, 32'd0, 100, returned, reply);
      if (returned && reply[15:14] == 2'b10 && reply[35:32] == 4'hF) begin
        break;
      end
    end
    if (reply[35:32] != 4'hF) begin
      fail($sformatf("STATUS %h after the core reset, banks 0 to 3 never initialized", reply[55:24]));
    end

    // edge 8 leaves RAISE, edge 9 is the first in WAIT
    monitor_on = 1'b1;
    for (int edge_number = 8; edge_number <= 9; edge_number++) begin
      foreach (leads[i]) begin
        trial(edge_number, leads[i]);
      end
    end
    monitor_on = 1'b0;

    // a write and a read after the last trial
    access(1'b1, WINDOW, 32'd5, 100, returned, reply);
    if (!returned || reply[15:14] != 2'b10) begin
      fail("a write of WINDOW after the trials was not executed");
    end
    access(1'b0, WINDOW, 32'd0, 100, returned, reply);
    if (!returned || reply[15:14] != 2'b10 || reply[55:24] != 32'd5) begin
      fail($sformatf("WINDOW read %h after a write of 5", reply[55:24]));
    end

    $display("core_active changed less than 100 ps ahead of a ring_clk edge %0d times, %0d deposits", early_changes,
             injections);
    if (failures == 0) begin
      $display("RESET CROSSING PASS");
    end else begin
      $display("RESET CROSSING FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #50000.0;
    $display("RESET CROSSING FAIL: watchdog");
    $finish;
  end

endmodule
