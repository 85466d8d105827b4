// Path crossbar and f/g processing elements of the list decoder.
module decoder_pe_array #(
  parameter int PES = 4
) (
  input  logic                 clk,
  input  logic [255:0]         source_low,     // four LLRs a path slot, lower node half
  input  logic [255:0]         source_high,    // same slots, upper node half
  input  logic [23:0]          pointer,        // physical slot of each path
  input  logic                 channel_mode,
  input  logic [63:0]          channel_low,
  input  logic [63:0]          channel_high,
  input  logic [1:0]           channel_step,   // group of PES pairs within the eight
  input  logic                 second_half,    // PES = 2: slots 2 and 3 from the half register
  input  logic                 capture_half,
  input  logic                 g_node,
  input  logic [8*PES-1:0]     beta,           // partial sum of each path and element
  output logic [64*PES-1:0]    result          // path p, element q at [8 (PES p + q) +: 8]
);

  logic [7:0][PES-1:0][7:0] operand_a;
  logic [7:0][PES-1:0][7:0] operand_b;

  // CROSSBAR AND OPERAND SELECTION
  if (PES == 2) begin : g_half
    // The upper two slots are kept ahead of the crossbar, since a write can change the
    // macro outputs before the second cycle of the word.
    logic [7:0][15:0] half_low;
    logic [7:0][15:0] half_high;
    logic [7:0][15:0] slot_low;
    logic [7:0][15:0] slot_high;

    always_ff @(posedge clk) begin
      if (capture_half) begin
        for (int p = 0; p < 8; p++) begin
          half_low[p] <= source_low[32 * p + 16 +: 16];
          half_high[p] <= source_high[32 * p + 16 +: 16];
        end
      end
    end

    always_comb begin
      for (int p = 0; p < 8; p++) begin
        slot_low[p] = second_half ? half_low[p] : source_low[32 * p +: 16];
        slot_high[p] = second_half ? half_high[p] : source_high[32 * p +: 16];
      end
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < 2; q++) begin
          if (channel_mode) begin
            operand_a[p][q] = channel_low[8 * (2 * channel_step + q) +: 8];
            operand_b[p][q] = channel_high[8 * (2 * channel_step + q) +: 8];
          end else begin
            operand_a[p][q] = slot_low[pointer[3 * p +: 3]][8 * q +: 8];
            operand_b[p][q] = slot_high[pointer[3 * p +: 3]][8 * q +: 8];
          end
        end
      end
    end
  end else begin : g_full
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < PES; q++) begin
          if (channel_mode) begin
            operand_a[p][q] = channel_low[8 * (PES * channel_step[0] + q) +: 8];
            operand_b[p][q] = channel_high[8 * (PES * channel_step[0] + q) +: 8];
          end else begin
            operand_a[p][q] = source_low[32 * pointer[3 * p +: 3] + 8 * q +: 8];
            operand_b[p][q] = source_high[32 * pointer[3 * p +: 3] + 8 * q +: 8];
          end
        end
      end
    end
  end

  // PROCESSING ELEMENTS
  for (genvar p = 0; p < 8; p++) begin : g_path
    for (genvar q = 0; q < PES; q++) begin : g_element
      logic signed [7:0] a;
      logic signed [7:0] b;
      logic [6:0]        magnitude_a;
      logic [6:0]        magnitude_b;
      logic [6:0]        smaller;
      logic signed [8:0] sum;
      logic signed [7:0] f_value;
      logic signed [7:0] g_value;

      assign a = operand_a[p][q];
      assign b = operand_b[p][q];
      assign magnitude_a = a[7] ? 7'(-a) : a[6:0];
      assign magnitude_b = b[7] ? 7'(-b) : b[6:0];
      assign smaller = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
      assign f_value = (a[7] ^ b[7]) ? -$signed({1'b0, smaller}) : $signed({1'b0, smaller});
      assign sum = beta[PES * p + q] ? ($signed({b[7], b}) - $signed({a[7], a})) : ($signed({b[7], b}) + $signed({a[7], a}));

      // saturate to the symmetric range
      always_comb begin
        if (sum > 9'sd127) begin
          g_value = 8'sd127;
        end else if (sum < -9'sd127) begin
          g_value = -8'sd127;
        end else begin
          g_value = sum[7:0];
        end
      end

      assign result[8 * (PES * p + q) +: 8] = g_node ? g_value : f_value;
    end
  end

endmodule
