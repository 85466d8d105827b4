// Sub-block interleaver pattern P(i) of TS 38.212 Table 5.4.1.1-1.
module rate_pattern (
  input  logic [4:0] index,
  output logic [4:0] value
);

  always_comb begin
    case (index)
      5'd0:  value = 5'd0;
      5'd1:  value = 5'd1;
      5'd2:  value = 5'd2;
      5'd3:  value = 5'd4;
      5'd4:  value = 5'd3;
      5'd5:  value = 5'd5;
      5'd6:  value = 5'd6;
      5'd7:  value = 5'd7;
      5'd8:  value = 5'd8;
      5'd9:  value = 5'd16;
      5'd10: value = 5'd9;
      5'd11: value = 5'd17;
      5'd12: value = 5'd10;
      5'd13: value = 5'd18;
      5'd14: value = 5'd11;
      5'd15: value = 5'd19;
      5'd16: value = 5'd12;
      5'd17: value = 5'd20;
      5'd18: value = 5'd13;
      5'd19: value = 5'd21;
      5'd20: value = 5'd14;
      5'd21: value = 5'd22;
      5'd22: value = 5'd15;
      5'd23: value = 5'd23;
      5'd24: value = 5'd24;
      5'd25: value = 5'd25;
      5'd26: value = 5'd26;
      5'd27: value = 5'd28;
      5'd28: value = 5'd27;
      5'd29: value = 5'd29;
      5'd30: value = 5'd30;
      default: value = 5'd31;
    endcase
  end

endmodule
