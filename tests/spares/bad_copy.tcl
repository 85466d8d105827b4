read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

proc first {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}

# The router refuses to change a cell or net held by dont_touch, so each fault lifts the hold and puts it back
proc held {objects value} {
  foreach object $objects { $object setDoNotTouch $value }
}

switch $::env(BAD_CASE) {
  removed {
    set inst [first spare_*_decoder_xor2x2_0]
    set net [[$inst findITerm A] getNet]
    held [list $inst $net] 0
    odb::dbInst_destroy $inst
    held [list $net] 1
  }
  loaded {
    set inst [first spare_*_invx1_0]
    set victim ""
    foreach candidate [$block getInsts] {
      if {[string match NAND2* [[$candidate getMaster] getName]] && ![string match spare_* [$candidate getName]]} {
        set victim $candidate
        break
      }
    }
    set net [odb::dbNet_create $block eco_probe]
    held [list $inst] 0
    [$inst findITerm Y] connect $net
    [$victim findITerm A] disconnect
    [$victim findITerm A] connect $net
    held [list $inst] 1
  }
  floating {
    set inst [first spare_*_aoi22x1_0]
    set net [[$inst findITerm B1] getNet]
    held [list $inst $net] 0
    [$inst findITerm B1] disconnect
    held [list $inst $net] 1
  }
  scan_enable {
    set inst [first spare_*_sdfhx1_0]
    set net [[$inst findITerm SE] getNet]
    held [list $inst $net] 0
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
    held [list $inst $net] 1
  }
  lane_zone {
    set inst [first spare_*_invx1_1]
    set pin [[lindex [[$block findBTerm lane0_data\[0\]] getBPins] 0] getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    $inst setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - 3 * $row_height}]
  }
  east_cluster {
    set last ""
    foreach inst [$block getInsts] {
      if {[regexp {^(spare_[0-9]+_[a-z]+)_} [$inst getName] -> cluster] && [string compare $cluster $last] > 0} { set last $cluster }
    }
    set doomed [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] ${last}_*]
    foreach name $doomed {
      set inst [$block findInst $name]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  unheld {
    held [list [first spare_*_nor2x1_1]] 0
  }
  default {
    error "no fault named $::env(BAD_CASE)"
  }
}
write_db $::env(BAD_DB)
