// Resource-block list of one PDCCH candidate from the CCE-to-REG mapping, in increasing RB order.
module rate_rb_list (
  input  logic             clk,
  input  logic             rst_n,
  input  wus_pkg::config_t cfg,
  input  logic             start,
  input  logic [1:0]       al,
  input  logic [3:0]       start_cce,
  output logic             ready,
  input  logic [4:0]       position,
  output logic [4:0]       rb
);

  typedef enum logic [2:0] {
    IDLE,
    REDUCE,
    MARK,
    SCAN,
    READY
  } phase_t;

  phase_t phase;

  // BUNDLE GEOMETRY
  logic        bundle3;
  logic [5:0]  bundle_count;     // N_bundle
  logic [11:0] third_product;
  logic [4:0]  third;
  logic [2:0]  rows;             // R
  logic [5:0]  columns;          // C = N_bundle / R
  logic [5:0]  cce_bundles;
  logic [5:0]  rb_total;

  assign bundle3 = !cfg.bundle6;           // used only when interleaved
  assign bundle_count = bundle3 ? cfg.n_rb : {1'b0, cfg.n_rb[5:1]};

  // exact floor(n / 3) for n < 128
  assign third_product = bundle_count * 6'd43;
  assign third = third_product[11:7];

  always_comb begin
    case (cfg.interleaver_r)
      2'd0: begin
        rows = 3'd2;
        columns = {1'b0, bundle_count[5:1]};
      end
      2'd1: begin
        rows = 3'd3;
        columns = {1'b0, third};
      end
      default: begin
        rows = 3'd6;
        columns = {2'b0, third[4:1]};
      end
    endcase
  end

  always_comb begin
    case (al)
      2'd1:    cce_bundles = 6'd4;
      2'd2:    cce_bundles = 6'd8;
      default: cce_bundles = 6'd16;
    endcase
  end

  assign rb_total = {cce_bundles[4:0], 1'b0};

  // CAPTURED GEOMETRY
  // A candidate that is not interleaved has RBs 2 n .. 2 n + 2 L - 1. One at AL 16 fills the whole 32-RB
  // CORESET whatever the interleaver, so its RBs are 0 .. 31 too and need no walk.
  logic       whole;
  logic       direct;
  logic [4:0] first_rb;
  logic [5:0] count_q;
  logic [2:0] rows_q;
  logic [5:0] columns_q;
  logic [5:0] low_q;
  logic [6:0] high_q;
  logic       bundle3_q;
  logic [5:0] rb_total_q;

  assign whole = !cfg.interleaved || (al != 2'd1 && al != 2'd2);

  // SHIFT REDUCTION
  // n_shift mod N_bundle by restoring subtraction, two divisor multiples a cycle.
  logic [8:0]  remainder;
  logic [3:0]  step;
  logic [8:0]  reduced_high;
  logic [8:0]  reduced;

  function automatic logic [8:0] subtract_multiple(input logic [8:0] value, input logic [5:0] divisor,
                                                   input logic [3:0] shift);
    logic [15:0] multiple;
    multiple = {10'b0, divisor} << shift;
    subtract_multiple = ({7'b0, value} >= multiple) ? value - multiple[8:0] : value;
  endfunction

  assign reduced_high = subtract_multiple(remainder, count_q, step);
  assign reduced = subtract_multiple(reduced_high, count_q, step - 4'd1);

  // INTERLEAVER WALK
  // Visits x = c R + r column by column, so f(x) = r C + c + n_shift steps by one modulo N_bundle.
  logic [5:0]  walk;
  logic [5:0]  bundle;
  logic [5:0]  column;
  logic [2:0]  row;
  logic [6:0]  x;
  logic [31:0] mask;
  logic        hit;
  logic [31:0] hit_bits;

  assign hit = (x >= {1'b0, low_q}) && (x < high_q);

  always_comb begin
    hit_bits = '0;
    if (bundle3_q) begin
      hit_bits[bundle[4:0]] = 1'b1;
    end else begin
      hit_bits[{bundle[3:0], 1'b0}] = 1'b1;
      hit_bits[{bundle[3:0], 1'b1}] = 1'b1;
    end
  end

  // LIST SCAN
  // Only AL 4 and 8 use the list, so 16 entries are enough.
  logic [4:0]       scan_rb;
  logic [5:0]       found;
  logic [15:0][4:0] list;
  logic             last_scan;

  assign last_scan = (scan_rb == 5'd31) || (mask[scan_rb] && found + 6'd1 >= rb_total_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= whole ? READY : REDUCE;
    end else begin
      case (phase)
        REDUCE: begin
          if (step == 4'd1) begin
            phase <= MARK;
          end
        end
        MARK: begin
          if (walk + 6'd1 >= count_q) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (last_scan) begin
            phase <= READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = (phase == READY);

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      direct <= whole;
      first_rb <= {start_cce, 1'b0};
      count_q <= bundle_count;
      rows_q <= rows;
      columns_q <= columns;
      bundle3_q <= bundle3;
      low_q <= bundle3 ? {1'b0, start_cce, 1'b0} : {2'b0, start_cce};
      high_q <= (bundle3 ? {2'b0, start_cce, 1'b0} : {3'b0, start_cce}) + {1'b0, bundle3 ? rb_total : cce_bundles};
      rb_total_q <= rb_total;
      remainder <= cfg.shift_index;
      step <= 4'd9;
      walk <= '0;
      column <= '0;
      row <= '0;
      x <= '0;
      mask <= '0;
      scan_rb <= '0;
      found <= '0;
    end else begin
      case (phase)
        REDUCE: begin
          remainder <= reduced;
          step <= step - 4'd2;
          bundle <= reduced[5:0];
        end
        MARK: begin
          if (hit) begin
            mask <= mask | hit_bits;
          end
          walk <= walk + 6'd1;
          if (bundle + 6'd1 == count_q) begin
            bundle <= '0;
          end else begin
            bundle <= bundle + 6'd1;
          end
          if (column + 6'd1 == columns_q) begin
            column <= '0;
            row <= row + 3'd1;
            x <= {4'b0, row} + 7'd1;
          end else begin
            column <= column + 6'd1;
            x <= x + {4'b0, rows_q};
          end
        end
        SCAN: begin
          if (mask[scan_rb]) begin
            list[found[3:0]] <= scan_rb;
            found <= found + 6'd1;
          end
          scan_rb <= scan_rb + 5'd1;
        end
        default: begin
        end
      endcase
    end
  end

  assign rb = direct ? first_rb + position : list[position[3:0]];

endmodule
