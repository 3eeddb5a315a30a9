// Register file, core side of the APB bridge

module rrb_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           request,
  input  logic [11:2]    request_address,
  input  logic           request_write,
  input  logic [15:0]    request_data,
  output logic           acknowledge,
  output logic [31:0]    response_data,
  output logic           response_error,
  input  logic           lk_init,
  input  logic [12:0]    credit,
  input  logic           link_init_ignored,
  input  logic [7:0]     st_frame,
  input  logic [7:0]     st_rewind,
  input  logic [7:0]     st_ecc_corrected,
  input  logic [7:0]     st_ecc_uncorrected,
  input  logic [7:0]     st_dp_error,
  input  logic [7:0]     st_ack_error,
  output logic [7:0]     cf_enable,
  output logic [7:0][4:0] cf_inject,
  output logic [15:0]    ack_timeout
);

  localparam logic [31:0] BLOCK_ID = 32'h5252_4201;
  localparam int COUNTERS = 6;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ACK_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDRESS_INJECT = 10'h004;
  localparam logic [9:0] ADDRESS_AK_ERRORS = 10'h005;

  // Take the request only after it was seen low since reset
  logic request_sync;
  logic armed;
  logic capture;
  logic decode;
  logic serve;

  rrb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && armed && !decode && !serve && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      decode <= 1'b0;
      serve <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      decode <= capture;
      serve <= decode;
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held access into the core domain
  logic [9:0]  access_address;
  logic        access_write;
  logic [15:0] access_data;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
    end
  end

  // Decode a cycle ahead of the access
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_ack_timeout;
  logic       hit_inject;
  logic       hit_ak_errors;
  logic       hit_counter;
  logic [2:0] counter_port;
  logic [2:0] counter_kind;

  assign counter_port = access_address[5:3];
  assign counter_kind = access_address[2:0];

  always_ff @(posedge clk) begin
    hit_id <= (access_address == ADDRESS_ID);
    hit_ctrl <= (access_address == ADDRESS_CTRL);
    hit_status <= (access_address == ADDRESS_STATUS);
    hit_ack_timeout <= (access_address == ADDRESS_ACK_TIMEOUT);
    hit_inject <= (access_address == ADDRESS_INJECT);
    hit_ak_errors <= (access_address == ADDRESS_AK_ERRORS);
    hit_counter <= (access_address[9:6] == 4'h1) && (counter_kind < 3'(COUNTERS));
  end

  logic write_access;

  assign write_access = serve && access_write;

  // Configuration registers
  logic [7:0]  enable_bits;
  logic [15:0] timeout_value;
  logic [12:0] inject_bits;

  // Raise a nonzero timeout below the floor to the floor. A shorter timeout
  // would fire before the acknowledge of a frame can return and could keep
  // a port replaying its oldest frames forever.
  localparam logic [15:0] TIMEOUT_FLOOR = 16'd128;

  logic [15:0] timeout_written;

  assign timeout_written = (access_data != 16'd0 && access_data < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_bits <= 8'hFF;
      timeout_value <= 16'h1000;
      inject_bits <= 13'd0;
    end else if (write_access) begin
      if (hit_ctrl) begin
        enable_bits <= access_data[7:0];
      end
      if (hit_ack_timeout) begin
        timeout_value <= timeout_written;
      end
      if (hit_inject) begin
        inject_bits <= access_data[12:0];
      end
    end
  end

  assign cf_enable = enable_bits;
  assign ack_timeout = timeout_value;

  // Route injection to the masked ports
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      cf_inject[port] = inject_bits[port] ? inject_bits[12:8] : 5'd0;
    end
  end

  // Event counters; a write clears and wins over the same cycle's event
  logic [15:0] counter [8][COUNTERS];
  logic [15:0] ak_errors;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [COUNTERS-1:0] event_pulse;

    assign event_pulse = {st_ack_error[port], st_dp_error[port], st_ecc_uncorrected[port], st_ecc_corrected[port], st_rewind[port], st_frame[port]};

    for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_kind
      logic clear;

      assign clear = write_access && hit_counter && (counter_port == 3'(port)) && (counter_kind == 3'(kind));

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          counter[port][kind] <= 16'd0;
        end else if (event_pulse[kind] && (counter[port][kind] != 16'hFFFF)) begin
          counter[port][kind] <= counter[port][kind] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ak_errors <= 16'd0;
    end else if (write_access && hit_ak_errors) begin
      ak_errors <= 16'd0;
    end else if (link_init_ignored && (ak_errors != 16'hFFFF)) begin
      ak_errors <= ak_errors + 16'd1;
    end
  end

  // Read mux
  logic [31:0] read_data;
  logic        read_hit;
  logic [15:0] counter_value;

  // Sample the counter in the decode cycle; the read returns its value before that cycle's event
  always_ff @(posedge clk) begin
    counter_value <= counter[counter_port][counter_kind];
  end

  always_comb begin
    read_data = 32'd0;
    read_data = read_data | (hit_id ? BLOCK_ID : 32'd0);
    read_data = read_data | (hit_ctrl ? {24'd0, enable_bits} : 32'd0);
    read_data = read_data | (hit_status ? {3'd0, credit, 15'd0, lk_init} : 32'd0);
    read_data = read_data | (hit_ack_timeout ? {16'd0, timeout_value} : 32'd0);
    read_data = read_data | (hit_inject ? {19'd0, inject_bits} : 32'd0);
    read_data = read_data | (hit_ak_errors ? {16'd0, ak_errors} : 32'd0);
    read_data = read_data | (hit_counter ? {16'd0, counter_value} : 32'd0);
  end

  assign read_hit = hit_id || hit_ctrl || hit_status || hit_ack_timeout || hit_inject || hit_ak_errors || hit_counter;

  // Hold the response for the bridge until the next access
  always_ff @(posedge clk) begin
    if (serve) begin
      response_data <= read_data;
      response_error <= !read_hit;
    end
  end

endmodule
