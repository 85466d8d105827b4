// Packs the 18 LLRs of a REG into two CCE buffer words and owns the buffer macro.
module demodulator_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        llr_valid,
  input  logic [1:0]  llr_symbol,
  input  logic [4:0]  llr_rb,
  input  logic [3:0]  llr_index,
  input  logic        llr_last,
  input  logic [5:0]  llr_i,
  input  logic [5:0]  llr_q,
  output logic        demod_done,
  output logic [1:0]  demod_done_symbol,
  input  logic        cce_rd_en,
  input  logic [7:0]  cce_rd_addr,
  output logic [63:0] cce_rd_data
);

  // WORD ASSEMBLY
  // LLR t of the REG sits in word t / 9 at slot t % 9; data RE d carries t = 2d and 2d + 1,
  // so d = 4 closes the first word and opens the second.
  logic [47:0] assembly;
  logic [6:0]  reg_number;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_last;
  logic [1:0]  write_symbol;

  assign reg_number = {llr_rb, 1'b0} + {2'b0, llr_rb} + {5'b0, llr_symbol};

  // Slots are written with constant ranges. Yosys writes a variable-base part-select back as a
  // select with a negative base, which Verilator evaluates wrongly.
  always_ff @(posedge clk) begin
    if (llr_valid) begin
      case (llr_index)
        4'd0: assembly[11:0] <= {llr_q, llr_i};
        4'd1: assembly[23:12] <= {llr_q, llr_i};
        4'd2: assembly[35:24] <= {llr_q, llr_i};
        4'd3: assembly[47:36] <= {llr_q, llr_i};
        4'd4: assembly[5:0] <= llr_q;
        4'd5: assembly[17:6] <= {llr_q, llr_i};
        4'd6: assembly[29:18] <= {llr_q, llr_i};
        4'd7: assembly[41:30] <= {llr_q, llr_i};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_valid <= llr_valid && (llr_index == 4'd4 || llr_index == 4'd8);
      write_last <= llr_valid && llr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_valid && llr_index == 4'd4) begin
      write_address <= {reg_number, 1'b0};
      write_data <= {10'b0, llr_i, assembly[47:0]};
    end else if (llr_valid && llr_index == 4'd8) begin
      write_address <= {reg_number, 1'b1};
      write_data <= {10'b0, llr_q, llr_i, assembly[41:0]};
    end
    if (llr_valid) begin
      write_symbol <= llr_symbol;
    end
  end

  // CCE BUFFER
  // Reads come only after the last symbol is written, so a write never meets a read.
  sram_256x64 u_cce_buffer (
    .clk   (clk),
    .ce    (write_valid || cce_rd_en),
    .we    (write_valid),
    .addr  (write_valid ? write_address : cce_rd_addr),
    .wdata (write_data),
    .rdata (cce_rd_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demod_done <= 1'b0;
    end else begin
      demod_done <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_last) begin
      demod_done_symbol <= write_symbol;
    end
  end

endmodule
