// Configuration ring node

module rxb_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [15:0] wdata,
  input  logic        ack,
  input  logic [15:0] rdata,
  input  logic        core_rst_n
);

  localparam int WRITE_BIT = 15;
  localparam int RESPONSE_BIT = 14;
  localparam int ERROR_BIT = 13;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURE = 2'd1;
  localparam logic [1:0] ACCESS = 2'd2;
  localparam logic [1:0] REPLY = 2'd3;

  // Synchronise the core side
  logic ack_sync;
  logic core_running;

  rxb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  rxb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Register the ring input
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flit <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_flit <= (in_valid && in_flit != 2'd2) ? in_flit + 2'd1 : 2'd0;
    end
    in_data <= ring_in_data;
  end

  // Classify each packet at its header
  logic [1:0] node_state;
  logic       holding;
  logic       header;
  logic       for_node;
  logic       forward_packet;
  logic       forward_flit;
  logic       capture_start;

  assign holding = node_state != IDLE;
  assign header = in_valid && in_flit == 2'd0;
  assign for_node = !in_data[RESPONSE_BIT] && in_data[7:0] == 8'd0;
  assign capture_start = header && !holding && for_node;
  assign forward_flit = in_valid && (header ? !holding && !for_node : forward_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_packet <= 1'b0;
    end else if (header) begin
      forward_packet <= !holding && !for_node;
    end
  end

  // Hold a command for this node
  logic [1:0]  reply_flit;
  logic        reply_error;
  logic [15:0] held_header;
  logic [15:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_state <= IDLE;
      req <= 1'b0;
      reply_flit <= '0;
      reply_error <= 1'b0;
    end else begin
      case (node_state)
        IDLE: begin
          if (capture_start) begin
            node_state <= CAPTURE;
          end
        end

        // Drop a packet cut short, which can only follow a ring reset upstream
        CAPTURE: begin
          if (!in_valid) begin
            node_state <= IDLE;
          end else if (in_flit == 2'd2) begin
            node_state <= ACCESS;
          end
        end

        // Never wait on a core domain in reset
        ACCESS: begin
          if (!core_running) begin
            req <= 1'b0;
            reply_error <= 1'b1;
            reply_flit <= '0;
            node_state <= REPLY;
          end else if (req && ack_sync) begin
            req <= 1'b0;
            reply_error <= 1'b0;
            reply_flit <= '0;
            node_state <= REPLY;
          end else if (!ack_sync) begin
            req <= 1'b1;
          end
        end

        default: begin
          reply_flit <= reply_flit + 2'd1;
          if (reply_flit == 2'd2) begin
            node_state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      held_header <= in_data;
    end
    if (node_state == CAPTURE && in_flit == 2'd1) begin
      addr <= in_data;
    end
    if (node_state == CAPTURE && in_flit == 2'd2) begin
      held_data <= in_data;
    end
    if (node_state == ACCESS && core_running && req && ack_sync && !write) begin
      held_data <= rdata;
    end
  end

  // Present the access
  assign write = held_header[WRITE_BIT];
  assign wdata = held_data;

  // Drive the ring output
  logic [15:0] reply_header;
  logic [15:0] forward_header;

  always_comb begin
    reply_header = held_header;
    reply_header[RESPONSE_BIT] = 1'b1;
    reply_header[ERROR_BIT] = reply_error;
    forward_header = in_data;
    if (!in_data[RESPONSE_BIT]) begin
      forward_header[7:0] = in_data[7:0] - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= node_state == REPLY || forward_flit;
    end

    if (node_state == REPLY) begin
      case (reply_flit)
        2'd0: ring_out_data <= reply_header;
        2'd1: ring_out_data <= addr;
        default: ring_out_data <= held_data;
      endcase
    end else if (header) begin
      ring_out_data <= forward_header;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
