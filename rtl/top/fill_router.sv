// ============================================================================
// fill_router.sv : fill skid buffer and routing to the banks
// ============================================================================

module fill_router import dcache_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        mem_fill_valid,
  output logic        mem_fill_ready,
  input  logic [23:0] mem_fill_addr,
  input  logic [63:0] mem_fill_data,
  input  logic        mem_fill_last,
  output logic        fill_valid [BANKS],
  output logic [21:0] fill_line,
  output logic [63:0] fill_data,
  output logic        fill_last,
  input  logic        fill_ready [BANKS]
);

  // Head entry drives the banks, spare entry catches the beat in flight
  logic [3:0]  head_bank_valid;
  logic [3:0]  spare_bank_valid;
  logic [21:0] spare_line;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [3:0]  input_bank_valid;
  logic        head_valid;
  logic        spare_valid;
  logic        push;
  logic        pop;
  logic        load_head;
  logic        load_spare;
  logic        head_from_spare;
  logic        head_clk;
  logic        spare_clk;

  // ----------------------------------------------------------------------------
  // Handshakes
  // ----------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign fill_valid[bank]       = head_bank_valid[bank];
    assign input_bank_valid[bank] = mem_fill_addr[1:0] == 2'(bank);
  end

  assign head_valid = |head_bank_valid;
  assign spare_valid = |spare_bank_valid;
  assign push = mem_fill_valid && mem_fill_ready;
  assign pop  = (head_bank_valid[0] && fill_ready[0]) ||
                (head_bank_valid[1] && fill_ready[1]) ||
                (head_bank_valid[2] && fill_ready[2]) ||
                (head_bank_valid[3] && fill_ready[3]);

  assign head_from_spare = spare_valid && pop;
  assign load_head       = head_from_spare || (push && (!head_valid || pop));
  assign load_spare      = push && head_valid && !pop;

  // ----------------------------------------------------------------------------
  // Valid bits and ready
  // ----------------------------------------------------------------------------

  // Ready is registered and low while the spare entry is in use, so a beat is
  // never pushed while the spare is full. It is also low while the banks
  // clear their tags or run BIST, when no fill may be taken.
  //
  // pop comes from the banks' fill_ready and accept from their ready, both
  // late across the L, so these flops stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank_valid  <= '0;
      spare_bank_valid <= '0;
      mem_fill_ready   <= 1'b0;
    end else begin
      if (head_from_spare) begin
        head_bank_valid <= spare_bank_valid;
      end else if (load_head) begin
        head_bank_valid <= input_bank_valid;
      end else if (pop) begin
        head_bank_valid <= '0;
      end

      if (load_spare) begin
        spare_bank_valid <= input_bank_valid;
      end else if (pop) begin
        spare_bank_valid <= '0;
      end

      mem_fill_ready <= accept && !load_spare && !(spare_valid && !pop);
    end
  end

  // ----------------------------------------------------------------------------
  // Beat storage
  // ----------------------------------------------------------------------------

  // The head gate opens on a push or a held spare, and pop only selects what
  // the head takes. The spare takes every beat pushed behind a valid head,
  // because ready is low while the spare is full, and its valid bit alone
  // records whether the beat stayed.
  clock_gate u_gate_head (
    .clk     (clk),
    .enable  (push || spare_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (head_clk)
  );

  clock_gate u_gate_spare (
    .clk     (clk),
    .enable  (push && head_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_spare) begin
      fill_line <= spare_line;
      fill_data <= spare_data;
      fill_last <= spare_last;
    end else if (load_head) begin
      fill_line <= mem_fill_addr[23:2];
      fill_data <= mem_fill_data;
      fill_last <= mem_fill_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_line <= mem_fill_addr[23:2];
    spare_data <= mem_fill_data;
    spare_last <= mem_fill_last;
  end

  // Checks
  spare_free_check : assert property (@(posedge clk) disable iff (!rst_n) push |-> !spare_valid);

endmodule
