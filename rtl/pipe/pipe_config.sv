// Pipeline registers on the configuration bus.
module pipe_config (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cfg_valid,
  input  logic            cfg_write,
  input  logic [6:0]      cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cfg_wdata,        // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     cfg_rdata,

  output logic [7:0][9:0] xoff_threshold,
  output logic [7:0][9:0] xon_threshold,
  output logic [15:0]     pause_quanta,
  output logic [15:0]     pause_refresh,
  output logic [8:0]      inject_index,
  output logic            inject_single,
  output logic            inject_double,
  input  logic            inject_taken,

  input  logic            corrected_event,
  input  logic            uncorrectable_event,
  input  logic [9:0]      free_cells,
  output logic [4:0]      count_select,
  input  logic [9:0]      count_value
);

  localparam logic [6:0] XOFF_BASE = 7'h00;
  localparam logic [6:0] XON_BASE = 7'h08;
  localparam logic [6:0] PAUSE_QUANTA = 7'h10;
  localparam logic [6:0] PAUSE_REFRESH = 7'h11;
  localparam logic [6:0] ECC_INJECT = 7'h12;
  localparam logic [6:0] ECC_CORRECTED = 7'h13;
  localparam logic [6:0] ECC_UNCORRECTED = 7'h14;
  localparam logic [6:0] BUFFER_FREE = 7'h15;
  localparam logic [6:0] QUEUE_COUNT_BASE = 7'h20;

  logic [15:0] read_data_q;
  logic        request_valid_q;
  logic        request_write_q;
  logic [6:0]  request_addr_q;
  logic [15:0] request_data_q;
  logic        write_now;
  logic        read_now;
  logic [15:0] corrected_count_q;
  logic [15:0] uncorrected_count_q;
  logic [31:0] read_value;

  // REQUEST REGISTER
  // A write lands at the end of the cycle after the request, and a read
  // samples the registers in that same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write_q <= cfg_write;
    request_addr_q <= cfg_addr;
    request_data_q <= cfg_wdata[15:0];
  end

  assign write_now = request_valid_q & request_write_q;
  assign read_now = request_valid_q & ~request_write_q;

  // WRITABLE REGISTERS
  // A bus write wins over the hardware update of the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xoff_threshold <= {8{10'd48}};
      xon_threshold <= {8{10'd24}};
      pause_quanta <= 16'hffff;
      pause_refresh <= 16'd1024;
      inject_index <= 9'd0;
      inject_single <= 1'b0;
      inject_double <= 1'b0;
      corrected_count_q <= 16'd0;
      uncorrected_count_q <= 16'd0;
    end else begin
      for (int level = 0; level < 8; level++) begin
        if (write_now && request_addr_q == XOFF_BASE + 7'(level)) begin
          xoff_threshold[level] <= request_data_q[9:0];
        end
        if (write_now && request_addr_q == XON_BASE + 7'(level)) begin
          xon_threshold[level] <= request_data_q[9:0];
        end
      end
      if (write_now && request_addr_q == PAUSE_QUANTA) begin
        pause_quanta <= request_data_q[15:0];
      end
      if (write_now && request_addr_q == PAUSE_REFRESH) begin
        pause_refresh <= request_data_q[15:0];
      end
      if (write_now && request_addr_q == ECC_INJECT) begin
        inject_index <= request_data_q[8:0];
        inject_single <= request_data_q[9];
        inject_double <= request_data_q[10];
      end else if (inject_taken) begin
        inject_single <= 1'b0;
        inject_double <= 1'b0;
      end
      if (write_now && request_addr_q == ECC_CORRECTED) begin
        corrected_count_q <= 16'd0;
      end else if (corrected_event && corrected_count_q != 16'hffff) begin
        corrected_count_q <= corrected_count_q + 16'd1;
      end
      if (write_now && request_addr_q == ECC_UNCORRECTED) begin
        uncorrected_count_q <= 16'd0;
      end else if (uncorrectable_event && uncorrected_count_q != 16'hffff) begin
        uncorrected_count_q <= uncorrected_count_q + 16'd1;
      end
    end
  end

  // READ DATA
  assign count_select = request_addr_q[4:0];

  always_comb begin
    read_value = 32'd0;
    if (request_addr_q < XON_BASE) begin
      read_value = 32'(xoff_threshold[request_addr_q[2:0]]);
    end else if (request_addr_q < PAUSE_QUANTA) begin
      read_value = 32'(xon_threshold[request_addr_q[2:0]]);
    end else if (request_addr_q == PAUSE_QUANTA) begin
      read_value = 32'(pause_quanta);
    end else if (request_addr_q == PAUSE_REFRESH) begin
      read_value = 32'(pause_refresh);
    end else if (request_addr_q == ECC_INJECT) begin
      read_value = 32'({inject_double, inject_single, inject_index});
    end else if (request_addr_q == ECC_CORRECTED) begin
      read_value = 32'(corrected_count_q);
    end else if (request_addr_q == ECC_UNCORRECTED) begin
      read_value = 32'(uncorrected_count_q);
    end else if (request_addr_q == BUFFER_FREE) begin
      read_value = 32'(free_cells);
    end else if (request_addr_q >= QUEUE_COUNT_BASE && request_addr_q < QUEUE_COUNT_BASE + 7'd32) begin
      read_value = 32'(count_value);
    end
  end

  // No register is wider than 16 bits, so only the low half of the read data is
  // registered. With all 32 bits registered, synthesis made the high half constant, which
  // matches the RTL only once reset has acted (run record R11).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= 16'd0;
    end else if (read_now) begin
      read_data_q <= read_value[15:0];
    end
  end
  assign cfg_rdata = {16'd0, read_data_q};

endmodule
