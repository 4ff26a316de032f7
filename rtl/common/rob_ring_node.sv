// Register ring node with a request/acknowledge bridge into the core clock.
module rob_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,     // synchronous in ring_clk
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        reset_n,          // synchronous in clk
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  import rob_pkg::RING_OK;
  import rob_pkg::RING_CORE_IN_RESET;
  import rob_pkg::RING_NO_REGISTER;
  import rob_pkg::RING_ABORTED;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_TAKE_DATA,
    RING_PENDING,
    RING_REQUEST,
    RING_SEND_HEADER,
    RING_SEND_DATA
  } ring_state_t;

  // RING SIDE
  ring_state_t ring_state;
  logic        frame_data_next;            // next valid word is a data word
  logic        forward_data;               // data word of a forwarded frame
  logic        request;                    // to the core, held until acknowledge
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic [1:0]  response_status;
  logic        core_ok_held;
  logic        core_error_held;
  logic [31:0] core_data_held;
  logic        acknowledge_sync;
  logic        core_ready_sync;

  // CORE SIDE
  logic        request_sync;
  logic        acknowledge;
  logic        core_ready;                 // out of reset and no stale request seen
  logic        core_ok;
  logic        core_error;
  logic [31:0] core_data;
  logic        reset_delay_n;
  logic        capture;

  // RING INPUT DECODE
  logic        in_header;
  logic        in_data;
  logic        in_response;
  logic [3:0]  in_hop;
  logic        take_header;
  logic        take_data;
  logic        forward_word;
  logic [31:0] forward_value;
  logic        output_free;
  logic [31:0] response_header;
  logic [31:0] response_data;

  assign in_header = ring_in_valid && !frame_data_next;
  assign in_data = ring_in_valid && frame_data_next;
  assign in_response = ring_in_data[27];
  assign in_hop = ring_in_data[31:28];

  assign take_header = in_header && !in_response && in_hop == 4'd0;
  assign take_data = in_data && !forward_data;
  assign forward_word = ring_in_valid && !take_header && !take_data;

  always_comb begin
    forward_value = ring_in_data;
    if (in_header && !in_response && in_hop != 4'd0) begin
      forward_value[31:28] = in_hop - 4'd1;
    end
  end

  // A response starts only between frames on an idle input. The single access in
  // flight keeps the input idle for the data word too.
  assign output_free = !ring_in_valid && !frame_data_next;

  // FRAME TRACKING
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      frame_data_next <= 1'b0;
      forward_data <= 1'b1;
    end else if (ring_in_valid) begin
      frame_data_next <= !frame_data_next;
      if (in_header) begin
        forward_data <= !take_header;
      end
    end
  end

  // ACCESS STATE
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      response_status <= RING_OK;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take_header) begin
            ring_state <= RING_TAKE_DATA;
          end
        end

        RING_TAKE_DATA: begin
          if (take_data) begin
            ring_state <= RING_PENDING;
          end
        end

        // Wait for the previous handshake to close before raising the request.
        RING_PENDING: begin
          if (!core_ready_sync) begin
            response_status <= RING_CORE_IN_RESET;
            ring_state <= RING_SEND_HEADER;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= RING_REQUEST;
          end
        end

        // The core answers every request, in reset too, and its ok bit says
        // whether it performed the access; the status follows that bit.
        RING_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            response_status <= RING_OK;
            ring_state <= RING_SEND_HEADER;
          end
        end

        RING_SEND_HEADER: begin
          if (output_free) begin
            ring_state <= RING_SEND_DATA;
          end
        end

        RING_SEND_DATA: begin
          ring_state <= RING_IDLE;
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // REQUEST HOLD
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_IDLE && take_header) begin
      request_write <= ring_in_data[26];
      request_address <= ring_in_data[7:0];
    end
    if (ring_state == RING_TAKE_DATA && take_data) begin
      request_write_data <= ring_in_data;
    end
  end

  // CORE ANSWER CAPTURE
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_REQUEST && acknowledge_sync) begin
      core_ok_held <= core_ok;
      core_error_held <= core_error;
      core_data_held <= core_data;
    end
  end

  // RESPONSE WORDS
  logic [1:0] final_status;

  always_comb begin
    final_status = response_status;
    if (response_status == RING_OK) begin
      if (!core_ok_held) begin
        final_status = RING_ABORTED;
      end else if (core_error_held) begin
        final_status = RING_NO_REGISTER;
      end
    end
  end

  assign response_header = {4'd0, 1'b1, request_write, final_status, 16'd0, request_address};

  always_comb begin
    response_data = 32'd0;
    if (request_write) begin
      response_data = request_write_data;
    end else if (final_status == RING_OK) begin
      response_data = core_data_held;
    end
  end

  // RING OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (forward_word) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_value;
    end else if (ring_state == RING_SEND_HEADER && output_free) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_header;
    end else if (ring_state == RING_SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end
  end

  // CHECKS
  // The check starts after the first reset, since a two-state simulation
  // begins with random flops.
  // synthesis translate_off
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      checks_armed <= 1'b1;
    end
    if (checks_armed && ring_reset_n) begin
      assert (!(ring_state == RING_SEND_DATA && forward_word))
        else $error("rob_ring_node: ring word arrived while the response data word was sent");
    end
  end
  // synthesis translate_on

  // CROSSINGS
  rob_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  rob_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  rob_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // CORE HANDSHAKE
  // After a core reset the core stays not ready until it sees the request low. A
  // request that the core sees high during its reset, or still high from before
  // it, is acknowledged with the ok bit clear, so the ring reports it as aborted
  // and the register file never sees it. A request that reaches the core only
  // after the reset is performed and answered ok. An answer given before the
  // reset stands, with its read data, until the request falls, also after the
  // reset has ended: once acknowledged, a request is never answered again.
  assign capture = core_ready && request_sync && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
      access_valid <= 1'b0;
      if (!request_sync) begin
        acknowledge <= 1'b0;
        core_ok <= 1'b0;
        core_error <= 1'b0;
      end else if (!acknowledge) begin
        acknowledge <= 1'b1;
        core_ok <= 1'b0;
        core_error <= 1'b0;
      end
    end else begin
      access_valid <= capture;
      if (!request_sync) begin
        core_ready <= 1'b1;
        acknowledge <= 1'b0;
      end else if (access_valid) begin
        acknowledge <= 1'b1;
        core_ok <= 1'b1;
        core_error <= access_error;
      end else if (!core_ready && !acknowledge) begin
        acknowledge <= 1'b1;
        core_ok <= 1'b0;
        core_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  // In a reset, read data clears one cycle after the ok bit, and stays while an
  // answer with the ok bit set waits for the ring. A ring capture therefore
  // sees the whole word stable.
  always_ff @(posedge clk) begin
    reset_delay_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_delay_n && !core_ok) begin
      core_data <= 32'd0;
    end else if (access_valid) begin
      core_data <= access_read_data;
    end
  end

endmodule
