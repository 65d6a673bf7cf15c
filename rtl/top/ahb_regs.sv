// ============================================================================
// ahb_regs.sv : AHB-Lite register slave on hclk
// ============================================================================

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are served alike, and only hwdata[7:4] is ever written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [6:0]  request_word,
  output logic        request_write,
  output logic [3:0]  request_mask,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_alive,
  input  logic [3:0]  revision
);

  localparam logic [27:0] ID_NAME = 28'h5644_430;

  logic acknowledge_seen;
  logic core_alive_seen;
  logic access;
  logic is_id;
  logic is_status;
  logic is_clear;
  logic is_fail;
  logic is_counter;
  logic core_space;
  logic core_action;
  logic lane0_written;
  logic request_lane0;
  logic pending;
  logic error_first;
  logic load_core_data;
  logic load_local_data;
  logic payload_clk;
  logic mask_clk;
  logic data_clk;

  // ----------------------------------------------------------------------------
  // Synchronisers from the core
  // ----------------------------------------------------------------------------

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Resets to 1 so that an access in the first cycle after hresetn starts its
  // handshake. A core still in reset is seen two cycles later and ends it with
  // ERROR.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_alive),
    .q     (core_alive_seen)
  );

  // ----------------------------------------------------------------------------
  // Address phase decode
  // ----------------------------------------------------------------------------

  assign access = hsel && hready && htrans[1] && hreadyout;

  assign is_id       = haddr[11:2] == 10'h000;
  assign is_status   = haddr[11:2] == 10'h001;
  assign is_clear    = haddr[11:2] == 10'h002;
  assign is_fail     = haddr[11:2] == 10'h004;
  assign is_counter  = haddr[11:6] == 6'b000100;
  assign core_space  = is_status || is_clear || is_fail || is_counter;
  assign core_action = core_space && (hwrite ? is_clear : !is_clear);

  // Byte lane 0 holds the clear bits
  assign lane0_written = (hsize == 3'b010) ||
                         (hsize == 3'b001 && !haddr[1]) ||
                         (hsize == 3'b000 && haddr[1:0] == 2'b00);

  // ----------------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      error_first <= 1'b0;
      pending     <= 1'b0;
      request     <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      hreadyout   <= 1'b1;
    end else if (pending) begin
      if (request && acknowledge_seen) begin
        request   <= 1'b0;
        pending   <= 1'b0;
        hreadyout <= 1'b1;
      end else if (!core_alive_seen) begin
        request     <= 1'b0;
        pending     <= 1'b0;
        hresp       <= 1'b1;
        error_first <= 1'b1;
      end else if (!request && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end else begin
      hresp <= 1'b0;
      if (access && core_space && !core_alive_seen) begin
        hresp       <= 1'b1;
        hreadyout   <= 1'b0;
        error_first <= 1'b1;
      end else if (access && core_action) begin
        hreadyout <= 1'b0;
        pending   <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Request payload
  // ----------------------------------------------------------------------------

  // Loaded only while the request is low, and held until it falls again.
  // The payload and mask gates stay shut in reset, because the core may
  // still serve a request that its synchroniser took before the reset.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_gate_payload (
    .clk     (hclk),
    .enable  (access && core_action),
    .scan_en (scan_en),
    .rst_n   (hresetn),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    request_word  <= haddr[8:2];
    request_write <= hwrite;
    request_lane0 <= lane0_written;
  end

  // Write data arrives in the data phase, before the request is raised
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_gate_mask (
    .clk     (hclk),
    .enable  (pending && request_write && !request),
    .scan_en (scan_en),
    .rst_n   (hresetn),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    request_mask <= hwdata[7:4] & {4{request_lane0}};
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  assign load_core_data  = pending && request && acknowledge_seen && !request_write;
  assign load_local_data = access && !hwrite && !core_action;

  clock_gate u_gate_data (
    .clk     (hclk),
    .enable  (load_core_data || load_local_data),
    .scan_en (scan_en),
    .rst_n   (hresetn),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (load_core_data) begin
      hrdata <= read_data;
    end else begin
      hrdata <= is_id ? {ID_NAME, revision} : 32'd0;
    end
  end

endmodule
