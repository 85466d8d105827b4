[options]
mode prove
depth 3
timeout 1500

[engines]
smtbmc yices

[script]
read_rtlil decoder_checked.il
cutpoint -blackbox
prep -top polar_decoder

[files]
decoder_checked.il
