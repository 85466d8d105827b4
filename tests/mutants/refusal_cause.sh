#!/bin/bash
# usage: tests/mutants/refusal_cause.sh BUILD_DIR [MUTANT ...]
# One-bit mutants of the refusal cause of release 2.1, of the core reset abort and status word of release 3.0 and of
# L1's take in release 3.1, each through the control unit bench and then through the bench runs that hold their tests.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "$1")
shift
if [ -n "${RUN_ARGS:-}" ]; then
  runs=("$RUN_ARGS")
else
  runs=("+test=registers,reset_apb,reset_core,arm_check,arm_refusal" "+test=reset_sweep_arm" "+test=reset_sweep_result"
    "+test=reset_after_take")
fi
unit_seeds=${UNIT_SEEDS:-2}
rm -rf "$build"
mkdir -p "$build/source"

# SOURCES
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$build/source/"
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$build/source/design.json")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$build/source/design.json")

# MUTANTS
# name, file under rtl/, sed expression that changes exactly one line
names=()
files=()
edits=()
mutant() {
  names+=("$1")
  files+=("$2")
  edits+=("$3")
}
check=apb_arm_check.sv
regs=apb_regs.sv

# Causes
mutant no_coreset_stuck0 $check 's/arm_causes.no_coreset = n_rb_unset;/arm_causes.no_coreset = 1'"'"'b0;/'
mutant no_dci_enabled_stuck1 $check 's/arm_causes.no_dci = any_enabled &&/arm_causes.no_dci = 1'"'"'b1 \&\&/'
mutant no_dci_payload_stuck0 $check 's/arm_causes.no_dci = any_enabled && payload_unset;/arm_causes.no_dci = any_enabled \&\& 1'"'"'b0;/'
mutant outside_stuck0 $check 's/arm_causes.outside = |outside;/arm_causes.outside = 1'"'"'b0;/'
mutant columns_enabled_stuck1 $check 's/arm_causes.columns = any_enabled &&/arm_causes.columns = 1'"'"'b1 \&\&/'
mutant columns_interleaved_stuck1 $check 's/any_enabled && settings.interleaved && columns_bad;/any_enabled \&\& 1'"'"'b1 \&\& columns_bad;/'
mutant columns_bad_stuck0 $check 's/any_enabled && settings.interleaved && columns_bad;/any_enabled \&\& settings.interleaved \&\& 1'"'"'b0;/'

# Load
mutant load_respond_stuck1 $regs 's/assign arm_refused = respond &&/assign arm_refused = 1'"'"'b1 \&\&/'
mutant load_write_stuck1 $regs 's/arm_refused = respond && apb_pwrite &&/arm_refused = respond \&\& 1'"'"'b1 \&\&/'
mutant load_arm_write_stuck1 $regs 's/apb_pwrite && arm_write && (busy || arm_bad);/apb_pwrite \&\& 1'"'"'b1 \&\& (busy || arm_bad);/'
mutant load_busy_stuck0 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (1'"'"'b0 || arm_bad);/'
mutant load_arm_bad_stuck0 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (busy || 1'"'"'b0);/'
mutant load_busy_and $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& (busy \&\& arm_bad);/'
# An accepted arm clears in its access phase what its setup loaded, so only a master that drops a transfer shows it
mutant load_refusal_stuck1 $regs 's/arm_write && (busy || arm_bad);/arm_write \&\& 1'"'"'b1;/'

# Stored fields
mutant stored_refused_stuck0 $regs 's/arm_refusal.refused <= 1.b1;/arm_refusal.refused <= 1'"'"'b0;/'
mutant stored_occasion_stuck0 $regs 's/arm_refusal.occasion <= occasion_active;/arm_refusal.occasion <= 1'"'"'b0;/'
mutant stored_occasion_stuck1 $regs 's/arm_refusal.occasion <= occasion_active;/arm_refusal.occasion <= 1'"'"'b1;/'
mutant stored_handshake_core_stuck0 $regs 's/arm_refusal.handshake <= core_clear_pending |/arm_refusal.handshake <= 1'"'"'b0 |/'
mutant stored_handshake_apb_stuck0 $regs 's/arm_refusal.handshake <= core_clear_pending | apb_clear_pending;/arm_refusal.handshake <= core_clear_pending | 1'"'"'b0;/'
mutant stored_handshake_stuck1 $regs 's/arm_refusal.handshake <= core_clear_pending | apb_clear_pending;/arm_refusal.handshake <= 1'"'"'b1;/'
mutant stored_no_coreset_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1110;/'
mutant stored_no_dci_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1101;/'
mutant stored_outside_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b1011;/'
mutant stored_columns_stuck0 $regs 's/arm_refusal.causes <= arm_causes;/arm_refusal.causes <= arm_causes \& 4'"'"'b0111;/'

# Reset and clear
# The first two take the line after the reset test, the last three the clear between the load and its zero
mutant reset_missing $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)arm_refusal <= .0;/\1arm_refusal <= arm_refusal;/}'
mutant reset_refused_set $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)arm_refusal <= .0;/\1arm_refusal <= 7'"'"'h01;/}'
mutant clear_strobe_stuck0 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (1'"'"'b0 \&\& arm_write)/'
mutant clear_strobe_stuck1 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (1'"'"'b1 \&\& arm_write)/'
mutant clear_arm_write_stuck1 $regs '/arm_refusal.causes <= arm_causes;/,/arm_refusal <= .0;/s/if (write_strobe && arm_write)/if (write_strobe \&\& 1'"'"'b1)/'

# Identification and decode
mutant id_bit5_stuck0 $regs 's/ID_VALUE = 32.h5755_5331;/ID_VALUE = 32'"'"'h5755_5311;/'
mutant mapped_end $regs 's/(word_address <= ADDR_ARM_REFUSAL)/(word_address < ADDR_ARM_REFUSAL)/'
mutant read_only_stuck0 $regs 's/ || (word_address == ADDR_ARM_REFUSAL);/ || 1'"'"'b0;/'

# Read data
mutant read_item_bit4 $regs 's/^\( *\)ADDR_ARM_REFUSAL: begin/\1ADDR_ARM_REFUSAL ^ 10'"'"'h010: begin/'
for bit in 0 1 2 3 4 5 6; do
  mutant read_bit${bit}_stuck0 $regs 's/read_data\[6:0\] = arm_refusal;/read_data[6:0] = arm_refusal \& 7'"'"'h'"$(printf %02X $((0x7F ^ (1 << bit))))"';/'
done

# Arm held open until its occasion ends
mutant abort_open_stuck1 $regs 's/assign core_abort = awaiting_result \&\&/assign core_abort = 1'"'"'b1 \&\&/'
mutant abort_pending_stuck0 $regs 's/core_abort = awaiting_result \&\& core_clear_pending \&\&/core_abort = awaiting_result \&\& 1'"'"'b0 \&\&/'
mutant abort_over_gate_stuck1 $regs 's/core_clear_pending \&\& !occasion_over;/core_clear_pending \&\& 1'"'"'b1;/'
mutant open_reset_missing $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)awaiting_result <= 1.b0;/\1awaiting_result <= awaiting_result;/}'
mutant open_set_stuck0 $regs 's/awaiting_result <= 1.b1;/awaiting_result <= 1'"'"'b0;/'
mutant open_abort_clear_stuck0 $regs 's/end else if (core_abort || occasion_over) begin/end else if (1'"'"'b0 || occasion_over) begin/'
mutant open_over_stuck0 $regs 's/end else if (core_abort || occasion_over) begin/end else if (core_abort || 1'"'"'b0) begin/'
mutant over_result_in_stuck1 $regs 's/assign occasion_over = result_in \&\& result_taken_sync;/assign occasion_over = 1'"'"'b1 \&\& result_taken_sync;/'
mutant over_taken_stuck0 $regs 's/assign occasion_over = result_in \&\& result_taken_sync;/assign occasion_over = result_in \&\& 1'"'"'b0;/'
mutant over_taken_stuck1 $regs 's/assign occasion_over = result_in \&\& result_taken_sync;/assign occasion_over = result_in \&\& 1'"'"'b1;/'
mutant result_in_reset_missing $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)result_in <= 1.b0;/\1result_in <= result_in;/}'
mutant result_in_clear_stuck1 $regs '/end else if (write_strobe \&\& arm_write) begin/{n;s/^\( *\)result_in <= 1.b0;/\1result_in <= 1'"'"'b1;/}'
mutant result_in_set_stuck0 $regs 's/result_in <= 1.b1;/result_in <= 1'"'"'b0;/'

# Abort in RESULT and ERRORS[7]
mutant valid_abort_stuck0 $regs 's/end else if (result_load || (core_abort \&\& !result_in)) begin/end else if (result_load || (1'"'"'b0 \&\& !result_in)) begin/'
mutant valid_result_in_stuck1 $regs 's/end else if (result_load || (core_abort \&\& !result_in)) begin/end else if (result_load || (core_abort \&\& 1'"'"'b1)) begin/'
mutant fields_abort_stuck0 $regs 's/end else if (core_abort \&\& !result_in) begin/end else if (1'"'"'b0 \&\& !result_in) begin/'
mutant fields_result_in_stuck1 $regs 's/end else if (core_abort \&\& !result_in) begin/end else if (core_abort \&\& 1'"'"'b1) begin/'
mutant abort_detected_stuck1 $regs '/end else if (core_abort \&\& !result_in) begin/,/^    end$/s/result_detected <= 1.b0;/result_detected <= 1'"'"'b1;/'
mutant abort_wake_inverted $regs 's/result_wake <= settings.default_wake;/result_wake <= !settings.default_wake;/'
mutant abort_dormancy_bit0 $regs '/end else if (core_abort \&\& !result_in) begin/,/^    end$/s/result_dormancy <= .0;/result_dormancy <= 5'"'"'d1;/'
mutant abort_candidate_bit0 $regs '/end else if (core_abort \&\& !result_in) begin/,/^    end$/s/result_candidate <= .0;/result_candidate <= 3'"'"'d1;/'
mutant abort_error_stuck0 $regs 's/result_error <= 1.b1;/result_error <= 1'"'"'b0;/'
mutant abort_cycles_bit0 $regs '/end else if (core_abort \&\& !result_in) begin/,/^    end$/s/candidate_cycles <= .0;/candidate_cycles <= 16'"'"'d1;/'
mutant error7_reset_missing $regs '/if (!apb_rst_n) begin/{n;s/^\( *\)error_core_reset <= 1.b0;/\1error_core_reset <= error_core_reset;/}'
mutant error7_set_stuck0 $regs 's/error_core_reset <= 1.b1;/error_core_reset <= 1'"'"'b0;/'
mutant error7_clear_stuck0 $regs 's/end else if (errors_write \&\& apb_pwdata\[7\]) begin/end else if (1'"'"'b0 \&\& apb_pwdata[7]) begin/'
mutant error7_clear_bit_stuck1 $regs 's/end else if (errors_write \&\& apb_pwdata\[7\]) begin/end else if (errors_write \&\& 1'"'"'b1) begin/'
mutant error7_read_stuck0 $regs 's/read_data\[7\] = error_core_reset;/read_data[7] = 1'"'"'b0;/'

# Arm request and busy
mutant arm_req_clear_stuck0 $regs '/ARM HANDSHAKE/,/REFUSAL CAUSE/s/end else if (core_clear_req_sync) begin/end else if (1'"'"'b0) begin/'
mutant arm_req_running_stuck0 $regs 's/end else if (running_sync) begin/end else if (1'"'"'b0) begin/'
mutant busy_arm_req_stuck0 $regs 's/assign occasion_active = arm_req | running_sync;/assign occasion_active = 1'"'"'b0 | running_sync;/'
mutant busy_running_stuck0 $regs 's/assign occasion_active = arm_req | running_sync;/assign occasion_active = arm_req | 1'"'"'b0;/'

# Status word in the core: reset terms and the gates on the APB clear request
control=occasion_control.sv
mutant running_reset_hold $control 's/occasion_running <= occasion_running \& !core_clear_req;/occasion_running <= occasion_running \& 1'"'"'b1;/'
mutant running_reset_drop $control 's/occasion_running <= occasion_running \& !core_clear_req;/occasion_running <= occasion_running \& 1'"'"'b0;/'
mutant running_reset_rise $control 's/occasion_running <= occasion_running \& !core_clear_req;/occasion_running <= 1'"'"'b1 \& !core_clear_req;/'
mutant result_req_reset_hold $control 's/result_req <= result_req \& !core_clear_req;/result_req <= result_req \& 1'"'"'b1;/'
mutant result_req_reset_drop $control 's/result_req <= result_req \& !core_clear_req;/result_req <= result_req \& 1'"'"'b0;/'
mutant ack_reset_hold $control 's/apb_clear_ack <= apb_clear_ack \& !core_clear_req;/apb_clear_ack <= apb_clear_ack \& 1'"'"'b1;/'
mutant ack_reset_drop $control 's/apb_clear_ack <= apb_clear_ack \& !core_clear_req;/apb_clear_ack <= apb_clear_ack \& 1'"'"'b0;/'
mutant ack_request_stuck0 $control 's/apb_clear_ack <= apb_clear_req_sync \& !result_req;/apb_clear_ack <= 1'"'"'b0 \& !result_req;/'
mutant ack_result_gate_stuck1 $control 's/apb_clear_ack <= apb_clear_req_sync \& !result_req;/apb_clear_ack <= apb_clear_req_sync \& 1'"'"'b1;/'
mutant clear_apb_gate_stuck1 $control 's/end else if (core_clear_ack_sync \&\& !apb_clear_req_sync) begin/end else if (core_clear_ack_sync \&\& 1'"'"'b1) begin/'
mutant clear_apb_gate_stuck0 $control 's/end else if (core_clear_ack_sync \&\& !apb_clear_req_sync) begin/end else if (core_clear_ack_sync \&\& 1'"'"'b0) begin/'
mutant running_fall_apb_gate_stuck1 $control 's/(state == IDLE) \&\& !arm_req_sync \&\& !apb_clear_req_sync \&\&/(state == IDLE) \&\& !arm_req_sync \&\& 1'"'"'b1 \&\&/'
mutant running_fall_arm_gate_stuck1 $control 's/(state == IDLE) \&\& !arm_req_sync \&\& !apb_clear_req_sync \&\&/(state == IDLE) \&\& 1'"'"'b1 \&\& !apb_clear_req_sync \&\&/'

# L1's take in the core: the running gate, the take flag, result_taken and the other bits' edges that hold it
mutant running_fall_taken_stuck1 $control 's/(result_taken || !l1_took);/(1'"'"'b1 || !l1_took);/'
mutant running_fall_taken_stuck0 $control 's/(result_taken || !l1_took);/(1'"'"'b0 || !l1_took);/'
mutant running_fall_no_take_stuck0 $control 's/(result_taken || !l1_took);/(result_taken || 1'"'"'b0);/'
mutant take_deliver_stuck1 $control 's/assign l1_take = (state == DELIVER) \&\&/assign l1_take = 1'"'"'b1 \&\&/'
mutant take_ready_stuck1 $control 's/assign l1_take = (state == DELIVER) \&\& l1_valid \&\& l1_ready;/assign l1_take = (state == DELIVER) \&\& l1_valid \&\& 1'"'"'b1;/'
mutant took_reset_missing $control '/if (!rst_n) begin/{n;s/^\( *\)l1_took <= 1.b0;/\1l1_took <= l1_took;/}'
mutant took_accept_stuck1 $control '/end else if (accept) begin/{n;s/^\( *\)l1_took <= 1.b0;/\1l1_took <= 1'"'"'b1;/}'
mutant took_set_stuck0 $control 's/l1_took <= 1.b1;/l1_took <= 1'"'"'b0;/'
mutant taken_rise_took_stuck0 $control 's/end else if ((l1_took || l1_take) \&\& !status_falls) begin/end else if ((1'"'"'b0 || l1_take) \&\& !status_falls) begin/'
mutant taken_rise_take_stuck0 $control 's/end else if ((l1_took || l1_take) \&\& !status_falls) begin/end else if ((l1_took || 1'"'"'b0) \&\& !status_falls) begin/'
mutant taken_rise_falls_gate_stuck1 $control 's/end else if ((l1_took || l1_take) \&\& !status_falls) begin/end else if ((l1_took || l1_take) \&\& 1'"'"'b1) begin/'
mutant taken_fall_took_stuck1 $control 's/end else if (!l1_took \&\& !l1_take \&\& !status_rises/end else if (1'"'"'b1 \&\& !l1_take \&\& !status_rises/'
mutant taken_fall_take_stuck1 $control 's/end else if (!l1_took \&\& !l1_take \&\& !status_rises/end else if (!l1_took \&\& 1'"'"'b1 \&\& !status_rises/'
mutant taken_fall_rises_gate_stuck1 $control 's/\&\& !l1_take \&\& !status_rises \&\& !(core_clear_req/\&\& !l1_take \&\& 1'"'"'b1 \&\& !(core_clear_req/'
mutant taken_fall_clear_gate_stuck1 $control 's/\&\& !(core_clear_req \&\& !core_clear_ack_sync)) begin/\&\& 1'"'"'b1) begin/'
mutant taken_fall_ack_gate_stuck1 $control 's/\&\& !(core_clear_req \&\& !core_clear_ack_sync)) begin/\&\& !(core_clear_req \&\& 1'"'"'b1)) begin/'
mutant rises_accept_stuck0 $control 's/assign status_rises = (accept \&\& !occasion_running)/assign status_rises = (1'"'"'b0 \&\& !occasion_running)/'
mutant rises_offer_stuck0 $control 's/|| (offer \&\& !result_req \&\& !apb_clear_req_sync)/|| (1'"'"'b0 \&\& !result_req \&\& !apb_clear_req_sync)/'
mutant rises_ack_stuck0 $control 's/|| (apb_clear_req_sync \&\& !result_req \&\& !apb_clear_ack);/|| (1'"'"'b0 \&\& !result_req \&\& !apb_clear_ack);/'
mutant falls_running_stuck0 $control 's/assign status_falls = (occasion_running \&\& running_fall \&\& !accept)/assign status_falls = (1'"'"'b0 \&\& running_fall \&\& !accept)/'
mutant falls_result_req_stuck0 $control 's/|| (result_req \&\& (apb_clear_req_sync || result_ack_sync))/|| (1'"'"'b0 \&\& (apb_clear_req_sync || result_ack_sync))/'
mutant falls_ack_stuck0 $control 's/|| (apb_clear_ack \&\& !(apb_clear_req_sync \&\& !result_req))/|| (1'"'"'b0 \&\& !(apb_clear_req_sync \&\& !result_req))/'
mutant falls_clear_stuck0 $control 's/|| (core_clear_req \&\& core_clear_ack_sync \&\& !apb_clear_req_sync);/|| (1'"'"'b0 \&\& core_clear_ack_sync \&\& !apb_clear_req_sync);/'

# Core reset: an unshown take goes into result_taken one edge ahead of the clear request
mutant clear_reset_stuck1 $control 's/core_clear_req <= core_clear_req | !take_unshown;/core_clear_req <= 1'"'"'b1;/'
mutant clear_reset_hold_stuck0 $control 's/core_clear_req <= core_clear_req | !take_unshown;/core_clear_req <= 1'"'"'b0 | !take_unshown;/'
mutant clear_reset_unshown_stuck1 $control 's/core_clear_req <= core_clear_req | !take_unshown;/core_clear_req <= core_clear_req | 1'"'"'b0;/'
mutant unshown_took_stuck0 $control 's/assign take_unshown = (l1_took || l1_take) \&\& !result_taken;/assign take_unshown = (1'"'"'b0 || l1_take) \&\& !result_taken;/'
mutant unshown_take_stuck0 $control 's/assign take_unshown = (l1_took || l1_take) \&\& !result_taken;/assign take_unshown = (l1_took || 1'"'"'b0) \&\& !result_taken;/'
mutant unshown_shown_stuck1 $control 's/assign take_unshown = (l1_took || l1_take) \&\& !result_taken;/assign take_unshown = (l1_took || l1_take) \&\& 1'"'"'b1;/'
mutant taken_reset_keep_stuck0 $control 's/result_taken <= (result_taken | (!core_clear_req/result_taken <= (1'"'"'b0 | (!core_clear_req/'
mutant taken_reset_rise $control 's/result_taken <= (result_taken | (!core_clear_req/result_taken <= (1'"'"'b1 | (!core_clear_req/'
mutant taken_reset_guard_stuck1 $control 's/(result_taken | (!core_clear_req \& (l1_took | l1_take)))/(result_taken | (1'"'"'b1 \& (l1_took | l1_take)))/'
mutant taken_reset_took_stuck0 $control 's/(result_taken | (!core_clear_req \& (l1_took | l1_take)))/(result_taken | (!core_clear_req \& (1'"'"'b0 | l1_take)))/'
mutant taken_reset_take_stuck0 $control 's/(result_taken | (!core_clear_req \& (l1_took | l1_take)))/(result_taken | (!core_clear_req \& (l1_took | 1'"'"'b0)))/'
mutant taken_reset_hold $control 's/ \& !(core_clear_req \& core_clear_ack_sync);/ \& 1'"'"'b1;/'
mutant taken_reset_drop $control 's/ \& !(core_clear_req \& core_clear_ack_sync);/ \& 1'"'"'b0;/'
mutant taken_reset_clear_gate_stuck1 $control 's/ \& !(core_clear_req \& core_clear_ack_sync);/ \& !(1'"'"'b1 \& core_clear_ack_sync);/'
mutant taken_reset_ack_gate_stuck1 $control 's/ \& !(core_clear_req \& core_clear_ack_sync);/ \& !(core_clear_req \& 1'"'"'b1);/'

# KNOWN SURVIVORS
# Any survivor missing here fails the probe
declare -A known=(
  [load_refusal_stuck1]="loaded in an accepted arm's setup phase and cleared by its write strobe, so seen only by a master that drops a transfer"
  [result_in_reset_missing]="read only while awaiting_result is set, which an APB reset clears and only an accepted arm sets, on the edge that clears result_in"
  [running_fall_arm_gate_stuck1]="the arm request falls on the APB side no later than the result acknowledge rises, and running can fall only two core edges after the core sees that acknowledge"
  [running_fall_taken_stuck1]="a fall can hold result_taken off on the edge of L1's transfer only, so it is high from the next edge on, and running falls two edges after the transfer at the earliest"
  [running_fall_no_take_stuck0]="running is high in IDLE only after DELIVER, which the core leaves only after L1's transfer, so l1_took is set whenever the term could count"
  [take_deliver_stuck1]="l1_valid rises as the core enters DELIVER and the core leaves DELIVER only after it falls, so no transfer happens in another state"
  [taken_fall_take_stuck1]="result_taken falls within two edges of an accept and L1's first transfer comes three edges after it at the earliest, so a transfer with l1_took low finds result_taken low"
  [rises_accept_stuck0]="an accept finds l1_took set unless a core reset came since the last occasion, and then result_taken fell no later than core_clear_req, which the accept waits for"
  [rises_offer_stuck0]="result_req rises in DELIVER, by when result_taken has fallen for this occasion or l1_took keeps it from falling"
  [falls_running_stuck0]="running falls with l1_took set only once result_taken is high, and l1_take holds only in DELIVER, so the term never decides a rise"
  [falls_clear_stuck0]="core_clear_req is high out of reset only between a core reset and its acknowledge, when l1_took and l1_take are both low"
  [clear_reset_hold_stuck0]="core_clear_req rises only on a core reset edge, which clears l1_took and the state, and no accept comes while it is high, so it never meets an unshown take after the first reset edge from power-up"
  [taken_reset_guard_stuck1]="the guard counts only with core_clear_req high and a take recorded or made, which never meet after the first reset edge from power-up, since core_clear_req rises only on a reset edge and blocks the accept"
)

# BUILD AND RUN
# The bench builds without optimization, which is several times faster to build. Each mutant goes through the
# control unit bench first, and the bench runs of one mutant go on while the next one is built, so that the probe
# keeps to four threads.
build_bench() {
  local rtl=$1
  local obj=$2
  local sources=()
  for file in $design_files; do
    sources+=("$rtl/${file#rtl/}")
  done
  for file in $bench_files; do
    sources+=("$build/source/$file")
  done
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module wus_tb -Mdir "$obj" -o bench \
    "$rtl"/models/*.sv "${sources[@]}" > "$obj.log" 2>&1
}

# The runs in turn until one fails; a run passes only on its last BENCH line
run_bench() {
  local obj=$1
  local index=0
  for args in "${runs[@]}"; do
    (cd "$root" && timeout 600 "$obj/bench" $args +period_ns=1.111) > "$obj.run$index.log" 2>&1
    if [ "$(grep "^BENCH" "$obj.run$index.log" | tail -1)" != "BENCH PASS" ]; then
      return 1
    fi
    index=$((index + 1))
  done
}

run_unit() {
  RTL_DIR=$1 BUILD_DIR=$2 SEEDS=$unit_seeds JOBS=3 bash "$root/tests/units/control/run.sh" > "$2.log" 2>&1
}

for name in "$@"; do
  if [[ ! " ${names[*]} " =~ " $name " ]]; then
    echo "mutant probe: FAIL (no mutant named $name)"
    exit 1
  fi
done

if ! run_unit "$build/source/rtl" "$build/original_unit"; then
  echo "mutant probe: FAIL (the original fails the control unit bench, see $build/original_unit.log)"
  exit 1
fi
if ! build_bench "$build/source/rtl" "$build/original"; then
  echo "mutant probe: FAIL (the original does not build, see $build/original.log)"
  exit 1
fi
if ! run_bench "$build/original"; then
  echo "mutant probe: FAIL (the original fails a bench run, see $build/original.run*.log)"
  exit 1
fi

verdicts=()
running=-1
collect() {
  if [ "$running" -ge 0 ]; then
    if wait "$run_pid"; then
      verdicts[$running]=survived
    else
      verdicts[$running]="caught by the bench"
    fi
    running=-1
  fi
}

chosen=()
for index in "${!names[@]}"; do
  if [ $# -gt 0 ] && [[ ! " $* " =~ " ${names[$index]} " ]]; then
    continue
  fi
  chosen+=("$index")
  name=${names[$index]}
  mkdir -p "$build/$name"
  cp -r "$build/source/rtl" "$build/$name/"
  target="$build/$name/rtl/${files[$index]}"
  sed -i "${edits[$index]}" "$target"
  if [ "$(diff "$build/source/rtl/${files[$index]}" "$target" | grep -c "^>")" -ne 1 ]; then
    verdicts[$index]=broken
  elif ! run_unit "$build/$name/rtl" "$build/$name/unit"; then
    if grep -q "^%Error" "$build/$name/unit/build.log" 2> /dev/null; then
      verdicts[$index]=broken
    else
      verdicts[$index]="caught by the unit bench"
    fi
  elif ! build_bench "$build/$name/rtl" "$build/$name/obj"; then
    verdicts[$index]=broken
  else
    collect
    run_bench "$build/$name/obj" &
    run_pid=$!
    running=$index
  fi
done
collect

# TABLE
caught=0
survived=0
broken=0
unknown=()
: > "$build/table.txt"
for index in "${chosen[@]}"; do
  name=${names[$index]}
  verdict=${verdicts[$index]}
  case $verdict in
    caught*) caught=$((caught + 1)) ;;
    survived)
      survived=$((survived + 1))
      if [ -z "${known[$name]:-}" ]; then
        unknown+=("$name")
      fi
      ;;
    *) broken=$((broken + 1)) ;;
  esac
  line=$(diff "$build/source/rtl/${files[$index]}" "$build/$name/rtl/${files[$index]}" | grep "^>" | sed 's/^> *//')
  printf "%-25s %-29s %-20s %s\n" "$verdict" "$name" "${files[$index]}" "$line" | tee -a "$build/table.txt"
done

for index in "${chosen[@]}"; do
  name=${names[$index]}
  if [ -n "${known[$name]:-}" ]; then
    echo "known survivor $name (${verdicts[$index]}): ${known[$name]}"
  fi
done
for name in "${unknown[@]}"; do
  echo "survivor not known: $name"
done

total=${#chosen[@]}
if [ "$total" -eq 0 ] || [ "${#unknown[@]}" -gt 0 ] || [ "$broken" -gt 0 ]; then
  verdict=FAIL
else
  verdict=PASS
fi
echo "mutant probe: $caught of $total caught, $survived survived ($((survived - ${#unknown[@]})) known," \
  "${#unknown[@]} not known, $broken not made or not built), $verdict"
[ "$verdict" = PASS ]
