// APB bridge, pclk side

module rrb_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_active,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   acknowledge_sync;

  rrb_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Hold the access in own registers while the core side works on it
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

  // Four-phase handshake; a core reset ends the access with an error
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          pready <= 1'b0;
          if (psel) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!core_active) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (!acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_active) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
          end
        end
        default: begin
          if (penable) begin
            state <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
