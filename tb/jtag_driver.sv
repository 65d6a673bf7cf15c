// ============================================================================
// jtag_driver.sv : IEEE 1149.1 TAP driver for instruction and data scans
// ============================================================================

`timescale 1ns/1ps

module jtag_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1;
    tdi = 0;
  end

  // TMS and TDI change at the falling edge, TDO is read at the rising edge.
  task automatic step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic to_idle();
    logic unused;
    repeat (5)
      step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through the instruction register
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    step(1, 0, unused);
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], captured[i]);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle through the selected data register
  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++)
      step(i == length - 1, data_in[i], data_out[i]);
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // Run-Test/Idle or Update-DR to Update-DR, shifting out the first bits of
  // the selected data register and zeros in. From Update-DR the loop takes
  // seven cycles. The time is that of the capture edge.
  task automatic dr_capture(input int length, output logic [63:0] data_out, output realtime captured);
    logic unused;
    data_out = '0;
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    captured = $realtime;
    for (int i = 0; i < length; i++)
      step(i == length - 1, 0, data_out[i]);
    step(1, 0, unused);
  endtask

endmodule
