[tasks]
hold induction
leaf induction
query pdr
root pdr
hold_bad bad
leaf_bad bad
query_bad bad
root_bad bad

[options]
induction: mode prove
induction: depth 4
pdr: mode prove
bad: mode prove

[engines]
induction: smtbmc z3
pdr: abc pdr
bad: abc pdr

[script]
hold: read_slang -D CHECK_HOLD --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
leaf: read_slang -D CHECK_LEAF --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
query: read_slang -D CHECK_QUERY --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
root: read_slang -D CHECK_ROOT --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
hold_bad: read_slang -D BAD -D CHECK_HOLD --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
leaf_bad: read_slang -D BAD -D CHECK_LEAF --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
query_bad: read_slang -D BAD -D CHECK_QUERY --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
root_bad: read_slang -D BAD -D CHECK_ROOT --top polar_decoder wus_pkg.sv sram_cut.sv gate_cut.sv mask_cut.sv decoder_crc_rom.sv decoder_crc_feed.sv decoder_pe_array.sv decoder_selector.sv polar_decoder.sv decoder_checks.sv
hierarchy -top polar_decoder
setundef -undriven -anyseq
prep -top polar_decoder
memory_map
opt -fast

[files]
wus_pkg.sv
sram_cut.sv
gate_cut.sv
mask_cut.sv
decoder_crc_rom.sv
decoder_crc_feed.sv
decoder_pe_array.sv
decoder_selector.sv
polar_decoder.sv
decoder_checks.sv
