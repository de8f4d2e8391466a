// ============================================================================
// smp_pass_check.sv
// Row-pass signatures and second-pass compare
// ============================================================================

module smp_pass_check (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [255:0] in_q,
  input  logic [15:0]  in_tok_valid,
  input  logic         in_row_last,

  output logic         row_done,
  output logic         row_differs
);

  // CRC-32 generator without its x^32 term
  localparam logic [31:0] POLYNOMIAL = 32'h04c11db7;

  // --------------------------------------------------------------------------
  // Stage A: beat fold
  // --------------------------------------------------------------------------

  // Lane i rotated left by 2i
  function automatic logic [31:0] rotate(input logic [15:0] value, input int lane);
    logic [63:0] wide;
    wide   = {48'd0, value} << (2 * lane);
    rotate = wide[31:0] | wide[63:32];
  endfunction

  logic [31:0] fold;
  logic        a_valid;
  logic        a_pass;
  logic        a_last;
  logic [31:0] a_fold;

  always_comb begin
    fold = 32'd0;
    for (int i = 0; i < 16; i++) begin
      fold = fold ^ rotate(in_q[16*i +: 16] & {16{in_tok_valid[i]}}, i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_pass <= in_pass;
      a_last <= in_row_last;
      a_fold <= fold;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: signature
  // --------------------------------------------------------------------------

  logic        b_valid;
  logic        b_pass;
  logic        b_last;
  logic [31:0] signature;
  logic [31:0] shifted;
  logic [31:0] base;

  // Multiply by x modulo the generator
  assign shifted = {signature[30:0], 1'b0} ^ (POLYNOMIAL & {32{signature[31]}});
  assign base    = b_last ? 32'd0 : shifted;

  // b_last is set out of reset, so the first beat after it starts a row-pass
  // from a zero signature.
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_last  <= 1'b1;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_last <= a_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_pass    <= a_pass;
      signature <= base ^ a_fold;
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: first-pass hold and compare
  // --------------------------------------------------------------------------

  // Rows reach this unit in stream order, so the first pass of the next row
  // ends only after this row's second pass has been compared.
  logic [31:0] first_signature;
  logic        pass_end;

  assign pass_end = b_valid & b_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
    end else begin
      row_done <= pass_end & b_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end && !b_pass) begin
      first_signature <= signature;
    end

    if (pass_end && b_pass) begin
      row_differs <= signature != first_signature;
    end
  end

endmodule
