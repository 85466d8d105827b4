set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# The supply straps and their pins cover the whole strip at this size, so the picture leaves them out
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# PICTURE_HIGHLIGHT names instances to mark, such as spare_* for the spare cells. Selection works only in the main
# window, so the picture is then taken there, with the window hidden again before the script goes on.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  set pattern $::env(PICTURE_HIGHLIGHT)
  gui::show "select -type Inst -name [list $pattern] -highlight 0; save_image -width 1600 [list $image]; gui::hide" false
} else {
  save_image -width 1600 $image
}
exit
