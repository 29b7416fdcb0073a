module ccu_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_active,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  output logic request,
  output logic request_write,
  output logic [7:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    RECEIVE,
    LAUNCH,
    RAISE,
    WAIT,
    SEND
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic aligned;
  logic [2:0] receive_count;
  logic capturing;
  logic take_byte;
  logic frame_complete;
  logic [55:0] frame;
  logic [2:0] send_count;

  // acknowledge crossing
  ccu_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // a frame is taken only if its first byte finds the node free
  assign take_byte = ring_in_valid && aligned && ((receive_count == '0) ? (state == RECEIVE) : capturing);
  assign frame_complete = take_byte && receive_count == 3'd6;

  // byte position, counted from a gap; a frame already under way when the
  // ring reset ends is skipped, and one that starts right after it is taken
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      aligned <= !ring_in_valid;
      receive_count <= '0;
      capturing <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
      receive_count <= '0;
      capturing <= 1'b0;
    end else if (aligned) begin
      receive_count <= (receive_count == 3'd6) ? '0 : receive_count + 1'b1;
      capturing <= take_byte && receive_count != 3'd6;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= RECEIVE;
      request <= 1'b0;
      send_count <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      case (state)
        // the hop count sits one byte up until the last byte shifts in
        RECEIVE: begin
          if (frame_complete) begin
            state <= (frame[15:8] == 8'd0) ? LAUNCH : SEND;
          end
        end

        // wait for the previous handshake to finish, then hold the access ahead of the request
        LAUNCH: begin
          if (!core_active) begin
            state <= SEND;
          end else if (!acknowledge_seen) begin
            state <= RAISE;
          end
        end

        RAISE: begin
          if (!core_active) begin
            state <= SEND;
          end else begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_active || acknowledge_seen) begin
            request <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= (send_count == '0) ? frame[7:0] - 1'b1 : frame[7:0];
          if (send_count == 3'd6) begin
            send_count <= '0;
            state <= RECEIVE;
          end else begin
            send_count <= send_count + 1'b1;
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase

      // request withdrawn in any state while the core is in reset
      if (!core_active) begin
        request <= 1'b0;
      end
    end
  end

  // frame store: bytes shift in at the top and out at the bottom
  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      frame <= {ring_in_data, frame[55:8]};
    end else if (state == SEND) begin
      frame <= {8'h00, frame[55:8]};
    end else if ((state == LAUNCH || state == RAISE || state == WAIT) && !core_active) begin
      frame[14] <= 1'b1;
    end else if (state == WAIT && acknowledge_seen) begin
      frame[15] <= 1'b1;
      if (!request_write) begin
        frame[55:24] <= read_data;
      end
    end
  end

  // access held for the core while the request is high
  always_ff @(posedge ring_clk) begin
    if (state == LAUNCH && core_active && !acknowledge_seen) begin
      request_write <= frame[8];
      request_address <= frame[23:16];
      request_data <= frame[55:24];
    end
  end

endmodule
