// Pin capture flops of one DDR lane, three on each edge of the lane clock.
module lane_capture (
  input  logic       lane_clk,
  input  logic [1:0] lane_data,
  input  logic       lane_frame,
  output logic [1:0] rise_data,
  output logic       rise_frame,
  output logic [1:0] fall_data,
  output logic       fall_frame
);

  // These six flops are placed at the pins on their own short tree, so they have no reset and no enable
  always_ff @(posedge lane_clk) begin
    rise_data <= lane_data;
    rise_frame <= lane_frame;
  end

  always_ff @(negedge lane_clk) begin
    fall_data <= lane_data;
    fall_frame <= lane_frame;
  end

endmodule
