// Two-antenna maximum ratio combining and 6-bit QPSK LLRs.
module demodulator_combiner #(
  parameter int TAG_BITS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          llr_shift,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [23:0]         y0,
  input  logic [23:0]         y1,
  input  logic [25:0]         h0,
  input  logic [25:0]         h1,
  output logic                llr_valid,
  output logic [TAG_BITS-1:0] llr_tag,
  output logic [5:0]          llr_i,
  output logic [5:0]          llr_q
);

  // INPUT STAGE
  logic                      input_valid;
  logic [TAG_BITS-1:0]       input_tag;
  logic signed [11:0]        y0_i;
  logic signed [11:0]        y0_q;
  logic signed [11:0]        y1_i;
  logic signed [11:0]        y1_q;
  logic signed [12:0]        h0_i;
  logic signed [12:0]        h0_q;
  logic signed [12:0]        h1_i;
  logic signed [12:0]        h1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_tag <= in_tag;
      y0_i <= $signed(y0[23:12]);
      y0_q <= $signed(y0[11:0]);
      y1_i <= $signed(y1[23:12]);
      y1_q <= $signed(y1[11:0]);
      h0_i <= $signed(h0[25:13]);
      h0_q <= $signed(h0[12:0]);
      h1_i <= $signed(h1[25:13]);
      h1_q <= $signed(h1[12:0]);
    end
  end

  // PRODUCT STAGE
  logic                product_valid;
  logic [TAG_BITS-1:0] product_tag;
  logic signed [24:0]  real_products [4];
  logic signed [24:0]  imag_products [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      product_tag <= input_tag;
      real_products[0] <= h0_i * y0_i;
      real_products[1] <= h0_q * y0_q;
      real_products[2] <= h1_i * y1_i;
      real_products[3] <= h1_q * y1_q;
      imag_products[0] <= h0_i * y0_q;
      imag_products[1] <= h0_q * y0_i;
      imag_products[2] <= h1_i * y1_q;
      imag_products[3] <= h1_q * y1_i;
    end
  end

  // SUM STAGE
  // The rounding constant of the LLR shift is added with the products.
  logic                sum_valid;
  logic [TAG_BITS-1:0] sum_tag;
  logic signed [31:0]  real_sum;
  logic signed [31:0]  imag_sum;
  logic signed [31:0]  rounding;

  assign rounding = (llr_shift == 5'd0) ? 32'sd0 : 32'sd1 <<< (llr_shift - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_tag <= product_tag;
      real_sum <= 32'(real_products[0]) + 32'(real_products[1]) + 32'(real_products[2])
                + 32'(real_products[3]) + rounding;
      imag_sum <= 32'(imag_products[0]) - 32'(imag_products[1]) + 32'(imag_products[2])
                - 32'(imag_products[3]) + rounding;
    end
  end

  // SHIFT AND SATURATE
  function automatic logic [5:0] saturate(input logic signed [31:0] total, input logic [4:0] shift);
    logic signed [31:0] shifted;
    shifted = total >>> shift;
    if (shifted > 32'sd31) begin
      saturate = 6'd31;
    end else if (shifted < -32'sd31) begin
      saturate = 6'b100001;
    end else begin
      saturate = shifted[5:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      llr_tag <= sum_tag;
      llr_i <= saturate(real_sum, llr_shift);
      llr_q <= saturate(imag_sum, llr_shift);
    end
  end

endmodule
