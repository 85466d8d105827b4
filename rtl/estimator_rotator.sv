// Phase rotator for both antennas, from the read request to the rotated RE.
module estimator_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        read_accept,
  input  logic        read_pilot,
  input  logic [7:0]  read_phase,
  input  logic        rdata_valid,
  input  logic [47:0] rdata,
  output logic        rotated_valid,
  output logic        rotated_pilot,
  output logic [23:0] rotated_y0,
  output logic [23:0] rotated_y1
);

  // REQUEST STAGE
  logic       request_valid;
  logic       request_pilot;
  logic [7:0] request_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      request_pilot <= read_pilot;
      request_phase <= read_phase;
    end
  end

  // TABLE STAGE
  logic [6:0]  near_index;
  logic [6:0]  far_index;
  logic [10:0] near_value;
  logic [10:0] far_value;

  assign near_index = {1'b0, request_phase[5:0]};
  assign far_index = 7'd64 - near_index;

  estimator_cosine_table u_near_table (
    .index (near_index),
    .value (near_value)
  );

  estimator_cosine_table u_far_table (
    .index (far_index),
    .value (far_value)
  );

  logic        table_valid;
  logic        table_pilot;
  logic [1:0]  table_quadrant;
  logic [10:0] table_near;
  logic [10:0] table_far;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      table_pilot <= request_pilot;
      table_quadrant <= request_phase[7:6];
      table_near <= near_value;
      table_far <= far_value;
    end
  end

  // OPERAND STAGE
  // y e^(-j phi) per antenna takes three products: k1 = cos (yI + yQ), k2 = yI (cos + sin),
  // k3 = yQ (cos - sin), with I' = k1 - k3 and Q' = k1 - k2. The sums are formed here.
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;
  logic signed [11:0] cosine_next;
  logic signed [11:0] sine_next;

  assign near_signed = $signed({1'b0, table_near});
  assign far_signed = $signed({1'b0, table_far});

  always_comb begin
    case (table_quadrant)
      2'd0: begin
        cosine_next = near_signed;
        sine_next = far_signed;
      end
      2'd1: begin
        cosine_next = -far_signed;
        sine_next = near_signed;
      end
      2'd2: begin
        cosine_next = -near_signed;
        sine_next = -far_signed;
      end
      default: begin
        cosine_next = far_signed;
        sine_next = -near_signed;
      end
    endcase
  end

  logic               operand_valid;
  logic               operand_pilot;
  logic signed [11:0] cosine;
  logic signed [11:0] cosine_plus_sine;
  logic signed [11:0] cosine_minus_sine;
  logic signed [11:0] y_i [2];
  logic signed [11:0] y_q [2];
  logic signed [12:0] y_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= table_valid && rdata_valid;
    end
  end

  // cos + sin and cos - sin stay within +-1448, so 12 bits hold them
  always_ff @(posedge clk) begin
    if (table_valid) begin
      operand_pilot <= table_pilot;
      cosine <= cosine_next;
      cosine_plus_sine <= cosine_next + sine_next;
      cosine_minus_sine <= cosine_next - sine_next;
      for (int a = 0; a < 2; a++) begin
        y_i[a] <= $signed(rdata[24 * a + 12 +: 12]);
        y_q[a] <= $signed(rdata[24 * a +: 12]);
        y_sum[a] <= 13'($signed(rdata[24 * a + 12 +: 12])) + 13'($signed(rdata[24 * a +: 12]));
      end
    end
  end

  // PRODUCT STAGE
  logic               product_valid;
  logic               product_pilot;
  logic signed [23:0] k1 [2];
  logic signed [22:0] k2 [2];
  logic signed [22:0] k3 [2];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_pilot <= operand_pilot;
      for (int a = 0; a < 2; a++) begin
        k1[a] <= cosine * y_sum[a];
        k2[a] <= y_i[a] * cosine_plus_sine;
        k3[a] <= y_q[a] * cosine_minus_sine;
      end
    end
  end

  // SUM, ROUND AND SATURATE
  function automatic logic [11:0] round_saturate(input logic signed [23:0] first,
                                                 input logic signed [22:0] second);
    logic signed [24:0] total;
    logic signed [14:0] shifted;
    total = 25'(first) - 25'(second) + 25'sd512;
    shifted = 15'(total >>> 10);
    if (shifted > 15'sd2047) begin
      round_saturate = 12'h7ff;
    end else if (shifted < -15'sd2048) begin
      round_saturate = 12'h800;
    end else begin
      round_saturate = shifted[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      rotated_pilot <= product_pilot;
      rotated_y0 <= {round_saturate(k1[0], k3[0]), round_saturate(k1[0], k2[0])};
      rotated_y1 <= {round_saturate(k1[1], k3[1]), round_saturate(k1[1], k2[1])};
    end
  end

endmodule
