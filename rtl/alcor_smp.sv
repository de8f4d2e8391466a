// ============================================================================
// alcor_smp.sv
// Alcor-SMP logit sampling unit, top level
// ============================================================================

module alcor_smp #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lg_valid,
  output logic         lg_ready,
  input  logic [255:0] lg_data,
  input  logic [15:0]  lg_pmask,
  input  logic         lg_last,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         desc_last,

  output logic         sl_valid,
  input  logic         sl_ready,
  output logic [255:0] sl_data,
  output logic         sl_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement, which drives scan_out and
  // consumes scan_in.
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset;
  logic apb_reset;

  smp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  smp_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .reset_n   (apb_presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // --------------------------------------------------------------------------
  // APB registers and crossings
  // --------------------------------------------------------------------------

  logic        apb_enable;
  logic [9:0]  apb_topk_default;
  logic [24:0] apb_status;
  logic        ctrl_valid;
  logic        ctrl_enable;
  logic [9:0]  ctrl_topk_default;
  logic        busy;
  logic [15:0] results;
  logic [7:0]  errors;

  smp_apb #(
    .LANES (LANES)
  ) u_apb (
    .clk               (apb_pclk),
    .reset             (apb_reset),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .ctrl_enable       (apb_enable),
    .ctrl_topk_default (apb_topk_default),
    .status            (apb_status)
  );

  smp_cdc u_cdc (
    .apb_clk           (apb_pclk),
    .apb_reset         (apb_reset),
    .apb_enable        (apb_enable),
    .apb_topk_default  (apb_topk_default),
    .apb_status        (apb_status),
    .clk               (clk),
    .reset             (reset),
    .ctrl_valid        (ctrl_valid),
    .ctrl_enable       (ctrl_enable),
    .ctrl_topk_default (ctrl_topk_default),
    .busy              (busy),
    .results           (results),
    .errors            (errors)
  );

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  logic         bins_ready;
  logic         req_valid;
  logic         req_ready;
  logic [7:0]   req_tag;
  logic [2:0]   req_rows_m1;
  logic [16:0]  req_vocab_m1;
  logic [9:0]   req_cap;
  logic [15:0]  req_p;
  logic [15:0]  req_temperature;
  logic [15:0]  req_penalty;
  logic [31:0]  req_seed;
  logic [118:0] req_drafts;
  logic         req_desc_err;
  logic         desc_busy;

  smp_desc u_desc (
    .clk               (clk),
    .reset             (reset),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_last         (desc_last),
    .bins_ready        (bins_ready),
    .ctrl_valid        (ctrl_valid),
    .ctrl_enable       (ctrl_enable),
    .ctrl_topk_default (ctrl_topk_default),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_tag           (req_tag),
    .req_rows_m1       (req_rows_m1),
    .req_vocab_m1      (req_vocab_m1),
    .req_cap           (req_cap),
    .req_p             (req_p),
    .req_temperature   (req_temperature),
    .req_penalty       (req_penalty),
    .req_seed          (req_seed),
    .req_drafts        (req_drafts),
    .req_desc_err      (req_desc_err),
    .busy              (desc_busy)
  );

  // --------------------------------------------------------------------------
  // Logit ingress and scale lanes
  // --------------------------------------------------------------------------

  logic                east_credit_return;
  logic                bin_credit_return;
  logic [16*LANES-1:0] lane_logit;
  logic [LANES-1:0]    lane_use_penalty;
  logic [15:0]         lane_temperature;
  logic [15:0]         lane_penalty;
  logic                lane_enable;
  logic                lane_clk;
  logic [16*LANES-1:0] lane_q;

  logic                beat_valid;
  logic [255:0]        beat_q;
  logic [15:0]         beat_tok_valid;
  logic [12:0]         beat_index;
  logic                beat_pass;
  logic                beat_row_last;
  logic                beat_err;

  logic                rc_valid;
  logic                rc_ready;
  logic                rc_draft_valid;
  logic [16:0]         rc_draft;
  logic [9:0]          rc_cap;
  logic [15:0]         rc_p;
  logic [31:0]         rc_seed;
  logic                rc_first_row;
  logic                rc_last_row;
  logic [7:0]          rc_tag;
  logic                rc_desc_err;
  logic                ingress_busy;

  smp_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                (clk),
    .reset              (reset),
    .lg_valid           (lg_valid),
    .lg_ready           (lg_ready),
    .lg_data            (lg_data),
    .lg_pmask           (lg_pmask),
    .lg_last            (lg_last),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_tag            (req_tag),
    .req_rows_m1        (req_rows_m1),
    .req_vocab_m1       (req_vocab_m1),
    .req_cap            (req_cap),
    .req_p              (req_p),
    .req_temperature    (req_temperature),
    .req_penalty        (req_penalty),
    .req_seed           (req_seed),
    .req_drafts         (req_drafts),
    .req_desc_err       (req_desc_err),
    .bins_ready         (bins_ready),
    .ctrl_valid         (ctrl_valid),
    .east_credit_return (east_credit_return),
    .bin_credit_return  (bin_credit_return),
    .lane_logit         (lane_logit),
    .lane_use_penalty   (lane_use_penalty),
    .lane_temperature   (lane_temperature),
    .lane_penalty       (lane_penalty),
    .lane_enable        (lane_enable),
    .lane_q             (lane_q),
    .beat_valid         (beat_valid),
    .beat_q             (beat_q),
    .beat_tok_valid     (beat_tok_valid),
    .beat_index         (beat_index),
    .beat_pass          (beat_pass),
    .beat_row_last      (beat_row_last),
    .beat_err           (beat_err),
    .rc_valid           (rc_valid),
    .rc_ready           (rc_ready),
    .rc_draft_valid     (rc_draft_valid),
    .rc_draft           (rc_draft),
    .rc_cap             (rc_cap),
    .rc_p               (rc_p),
    .rc_seed            (rc_seed),
    .rc_first_row       (rc_first_row),
    .rc_last_row        (rc_last_row),
    .rc_tag             (rc_tag),
    .rc_desc_err        (rc_desc_err),
    .busy               (ingress_busy)
  );

  smp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  generate
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      smp_scale_lane u_lane (
        .clk         (lane_clk),
        .logit       (lane_logit[16*i +: 16]),
        .temperature (lane_temperature),
        .penalty     (lane_penalty),
        .use_penalty (lane_use_penalty[i]),
        .q           (lane_q[16*i +: 16])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // East path and results
  // --------------------------------------------------------------------------

  logic        rs_valid;
  logic        rs_ready;
  logic [31:0] rs_data;
  logic        egress_busy;

  smp_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (beat_valid),
    .beat_pass     (beat_pass),
    .beat_q        (beat_q),
    .beat_row_last (beat_row_last),
    .sl_valid      (sl_valid),
    .sl_ready      (sl_ready),
    .sl_data       (sl_data),
    .sl_last       (sl_last),
    .credit_return (east_credit_return),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .results       (results),
    .errors        (errors),
    .busy          (egress_busy)
  );

  // --------------------------------------------------------------------------
  // Bin queue and row maximum
  // --------------------------------------------------------------------------

  logic         bq_valid;
  logic         bq_ready;
  logic [255:0] bq_q;
  logic [15:0]  bq_tok_valid;
  logic [12:0]  bq_beat;
  logic         bq_pass;
  logic         bq_row_last;
  logic         bq_err;
  logic         queue_busy;
  logic [15:0]  max_value;
  logic         max_done;
  logic         max_busy;
  logic         pass_done;
  logic         pass_differs;

  smp_bin_queue u_bin_queue (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (beat_valid),
    .in_q         (beat_q),
    .in_tok_valid (beat_tok_valid),
    .in_beat      (beat_index),
    .in_pass      (beat_pass),
    .in_row_last  (beat_row_last),
    .in_err       (beat_err),
    .bq_valid     (bq_valid),
    .bq_ready     (bq_ready),
    .bq_q         (bq_q),
    .bq_tok_valid (bq_tok_valid),
    .bq_beat      (bq_beat),
    .bq_pass      (bq_pass),
    .bq_row_last  (bq_row_last),
    .bq_err       (bq_err),
    .pop          (bin_credit_return),
    .busy         (queue_busy)
  );

  // The maximum is folded in as beats leave the queue, so a short next row
  // cannot replace it while this row's pass-2 beats are still queued.
  smp_max u_max (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (bin_credit_return),
    .in_pass      (bq_pass),
    .in_q         (bq_q),
    .in_tok_valid (bq_tok_valid),
    .in_row_last  (bq_row_last),
    .max_value    (max_value),
    .max_done     (max_done),
    .busy         (max_busy)
  );

  // Both passes of a row are signed as they leave the queue, in stream order.
  smp_pass_check u_pass_check (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (bin_credit_return),
    .in_pass      (bq_pass),
    .in_q         (bq_q),
    .in_tok_valid (bq_tok_valid),
    .in_row_last  (bq_row_last),
    .row_done     (pass_done),
    .row_differs  (pass_differs)
  );

  // --------------------------------------------------------------------------
  // Bin side
  // --------------------------------------------------------------------------

  logic                clk_bins;
  logic                clk_scan;
  logic                clk_cand;
  logic                bin_busy;

  logic                steer_valid;
  logic                steer_ready;
  logic                steer_idle;
  logic [7:0]          bank_idle;
  logic                clear_valid;
  logic [6:0]          clear_addr;
  logic [7:0]          update_valid;
  logic [7:0][6:0]     update_addr;
  logic [7:0][4:0]     update_count;
  logic [7:0][32:0]    update_mass;

  logic                scan_start;
  logic                scan_done;
  logic [15:0]         pass1_row_max;
  logic [9:0]          pass1_cap;
  logic [15:0]         pass1_p;
  logic [7:0]          scan_read_bank;
  logic [6:0]          scan_read_addr;
  logic [7:0][63:0]    scan_read_data;
  logic [9:0]          boundary_bin;
  logic [9:0]          boundary_fill;

  logic                cand_start;
  logic                cand_valid;
  logic                cand_ready;
  logic                cand_done;
  logic [9:0]          entry_count;
  logic [32:0]         z_kept;
  logic [23:0]         draft_weight;

  logic                sample_start;
  logic                sampler_idle;
  logic                sample_read;
  logic [7:0]          sample_addr;
  logic [1:0][33:0]    sample_data;

  logic [15:0]         pass2_row_max;
  logic [16:0]         pass2_draft;
  logic                pass2_draft_valid;
  logic                pass2_first_row;
  logic                pass2_last_row;
  logic [31:0]         pass2_seed;
  logic [7:0]          pass2_tag;
  logic                pass2_desc_err;
  logic                pass2_stream_err;
  logic                pass2_pass_err;

  smp_ctrl u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bq_valid          (bq_valid),
    .bq_ready          (bq_ready),
    .bq_pass           (bq_pass),
    .bq_row_last       (bq_row_last),
    .bq_err            (bq_err),
    .rc_valid          (rc_valid),
    .rc_ready          (rc_ready),
    .rc_draft_valid    (rc_draft_valid),
    .rc_draft          (rc_draft),
    .rc_cap            (rc_cap),
    .rc_p              (rc_p),
    .rc_seed           (rc_seed),
    .rc_first_row      (rc_first_row),
    .rc_last_row       (rc_last_row),
    .rc_tag            (rc_tag),
    .rc_desc_err       (rc_desc_err),
    .max_value         (max_value),
    .max_done          (max_done),
    .pass_done         (pass_done),
    .pass_differs      (pass_differs),
    .clk_bins          (clk_bins),
    .clk_scan          (clk_scan),
    .clk_cand          (clk_cand),
    .bins_ready        (bins_ready),
    .busy              (bin_busy),
    .steer_valid       (steer_valid),
    .steer_ready       (steer_ready),
    .steer_idle        (steer_idle),
    .bank_idle         (bank_idle),
    .clear_valid       (clear_valid),
    .clear_addr        (clear_addr),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .pass1_row_max     (pass1_row_max),
    .pass1_cap         (pass1_cap),
    .pass1_p           (pass1_p),
    .cand_start        (cand_start),
    .cand_valid        (cand_valid),
    .cand_ready        (cand_ready),
    .cand_done         (cand_done),
    .sample_start      (sample_start),
    .sampler_idle      (sampler_idle),
    .pass2_row_max     (pass2_row_max),
    .pass2_draft       (pass2_draft),
    .pass2_draft_valid (pass2_draft_valid),
    .pass2_first_row   (pass2_first_row),
    .pass2_last_row    (pass2_last_row),
    .pass2_seed        (pass2_seed),
    .pass2_tag         (pass2_tag),
    .pass2_desc_err    (pass2_desc_err),
    .pass2_stream_err  (pass2_stream_err),
    .pass2_pass_err    (pass2_pass_err)
  );

  smp_bin_steer u_steer (
    .clk            (clk_bins),
    .reset          (reset),
    .beat_valid     (steer_valid),
    .beat_ready     (steer_ready),
    .beat_q         (bq_q),
    .beat_tok_valid (bq_tok_valid),
    .update_valid   (update_valid),
    .update_addr    (update_addr),
    .update_count   (update_count),
    .update_mass    (update_mass),
    .idle           (steer_idle)
  );

  generate
    for (genvar i = 0; i < 8; i++) begin : g_bank
      smp_bank u_bank (
        .clk          (clk_bins),
        .reset        (reset),
        .update_valid (update_valid[i]),
        .update_addr  (update_addr[i]),
        .update_count (update_count[i]),
        .update_mass  (update_mass[i]),
        .scan_read    (scan_read_bank[i]),
        .scan_addr    (scan_read_addr),
        .read_data    (scan_read_data[i]),
        .clear_valid  (clear_valid),
        .clear_addr   (clear_addr),
        .idle         (bank_idle[i])
      );
    end
  endgenerate

  smp_scan u_scan (
    .clk           (clk_scan),
    .reset         (reset),
    .start         (scan_start),
    .row_max       (pass1_row_max),
    .row_cap       (pass1_cap),
    .row_p         (pass1_p),
    .read_bank     (scan_read_bank),
    .read_addr     (scan_read_addr),
    .read_data     (scan_read_data),
    .done          (scan_done),
    .boundary_bin  (boundary_bin),
    .boundary_fill (boundary_fill)
  );

  smp_cand u_cand_unit (
    .clk            (clk_cand),
    .reset          (reset),
    .start          (cand_start),
    .boundary_bin   (boundary_bin),
    .boundary_fill  (boundary_fill),
    .row_max        (pass2_row_max),
    .draft          (pass2_draft),
    .draft_valid    (pass2_draft_valid),
    .beat_valid     (cand_valid),
    .beat_ready     (cand_ready),
    .beat_q         (bq_q),
    .beat_tok_valid (bq_tok_valid),
    .beat_index     (bq_beat),
    .beat_last      (bq_row_last),
    .done           (cand_done),
    .entry_count    (entry_count),
    .z_kept         (z_kept),
    .draft_weight   (draft_weight),
    .sample_read    (sample_read),
    .sample_addr    (sample_addr),
    .sample_data    (sample_data)
  );

  smp_sampler u_sampler (
    .clk          (clk_cand),
    .reset        (reset),
    .start        (sample_start),
    .row_max      (pass2_row_max),
    .z_kept       (z_kept),
    .draft_weight (draft_weight),
    .entry_count  (entry_count),
    .draft        (pass2_draft),
    .draft_valid  (pass2_draft_valid),
    .first_row    (pass2_first_row),
    .last_row     (pass2_last_row),
    .seed         (pass2_seed),
    .tag          (pass2_tag),
    .desc_err     (pass2_desc_err),
    .stream_err   (pass2_stream_err),
    .pass_err     (pass2_pass_err),
    .idle         (sampler_idle),
    .read_enable  (sample_read),
    .read_addr    (sample_addr),
    .read_data    (sample_data),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy = desc_busy
              | ingress_busy
              | queue_busy
              | max_busy
              | bin_busy
              | egress_busy;

endmodule
