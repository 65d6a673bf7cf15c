// ============================================================================
// xprop_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // --------------------------------------------------------------------------
  // Ports of the cache
  // --------------------------------------------------------------------------

  logic        clk_core = 0;
  logic        hclk     = 0;
  logic        tck      = 0;
  logic        rst_core_n;
  logic        hresetn;
  logic        trst_n;

`define ENGINE_PORTS(N) \
  logic        eng``N``_req_valid; \
  logic        eng``N``_req_ready; \
  logic [27:0] eng``N``_req_addr; \
  logic [63:0] eng``N``_req_wdata; \
  logic [7:0]  eng``N``_req_mask; \
  logic [5:0]  eng``N``_req_thread; \
  logic [1:0]  eng``N``_req_op; \
  logic        eng``N``_rsp_valid; \
  logic        eng``N``_rsp_ready; \
  logic [63:0] eng``N``_rsp_rdata; \
  logic [5:0]  eng``N``_rsp_thread; \
  logic [1:0]  eng``N``_rsp_status;

  `ENGINE_PORTS(0)
  `ENGINE_PORTS(1)
  `ENGINE_PORTS(2)
  `ENGINE_PORTS(3)
  `ENGINE_PORTS(4)
  `ENGINE_PORTS(5)
  `ENGINE_PORTS(6)
  `ENGINE_PORTS(7)

  logic        mem_req_valid;
  logic        mem_req_ready;
  logic [23:0] mem_req_addr;
  logic        mem_fill_valid;
  logic        mem_fill_ready;
  logic [23:0] mem_fill_addr;
  logic [63:0] mem_fill_data;
  logic        mem_fill_last;
  logic        mem_wb_valid;
  logic        mem_wb_ready;
  logic [23:0] mem_wb_addr;
  logic [63:0] mem_wb_data;
  logic        mem_wb_last;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        tms;
  logic        tdi;
  logic        tdo;

  dcache dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  localparam real CORE_PERIOD = 8.573;
  localparam real AHB_PERIOD  = 12.860;
  localparam real TAP_PERIOD  = 40.0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #2.1;
    forever #(AHB_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #5.3;
    forever #(TAP_PERIOD / 2.0) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Payloads (read data, thread, addresses, write data, hrdata), tdo and
  // scan_out are data and may stay unknown while their valid is low.
  localparam int CONTROL_BITS = 8 * 4 + 6;

  logic [CONTROL_BITS-1:0] controls;

`define ENGINE_CONTROLS(N) \
  eng``N``_req_ready, eng``N``_rsp_valid, eng``N``_rsp_status

  assign controls = {
    `ENGINE_CONTROLS(0), `ENGINE_CONTROLS(1), `ENGINE_CONTROLS(2), `ENGINE_CONTROLS(3),
    `ENGINE_CONTROLS(4), `ENGINE_CONTROLS(5), `ENGINE_CONTROLS(6), `ENGINE_CONTROLS(7),
    mem_req_valid, mem_fill_ready, mem_wb_valid, mem_wb_last, hreadyout, hresp
  };

  string control_names [CONTROL_BITS];

  initial begin
    int index;
    index = CONTROL_BITS - 1;
    for (int port = 0; port < 8; port++) begin
      control_names[index]     = $sformatf("eng%0d_req_ready", port);
      control_names[index - 1] = $sformatf("eng%0d_rsp_valid", port);
      control_names[index - 2] = $sformatf("eng%0d_rsp_status[1]", port);
      control_names[index - 3] = $sformatf("eng%0d_rsp_status[0]", port);
      index -= 4;
    end
    control_names[5] = "mem_req_valid";
    control_names[4] = "mem_fill_ready";
    control_names[3] = "mem_wb_valid";
    control_names[2] = "mem_wb_last";
    control_names[1] = "hreadyout";
    control_names[0] = "hresp";
  end

  // Sampled at the falling edges of both clocks
  bit checking = 0;
  int unknown  = 0;
  int samples  = 0;

  task automatic sample(string clock);
    if (!checking) return;
    samples++;
    for (int bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin
      if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
        unknown++;
        if (unknown <= 20) begin
          $display("XPROP: %s is %b at %0.3f ns (%s falling)",
                   control_names[bit_index], controls[bit_index], $realtime, clock);
        end
      end
    end
  endtask

  // Misses sent to memory show that the loads went through the banks.
  int misses = 0;

  always @(posedge clk_core) begin
    if (checking && mem_req_valid === 1'b1 && mem_req_ready === 1'b1) misses++;
  end

  always @(negedge clk_core) sample("clk_core");
  always @(negedge hclk) sample("hclk");

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES = 7;
  localparam int AHB_RESET_CYCLES  = 8;
  localparam int TAP_RESET_CYCLES  = 2;
  localparam int READY_TIMEOUT     = 1000;
  localparam int RUN_CYCLES        = 300;

`define ENGINE_IDLE(N) \
  eng``N``_req_valid  = 1'b0; \
  eng``N``_req_addr   = 'x; \
  eng``N``_req_wdata  = 'x; \
  eng``N``_req_mask   = 'x; \
  eng``N``_req_thread = 'x; \
  eng``N``_req_op     = 'x; \
  eng``N``_rsp_ready  = 1'b1;

  // Every register starts unknown, and so do the resets until they are
  // asserted ahead of the first clock edge. Payload inputs stay unknown
  // whenever their valid is low.
  initial begin
    rst_core_n = 1'bx;
    hresetn    = 1'bx;
    trst_n     = 1'bx;
    `ENGINE_IDLE(0)
    `ENGINE_IDLE(1)
    `ENGINE_IDLE(2)
    `ENGINE_IDLE(3)
    `ENGINE_IDLE(4)
    `ENGINE_IDLE(5)
    `ENGINE_IDLE(6)
    `ENGINE_IDLE(7)
    mem_req_ready  = 1'b1;
    mem_fill_valid = 1'b0;
    mem_fill_addr  = 'x;
    mem_fill_data  = 'x;
    mem_fill_last  = 1'bx;
    mem_wb_ready   = 1'b1;
    hsel           = 1'b0;
    haddr          = 'x;
    htrans         = 2'b00;
    hwrite         = 1'bx;
    hsize          = 'x;
    hready         = 1'b1;
    hwdata         = 'x;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;
    tms            = 1'b1;
    tdi            = 1'bx;

    #1.0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    trst_n     = 1'b0;
  end

  // Each reset is released after its minimum length, hresetn in step with hclk.
  bit core_released = 0;
  bit ahb_released  = 0;
  bit tap_released  = 0;

  initial begin
    wait (rst_core_n === 1'b0);
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.5;
    rst_core_n    = 1'b1;
    core_released = 1;
  end

  initial begin
    wait (hresetn === 1'b0);
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #0.5;
    hresetn      = 1'b1;
    ahb_released = 1;
  end

  initial begin
    wait (trst_n === 1'b0);
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #0.5;
    trst_n       = 1'b1;
    tap_released = 1;
  end

  // Checks start at the first falling core edge in reset. Every control
  // output must then be known through the reset and after it.
  initial begin
    wait (rst_core_n === 1'b0 && hresetn === 1'b0 && trst_n === 1'b0);
    @(negedge clk_core);
    checking = 1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

`define ENGINE_LOAD(N) \
  eng``N``_req_valid  = 1'b1; \
  eng``N``_req_addr   = 28'h0123400 + 28'h10 * N; \
  eng``N``_req_wdata  = '0; \
  eng``N``_req_mask   = '0; \
  eng``N``_req_thread = 6'(N); \
  eng``N``_req_op     = 2'd0;

  initial begin : run
    int waited;
    wait (checking && core_released && ahb_released && tap_released);

    // The ports open once the banks have cleared their tags.
    waited = 0;
    while (eng0_req_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (eng0_req_ready !== 1'b1) begin
      $error("XPROP: eng0_req_ready not 1 within %0d cycles of reset", READY_TIMEOUT);
    end
    $display("XPROP: ports ready %0d cycles after reset", waited);

    // One load on every port, each to its own line, to wake the banks. The
    // misses go to memory and are never filled.
    @(negedge clk_core);
    `ENGINE_LOAD(0)
    `ENGINE_LOAD(1)
    `ENGINE_LOAD(2)
    `ENGINE_LOAD(3)
    `ENGINE_LOAD(4)
    `ENGINE_LOAD(5)
    `ENGINE_LOAD(6)
    `ENGINE_LOAD(7)
    @(negedge clk_core);
    `ENGINE_IDLE(0)
    `ENGINE_IDLE(1)
    `ENGINE_IDLE(2)
    `ENGINE_IDLE(3)
    `ENGINE_IDLE(4)
    `ENGINE_IDLE(5)
    `ENGINE_IDLE(6)
    `ENGINE_IDLE(7)

    repeat (RUN_CYCLES) @(posedge clk_core);
    test_mode_run();

    $display("XPROP: %0d samples of %0d control bits, %0d unknown, %0d misses sent", samples, CONTROL_BITS, unknown, misses);
    $display("XPROP: test mode: %0d cycles of stage data, %0d bank resets or closed ports, control reset seen %0d",
             stage_cycles, stage_faults, control_reset_seen);
    if (unknown > 0 || samples == 0 || misses == 0 || stage_faults > 0 || stage_cycles == 0 || !control_reset_seen) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // With test_mode high each bank takes its reset from the top's bypassed
  // reset, not from its own reset stage (design review C2). The RTL has no
  // scan chain, so the data that shifting would pass through the stage flop
  // is forced onto it instead: a pattern of 0, 1 and unknown while the ports
  // take loads. No bank may reset and no control output may become unknown.
  // The same forced 0 with test_mode low must reset bank 0, which shows that
  // a bank reset is seen.
  localparam int STAGE_CYCLES = 48;

  int stage_cycles       = 0;
  int stage_faults       = 0;
  bit control_reset_seen = 0;

`define FORCE_STAGES(value) \
  force dut.u_bank0.u_reset_stage.released = value; \
  force dut.u_bank1.u_reset_stage.released = value; \
  force dut.u_bank2.u_reset_stage.released = value; \
  force dut.u_bank3.u_reset_stage.released = value;

  function automatic bit banks_in_reset();
    return dut.u_bank0.u_reset_stage.rst_stage_n !== 1'b1 || dut.u_bank1.u_reset_stage.rst_stage_n !== 1'b1 ||
           dut.u_bank2.u_reset_stage.rst_stage_n !== 1'b1 || dut.u_bank3.u_reset_stage.rst_stage_n !== 1'b1;
  endfunction

  task automatic wait_ports_ready(string what);
    int waited = 0;
    while (eng0_req_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (eng0_req_ready !== 1'b1) begin
      $error("XPROP: eng0_req_ready not 1 within %0d cycles of %s", READY_TIMEOUT, what);
      stage_faults++;
    end
  endtask

  task automatic test_mode_run();
    logic stage_value;

    // core reset at its minimum length with the synchroniser bypassed
    @(negedge clk_core);
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    wait_ports_ready("the core reset in test mode");

    // stage data while every port sends a load
    for (int cycle = 0; cycle < STAGE_CYCLES; cycle++) begin
      @(negedge clk_core);
      stage_value = cycle % 3 == 0 ? 1'b0 : cycle % 3 == 1 ? 1'bx : 1'b1;
      `FORCE_STAGES(stage_value)
      if (cycle == 4) begin
        `ENGINE_LOAD(0)
        `ENGINE_LOAD(1)
        `ENGINE_LOAD(2)
        `ENGINE_LOAD(3)
        `ENGINE_LOAD(4)
        `ENGINE_LOAD(5)
        `ENGINE_LOAD(6)
        `ENGINE_LOAD(7)
      end else begin
        `ENGINE_IDLE(0)
        `ENGINE_IDLE(1)
        `ENGINE_IDLE(2)
        `ENGINE_IDLE(3)
        `ENGINE_IDLE(4)
        `ENGINE_IDLE(5)
        `ENGINE_IDLE(6)
        `ENGINE_IDLE(7)
      end
      #1.0;
      stage_cycles++;
      if (banks_in_reset() || eng0_req_ready !== 1'b1 || eng7_req_ready !== 1'b1) begin
        stage_faults++;
        if (stage_faults <= 5) begin
          $display("XPROP: a bank was reset or a port closed in test mode at %0.3f ns (stage %b)", $realtime,
                   stage_value);
        end
      end
    end
    release dut.u_bank0.u_reset_stage.released;
    release dut.u_bank1.u_reset_stage.released;
    release dut.u_bank2.u_reset_stage.released;
    release dut.u_bank3.u_reset_stage.released;
    repeat (RUN_CYCLES) @(posedge clk_core);

    // the stage at 0 with test_mode low resets bank 0
    @(negedge clk_core);
    test_mode = 1'b0;
    repeat (4) @(negedge clk_core);
    force dut.u_bank0.u_reset_stage.released = 1'b0;
    @(negedge clk_core);
    #1.0;
    control_reset_seen = dut.u_bank0.u_reset_stage.rst_stage_n === 1'b0;
    release dut.u_bank0.u_reset_stage.released;
    repeat (3) @(negedge clk_core);
    if (eng0_req_ready !== 1'b0) begin
      control_reset_seen = 0;
    end
    wait_ports_ready("the reset of bank 0");
  endtask

`undef FORCE_STAGES

  // Watchdog
  initial begin
    #50us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
