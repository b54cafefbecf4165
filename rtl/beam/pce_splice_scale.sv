// One part of a spliced cell: product shifted by the band's scale, rounded and clipped
module pce_splice_scale (
  input  logic               clk,
  input  logic signed [31:0] product,
  input  logic [5:0]         shift,
  output logic signed [15:0] part
);

  // We take the part as rnd(product << 17, shift) halved with rounding,
  // which covers both the rounded right shift and the exact left shift.

  // coarse shift by whole bytes
  logic signed [48:0] widened;
  logic signed [48:0] coarse;
  logic        [23:0] coarse_low;
  logic               coarse_uniform;
  logic               sign;
  logic        [2:0]  fine_shift;

  assign widened = {product, 17'd0};
  assign coarse = widened >>> {shift[5:3], 3'd0};

  always_ff @(posedge clk) begin
    coarse_low <= coarse[23:0];
    coarse_uniform <= (&coarse[48:23]) | ~(|coarse[48:23]);
    sign <= product[31];
    fine_shift <= shift[2:0];
  end

  // fine shift and range check
  logic signed [23:0] fine;
  logic               fits;
  logic        [16:0] kept;
  logic               above;
  logic               below;

  assign fine = $signed(coarse_low) >>> fine_shift;
  assign fits = coarse_uniform & ((&fine[23:16]) | ~(|fine[23:16]));

  always_ff @(posedge clk) begin
    kept <= fine[16:0];
    above <= ~fits & ~sign;
    below <= ~fits & sign;
  end

  // round half up and clip to +-32767
  logic [17:0] incremented;
  logic        positive_limit;
  logic        negative_limit;

  assign incremented = {kept[16], kept} + 18'd1;
  // kept is compared only for a value that fits, since the low bits of a
  // value beyond the range say nothing of its sign
  assign positive_limit = above | (~below & (kept == 17'h0FFFF));
  assign negative_limit = below | (~above & (kept == 17'h10000));

  always_comb begin
    if (positive_limit) part = 16'sd32767;
    else if (negative_limit) part = -16'sd32767;
    else part = incremented[16:1];
  end

endmodule
