// Shared configuration and result types of the wake-up signal detector.
package wus_pkg;

  // Processing elements of the decoder; the testbench takes its latency bounds from this value
  localparam int DECODER_PES = 4;

  typedef struct packed {
    logic [5:0]       n_rb;
    logic             interleaved;
    logic             bundle6;
    logic [1:0]       interleaver_r;
    logic [8:0]       shift_index;
    logic             per_bundle;
    logic [8:0]       crb_start;
    logic [7:0]       slot;
    logic [3:0]       first_symbol;
    logic [15:0]      dmrs_id;
    logic [15:0]      scrambling_id;
    logic [15:0]      scrambling_rnti;
    logic [15:0]      ps_rnti;
    logic [7:0]       payload_size;
    logic [7:0]       ue_position;
    logic [2:0]       dormancy_width;
    logic             default_wake;
    logic [15:0]      timing_ramp;
    logic [15:0]      frequency;
    logic [2:0]       loop_shift;
    logic [4:0]       llr_shift;
    logic [4:0][11:0] fir_coef;
    logic [7:0]       cand_enable;
    logic [7:0][1:0]  cand_al;
    logic [7:0][3:0]  cand_cce;
  } config_t;

  // Error flags, in ERRORS register order
  typedef struct packed {
    logic overrun;
    logic lanes_out_of_step;
    logic short_symbol;
    logic lane1_frame_error;
    logic lane0_frame_error;
    logic lane1_overflow;
    logic lane0_overflow;
  } errors_t;

  typedef struct packed {
    logic        detected;
    logic        wake;
    logic [4:0]  dormancy;
    logic [2:0]  candidate;
    logic        error;
    errors_t     errors;
    logic [15:0] frequency_out;
    logic [15:0] candidate_cycles;
  } result_t;

  typedef struct packed {
    logic columns;
    logic outside;
    logic no_dci;
    logic no_coreset;
  } arm_cause_t;

  typedef struct packed {
    arm_cause_t causes;
    logic       handshake;
    logic       occasion;
    logic       refused;
  } arm_refusal_t;

endpackage
