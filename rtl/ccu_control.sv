module ccu_control (
  input  logic clk,
  input  logic rst_n,

  input  logic ring_request,
  input  logic ring_write,
  input  logic [7:0] ring_address,
  input  logic [31:0] ring_write_data,
  output logic ring_acknowledge,
  output logic [31:0] ring_read_data,

  output logic eight_bank_mode,
  output logic clamps_on,
  output logic [15:0] window,
  output logic [7:0] bank_rst_n,
  output logic [7:0] bank_rst_n_next,
  output logic [7:0] inject_single,
  output logic [7:0] inject_double,
  output logic clear_valid,
  output logic [11:0] clear_conn,
  input  logic clear_taken,

  input  logic count_accepted,
  input  logic count_dropped,
  input  logic count_evict_window,
  input  logic count_evict_full,
  input  logic [7:0] count_corrected,
  input  logic [7:0] count_uncorrectable,
  input  logic [7:0] req_credit,
  input  logic [7:0] rsp_valid,

  input  logic north_pending,
  input  logic dispatch_north,
  input  logic [3:0] north_sent,
  input  logic [3:0] north_buffered,
  input  logic egress_north
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_INJECT = 8'h03;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h04;
  localparam logic [7:0] ADDRESS_EVENTS_ACCEPTED = 8'h08;
  localparam logic [7:0] ADDRESS_EVENTS_DROPPED = 8'h09;
  localparam logic [7:0] ADDRESS_EVICTIONS_WINDOW = 8'h0A;
  localparam logic [7:0] ADDRESS_EVICTIONS_FULL = 8'h0B;
  localparam logic [7:0] ADDRESS_ERRORS_CORRECTED = 8'h0C;
  localparam logic [7:0] ADDRESS_ERRORS_UNCORRECTABLE = 8'h0D;

  logic request_seen;
  logic armed;
  logic execute;
  logic write_access;
  logic clear_done;
  logic clear_discard;
  logic clear_abandoned;

  logic north_row_reset;
  logic north_row_reset_next;
  logic [2:0] inject_bank;
  logic inject_single_armed;
  logic inject_double_armed;

  logic accepted_event;
  logic dropped_event;
  logic window_event;
  logic full_event;
  logic [7:0] corrected_events;
  logic [7:0] uncorrectable_events;
  logic [3:0] corrected_increment;
  logic [3:0] uncorrectable_increment;

  logic [31:0] events_accepted;
  logic [31:0] events_dropped;
  logic [31:0] evictions_window;
  logic [31:0] evictions_full;
  logic [31:0] errors_corrected;
  logic [31:0] errors_uncorrectable;

  logic [3:0] credit_count [8];
  logic [7:0] initialized;
  logic [6:0] north_in_banks;
  logic [6:0] north_downstream;
  logic [2:0] north_responses;
  logic [2:0] north_beats;
  logic north_idle;
  logic [31:0] read_value;

  // request crossing, with the held address and data stable while it is high
  ccu_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_request),
    .q(request_seen)
  );

  // one access per request, and none before the request was seen low after reset
  assign execute = armed && request_seen && !ring_acknowledge && !clear_valid;
  assign write_access = execute && ring_write;

  // A clear is discarded at its access when its bank sits behind the clamps or has returned no credit
  // since its reset, because no credit would take it there. A bank without credits zeroes every
  // record in its initialization and receives no update before its credits arrive.
  assign clear_discard = credit_count[ring_write_data[2:0]] == '0 || (clamps_on && ring_write_data[2]);
  assign clear_done = clear_valid && clear_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ring_acknowledge <= 1'b0;
      clear_valid <= 1'b0;
      clear_conn <= '0;
      clear_abandoned <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (execute && !(ring_write && ring_address == ADDRESS_CLEAR && !clear_discard)) begin
        ring_acknowledge <= 1'b1;
      end else if (ring_acknowledge && !request_seen) begin
        ring_acknowledge <= 1'b0;
      end else if (clear_done) begin
        ring_acknowledge <= request_seen && !clear_abandoned;
      end

      // clear held until dispatch takes it
      if (write_access && ring_address == ADDRESS_CLEAR && !clear_discard) begin
        clear_valid <= 1'b1;
        clear_conn <= ring_write_data[11:0];
        clear_abandoned <= 1'b0;
      end else if (clear_done) begin
        clear_valid <= 1'b0;
      end

      // a request withdrawn by a ring reset gets no acknowledge
      if (clear_valid && !request_seen) begin
        clear_abandoned <= 1'b1;
      end
    end
  end

  // The north row's reset reaches dispatch's credit counts in the access cycle, so that no entry
  // leaves staging for banks 4 to 7 after the edge at which the write takes effect.
  assign north_row_reset_next = (write_access && ring_address == ADDRESS_CONTROL) ? ring_write_data[2] : north_row_reset;
  assign bank_rst_n_next = {{4{!north_row_reset_next}}, 4'hF};

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eight_bank_mode <= 1'b0;
      clamps_on <= 1'b1;
      north_row_reset <= 1'b1;
      window <= 16'h0040;
      bank_rst_n <= '0;
    end else begin
      if (write_access && ring_address == ADDRESS_CONTROL) begin
        eight_bank_mode <= ring_write_data[0];
        clamps_on <= ring_write_data[1];
      end
      if (write_access && ring_address == ADDRESS_WINDOW) begin
        window <= ring_write_data[15:0];
      end
      north_row_reset <= north_row_reset_next;
      bank_rst_n <= bank_rst_n_next;
    end
  end

  // error injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_bank <= '0;
      inject_single_armed <= 1'b0;
      inject_double_armed <= 1'b0;
      inject_single <= '0;
      inject_double <= '0;
    end else begin
      inject_single <= '0;
      inject_double <= '0;
      if (write_access && ring_address == ADDRESS_INJECT) begin
        inject_bank <= ring_write_data[2:0];
        inject_single_armed <= ring_write_data[3];
        inject_double_armed <= ring_write_data[4];
        inject_single[ring_write_data[2:0]] <= ring_write_data[3] && !ring_write_data[4];
        inject_double[ring_write_data[2:0]] <= ring_write_data[4];
      end
    end
  end

  // counter events, registered where they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      dropped_event <= 1'b0;
      window_event <= 1'b0;
      full_event <= 1'b0;
      corrected_events <= '0;
      uncorrectable_events <= '0;
    end else begin
      accepted_event <= count_accepted;
      dropped_event <= count_dropped;
      window_event <= count_evict_window;
      full_event <= count_evict_full;
      corrected_events <= count_corrected;
      uncorrectable_events <= count_uncorrectable;
    end
  end

  always_comb begin
    corrected_increment = '0;
    uncorrectable_increment = '0;
    for (int bank = 0; bank < 8; bank++) begin
      corrected_increment = corrected_increment + 4'(corrected_events[bank]);
      uncorrectable_increment = uncorrectable_increment + 4'(uncorrectable_events[bank]);
    end
  end

  // counters: a write in the cycle of an event wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_accepted <= '0;
      events_dropped <= '0;
      evictions_window <= '0;
      evictions_full <= '0;
      errors_corrected <= '0;
      errors_uncorrectable <= '0;
    end else begin
      if (write_access && ring_address == ADDRESS_EVENTS_ACCEPTED) begin
        events_accepted <= ring_write_data;
      end else begin
        events_accepted <= events_accepted + 32'(accepted_event);
      end

      if (write_access && ring_address == ADDRESS_EVENTS_DROPPED) begin
        events_dropped <= ring_write_data;
      end else begin
        events_dropped <= events_dropped + 32'(dropped_event);
      end

      if (write_access && ring_address == ADDRESS_EVICTIONS_WINDOW) begin
        evictions_window <= ring_write_data;
      end else begin
        evictions_window <= evictions_window + 32'(window_event);
      end

      if (write_access && ring_address == ADDRESS_EVICTIONS_FULL) begin
        evictions_full <= ring_write_data;
      end else begin
        evictions_full <= evictions_full + 32'(full_event);
      end

      if (write_access && ring_address == ADDRESS_ERRORS_CORRECTED) begin
        errors_corrected <= ring_write_data;
      end else begin
        errors_corrected <= errors_corrected + 32'(corrected_increment);
      end

      if (write_access && ring_address == ADDRESS_ERRORS_UNCORRECTABLE) begin
        errors_uncorrectable <= ring_write_data;
      end else begin
        errors_uncorrectable <= errors_uncorrectable + 32'(uncorrectable_increment);
      end
    end
  end

  // bank initialized once its eight credits are back after bank_rst_n rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        credit_count[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (!bank_rst_n_next[bank]) begin
          credit_count[bank] <= '0;
        end else if (req_credit[bank] && !credit_count[bank][3]) begin
          credit_count[bank] <= credit_count[bank] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      initialized[bank] = credit_count[bank][3];
    end
  end

  // north row occupancy: in the banks, in the column buffers, and past the column registers
  always_comb begin
    north_responses = '0;
    north_beats = '0;
    for (int column = 0; column < 4; column++) begin
      north_responses = north_responses + 3'(rsp_valid[column + 4]);
      north_beats = north_beats + 3'(north_sent[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_in_banks <= '0;
      north_downstream <= '0;
    end else begin
      if (!bank_rst_n_next[4]) begin
        north_in_banks <= '0;
      end else begin
        north_in_banks <= north_in_banks + 7'(dispatch_north) - 7'(north_responses);
      end
      north_downstream <= north_downstream + 7'(north_beats) - 7'(egress_north);
    end
  end

  assign north_idle = !north_pending && north_in_banks == '0 && north_buffered == '0 && north_downstream == '0;

  // read value before any event of this cycle
  always_comb begin
    case (ring_address)
      ADDRESS_CONTROL: read_value = {29'b0, north_row_reset, clamps_on, eight_bank_mode};
      ADDRESS_WINDOW: read_value = {16'b0, window};
      ADDRESS_STATUS: read_value = {16'b0, initialized, 7'b0, north_idle};
      ADDRESS_INJECT: read_value = {27'b0, inject_double_armed, inject_single_armed, inject_bank};
      ADDRESS_EVENTS_ACCEPTED: read_value = events_accepted;
      ADDRESS_EVENTS_DROPPED: read_value = events_dropped;
      ADDRESS_EVICTIONS_WINDOW: read_value = evictions_window;
      ADDRESS_EVICTIONS_FULL: read_value = evictions_full;
      ADDRESS_ERRORS_CORRECTED: read_value = errors_corrected;
      ADDRESS_ERRORS_UNCORRECTABLE: read_value = errors_uncorrectable;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_data <= '0;
    end else if (execute) begin
      ring_read_data <= read_value;
    end
  end

endmodule
