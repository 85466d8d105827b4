# The block's abstract: M1 to M7, where its own signals run, closed over the whole outline, and M8 and M9 blocked at
# the supply straps alone, so that the modem can route between them
set build $::env(BUILD_DIR)
set top $::env(TOP)
read_db $build/final/$top.odb
write_abstract_lef -edge_detail 0 $::env(HANDOFF_DIR)/$top.lef
