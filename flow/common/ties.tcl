# Tie cells of the macros' unused inputs, shared. The floorplan's tie repair
# gives every tied input its own tie cell, and the placement's repair merges
# those of standard cells but not those of the SRAMs' test and mask inputs,
# which left about 930 tie cells (6,800 um2) in the partition and 540 in the
# top, each driving one pin. Here the tied inputs of each macro are taken in
# the order of their pins along the macro's edge and given one tie cell for
# each run of up to TIE_SHARE_FANOUT (the library's fanout limit of 8) pins of
# the same value; the other tie cells and their nets go. Run after the tie
# repair of the floorplan and before placement.

proc tie_share_pin_x { iterm } {
  set box [[$iterm getMTerm] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc share_macro_ties { fanout } {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if { $driver ne $inst && [$other isOutputSignal]
             && [string match "sg13g2_tie*" [[$driver getMaster] getName]] } {
          dict lappend groups [[$driver getMaster] getName] [list [tie_share_pin_x $iterm] $iterm $driver]
        }
      }
    }
    dict for {tie pins} $groups {
      set pins [lsort -integer -index 0 $pins]
      for { set first 0 } { $first < [llength $pins] } { incr first $fanout } {
        set run [lrange $pins $first [expr { $first + $fanout - 1 }]]
        set keep [lindex $run 0 2]
        set keep_net [[lindex $run 0 1] getNet]
        incr kept
        foreach pin [lrange $run 1 end] {
          lassign $pin x iterm driver
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $keep_net
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
          incr removed
        }
      }
    }
  }
  puts "ties: macro inputs share $kept tie cells, $removed tie cells removed"
}

share_macro_ties [expr { [info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8 }]
