// Register file

module rxb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic         write,
  input  logic [15:0]  addr,
  // Only the low nine bits are writable anywhere
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ack,
  output logic [15:0]  rdata,
  output logic [3:0]   port_enable,
  output logic [8:0]   xoff_threshold,
  output logic [8:0]   xon_threshold,
  output logic [11:0]  default_prio,
  input  logic [7:0]   port_state,
  input  logic [287:0] queue_cells,
  input  logic [17:0]  group_cells,
  input  logic [3:0]   retry_synced,
  input  logic [3:0]   retry_waiting,
  input  logic [63:0]  retry_expected,
  input  logic         parity_error,
  output logic [3:0]   cnt_req,
  output logic [19:0]  cnt_sel,
  input  logic [3:0]   cnt_valid,
  input  logic [191:0] cnt_data
);

  localparam logic [15:0] BLOCK_ID = 16'h5258;
  localparam logic [1:0] PORT_DOWN = 2'd2;
  localparam logic [3:0] FETCH_TIMEOUT = 4'd15;

  // Synchronise the request
  logic req_sync;

  rxb_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // Decode the address
  logic       counter_hit;
  logic [1:0] counter_port;
  logic [1:0] counter_word;
  logic       counter_port_down;

  assign counter_hit = addr[15:12] == 4'h1 && addr[11:10] == 2'b00 && addr[7] == 1'b0 && addr[1:0] != 2'd3;
  assign counter_port = addr[9:8];
  assign counter_word = addr[1:0];
  assign counter_port_down = port_state[counter_port*2 +: 2] == PORT_DOWN;

  // Select the read value
  logic [15:0] read_value;
  logic        error_flag;
  logic [31:0] snapshot;
  logic [3:0]  port_up;
  logic [3:0]  port_down;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_up[p] = port_state[p*2 +: 2] == 2'd0;
      port_down[p] = port_state[p*2 +: 2] == PORT_DOWN;
    end
  end

  always_comb begin
    read_value = '0;
    if (addr[15:7] == '0) begin
      casez (addr[6:0])
        7'h00: read_value = BLOCK_ID;
        7'h01: read_value[3:0] = port_enable;
        7'h02: read_value[7:0] = {port_down, port_up};
        7'h03: read_value[0] = error_flag;
        7'h04: read_value[8:0] = xoff_threshold;
        7'h05: read_value[8:0] = xon_threshold;
        7'b000_10??: read_value[2:0] = default_prio[addr[1:0]*3 +: 3];
        7'b001_????, 7'b010_????: read_value[8:0] = queue_cells[{addr[5], addr[3:0]}*9 +: 9];
        7'b011_0???: begin
          if (addr[0]) begin
            read_value = retry_expected[addr[2:1]*16 +: 16];
          end else begin
            read_value[1:0] = {retry_waiting[addr[2:1]], retry_synced[addr[2:1]]};
          end
        end
        7'b100_000?: read_value[8:0] = group_cells[addr[0]*9 +: 9];
        default: read_value = '0;
      endcase
    end else if (counter_hit && !counter_port_down) begin
      case (counter_word)
        2'd1: read_value = snapshot[15:0];
        2'd2: read_value = snapshot[31:16];
        default: read_value = '0;
      endcase
    end
  end

  // Serve one access per request
  // Serve a request only after req has been seen low since reset, so that a
  // command cut by a core reset is not made once the reset ends.
  logic       armed;
  logic       fetching;
  logic [3:0] fetch_timer;
  logic [1:0] fetch_port;
  logic       start;
  logic       write_hit;
  logic       fetch_start;

  assign start = armed && req_sync && !ack && !fetching;
  assign write_hit = start && write && addr[15:7] == '0;
  assign fetch_start = start && !write && counter_hit && counter_word == 2'd0 && !counter_port_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      rdata <= '0;
      fetching <= 1'b0;
      fetch_timer <= '0;
      fetch_port <= '0;
      snapshot <= '0;
      cnt_req <= '0;
      cnt_sel <= '0;
    end else begin
      cnt_req <= '0;

      if (!req_sync) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end

      if (fetch_start) begin
        fetching <= 1'b1;
        fetch_timer <= FETCH_TIMEOUT;
        fetch_port <= counter_port;
        cnt_req[counter_port] <= 1'b1;
        cnt_sel <= {4{addr[6:4], addr[3:2]}};
      end else if (start) begin
        ack <= 1'b1;
        if (!write) begin
          rdata <= read_value;
          if (counter_hit && counter_word == 2'd0) begin
            snapshot <= '0;
          end
        end
      end

      // Return zero if the partition never answers, as when its gate closes
      if (fetching) begin
        fetch_timer <= fetch_timer - 4'd1;
        if (cnt_valid[fetch_port]) begin
          fetching <= 1'b0;
          ack <= 1'b1;
          rdata <= cnt_data[fetch_port*48 +: 16];
          snapshot <= cnt_data[fetch_port*48 + 16 +: 32];
        end else if (fetch_timer == '0) begin
          fetching <= 1'b0;
          ack <= 1'b1;
          rdata <= '0;
          snapshot <= '0;
        end
      end
    end
  end

  // Write the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 4'hf;
      xoff_threshold <= 9'd48;
      xon_threshold <= 9'd32;
      default_prio <= '0;
    end else if (write_hit) begin
      case (addr[6:0])
        7'h01: port_enable <= wdata[3:0];
        7'h04: xoff_threshold <= wdata[8:0];
        7'h05: xon_threshold <= wdata[8:0];
        7'h08: default_prio[2:0] <= wdata[2:0];
        7'h09: default_prio[5:3] <= wdata[2:0];
        7'h0a: default_prio[8:6] <= wdata[2:0];
        7'h0b: default_prio[11:9] <= wdata[2:0];
        default: ;
      endcase
    end
  end

  // Keep a new parity error over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else begin
      error_flag <= parity_error || (error_flag && !(write_hit && addr[6:0] == 7'h03 && wdata[0]));
    end
  end

endmodule
