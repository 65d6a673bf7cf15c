// ============================================================================
// bist_ctrl.sv : March C- controller for the bank SRAMs
// ============================================================================

module bist_ctrl import dcache_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start_request,
  output logic             start_acknowledge,
  input  logic             ports_empty,
  input  logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] bank_drained,
  input  logic [15:0]      bank_fail,
  output logic             active,
  output logic             drain,
  output logic             bist_en,
  output logic [8:0]       bist_addr,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic             bist_pattern,
  output logic             bist_compare,
  output logic             bist_clear,
  output logic             busy,
  output logic             done,
  output logic [15:0]      fail
);

  typedef enum logic [3:0] {
    IDLE,
    CLOSE,
    WAIT_EMPTY,
    WAIT_DRAINED,
    ENABLE_GAP,
    ENABLE,
    MARCH,
    DISABLE_GAP,
    DISABLE,
    RELEASE,
    WAIT_READY
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] PHASE_READ   = 2'd0;
  localparam logic [1:0] PHASE_GAP    = 2'd1;
  localparam logic [1:0] PHASE_WRITE  = 2'd2;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic [1:0] phase;
  logic       start_seen;
  logic       start_event;
  logic       start_pending;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       last_phase;
  logic       last_address;
  logic       control_clk;
  logic       result_clk;

  // ----------------------------------------------------------------------------
  // Start handshake from the TAP
  // ----------------------------------------------------------------------------

  // A start that arrives while a test runs is acknowledged and dropped
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_seen)
  );

  assign start_event = start_seen && !start_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
    end else begin
      start_acknowledge <= start_seen;
    end
  end

  // ----------------------------------------------------------------------------
  // March C- elements
  // ----------------------------------------------------------------------------

  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_reads  = element != 3'd0;
    element_writes = element != LAST_ELEMENT;
    element_down   = element == 3'd3 || element == 3'd4;
    read_value     = element == 3'd2 || element == 3'd4;
    write_value    = element == 3'd1 || element == 3'd3;
  end

  // A read is followed by a gap cycle, in which the banks compare against the
  // pattern, because the write that follows carries the opposite pattern.
  assign last_phase   = !element_writes || phase == PHASE_WRITE;
  assign last_address = element_down ? address == 9'd0 : address == 9'd511;

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (state != IDLE || start_event || start_pending),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      start_pending <= 1'b0;
      wait_count    <= '0;
      element       <= '0;
      address       <= '0;
      phase         <= '0;
      active        <= 1'b0;
      drain         <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      bist_en       <= 1'b0;
      bist_addr     <= '0;
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_pattern  <= 1'b0;
      bist_compare  <= 1'b0;
      bist_clear    <= 1'b0;
    end else begin
      bist_compare <= bist_ren;
      bist_clear   <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;

      case (state)
        IDLE: begin
          if (start_event) begin
            start_pending <= 1'b1;
          end
          if (start_pending && &bank_ready) begin
            start_pending <= 1'b0;
            state         <= CLOSE;
            active        <= 1'b1;
            busy          <= 1'b1;
            done          <= 1'b0;
            wait_count    <= '0;
          end
        end

        // Ports see accept low one edge later, so wait before trusting empty
        CLOSE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state <= WAIT_EMPTY;
          end
        end

        WAIT_EMPTY: begin
          if (ports_empty) begin
            state <= WAIT_DRAINED;
            drain <= 1'b1;
          end
        end

        WAIT_DRAINED: begin
          if (&bank_drained) begin
            state      <= ENABLE_GAP;
            bist_clear <= 1'b1;
          end
        end

        ENABLE_GAP: begin
          state   <= ENABLE;
          bist_en <= 1'b1;
        end

        ENABLE: begin
          state   <= MARCH;
          element <= '0;
          address <= '0;
          phase   <= PHASE_WRITE;
        end

        MARCH: begin
          bist_addr <= address;
          bist_men  <= phase != PHASE_GAP;
          bist_ren  <= phase == PHASE_READ;
          bist_wen  <= phase == PHASE_WRITE;
          if (phase == PHASE_WRITE) begin
            bist_pattern <= write_value;
          end else begin
            bist_pattern <= read_value;
          end

          if (!last_phase) begin
            phase <= phase + 2'd1;
          end else if (!last_address) begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
            phase   <= element_reads ? PHASE_READ : PHASE_WRITE;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            phase   <= PHASE_READ;
          end else begin
            state <= DISABLE_GAP;
          end
        end

        DISABLE_GAP: begin
          state <= DISABLE;
        end

        DISABLE: begin
          state      <= RELEASE;
          bist_en    <= 1'b0;
          wait_count <= '0;
        end

        // Banks start clearing after bist_en falls, so ready is checked only
        // after a few cycles, when it is surely low
        RELEASE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            drain <= 1'b0;
          end
          if (wait_count == 3'd7) begin
            state <= WAIT_READY;
          end
        end

        WAIT_READY: begin
          if (&bank_ready) begin
            state  <= IDLE;
            active <= 1'b0;
            busy   <= 1'b0;
            done   <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------

  // Taken in the edge that raises done, and held until the next test ends, so
  // the TAP can copy it whenever it sees done high. The gate opens on the
  // state alone, since bank_ready arrives late across the L, and bank_ready
  // only selects between the banks' fail bits and the held result.
  clock_gate u_gate_result (
    .clk     (clk),
    .enable  (state == WAIT_READY),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (&bank_ready) begin
      fail <= bank_fail;
    end
  end

endmodule
