// ============================================================================
// bank_data_path.sv : data array access, writeback beats and responses
// ============================================================================

module bank_data_path
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        data_read,
  input  logic        data_write,
  input  logic        data_fill,
  input  logic        data_way,
  input  logic        data_word,
  input  logic        writeback_now,
  input  logic        response_now,
  input  logic [1:0]  response_status,
  input  logic        response_data,
  input  logic [2:0]  stage_port,
  input  logic [5:0]  stage_thread,
  input  logic [7:0]  stage_set,
  input  logic [7:0]  stage_mask,
  input  logic [63:0] stage_wdata,

  input  logic [63:0] fill_word0,
  input  logic [63:0] fill_word1,

  input  logic        replay_valid,
  input  logic [2:0]  replay_port,
  input  logic [5:0]  replay_thread,
  input  logic [1:0]  replay_status,
  input  logic [63:0] replay_rdata,

  output logic        sram_enable0,
  output logic        sram_enable1,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_wdata,
  output logic [63:0] sram_mask,
  input  logic [63:0] sram_rdata0,
  input  logic [63:0] sram_rdata1,

  input  logic        bist_capture,
  output logic [63:0] data_out0,
  output logic [63:0] data_out1,

  output logic        response_valid,
  output logic [2:0]  response_port,
  output logic [5:0]  response_thread,
  output logic [1:0]  response_status_out,
  output logic [63:0] response_rdata,

  output logic        wb_valid,
  output logic [63:0] wb_data,
  output logic        wb_last,

  output logic        busy
);

  // ==========================================================================
  // Data array inputs (edge 5, latched by the SRAM at edge 6)
  // ==========================================================================

  // A dirty victim or flush reads word 0 now and word 1 in the data slot that
  // its issue bubble frees, three cycles later.
  logic [2:0] deferred;
  logic [7:0] deferred_set;
  logic       deferred_way;
  logic       deferred_clk;
  logic       fill_second;
  logic       decision_access;
  logic       load_access;
  logic       enable0_next;
  logic       enable1_next;
  logic [7:0] mask_next;

  assign decision_access = data_read || data_write;
  assign load_access     = decision_access || fill_second || deferred[2];

  always_comb begin
    enable0_next = decision_access && !data_way;
    enable1_next = decision_access && data_way;
    if (fill_second) begin
      enable0_next = sram_enable0;
      enable1_next = sram_enable1;
    end
    if (deferred[2]) begin
      enable0_next = !deferred_way;
      enable1_next = deferred_way;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable0 <= 1'b0;
      sram_enable1 <= 1'b0;
      sram_write   <= 1'b0;
      sram_read    <= 1'b0;
      fill_second  <= 1'b0;
      deferred     <= '0;
    end else begin
      sram_enable0 <= enable0_next;
      sram_enable1 <= enable1_next;
      sram_write   <= (decision_access && data_write) || fill_second;
      sram_read    <= (decision_access && data_read) || deferred[2];
      fill_second  <= data_fill;
      deferred     <= {deferred[1:0], writeback_now};
    end
  end

  clock_gate u_deferred_gate (
    .clk     (clk),
    .enable  (writeback_now),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_set <= stage_set;
    deferred_way <= data_way;
  end

  logic access_clk;
  logic [7:0] access_mask;

  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (load_access),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (access_clk)
  );

  always_comb begin
    mask_next = stage_mask;
    if (data_fill || fill_second) begin
      mask_next = 8'hFF;
    end
  end

  always_ff @(posedge access_clk) begin
    if (deferred[2]) begin
      sram_addr <= {deferred_set, 1'b1};
    end else if (fill_second) begin
      sram_addr <= {sram_addr[8:1], 1'b1};
    end else begin
      sram_addr <= {stage_set, data_word};
    end
    if (fill_second) begin
      sram_wdata <= fill_word1;
    end else if (data_fill) begin
      sram_wdata <= fill_word0;
    end else begin
      sram_wdata <= stage_wdata;
    end
    access_mask <= mask_next;
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign sram_mask[8*b +: 8] = {8{access_mask[b]}};
  end

  // ==========================================================================
  // Response and writeback beat tracking (edges 5 to 7)
  // ==========================================================================

  logic       r3_valid;
  logic       r4_valid;
  logic       r5_valid;
  logic       r3_clk;
  logic       r4_clk;
  logic       r5_clk;
  logic [2:0] r3_port;
  logic [2:0] r4_port;
  logic [2:0] r5_port;
  logic [5:0] r3_thread;
  logic [5:0] r4_thread;
  logic [5:0] r5_thread;
  logic [1:0] r3_status;
  logic [1:0] r4_status;
  logic [1:0] r5_status;
  logic       r3_data;
  logic       r4_data;
  logic       b3_valid;
  logic       b4_valid;
  logic       b5_valid;
  logic       b3_last;
  logic       b4_last;
  logic       b5_last;
  logic       read4_way0;
  logic       read4_way1;
  logic       way4;
  logic       way5;
  logic       answer5_way0;
  logic       answer5_way1;

  clock_gate u_r3_gate (
    .clk     (clk),
    .enable  (response_now),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_port   <= stage_port;
    r3_thread <= stage_thread;
    r3_status <= response_status;
    r3_data   <= response_data;
  end

  clock_gate u_r4_gate (
    .clk     (clk),
    .enable  (r3_valid || b3_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_port   <= r3_port;
    r4_thread <= r3_thread;
    r4_status <= r3_status;
    r4_data   <= r3_data;
    way4      <= sram_enable1;
  end

  clock_gate u_r5_gate (
    .clk     (clk),
    .enable  (r4_valid || b4_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_port   <= r4_port;
    r5_thread <= r4_thread;
    r5_status <= r4_status;
    way5      <= way4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid   <= 1'b0;
      r4_valid   <= 1'b0;
      r5_valid   <= 1'b0;
      b3_valid   <= 1'b0;
      b4_valid   <= 1'b0;
      b5_valid   <= 1'b0;
      b3_last    <= 1'b0;
      b4_last    <= 1'b0;
      b5_last    <= 1'b0;
      read4_way0   <= 1'b0;
      read4_way1   <= 1'b0;
      answer5_way0 <= 1'b0;
      answer5_way1 <= 1'b0;
    end else begin
      r3_valid   <= response_now;
      r4_valid   <= r3_valid;
      r5_valid   <= r4_valid;
      b3_valid   <= writeback_now || deferred[2];
      b4_valid   <= b3_valid;
      b5_valid   <= b4_valid;
      b3_last    <= deferred[2];
      b4_last    <= b3_last;
      b5_last    <= b4_last;
      read4_way0   <= sram_enable0 && sram_read;
      read4_way1   <= sram_enable1 && sram_read;
      answer5_way0 <= r4_valid && r4_data && !way4;
      answer5_way1 <= r4_valid && r4_data && way4;
    end
  end

  // ==========================================================================
  // Data output registers (edge 7)
  // ==========================================================================

  logic out0_clk;
  logic out1_clk;

  // Nothing but these registers sits behind the data SRAM outputs
  clock_gate u_out0_gate (
    .clk     (clk),
    .enable  (read4_way0 || bist_capture),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (out0_clk)
  );

  clock_gate u_out1_gate (
    .clk     (clk),
    .enable  (read4_way1 || bist_capture),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (out1_clk)
  );

  always_ff @(posedge out0_clk) begin
    data_out0 <= sram_rdata0;
  end

  always_ff @(posedge out1_clk) begin
    data_out1 <= sram_rdata1;
  end

  // ==========================================================================
  // Edge-7 response to the output bypass, and writeback beat (edge 8)
  // ==========================================================================

  logic [63:0] read_word;

  assign read_word = way5 ? data_out1 : data_out0;

  // Replay runs only once every probe issued before its fill has answered.
  // The read data leaves the bank through one AND-OR level, whose one-hot
  // selects are registers, and a response without data reads as zero.
  always_comb begin
    response_valid      = r5_valid || replay_valid;
    response_port       = replay_port;
    response_thread     = replay_thread;
    response_status_out = replay_status;
    if (r5_valid) begin
      response_port       = r5_port;
      response_thread     = r5_thread;
      response_status_out = r5_status;
    end
  end

  assign response_rdata = ({64{answer5_way0}} & data_out0) | ({64{answer5_way1}} & data_out1)
                        | ({64{replay_valid}} & replay_rdata);

  logic wb_clk;

  clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (b5_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_data <= '0;
    end else begin
      wb_data <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last  <= 1'b0;
    end else begin
      wb_valid <= b5_valid;
      wb_last  <= b5_last;
    end
  end

  assign busy = sram_enable0 || sram_enable1 || fill_second || (deferred != '0) || r3_valid || r4_valid || r5_valid
             || b3_valid || b4_valid || b5_valid || read4_way0 || read4_way1 || wb_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  slot_check : assert property (@(posedge clk) disable iff (!rst_n)
                                $onehot0({decision_access, fill_second, deferred[2]}));

  response_check : assert property (@(posedge clk) disable iff (!rst_n) !(r5_valid && replay_valid));

  answer_check : assert property (@(posedge clk) disable iff (!rst_n)
                                  (answer5_way0 || answer5_way1) |-> (r5_valid && (answer5_way1 == way5)));

endmodule
