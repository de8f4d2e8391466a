// ============================================================================
// smp_desc.sv
// Descriptor assembly and one-deep request queue
// ============================================================================

module smp_desc (
  input  logic         clk,
  input  logic         reset,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         desc_last,

  input  logic         bins_ready,
  input  logic         ctrl_valid,
  input  logic         ctrl_enable,
  input  logic [9:0]   ctrl_topk_default,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [7:0]   req_tag,
  output logic [2:0]   req_rows_m1,
  output logic [16:0]  req_vocab_m1,
  output logic [9:0]   req_cap,
  output logic [15:0]  req_p,
  output logic [15:0]  req_temperature,
  output logic [15:0]  req_penalty,
  output logic [31:0]  req_seed,
  output logic [118:0] req_drafts,
  output logic         req_desc_err,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Beat position and queue state
  // --------------------------------------------------------------------------

  logic       accept;
  logic       promote;
  logic [2:0] beat_index;
  logic       full_next;

  logic       in_descriptor_next;

  assign accept    = desc_valid & desc_ready;
  assign promote   = req_valid & req_ready;
  assign full_next = (req_valid & ~promote) | (accept & desc_last);

  // ENABLE stops the stream only between descriptors: a descriptor whose
  // first beat has been taken is taken up to its last beat.
  assign in_descriptor_next = accept ? ~desc_last : (beat_index != 3'd0);

  // Beats after beat 3 are counted as position 4 and dropped, so a
  // descriptor is well formed exactly when its last beat is at position 3.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index   <= 3'd0;
      req_valid    <= 1'b0;
      req_desc_err <= 1'b0;
      desc_ready   <= 1'b0;
    end else begin
      if (accept) begin
        if (desc_last) begin
          beat_index   <= 3'd0;
          req_desc_err <= beat_index != 3'd3;
        end else if (beat_index != 3'd4) begin
          beat_index <= beat_index + 3'd1;
        end
      end
      req_valid  <= full_next;
      desc_ready <= bins_ready & ctrl_valid & (ctrl_enable | in_descriptor_next)
                    & ~full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Field capture by position
  // --------------------------------------------------------------------------

  logic [9:0]  top_k;
  logic [15:0] top_p;

  // Beat 0 clears the fields of the later beats, so that a descriptor cut
  // short reads zero in every field it never carried.
  always_ff @(posedge clk) begin
    if (accept) begin
      case (beat_index)
        3'd0: begin
          req_tag          <= desc_data[7:0];
          req_rows_m1      <= desc_data[10:8];
          req_vocab_m1     <= desc_data[27:11];
          top_k            <= desc_data[37:28];
          top_p            <= desc_data[53:38];
          req_temperature  <= 16'd0;
          req_penalty      <= 16'd0;
          req_seed         <= 32'd0;
          req_drafts       <= 119'd0;
        end
        3'd1: begin
          req_temperature  <= desc_data[15:0];
          req_penalty      <= desc_data[31:16];
          req_seed         <= desc_data[63:32];
        end
        3'd2: begin
          req_drafts[63:0] <= desc_data;
        end
        3'd3: begin
          req_drafts[118:64] <= desc_data[54:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Derived request fields
  // --------------------------------------------------------------------------

  // The default candidate count is sampled as the request leaves the queue.
  logic [9:0] k_effective;

  always_comb begin
    if (top_k != 10'd0) begin
      k_effective = top_k;
    end else if (ctrl_topk_default != 10'd0) begin
      k_effective = ctrl_topk_default;
    end else begin
      k_effective = 10'd512;
    end
  end

  assign req_cap = (k_effective > 10'd512) ? 10'd512 : k_effective;
  assign req_p   = (top_p > 16'h8000) ? 16'h8000 : top_p;

  assign busy = req_valid | (beat_index != 3'd0);

endmodule
