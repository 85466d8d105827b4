# The final layout as GDS: the cells' own layouts, the SRAMs as empty abstracts
set build $::env(BUILD_DIR)
set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/final/$top.odb
write_gds -tech $platform/KLayout/asap7.lyt -cells [lsort [glob $platform/gds/*.gds]] -allow_empty {^fakeram} $build/final/$top.gds
