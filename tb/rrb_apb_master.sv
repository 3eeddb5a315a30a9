// APB master of the testbench

`timescale 1ns/1ps

module rrb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import rrb_tb_pkg::*;

  logic [31:0] noise = 32'h2545F491;
  int unsigned accesses = 0;
  bit busy = 0;

  initial begin
    paddr = 12'h0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 32'h0;
  end

  // Stand down at once in reset
  always @(negedge presetn) begin
    psel <= 0;
    penable <= 0;
  end

  function automatic void drive_idle();
    noise = xorshift32(noise);
    psel <= 0;
    penable <= 0;
    pwrite <= noise[0];
    paddr <= noise[23:12];
    pwdata <= noise;
  endfunction

  // One transfer. The master stands down when presetn falls, which the caller sees as aborted.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                        output logic [31:0] data_out, output bit error, output bit aborted);
    int waited = 0;

    if (busy) begin
      tb_error("two APB transfers overlap in the bench");
    end
    busy = 1;
    aborted = 0;
    error = 0;
    data_out = 32'h0;

    // Set up, then enable
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      busy = 0;
      return;
    end
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    noise = xorshift32(noise);
    pwdata <= write ? data_in : noise;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
    end else begin
      penable <= 1;

      // Wait for pready
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (pready) begin
          break;
        end
        waited++;
        if (waited > 100) begin
          tb_error($sformatf("APB %s of %03h got no pready in 100 cycles",
                             write ? "write" : "read", address));
          aborted = 1;
          break;
        end
      end
    end
    if (!aborted) begin
      data_out = prdata;
      error = pslverr;
      accesses++;
    end
    drive_idle();
    busy = 0;
  endtask

  // Transfers back to back: each setup phase follows the previous access phase with psel held
  task automatic burst(input int count, input bit write[8], input logic [11:0] address[8],
                       input logic [31:0] data_in[8], output logic [31:0] data_out[8],
                       output bit error[8]);
    if (busy) begin
      tb_error("two APB transfers overlap in the bench");
    end
    busy = 1;
    @(posedge pclk);
    for (int i = 0; i < count; i++) begin
      int waited = 0;
      psel <= 1;
      penable <= 0;
      pwrite <= write[i];
      paddr <= address[i];
      noise = xorshift32(noise);
      pwdata <= write[i] ? data_in[i] : noise;
      @(posedge pclk);
      penable <= 1;
      do begin
        @(posedge pclk);
        waited++;
      end while (!pready && presetn && waited <= 100);
      if (!pready) begin
        tb_error($sformatf("APB transfer %0d of a burst got no pready", i));
        break;
      end
      data_out[i] = prdata;
      error[i] = pslverr;
      accesses++;
    end
    drive_idle();
    busy = 0;
  endtask

endmodule
