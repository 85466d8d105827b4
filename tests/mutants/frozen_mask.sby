[tasks]
prove
reset_payload

[options]
prove: mode prove
prove: depth 2
reset_payload: mode bmc
reset_payload: depth 80

[engines]
prove: smtbmc z3
reset_payload: abc bmc3

[script]
prove: read_slang --top frozen_mask_miter decoder_rank_rom.sv decoder_frozen_mask.sv decoder_frozen_mask_mutant.sv frozen_mask_miter.sv
reset_payload: read_slang -D RESET_PAYLOAD --top frozen_mask_miter decoder_rank_rom.sv decoder_frozen_mask.sv decoder_frozen_mask_mutant.sv frozen_mask_miter.sv
prep -top frozen_mask_miter
memory_map
opt -fast
setundef -zero -init

[files]
decoder_rank_rom.sv
decoder_frozen_mask.sv
decoder_frozen_mask_mutant.sv
frozen_mask_miter.sv
