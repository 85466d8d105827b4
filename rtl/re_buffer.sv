// RE buffer: pairs the two lanes' REs a subcarrier and double-buffers the symbols in three macros.
module re_buffer
  import wus_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,
  input  logic        receive_start,
  input  logic        abort,
  input  logic        lane0_valid,
  input  logic        lane0_first,
  input  logic [23:0] lane0_data,
  output logic        lane0_pop,
  input  logic        lane1_valid,
  input  logic        lane1_first,
  input  logic [23:0] lane1_data,
  output logic        lane1_pop,
  output logic        symbol_ready,
  output logic [1:0]  symbol_index,
  output logic        symbol_half,
  input  logic        half_release,
  input  logic        half_release_index,
  output logic        lanes_out_of_step,
  output logic        short_symbol,
  output logic        overrun,
  input  logic        est_req,
  input  logic        est_we,
  input  logic [9:0]  est_addr,
  input  logic [63:0] est_wdata,
  output logic        est_ready,
  output logic        est_rvalid,
  output logic [63:0] est_rdata
);

  localparam logic [9:0] HALF_WORDS = 10'd384;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FIRST,
    WRITE
  } state_t;

  // PAIRING
  logic pair_valid;
  logic pair_first;
  logic out_of_step;

  assign pair_valid = lane0_valid && lane1_valid && rst_n;
  assign lane0_pop = pair_valid;
  assign lane1_pop = pair_valid;
  assign pair_first = lane0_first && lane1_first;
  assign out_of_step = lane0_first != lane1_first;

  // SYMBOL COUNTING
  state_t     state;
  logic [1:0] symbol;
  logic [8:0] re_index;        // k of the next RE in WRITE
  logic [8:0] last_index;      // 12 n_rb - 1
  logic [9:0] next_word;
  logic [1:0] half_busy;
  logic       half_free;
  logic       symbol_begin;
  logic       re_write;
  logic       re_last;
  logic [9:0] write_word;

  always_ff @(posedge clk) begin
    last_index <= {cfg.n_rb, 3'b000} + {1'b0, cfg.n_rb, 2'b00} - 9'd1;
  end

  // A release in the same cycle as the check frees the half
  assign half_free = !half_busy[symbol[0]] || (half_release && half_release_index == symbol[0]);

  assign symbol_begin = state == WAIT_FIRST && pair_valid && pair_first && half_free;
  assign re_write = symbol_begin || (state == WRITE && pair_valid && !pair_first && !out_of_step);
  assign re_last = (symbol_begin ? 9'd0 : re_index) == last_index;
  assign write_word = symbol_begin ? (symbol[0] ? HALF_WORDS : 10'd0) : next_word;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else if (receive_start) begin
      state <= WAIT_FIRST;
    end else if (pair_valid && state != IDLE) begin
      if (out_of_step) begin
        state <= IDLE;
      end else if (state == WAIT_FIRST && pair_first) begin
        state <= half_free ? WRITE : IDLE;
      end else if (state == WRITE && pair_first) begin
        state <= IDLE;
      end else if (re_write && re_last) begin
        state <= symbol == 2'd2 ? IDLE : WAIT_FIRST;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || receive_start) begin
      symbol <= 2'd0;
    end else if (re_write && re_last && !abort) begin
      symbol <= symbol + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (re_write) begin
      re_index <= (symbol_begin ? 9'd0 : re_index) + 9'd1;
      next_word <= write_word + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!rst_n || receive_start) begin
        half_busy[h] <= 1'b0;
      end else if (re_write && re_last && !abort && symbol[0] == h[0]) begin
        half_busy[h] <= 1'b1;
      end else if (half_release && half_release_index == h[0]) begin
        half_busy[h] <= 1'b0;
      end
    end
  end

  // STATUS PULSES
  logic receiving;

  assign receiving = state != IDLE && !abort && !receive_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_ready <= 1'b0;
      lanes_out_of_step <= 1'b0;
      short_symbol <= 1'b0;
      overrun <= 1'b0;
    end else begin
      symbol_ready <= receiving && re_write && re_last;
      lanes_out_of_step <= receiving && pair_valid && out_of_step;
      short_symbol <= receiving && pair_valid && pair_first && state == WRITE;
      overrun <= receiving && pair_valid && pair_first && !out_of_step && state == WAIT_FIRST && !half_free;
    end
  end

  always_ff @(posedge clk) begin
    if (re_write && re_last) begin
      symbol_index <= symbol;
      symbol_half <= symbol[0];
    end
  end

  // WRITE STAGE
  logic        write_valid;
  logic [9:0]  write_address;
  logic [47:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= receiving && re_write;
    end
  end

  always_ff @(posedge clk) begin
    if (re_write) begin
      write_address <= write_word;
      write_data <= {lane1_data, lane0_data};
    end
  end

  // MACRO ACCESS
  logic        est_accept;
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [63:0] access_data;
  logic [2:0]  macro_enable;
  logic [63:0] macro_data [3];

  assign est_ready = rst_n && !write_valid;
  assign est_accept = est_req && est_ready;
  assign access = write_valid || est_accept;
  assign access_write = write_valid || est_we;
  assign access_address = write_valid ? write_address : est_addr;
  assign access_data = write_valid ? {16'b0, write_data} : est_wdata;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    assign macro_enable[m] = access && access_address[9:8] == m;

    sram_256x64 u_ram (
      .clk   (clk),
      .ce    (macro_enable[m]),
      .we    (access_write),
      .addr  (access_address[7:0]),
      .wdata (access_data),
      .rdata (macro_data[m])
    );
  end

  // READ RETURN
  logic       read_pending;
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      est_rvalid <= 1'b0;
    end else begin
      read_pending <= est_accept && !est_we;
      est_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (est_accept && !est_we) begin
      read_macro <= est_addr[9:8];
    end
  end

  logic [63:0] read_word;

  always_comb begin
    case (read_macro)
      2'd0: read_word = macro_data[0];
      2'd1: read_word = macro_data[1];
      2'd2: read_word = macro_data[2];
      default: read_word = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      est_rdata <= read_word;
    end
  end

endmodule
