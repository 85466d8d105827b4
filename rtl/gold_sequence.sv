// Length-31 Gold sequence generator with fast-forward, several bits a step.
module gold_sequence #(
  parameter int BITS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            load,
  input  logic [30:0]     c_init,
  input  logic [11:0]     skip,
  input  logic            advance,
  output logic            ready,
  output logic [BITS-1:0] bits
);

  localparam int FAST_STEP = 28;
  localparam int OFFSET = 1600;

  logic [30:0] x1;
  logic [30:0] x2;
  logic [12:0] remaining;

  // Both registers hold x(n) .. x(n+30); a step of S needs S <= 28 so that each new bit depends on
  // state bits or bits of the same step only
  function automatic logic [61:0] step_state(input logic [30:0] s1, input logic [30:0] s2, input int count);
    logic [61:0] e1;
    logic [61:0] e2;
    e1 = {31'b0, s1};
    e2 = {31'b0, s2};
    for (int j = 0; j < 31; j++) begin
      if (j < count) begin
        e1[31 + j] = e1[3 + j] ^ e1[j];
        e2[31 + j] = e2[3 + j] ^ e2[2 + j] ^ e2[1 + j] ^ e2[j];
      end
    end
    step_state = {e1[count +: 31], e2[count +: 31]};
  endfunction

  logic [61:0] next_fast;
  logic [61:0] next_single;
  logic [61:0] next_output;

  assign next_fast = step_state(x1, x2, FAST_STEP);
  assign next_single = step_state(x1, x2, 1);
  assign next_output = step_state(x1, x2, BITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
      remaining <= '0;
    end else if (load) begin
      x1 <= 31'd1;
      x2 <= c_init;
      remaining <= 13'(OFFSET) + 13'(skip);
    end else if (remaining >= 13'(FAST_STEP)) begin
      {x1, x2} <= next_fast;
      remaining <= remaining - 13'(FAST_STEP);
    end else if (remaining != 13'd0) begin
      {x1, x2} <= next_single;
      remaining <= remaining - 13'd1;
    end else if (advance) begin
      {x1, x2} <= next_output;
    end
  end

  assign ready = (remaining == 13'd0) && !load;
  assign bits = x1[BITS-1:0] ^ x2[BITS-1:0];

endmodule
