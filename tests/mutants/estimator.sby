[tasks]
window induction
lemma pdr
window_bad bad
lemma_bad bad

[options]
induction: mode prove
induction: depth 3
pdr: mode prove
bad: mode bmc
bad: depth 60

[engines]
induction: smtbmc z3
pdr: abc pdr
bad: abc bmc3

[script]
window: read_slang -D INVARIANTS -D CHECK_WINDOW --top pilot_estimator wus_pkg.sv gold_sequence.sv estimator_cosine_table.sv estimator_rotator.sv estimator_dmrs.sv estimator_sequencer.sv estimator_cut.sv pilot_estimator.sv estimator_checks.sv
window_bad: read_slang -D BAD -D CHECK_WINDOW --top pilot_estimator wus_pkg.sv gold_sequence.sv estimator_cosine_table.sv estimator_rotator.sv estimator_dmrs.sv estimator_sequencer.sv estimator_cut.sv pilot_estimator.sv estimator_checks.sv
lemma: read_slang --top dmrs_lemma wus_pkg.sv gold_sequence.sv estimator_dmrs.sv estimator_checks.sv
lemma_bad: read_slang -D BAD --top dmrs_lemma wus_pkg.sv gold_sequence.sv estimator_dmrs.sv estimator_checks.sv
window: hierarchy -top pilot_estimator
window_bad: hierarchy -top pilot_estimator
lemma: hierarchy -top dmrs_lemma
lemma_bad: hierarchy -top dmrs_lemma
setundef -undriven -anyseq
window: prep -top pilot_estimator
window_bad: prep -top pilot_estimator
lemma: prep -top dmrs_lemma
lemma_bad: prep -top dmrs_lemma
memory_map
opt -fast

[files]
wus_pkg.sv
gold_sequence.sv
estimator_cosine_table.sv
estimator_rotator.sv
estimator_dmrs.sv
estimator_sequencer.sv
estimator_cut.sv
pilot_estimator.sv
estimator_checks.sv
