[tasks]
prove
given_queue
drift

[options]
prove: mode prove
given_queue: mode prove
prove: depth 3
given_queue: depth 3
drift: mode cover
drift: depth 4
timeout 1500

[engines]
smtbmc yices

[script]
read_rtlil decoder_checked.il
cutpoint -blackbox
given_queue: chformal -assert -assert2assume polar_decoder/u_gate_invariants.queue_filled
drift: chformal -assert -remove
prep -top polar_decoder

[files]
decoder_checked.il
