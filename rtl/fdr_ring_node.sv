// Register ring node
module fdr_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [39:0] request_data,
  input  logic        acknowledge,
  input  logic [63:0] response_data,
  input  logic        response_error
);

  localparam logic [6:0] HOP_ANSWERED = 7'h7F;
  localparam logic [3:0] LAST_BYTE = 4'd10;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    ACCESS,
    SEND
  } state_t;

  state_t state;
  logic [3:0] byte_count;
  logic passing;
  logic done;
  logic error;
  logic in_valid;
  logic in_sop;
  logic [7:0] in_data;
  logic acknowledge_sync;
  logic listening;
  logic take;
  logic forward;
  logic receiving;
  logic [63:0] packet_data;

  // Register the ring inputs
  // Nothing is taken while the node is in reset, so a packet cut by the reset is lost
  // whole and the host sends it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
      in_data <= ring_in_data;
    end
  end

  // Bring the acknowledge into clk_ring
  fdr_sync_cell u_acknowledge_sync (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // Classify the first byte
  // A packet with hop 0 is for this node. Hop 7F marks an answered packet, which every
  // node passes on unchanged. Any other hop is decremented and passed on.
  assign listening = (state == IDLE) || (state == RECEIVE);
  assign take = listening && in_valid && in_sop && (in_data[6:0] == 7'd0);
  assign receiving = in_valid && !in_sop && state == RECEIVE;
  assign forward = listening && in_valid && !take && (in_sop || passing);

  // Step the packet state
  // The node holds one packet at a time. Bytes that arrive while it waits for the core
  // or sends its answer are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      byte_count <= 4'd0;
      passing <= 1'b0;
    end else begin
      case (state)
        IDLE, RECEIVE: begin
          if (take) begin
            state <= RECEIVE;
            byte_count <= 4'd1;
            passing <= 1'b0;
          end else if (in_valid && in_sop) begin
            state <= IDLE;
            passing <= 1'b1;
          end else if (receiving) begin
            byte_count <= byte_count + 4'd1;
            if (byte_count == LAST_BYTE) begin
              state <= ACCESS;
            end
          end
        end
        ACCESS: begin
          if (!rst_core_n || (request && acknowledge_sync)) begin
            state <= SEND;
            byte_count <= 4'd0;
          end
        end
        default: begin
          byte_count <= byte_count + 4'd1;
          if (byte_count == LAST_BYTE) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Store the request bytes
  // Byte 1 is the address and bytes 2 to 9 the data, least significant first. The
  // host's byte 10 is dropped because the node writes its own status there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= 8'h00;
      packet_data <= 64'd0;
    end else if (state == SEND && byte_count >= 4'd2) begin
      packet_data <= {8'h00, packet_data[63:8]};
    end else if (take) begin
      request_write <= in_data[7];
    end else if (receiving && byte_count == 4'd1) begin
      request_address <= in_data;
    end else if (receiving && byte_count <= 4'd9) begin
      packet_data <= {in_data, packet_data[63:8]};
    end else if (state == ACCESS && request && acknowledge_sync && !request_write) begin
      packet_data <= response_data;
    end
  end

  // Offer the register bits to the core
  // Registers hold at most 40 bits, so only the low five data bytes cross to the core.
  assign request_data = packet_data[39:0];

  // Run the core handshake
  // Request and acknowledge are levels. The request rises only after the previous
  // acknowledge has fallen, and its data stay still until the acknowledge is seen.
  // A core reset drops the request and answers the packet as not performed.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_core_n) begin
      request <= 1'b0;
    end else if (state == ACCESS && !request && !acknowledge_sync) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Record the outcome
  // Status bit 0 is set when the core performed the access. Bit 1 marks an address
  // outside the map, or a packet that met a core reset and was not performed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 1'b0;
    end else if (state == ACCESS && !rst_core_n) begin
      done <= 1'b0;
      error <= 1'b1;
    end else if (state == ACCESS && request && acknowledge_sync) begin
      done <= 1'b1;
      error <= response_error;
    end
  end

  // Drive the ring output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 8'h00;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= (byte_count == 4'd0);
      if (byte_count == 4'd0) begin
        ring_out_data <= {request_write, HOP_ANSWERED};
      end else if (byte_count == 4'd1) begin
        ring_out_data <= request_address;
      end else if (byte_count == LAST_BYTE) begin
        ring_out_data <= {6'd0, error, done};
      end else begin
        ring_out_data <= packet_data[7:0];
      end
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= in_sop;
      if (in_sop && in_data[6:0] != HOP_ANSWERED) begin
        ring_out_data <= {in_data[7], in_data[6:0] - 7'd1};
      end else begin
        ring_out_data <= in_data;
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 8'h00;
    end
  end

endmodule
