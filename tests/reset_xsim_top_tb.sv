`timescale 1ns/10ps

module reset_xsim_top_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 43;
  localparam int RUN_CYCLES = 400;
  localparam int READY_LOW_CYCLES = 2;
  localparam int CHAINS = 21;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic egress_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire s_axis_tready;
  wire egress_valid;
  wire [135:0] egress_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [CHAINS-1:0] scan_out;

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

  always #(RING_HALF_PERIOD) ring_clk = !ring_clk;

  // Control outputs are the valid and ready of each handshake, and every scan_out bit as in the bank
  // check. The data buses (egress_data, ring_out_data) count only with their valid and are not checked.
  localparam int CONTROLS = 3 + CHAINS;
  string names [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int first_known [CONTROLS];
  logic [CONTROLS-1:0] controls;
  int checked;
  int ready_low;
  int ready_rose;
  int errors;

  assign controls = {scan_out, ring_out_valid, egress_valid, s_axis_tready};

  task automatic check_controls(input int edge_count);
    for (int i = 0; i < CONTROLS; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = edge_count;
        end
        unknown[i] = unknown[i] + 1;
      end
    end
  endtask

  task automatic note_known(input int edge_count);
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_known[i] < 0 && (controls[i] === 1'b0 || controls[i] === 1'b1)) begin
        first_known[i] = edge_count;
      end
    end
  endtask

  // Both resets are held for exactly their minimum length (50 ns, 43 clk and 5 ring_clk cycles) and
  // released together. Outputs are checked from the last clk cycle of the reset on, because only the
  // full minimum length is specified to clear every clock domain.
  initial begin
    errors = 0;
    checked = 0;
    ready_low = 0;
    ready_rose = 0;
    names[0] = "s_axis_tready";
    names[1] = "egress_valid";
    names[2] = "ring_out_valid";
    for (int chain = 0; chain < CHAINS; chain++) begin
      names[3 + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      first_known[i] = -1;
    end

    // reset
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      note_known(cycle);
    end
    check_controls(RESET_CYCLES);
    checked = checked + 1;
    if (s_axis_tready !== 1'b0 || egress_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
      $display("in reset: s_axis_tready %b, egress_valid %b, ring_out_valid %b, all must be low", s_axis_tready,
        egress_valid, ring_out_valid);
      errors = errors + 1;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // after the release, with every input idle
    for (int cycle = RESET_CYCLES + 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      note_known(cycle);
      check_controls(cycle);
      checked = checked + 1;
      if (s_axis_tready === 1'b1) begin
        ready_rose = 1;
      end else if (!ready_rose) begin
        ready_low = ready_low + 1;
      end
      if (egress_valid !== 1'b0 || ring_out_valid !== 1'b0) begin
        if (errors < 10) begin
          $display("after edge %0d: egress_valid %b, ring_out_valid %b with no event and no frame sent", cycle,
            egress_valid, ring_out_valid);
        end
        errors = errors + 1;
      end
    end

    // results
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("%-16s unknown in %0d of %0d checked cycles, first after edge %0d", names[i], unknown[i], checked,
          first_unknown[i]);
        errors = errors + 1;
      end else begin
        $display("%-16s known in all %0d checked cycles, first known after edge %0d", names[i], checked,
          first_known[i]);
      end
    end
    if (ready_rose && ready_low >= READY_LOW_CYCLES) begin
      $display("s_axis_tready low for %0d cycles after the release, then high", ready_low);
    end else if (!ready_rose) begin
      $display("s_axis_tready never high in the %0d cycles after the release", RUN_CYCLES);
      errors = errors + 1;
    end else begin
      $display("s_axis_tready low for only %0d cycles after the release, %0d required", ready_low, READY_LOW_CYCLES);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("RESET XSIM PASS: %0d reset cycles, %0d cycles after", RESET_CYCLES, RUN_CYCLES);
    end else begin
      $display("RESET XSIM FAIL: %0d checks", errors);
    end
    $finish;
  end

endmodule
