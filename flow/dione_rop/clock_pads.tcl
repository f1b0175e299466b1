# a buffer from net input to a new clock net, placed near x y
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } else {
      $iterm connect $input
    }
  }
  return $output
}

# count buffers in front of the input of inst, beside it
proc pad_branch {inst count master} {
  set box [$inst getBBox]
  set input [$inst findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set pad [clock_buffer clock_pad_[incr ::clock_pads] $master [$input getNet] [$box xMin] [$box yMin]]
    $input disconnect
    $input connect $pad
  }
}

# take out the pad in front of the input of inst
proc unpad_branch {inst} {
  set input [$inst findITerm A]
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set upstream [[$pad findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}
