// Frequency loop: pilot sums, symbol-to-symbol correlation, CORDIC angle and the symbol phase.
module estimator_frequency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occasion_start,
  input  logic [15:0] frequency,
  input  logic [2:0]  loop_shift,
  input  logic        symbol_start,
  input  logic        pilot_valid,
  input  logic [27:0] pilot_ls0,
  input  logic [27:0] pilot_ls1,
  input  logic        symbol_end,
  input  logic [1:0]  symbol,
  output logic [15:0] phase_start,
  output logic        ready,
  output logic [15:0] frequency_out
);

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    NORMALIZE,
    ROTATE,
    UPDATE
  } state_t;

  state_t state;

  // PILOT SUMS
  // 96 pilots of magnitude at most 4096 fit in 20 bits.
  logic signed [19:0] current_i [2];
  logic signed [19:0] current_q [2];
  logic signed [19:0] previous_i [2];
  logic signed [19:0] previous_q [2];

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      for (int a = 0; a < 2; a++) begin
        current_i[a] <= '0;
        current_q[a] <= '0;
      end
    end else if (pilot_valid) begin
      current_i[0] <= current_i[0] + 20'($signed(pilot_ls0[27:14]));
      current_q[0] <= current_q[0] + 20'($signed(pilot_ls0[13:0]));
      current_i[1] <= current_i[1] + 20'($signed(pilot_ls1[27:14]));
      current_q[1] <= current_q[1] + 20'($signed(pilot_ls1[13:0]));
    end
  end

  // CORRELATION
  // Horner over the bits of the previous sums, most significant first, one product term a
  // cycle: term n takes bit k of its previous sum and adds or subtracts the matching current
  // sum, and the first term of each bit doubles the accumulation. Bit 19 weighs -2^19.
  logic [6:0]         count;
  logic [1:0]         term;
  logic               top_bit;
  logic               term_bit;
  logic signed [19:0] real_term;
  logic signed [19:0] imag_term;
  logic signed [41:0] real_part;
  logic signed [41:0] imag_part;

  assign term = count[1:0];
  assign top_bit = (count < 7'd4);

  always_comb begin
    case (term)
      2'd0: begin
        term_bit = previous_i[0][19];
        real_term = current_i[0];
        imag_term = current_q[0];
      end
      2'd1: begin
        term_bit = previous_q[0][19];
        real_term = current_q[0];
        imag_term = current_i[0];
      end
      2'd2: begin
        term_bit = previous_i[1][19];
        real_term = current_i[1];
        imag_term = current_q[1];
      end
      default: begin
        term_bit = previous_q[1][19];
        real_term = current_q[1];
        imag_term = current_i[1];
      end
    endcase
  end

  // CORDIC
  logic [3:0]         iteration;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic [15:0]        angle;
  logic [15:0]        step_angle;
  logic               fits;

  assign cordic_x = real_part[19:0];
  assign cordic_y = imag_part[19:0];
  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;
  assign fits = (&real_part[41:15] || ~|real_part[41:15]) && (&imag_part[41:15] || ~|imag_part[41:15]);

  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'd8192;
      4'd1: step_angle = 16'd4836;
      4'd2: step_angle = 16'd2555;
      4'd3: step_angle = 16'd1297;
      4'd4: step_angle = 16'd651;
      4'd5: step_angle = 16'd326;
      4'd6: step_angle = 16'd163;
      4'd7: step_angle = 16'd81;
      4'd8: step_angle = 16'd41;
      4'd9: step_angle = 16'd20;
      4'd10: step_angle = 16'd10;
      default: step_angle = 16'd5;
    endcase
  end

  // LOOP UPDATE
  logic signed [15:0] angle_signed;
  logic [15:0]        correction;
  logic [15:0]        frequency_next;
  logic               correct;

  assign angle_signed = $signed(angle);
  assign correction = correct ? 16'(angle_signed >>> loop_shift) : 16'd0;
  assign frequency_next = frequency_out + correction;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      iteration <= '0;
      correct <= 1'b0;
    end else if (occasion_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (symbol_end) begin
            correct <= (symbol != 2'd0);
            count <= '0;
            state <= (symbol == 2'd0) ? UPDATE : CORRELATE;
          end
        end
        CORRELATE: begin
          count <= count + 7'd1;
          if (count == 7'd79) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (fits) begin
            iteration <= '0;
            state <= ROTATE;
          end
        end
        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd11) begin
            state <= UPDATE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      for (int a = 0; a < 2; a++) begin
        previous_i[a] <= current_i[a];
        previous_q[a] <= current_q[a];
      end
    end else if (state == CORRELATE) begin
      case (term)
        2'd0: previous_i[0] <= previous_i[0] <<< 1;
        2'd1: previous_q[0] <= previous_q[0] <<< 1;
        2'd2: previous_i[1] <= previous_i[1] <<< 1;
        default: previous_q[1] <= previous_q[1] <<< 1;
      endcase
    end
  end

  // SHARED ADDERS
  // The correlation and the CORDIC steps use the same two adders. The CORDIC values stay
  // within 20 bits, so working at 42 bits gives the same results.
  logic signed [41:0] real_base;
  logic signed [41:0] imag_base;
  logic signed [41:0] real_operand;
  logic signed [41:0] imag_operand;
  logic               real_subtract;
  logic               imag_subtract;
  logic signed [41:0] real_next;
  logic signed [41:0] imag_next;

  always_comb begin
    if (state == CORRELATE) begin
      real_base = (term == 2'd0) ? real_part <<< 1 : real_part;
      imag_base = (term == 2'd0) ? imag_part <<< 1 : imag_part;
      real_operand = term_bit ? 42'(real_term) : 42'sd0;
      imag_operand = term_bit ? 42'(imag_term) : 42'sd0;
      real_subtract = top_bit;
      imag_subtract = top_bit ^ term[0];
    end else begin
      real_base = real_part;
      imag_base = imag_part;
      real_operand = 42'(shifted_y);
      imag_operand = 42'(shifted_x);
      real_subtract = cordic_y[19];
      imag_subtract = !cordic_y[19];
    end
    real_next = real_subtract ? real_base - real_operand : real_base + real_operand;
    imag_next = imag_subtract ? imag_base - imag_operand : imag_base + imag_operand;
  end

  // Cleared only as a symbol's loop starts, so that the sums' clock gate stays shut between symbols
  always_ff @(posedge clk) begin
    if (state == IDLE && symbol_end) begin
      real_part <= '0;
      imag_part <= '0;
    end else if (state == CORRELATE || state == ROTATE) begin
      real_part <= real_next;
      imag_part <= imag_next;
    end else if (state == NORMALIZE) begin
      if (!fits) begin
        real_part <= real_part >>> 1;
        imag_part <= imag_part >>> 1;
      end else if (real_part[15]) begin
        real_part <= -42'($signed(real_part[15:0]));
        imag_part <= -42'($signed(imag_part[15:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE && fits) begin
      angle <= real_part[15] ? 16'd32768 : 16'd0;
    end else if (state == ROTATE) begin
      angle <= cordic_y[19] ? angle - step_angle : angle + step_angle;
    end
  end

  // SYMBOL PHASE AND FREQUENCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_start <= '0;
      frequency_out <= '0;
    end else if (occasion_start) begin
      phase_start <= '0;
      frequency_out <= frequency;
    end else if (state == UPDATE) begin
      phase_start <= phase_start + frequency_next;
      frequency_out <= frequency_next;
    end
  end

  assign ready = (state == IDLE) && !symbol_end;

endmodule
