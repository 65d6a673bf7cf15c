// ============================================================================
// jtag_tap.sv : IEEE 1149.1 test access port with MBIST register
// ============================================================================

module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_fail,
  input  logic [3:0]  revision
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_MBIST     = 4'b1000;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [27:0] IDCODE_PART  = 28'hDC0_0A6B;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        start_bit;
  logic        start_pending;
  logic        raise_request;
  logic        acknowledge_seen;
  logic        busy_seen;
  logic        done_seen;
  logic        busy_last;
  logic        done_last;
  logic        status_steady;
  logic        busy_view;
  logic        done_view;
  logic        done_next;
  logic [15:0] fail_view;

  // ----------------------------------------------------------------------------
  // TAP controller
  // ----------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ----------------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      ir_shift    <= IR_CAPTURE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------------

  // IDCODE is 32 bits, MBIST 19 and every other instruction selects BYPASS,
  // all shifted from one register towards bit 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {revision, IDCODE_PART};
        IR_MBIST:  dr_shift <= {13'd0, fail_view, done_view, busy_view, start_bit};
        default:   dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift       <= {tdi, dr_shift[31:1]};
        IR_MBIST:  dr_shift[18:0] <= {tdi, dr_shift[18:1]};
        default:   dr_shift[0]    <= tdi;
      endcase
    end
  end

  // Test data out changes on the falling edge, as the standard requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // BIST start handshake
  // ----------------------------------------------------------------------------

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (start_acknowledge),
    .q     (acknowledge_seen)
  );

  assign raise_request = start_pending && !start_request && !acknowledge_seen;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_bit     <= 1'b0;
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (state == UPDATE_DR && instruction == IR_MBIST) begin
        start_bit <= dr_shift[0];
      end

      if (state == UPDATE_DR && instruction == IR_MBIST && dr_shift[0] && !start_bit) begin
        start_pending <= 1'b1;
      end else if (raise_request) begin
        start_pending <= 1'b0;
      end

      if (raise_request) begin
        start_request <= 1'b1;
      end else if (acknowledge_seen) begin
        start_request <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // BIST status from the core
  // ----------------------------------------------------------------------------

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_busy),
    .q     (busy_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_seen)
  );

  // busy falls and done rises at one core edge, but their synchronisers can
  // resolve a tck cycle apart. The view takes the pair only once it has
  // held for two edges, so a capture never shows a state between two.
  assign status_steady = busy_seen == busy_last && done_seen == done_last;
  assign done_next     = status_steady ? done_seen : done_view;

  // The fail bits are stable from the edge that raises done until the next
  // test ends, so they are copied when done rises in the view.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      busy_last <= 1'b0;
      done_last <= 1'b0;
      busy_view <= 1'b0;
      done_view <= 1'b0;
      fail_view <= '0;
    end else begin
      busy_last <= busy_seen;
      done_last <= done_seen;
      if (status_steady) begin
        busy_view <= busy_seen;
      end
      done_view <= done_next;
      if (!done_next) begin
        fail_view <= '0;
      end else if (!done_view) begin
        fail_view <= bist_fail;
      end
    end
  end

endmodule
