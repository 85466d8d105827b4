// Read schedule of one symbol: pilots of RB p interleaved with the data of RB p - 1.
module estimator_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        half,
  input  logic [5:0]  n_rb,
  input  logic        per_bundle,
  input  logic        bundle_three,
  input  logic [15:0] phase_start,
  input  logic [15:0] timing_ramp,
  output logic        est_req,
  output logic [9:0]  est_addr,
  input  logic        est_ready,
  output logic        read_accept,
  output logic        read_pilot,
  output logic [7:0]  read_phase
);

  // Period p of 15 slots reads the pilots of RB p and the data of RB p - 1. The filter takes
  // four cycles for a pilot that completes an estimate and twelve after a segment's last
  // pilot, so pilots sit at slots 0, 4 and 8, or at 5, 6 and 7 (compact) where RB p starts a
  // segment of one or two RBs. A data RE is read at least 8 slots after the pilot that
  // completes its estimate, 12 and 16 for the edge estimates after a segment's last pilot.
  logic        busy;
  logic [5:0]  period;
  logic [3:0]  slot;
  logic        compact;
  logic        pilot_position;
  logic        data_position;
  logic [9:0]  pilot_address;
  logic [9:0]  data_address;
  logic [15:0] pilot_phase;
  logic [15:0] data_phase;

  logic pilot_slot;
  logic data_slot;
  logic read_slot;
  logic advance;
  logic last_slot;
  logic data_double_step;

  assign compact = per_bundle && (bundle_three || !period[0]);

  // SLOT PATTERNS
  // The address steps by two after d = 0, 3 and 6 (q goes 0, 2, 3, 4, 6, 7, 8, 10, 11)
  always_comb begin
    pilot_position = 1'b0;
    data_position = 1'b0;
    data_double_step = 1'b0;
    if (compact) begin
      case (slot)
        4'd5, 4'd6, 4'd7: pilot_position = 1'b1;
        4'd1, 4'd8, 4'd11: begin
          data_position = 1'b1;
          data_double_step = 1'b1;
        end
        4'd2, 4'd3, 4'd9, 4'd10, 4'd12, 4'd13: data_position = 1'b1;
        default: ;
      endcase
    end else begin
      case (slot)
        4'd0, 4'd4, 4'd8: pilot_position = 1'b1;
        4'd1, 4'd9, 4'd12: begin
          data_position = 1'b1;
          data_double_step = 1'b1;
        end
        4'd2, 4'd3, 4'd10, 4'd11, 4'd13, 4'd14: data_position = 1'b1;
        default: ;
      endcase
    end
  end

  assign pilot_slot = busy && pilot_position && (period != n_rb);
  assign data_slot = busy && data_position && (period != 6'd0);
  assign read_slot = pilot_slot || data_slot;
  assign advance = busy && (!read_slot || est_ready);
  assign last_slot = (period == n_rb) && (slot == 4'd14);

  assign est_req = read_slot;
  assign est_addr = pilot_slot ? pilot_address : data_address;
  assign read_accept = read_slot && est_ready;
  assign read_pilot = pilot_slot;
  assign read_phase = pilot_slot ? pilot_phase[15:8] : data_phase[15:8];

  // SLOT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      period <= '0;
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      period <= '0;
      slot <= '0;
    end else if (advance) begin
      if (last_slot) begin
        busy <= 1'b0;
      end
      if (slot == 4'd14) begin
        slot <= '0;
        period <= period + 6'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // ADDRESSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_address <= '0;
      data_address <= '0;
    end else if (start) begin
      pilot_address <= {1'b0, half, 8'd0} + {2'b0, half, 7'd0} + 10'd1;
      data_address <= {1'b0, half, 8'd0} + {2'b0, half, 7'd0};
    end else if (read_accept) begin
      if (pilot_slot) begin
        pilot_address <= pilot_address + 10'd4;
      end else begin
        data_address <= data_address + (data_double_step ? 10'd2 : 10'd1);
      end
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (start) begin
      pilot_phase <= phase_start + timing_ramp;
      data_phase <= phase_start;
    end else if (read_accept) begin
      if (pilot_slot) begin
        pilot_phase <= pilot_phase + {timing_ramp[13:0], 2'b00};
      end else if (data_double_step) begin
        data_phase <= data_phase + {timing_ramp[14:0], 1'b0};
      end else begin
        data_phase <= data_phase + timing_ramp;
      end
    end
  end

endmodule
