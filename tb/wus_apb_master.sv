module wus_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import wus_tb_pkg::*;

  int      timeout_cycles = 64;
  bit      hold_in_reset;   // keep a transfer going through an APB reset instead of abandoning it
  int      wait_states;
  realtime returned_at = -1.0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
  end

  // Inputs change at the falling edge and outputs are sampled just after it, so both sides see
  // settled values at the rising edge; a transfer ends at the rising edge after pready is seen.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error, output int status);
    read_data = 32'h0;
    error = 1'b0;
    wait_states = 0;
    if ($realtime != returned_at) begin
      @(negedge apb_clk);
    end

    // SETUP
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : $urandom;
    #1ps;
    if (!apb_rst_n && !hold_in_reset) begin
      status = APB_ABANDONED;
      idle();
      return;
    end
    @(negedge apb_clk);

    // ACCESS
    apb_penable = 1'b1;
    forever begin
      #1ps;
      if (!apb_rst_n && !hold_in_reset) begin
        status = APB_ABANDONED;
        idle();
        return;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        status = APB_DONE;
        break;
      end
      if (wait_states >= timeout_cycles) begin
        status = APB_TIMED_OUT;
        idle();
        return;
      end
      @(negedge apb_clk);
      wait_states++;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    returned_at = $realtime;
  endtask

  task automatic idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    returned_at = $realtime;
  endtask

endmodule
