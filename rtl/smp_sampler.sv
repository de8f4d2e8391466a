// ============================================================================
// smp_sampler.sv
// Draft acceptance and resample walk
// ============================================================================

module smp_sampler (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 start,
  input  logic [15:0]          row_max,
  input  logic [32:0]          z_kept,
  input  logic [23:0]          draft_weight,
  input  logic [9:0]           entry_count,
  input  logic [16:0]          draft,
  input  logic                 draft_valid,
  input  logic                 first_row,
  input  logic                 last_row,
  input  logic [31:0]          seed,
  input  logic [7:0]           tag,
  input  logic                 desc_err,
  input  logic                 stream_err,
  input  logic                 pass_err,
  output logic                 idle,

  output logic                 read_enable,
  output logic [7:0]           read_addr,
  input  logic [1:0][33:0]     read_data,

  output logic                 rs_valid,
  input  logic                 rs_ready,
  output logic [31:0]          rs_data
);

  typedef enum logic [3:0] {
    IDLE,
    SEED_LOAD,
    SEED_MULTIPLY_1,
    SEED_MIDDLE,
    SEED_MULTIPLY_2,
    SEED_STORE,
    DRAW,
    ACCEPT_PRODUCT,
    ACCEPT_TEST,
    WALK_PRODUCT,
    WALK,
    WALK_END,
    FINISH,
    RESULT
  } state_t;

  state_t       state;

  logic [15:0]  top_value;
  logic [32:0]  row_mass;
  logic [23:0]  row_draft_weight;
  logic [9:0]   row_entries;
  logic [16:0]  row_draft;
  logic         row_is_draft;
  logic         row_is_last;
  logic [7:0]   row_tag;
  logic         row_desc_err;
  logic         row_stream_err;
  logic         row_pass_err;

  logic [31:0]  s0;
  logic [31:0]  s1;
  logic [31:0]  s2;
  logic [31:0]  s3;
  logic [31:0]  random_value;
  logic [31:0]  s3_mixed;
  logic [31:0]  seed_input;
  logic [1:0]   seed_word;
  logic [31:0]  seed_fold;
  logic [31:0]  seed_middle;
  logic [31:0]  seed_final;

  logic [2:0]   accepted;
  logic         decided;
  logic         bonus;
  logic [16:0]  token;

  logic [31:0]  multiplier;
  logic [32:0]  multiplicand;
  logic [64:0]  product;
  logic [4:0]   product_step;
  logic         exclude_draft;
  logic         accept_pass;

  logic [8:0]   pair_next;
  logic         read_phase;
  logic         read_more;
  logic         read_pending;
  logic [7:0]   pending_addr;
  logic [1:0][33:0] pair;
  logic [7:0]   pair_addr;
  logic [1:0]   pair_slot;
  logic [16:0]  entry_index;
  logic [15:0]  entry_q;
  logic [9:0]   entry_number;

  logic         e_valid;
  logic [16:0]  e_index;
  logic [15:0]  e_q;
  logic [16:0]  difference;
  logic [15:0]  weight_d;
  logic [15:0]  weight_d_q;
  logic [23:0]  weight;
  logic [4:0]   w_valid;
  logic [4:0][16:0] w_index;
  logic [32:0]  walk_sum;
  logic         c_valid;
  logic [16:0]  c_index;
  logic         found;
  logic         walk_busy;

  // --------------------------------------------------------------------------
  // xoshiro128+
  // --------------------------------------------------------------------------

  assign random_value = s0 + s3;
  assign s3_mixed     = s3 ^ s1;

  // Seed expansion: word i is the 32-bit finaliser of seed + (i + 1) x
  // 0x9E3779B9. The finaliser is a bijection and its four inputs differ, so at
  // most one word is zero. Its two products reuse the serial multiplier.
  assign seed_fold   = seed_input ^ {16'd0, seed_input[31:16]};
  assign seed_middle = product[31:0] ^ {13'd0, product[31:13]};
  assign seed_final  = product[31:0] ^ {16'd0, product[31:16]};

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      seed_input <= seed + 32'h9e3779b9;
      seed_word  <= 2'd0;
    end else if (state == SEED_STORE) begin
      seed_input <= seed_input + 32'h9e3779b9;
      seed_word  <= seed_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEED_STORE) begin
      s0 <= s1;
      s1 <= s2;
      s2 <= s3;
      s3 <= seed_final;
    end else if ((state == DRAW && !decided) || (state == ACCEPT_TEST && !accept_pass)) begin
      s0 <= s0 ^ s3_mixed;
      s1 <= s1 ^ s2 ^ s0;
      s2 <= s2 ^ s0 ^ {s1[22:0], 9'd0};
      s3 <= {s3_mixed[20:0], s3_mixed[31:21]};
    end
  end

  // --------------------------------------------------------------------------
  // Row context
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      top_value        <= row_max;
      row_mass         <= z_kept;
      row_draft_weight <= draft_weight;
      row_entries      <= entry_count;
      row_draft        <= draft;
      row_is_draft     <= draft_valid;
      row_is_last      <= last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_tag        <= 8'd0;
      row_desc_err   <= 1'b0;
      row_stream_err <= 1'b0;
      row_pass_err   <= 1'b0;
    end else if (state == IDLE && start) begin
      row_tag        <= tag;
      row_desc_err   <= desc_err;
      row_stream_err <= stream_err;
      row_pass_err   <= pass_err | (row_pass_err & ~first_row);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  assign accept_pass = product < {9'd0, row_draft_weight, 32'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      state    <= IDLE;
      rs_valid <= 1'b0;
      accepted <= 3'd0;
      decided  <= 1'b0;
      bonus    <= 1'b0;
      token    <= 17'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (first_row) begin
              state    <= SEED_LOAD;
              accepted <= 3'd0;
              decided  <= 1'b0;
              bonus    <= 1'b0;
              token    <= 17'd0;
            end else begin
              state    <= DRAW;
            end
          end
        end
        SEED_LOAD: begin
          state <= SEED_MULTIPLY_1;
        end
        SEED_MULTIPLY_1: begin
          if (product_step == 5'd31) begin
            state <= SEED_MIDDLE;
          end
        end
        SEED_MIDDLE: begin
          state <= SEED_MULTIPLY_2;
        end
        SEED_MULTIPLY_2: begin
          if (product_step == 5'd31) begin
            state <= SEED_STORE;
          end
        end
        SEED_STORE: begin
          if (seed_word == 2'd3) begin
            state <= DRAW;
          end else begin
            state <= SEED_LOAD;
          end
        end
        DRAW: begin
          if (decided) begin
            state <= FINISH;
          end else if (row_is_draft) begin
            state <= ACCEPT_PRODUCT;
          end else begin
            state <= WALK_PRODUCT;
            bonus <= 1'b1;
          end
        end
        ACCEPT_PRODUCT: begin
          if (product_step == 5'd31) begin
            state <= ACCEPT_TEST;
          end
        end
        ACCEPT_TEST: begin
          if (accept_pass) begin
            state    <= FINISH;
            accepted <= accepted + 3'd1;
          end else begin
            state <= WALK_PRODUCT;
          end
        end
        WALK_PRODUCT: begin
          if (product_step == 5'd31) begin
            state <= WALK;
          end
        end
        WALK: begin
          if ((found || !read_more) && !walk_busy) begin
            state <= WALK_END;
          end
        end
        WALK_END: begin
          state   <= FINISH;
          decided <= 1'b1;
        end
        FINISH: begin
          if (row_is_last) begin
            state    <= RESULT;
            rs_valid <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (rs_ready) begin
            state    <= IDLE;
            rs_valid <= 1'b0;
          end
        end
      endcase

      if (c_valid && walk_sum > product[64:32] && !found) begin
        token <= c_index;
      end
    end
  end

  assign idle    = state == IDLE;
  assign rs_data = {row_pass_err, row_stream_err, row_desc_err, bonus, row_tag, accepted, token};

  // --------------------------------------------------------------------------
  // Serial multiplier
  // --------------------------------------------------------------------------

  // Both products take a fresh draw, u for the accept test and v for the
  // walk, against Z_kept or Z_kept without the draft.
  always_ff @(posedge clk) begin
    if (state == SEED_LOAD || state == SEED_MIDDLE) begin
      multiplier    <= (state == SEED_LOAD) ? seed_fold : seed_middle;
      multiplicand  <= (state == SEED_LOAD) ? 33'h085ebca6b : 33'h0c2b2ae35;
      product       <= 65'd0;
      product_step  <= 5'd0;
    end else if (state == DRAW || state == ACCEPT_TEST) begin
      multiplier    <= random_value;
      product       <= 65'd0;
      product_step  <= 5'd0;
      exclude_draft <= state == ACCEPT_TEST;
      multiplicand  <= (state == ACCEPT_TEST) ? row_mass - {9'd0, row_draft_weight} : row_mass;
    end else if (state == ACCEPT_PRODUCT || state == WALK_PRODUCT
                 || state == SEED_MULTIPLY_1 || state == SEED_MULTIPLY_2) begin
      multiplier    <= {multiplier[30:0], 1'b0};
      product       <= {product[63:0], 1'b0} + (multiplier[31] ? {32'd0, multiplicand} : 65'd0);
      product_step  <= product_step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate reads
  // --------------------------------------------------------------------------

  // One pair of entries is read every second cycle and the two entries are
  // walked one a cycle.
  assign read_more = {pair_next, 1'b0} < row_entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable  <= 1'b0;
      read_pending <= 1'b0;
      pair_slot    <= 2'b00;
    end else begin
      read_enable  <= state == WALK && !read_phase && read_more && !found;
      read_pending <= read_enable;
      if (read_pending) begin
        pair_slot <= 2'b01;
      end else begin
        pair_slot <= {pair_slot[0], 1'b0};
      end
    end

    if (state != WALK) begin
      read_phase <= 1'b0;
      pair_next  <= 9'd0;
    end else begin
      read_phase <= ~read_phase;
      if (!read_phase && read_more && !found) begin
        pair_next <= pair_next + 9'd1;
      end
    end

    read_addr    <= pair_next[7:0];
    pending_addr <= read_addr;
    if (read_pending) begin
      pair      <= read_data;
      pair_addr <= pending_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Walk
  // --------------------------------------------------------------------------

  assign entry_index  = pair_slot[1] ? pair[1][32:16] : pair[0][32:16];
  assign entry_q      = pair_slot[1] ? pair[1][15:0] : pair[0][15:0];
  assign entry_number = {1'b0, pair_addr, pair_slot[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= (|pair_slot) && entry_number < row_entries
                 && !(exclude_draft && entry_index == row_draft);
    end
    e_index <= entry_index;
    e_q     <= entry_q;
  end

  assign difference = {top_value[15], top_value} - {e_q[15], e_q};
  assign weight_d   = difference[16] ? 16'd0 : difference[15:0];

  // The difference is registered ahead of the weight tables.
  always_ff @(posedge clk) begin
    weight_d_q <= weight_d;
  end

  smp_weight u_weight (
    .clk (clk),
    .d   (weight_d_q),
    .w   (weight)
  );

  // The running sum is compared one cycle after each add.
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 5'd0;
      c_valid <= 1'b0;
    end else begin
      w_valid <= {w_valid[3:0], e_valid};
      c_valid <= w_valid[4];
    end
    w_index <= {w_index[3:0], e_index};
    c_index <= w_index[4];

    if (state == WALK_PRODUCT) begin
      walk_sum <= 33'd0;
    end else if (w_valid[4]) begin
      walk_sum <= walk_sum + {9'd0, weight};
    end

    if (reset || state == WALK_PRODUCT) begin
      found <= 1'b0;
    end else if (c_valid && walk_sum > product[64:32]) begin
      found <= 1'b1;
    end
  end

  assign walk_busy = read_enable | read_pending | (|pair_slot) | e_valid | (|w_valid) | c_valid;

endmodule
