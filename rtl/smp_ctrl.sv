// ============================================================================
// smp_ctrl.sv
// Bin-side row, pass and clear sequencing
// ============================================================================

module smp_ctrl (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 bq_valid,
  output logic                 bq_ready,
  input  logic                 bq_pass,
  input  logic                 bq_row_last,
  input  logic                 bq_err,

  input  logic                 rc_valid,
  output logic                 rc_ready,
  input  logic                 rc_draft_valid,
  input  logic [16:0]          rc_draft,
  input  logic [9:0]           rc_cap,
  input  logic [15:0]          rc_p,
  input  logic [31:0]          rc_seed,
  input  logic                 rc_first_row,
  input  logic                 rc_last_row,
  input  logic [7:0]           rc_tag,
  input  logic                 rc_desc_err,

  input  logic [15:0]          max_value,
  input  logic                 max_done,

  input  logic                 pass_done,
  input  logic                 pass_differs,

  output logic                 clk_bins,
  output logic                 clk_scan,
  output logic                 clk_cand,

  output logic                 bins_ready,
  output logic                 busy,

  output logic                 steer_valid,
  input  logic                 steer_ready,
  input  logic                 steer_idle,
  input  logic [7:0]           bank_idle,
  output logic                 clear_valid,
  output logic [6:0]           clear_addr,

  output logic                 scan_start,
  input  logic                 scan_done,
  output logic [15:0]          pass1_row_max,
  output logic [9:0]           pass1_cap,
  output logic [15:0]          pass1_p,

  output logic                 cand_start,
  output logic                 cand_valid,
  input  logic                 cand_ready,
  input  logic                 cand_done,

  output logic                 sample_start,
  input  logic                 sampler_idle,

  output logic [15:0]          pass2_row_max,
  output logic [16:0]          pass2_draft,
  output logic                 pass2_draft_valid,
  output logic                 pass2_first_row,
  output logic                 pass2_last_row,
  output logic [31:0]          pass2_seed,
  output logic [7:0]           pass2_tag,
  output logic                 pass2_desc_err,
  output logic                 pass2_stream_err,
  output logic                 pass2_pass_err
);

  typedef enum logic [2:0] {
    BIN_RESET_CLEAR,
    BIN_WAIT,
    BIN_PASS1,
    BIN_DRAIN,
    BIN_SCAN,
    BIN_CLEAR
  } bin_state_t;

  typedef enum logic [2:0] {
    CAND_IDLE,
    CAND_START,
    CAND_PASS2,
    CAND_DRAIN,
    CAND_HANDOFF
  } cand_state_t;

  bin_state_t   bin_state;
  cand_state_t  cand_state;

  logic [7:0]   clear_count;
  logic         clear_last;

  logic [15:0]  max_entry [3];
  logic [1:0]   max_count;
  logic         max_pop;

  logic         bin_row_valid;
  logic         bin_row_scanned;
  logic [16:0]  bin_draft;
  logic         bin_draft_valid;
  logic         bin_first_row;
  logic         bin_last_row;
  logic [31:0]  bin_seed;
  logic [7:0]   bin_tag;
  logic         bin_desc_err;
  logic         row_move;
  logic         pass2_row_valid;

  logic         steer_accept;
  logic         cand_accept;
  logic         bins_enable;
  logic         scan_enable;
  logic         cand_enable;

  // --------------------------------------------------------------------------
  // Beat routing
  // --------------------------------------------------------------------------

  // The bin queue is in stream order, so the beat at its head always belongs
  // to the row held by the stage that its pass selects.
  assign steer_valid  = bq_valid & ~bq_pass & (bin_state == BIN_PASS1);
  assign cand_valid   = bq_valid & bq_pass & (cand_state == CAND_PASS2) & ~cand_start;
  assign bq_ready     = bq_pass ? (cand_state == CAND_PASS2) & ~cand_start & cand_ready
                                : (bin_state == BIN_PASS1) & steer_ready;
  assign steer_accept = steer_valid & steer_ready;
  assign cand_accept  = cand_valid & cand_ready;

  // --------------------------------------------------------------------------
  // Row maximum queue
  // --------------------------------------------------------------------------

  // Up to three rows can finish pass 1 at the maximum unit before the bin
  // side scans the oldest, one held here and two in the row-context FIFO.
  assign max_pop = (bin_state == BIN_DRAIN) & steer_idle & (&bank_idle) & (max_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      max_count <= 2'd0;
    end else begin
      max_count <= max_count + {1'b0, max_done} - {1'b0, max_pop};
    end

    if (max_pop) begin
      max_entry[0] <= max_entry[1];
      max_entry[1] <= max_entry[2];
    end
    if (max_done) begin
      max_entry[max_count - {1'b0, max_pop}] <= max_value;
    end
  end

  // --------------------------------------------------------------------------
  // Bin sequencing
  // --------------------------------------------------------------------------

  // The clear count runs two cycles past the last address, so that every
  // bank registers and writes that word before its clock gate closes.
  assign rc_ready   = (bin_state == BIN_WAIT) & ~bin_row_valid;
  assign clear_last = clear_count == 8'd129;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_state   <= BIN_RESET_CLEAR;
      bins_ready  <= 1'b0;
      scan_start  <= 1'b0;
      clear_valid <= 1'b0;
      clear_count <= 8'd0;
    end else begin
      scan_start  <= 1'b0;
      clear_valid <= 1'b0;
      case (bin_state)
        BIN_RESET_CLEAR, BIN_CLEAR: begin
          clear_valid <= ~clear_count[7];
          clear_count <= clear_count + 8'd1;
          if (clear_last) begin
            bin_state  <= BIN_WAIT;
            bins_ready <= 1'b1;
          end
        end
        BIN_WAIT: begin
          if (rc_valid && rc_ready) begin
            bin_state <= BIN_PASS1;
          end
        end
        BIN_PASS1: begin
          if (steer_accept && bq_row_last) begin
            bin_state <= BIN_DRAIN;
          end
        end
        BIN_DRAIN: begin
          if (max_pop) begin
            bin_state  <= BIN_SCAN;
            scan_start <= 1'b1;
          end
        end
        default: begin
          if (scan_done) begin
            bin_state   <= BIN_CLEAR;
            clear_count <= 8'd0;
          end
        end
      endcase
    end
    clear_addr <= clear_count[6:0];
  end

  // --------------------------------------------------------------------------
  // Bin-side row context
  // --------------------------------------------------------------------------

  assign row_move = bin_row_valid & bin_row_scanned & ~pass2_row_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_row_valid   <= 1'b0;
      bin_row_scanned <= 1'b0;
    end else begin
      if (rc_valid && rc_ready) begin
        bin_row_valid <= 1'b1;
      end else if (row_move) begin
        bin_row_valid <= 1'b0;
      end

      if (bin_state == BIN_SCAN && scan_done) begin
        bin_row_scanned <= 1'b1;
      end else if (row_move) begin
        bin_row_scanned <= 1'b0;
      end
    end

    if (rc_valid && rc_ready) begin
      pass1_cap       <= rc_cap;
      pass1_p         <= rc_p;
      bin_draft       <= rc_draft;
      bin_draft_valid <= rc_draft_valid;
      bin_first_row   <= rc_first_row;
      bin_last_row    <= rc_last_row;
      bin_seed        <= rc_seed;
      bin_tag         <= rc_tag;
      bin_desc_err    <= rc_desc_err;
    end

    if (max_pop) begin
      pass1_row_max <= max_entry[0];
    end
  end

  // --------------------------------------------------------------------------
  // Candidate and sampler sequencing
  // --------------------------------------------------------------------------

  // The candidate buffer is reused only after the sampler has let go of the
  // previous row, including the result of a request's last row.
  assign sample_start = cand_state == CAND_HANDOFF;

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_state      <= CAND_IDLE;
      cand_start      <= 1'b0;
      pass2_row_valid <= 1'b0;
    end else begin
      cand_start <= 1'b0;
      case (cand_state)
        CAND_IDLE: begin
          if (row_move) begin
            cand_state      <= CAND_START;
            pass2_row_valid <= 1'b1;
          end
        end
        CAND_START: begin
          if (sampler_idle) begin
            cand_state <= CAND_PASS2;
            cand_start <= 1'b1;
          end
        end
        CAND_PASS2: begin
          if (cand_accept && bq_row_last) begin
            cand_state <= CAND_DRAIN;
          end
        end
        CAND_DRAIN: begin
          if (cand_done) begin
            cand_state <= CAND_HANDOFF;
          end
        end
        default: begin
          cand_state      <= CAND_IDLE;
          pass2_row_valid <= 1'b0;
        end
      endcase
    end

    if (row_move) begin
      pass2_row_max     <= pass1_row_max;
      pass2_draft       <= bin_draft;
      pass2_draft_valid <= bin_draft_valid;
      pass2_first_row   <= bin_first_row;
      pass2_last_row    <= bin_last_row;
      pass2_seed        <= bin_seed;
      pass2_tag         <= bin_tag;
      pass2_desc_err    <= bin_desc_err;
    end

    if (cand_accept && bq_row_last) begin
      pass2_stream_err <= bq_err;
    end

    // The compare is written three cycles after the row's last pass-2 beat
    // leaves the queue. The sampler takes it after the candidate drain, ten
    // cycles after that beat at the earliest.
    if (pass_done) begin
      pass2_pass_err <= pass_differs;
    end
  end

  assign busy = bin_row_valid | pass2_row_valid | ~sampler_idle;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Every gate is open during reset so that the units behind it see the
  // reset edges.
  assign bins_enable = reset | (bin_state != BIN_WAIT);
  assign scan_enable = reset | (bin_state == BIN_SCAN);
  assign cand_enable = reset | (cand_state != CAND_IDLE) | ~sampler_idle;

  smp_clock_gate u_gate_bins (
    .clk         (clk),
    .enable      (bins_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bins)
  );

  smp_clock_gate u_gate_scan (
    .clk         (clk),
    .enable      (scan_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_scan)
  );

  smp_clock_gate u_gate_cand (
    .clk         (clk),
    .enable      (cand_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cand)
  );

endmodule
