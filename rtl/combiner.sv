module combiner
  import ramie_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [4:0]         output_shift,
  input  logic [LANES-1:0]   sum_valid,
  input  logic signed [30:0] sum_re [LANES],
  input  logic signed [30:0] sum_im [LANES],
  output logic               word_valid,
  output logic [13:0]        word_i,
  output logic [13:0]        word_q
);

  localparam int TOTAL_WIDTH = 31 + $clog2(LANES);

  logic signed [TOTAL_WIDTH-1:0] total_re_next;
  logic signed [TOTAL_WIDTH-1:0] total_im_next;
  logic signed [TOTAL_WIDTH-1:0] total_re;
  logic signed [TOTAL_WIDTH-1:0] total_im;
  logic                          total_valid;
  logic signed [TOTAL_WIDTH:0]   scaled_re;
  logic signed [TOTAL_WIDTH:0]   scaled_im;
  logic signed [TOTAL_WIDTH:0]   rounded_re;
  logic signed [TOTAL_WIDTH:0]   rounded_im;

  // sum over the lanes
  always_comb begin
    total_re_next = '0;
    total_im_next = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      total_re_next = total_re_next + TOTAL_WIDTH'(sum_re[lane_index]);
      total_im_next = total_im_next + TOTAL_WIDTH'(sum_im[lane_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_re <= '0;
      total_im <= '0;
      total_valid <= 1'b0;
    end else begin
      total_re <= total_re_next;
      total_im <= total_im_next;
      total_valid <= &sum_valid;
    end
  end

  // shift with round half up
  // The sum gets one fraction bit before the shift, so (s + 2^(sh-1)) >>> sh becomes
  // ((2s >>> sh) + 1) >>> 1, which needs no rounding constant and also holds for sh = 0.
  assign scaled_re = signed'({total_re, 1'b0}) >>> output_shift;
  assign scaled_im = signed'({total_im, 1'b0}) >>> output_shift;
  assign rounded_re = (scaled_re + 1) >>> 1;
  assign rounded_im = (scaled_im + 1) >>> 1;

  // saturation to 14 bits
  function automatic logic [13:0] saturate(logic signed [TOTAL_WIDTH:0] value);
    if (value > 8191) begin
      return 14'h1fff;
    end
    if (value < -8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_i <= '0;
      word_q <= '0;
    end else begin
      word_valid <= total_valid;
      word_i <= saturate(rounded_re);
      word_q <= saturate(rounded_im);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) sum_valid == '0 || sum_valid == '1);

endmodule
