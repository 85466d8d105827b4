module wus_lane_source (
  output logic       lane_clk,
  output logic [1:0] lane_data,
  output logic       lane_frame,
  input  longint     core_cycle
);

  // One lane cycle a queue entry: {data flag, rising frame, rising pair, falling frame, falling pair}
  typedef logic [6:0] item_t;

  item_t  pending[$];
  int     queued;
  bit     in_flight;
  bit     running;
  int     phase_ps;
  int     period_ps = 2712;
  int     hold_ps;
  int     gap_ps;
  longint last_data_cycle;
  longint cycles;

  // CLOCK AND DATA
  // Each bit is valid only 450 ps either side of its edge at 2712 ps (scaled with the period) and random in
  // between, so a capture on the wrong edge or off the edge reads noise.
  initial begin
    item_t item;
    lane_clk = 1'b0;
    lane_data = 2'b00;
    lane_frame = 1'b0;
    wait (running);
    #(phase_ps * 1ps);
    forever begin
      if (!running) begin
        wait (running);
      end
      hold_ps = 450 * period_ps / 2712;
      gap_ps = period_ps / 2 - 2 * hold_ps;
      if (queued > 0) begin
        item = pending.pop_front();
        queued--;
        in_flight = 1'b1;
      end else begin
        item = {1'b0, 1'b0, 2'(($urandom)), 1'b0, 2'(($urandom))};
      end
      lane_frame = item[5];
      lane_data = item[4:3];
      #(hold_ps * 1ps);
      lane_clk = 1'b1;
      cycles++;
      #(hold_ps * 1ps);
      lane_frame = 1'($urandom);
      lane_data = 2'($urandom);
      #(gap_ps * 1ps);
      lane_frame = item[2];
      lane_data = item[1:0];
      #(hold_ps * 1ps);
      lane_clk = 1'b0;
      if (item[6]) begin
        last_data_cycle = core_cycle;
      end
      #(hold_ps * 1ps);
      lane_frame = 1'($urandom);
      lane_data = 2'($urandom);
      in_flight = 1'b0;
      #(gap_ps * 1ps);
    end
  end

  // QUEUE
  task automatic push_item(input item_t item);
    pending.push_back(item);
    queued++;
  endtask

  task automatic push_idle(input int count);
    for (int i = 0; i < count; i++) begin
      push_item({1'b0, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
    end
  endtask

  // Twelve pairs from a rising edge, most significant first, frame on all twelve edges when asked
  task automatic push_re(input bit frame, input logic [23:0] re);
    for (int j = 0; j < 6; j++) begin
      push_item({1'b1, frame, re[23 - 4 * j -: 2], frame, re[21 - 4 * j -: 2]});
    end
  endtask

  task automatic discard();
    pending.delete();
    queued = 0;
  endtask

  task automatic wait_drained();
    wait (queued == 0);
    wait (!in_flight);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge lane_clk);
    end
  endtask

endmodule
