set design $::env(SCAN_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 767 "no design in $design"
}

# instance names as the netlist writes them, without the escapes of DEF
proc plain {name} {
  string map {\\ {}} $name
}

# chains of each hardened block, from the block's own description
set block_chains {}
set blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}]
foreach entry $blocks {
  if {![regexp {^([^=]+)=(.+)$} $entry -> master path]} {
    utl::error FLW 766 "SCAN_BLOCKS entry $entry is not MASTER=DESCRIPTION"
  }
  if {![file readable $path]} {
    utl::error FLW 766 "no scan chain description of $master: $path"
  }
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set number 0
  set named ""
  foreach line $lines {
    incr number
    if {[regexp {^design: (\S+)$} $line -> named]} {
      continue
    }
    if {[regexp {^chain ([0-9]+): scan_in\[([0-9]+)\] to scan_out\[([0-9]+)\], ([0-9]+) flip-flops, (inverting|non-inverting)$} \
        $line -> chain port_in port_out length polarity]} {
      if {$port_in != $chain || $port_out != $chain} {
        utl::error FLW 766 "$path line $number: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
      }
      dict set block_chains $master $chain [list $length [expr {$polarity eq "inverting"}]]
      continue
    }
    if {$line eq "" || [regexp {^  \S} $line] || [regexp {^not on a chain: [0-9]+ flip-flops$} $line]} {
      continue
    }
    utl::error FLW 766 "$path line $number: cannot parse \"[string range $line 0 60]\""
  }
  if {$named ne $master} {
    utl::error FLW 766 "$path describes design \"$named\", not $master"
  }
  if {![dict exists $block_chains $master]} {
    utl::error FLW 766 "$path holds no chain"
  }
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Every scan input, block scan input and scan_out port that a net reaches,
# directly or through buffers and inverters, with the inversions on the way.
# A flip-flop output also feeds logic, so only these stages count.
proc next_stages {start} {
  set stages {}
  set pending [list [list $start 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net parity
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      utl::error FLW 763 "buffers from net [plain [$start getName]] loop back to net [plain [$net getName]]"
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend stages [list port $index $parity [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend stages [list block $inst $parity "[plain [$inst getName]]/$pin" $index]
        }
      } elseif {$pin eq "SI"} {
        lappend stages [list flop $inst $parity [plain [$inst getName]]]
      } elseif {[regexp {^(BUF|HB[0-9]|CKBUF|INV|CKINV)} [$master getName] -> kind]} {
        set output [output_term $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$parity ^ [string match *INV $kind]}]]
        }
      }
    }
  }
  return $stages
}

# chains by their scan_in ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  utl::error FLW 760 "[$block getName] has no scan_in port"
}

# walk each chain from scan_in to scan_out
set on_chain {}
set lines [list "design: [$block getName]"]
set total 0
foreach chain $chains {
  if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 760 "chain $chain: no port scan_out\[$chain\]"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set where "scan_in\[$chain\]"
  if {$net eq "NULL"} {
    utl::error FLW 761 "chain $chain: break at scan_in\[$chain\], which has no net"
  }
  set members {}
  set length 0
  set inversions 0
  while 1 {
    set stages [next_stages $net]
    if {[llength $stages] == 0} {
      utl::error FLW 761 "chain $chain: break after $where, net [plain [$net getName]] reaches no scan input and no scan_out port"
    }
    if {[llength $stages] > 1} {
      set names [lmap stage [lrange $stages 0 3] {lindex $stage 3}]
      utl::error FLW 762 "chain $chain: fork after $where, net [plain [$net getName]] reaches [llength $stages] stages ([join $names {, }])"
    }
    lassign [lindex $stages 0] kind object parity name index
    set inversions [expr {$inversions + $parity}]

    if {$kind eq "port"} {
      if {$object != $chain} {
        utl::error FLW 764 "chain $chain: ends at scan_out\[$object\] after $where, not at scan_out\[$chain\]"
      }
      break
    }

    if {[dict exists $on_chain $name]} {
      utl::error FLW 763 "chain $chain: loop, $name is reached again after $where (first on chain [dict get $on_chain $name])"
    }
    dict set on_chain $name $chain

    if {$kind eq "flop"} {
      set output [$object findITerm QN]
      if {$output ne "NULL"} {
        incr inversions
      } else {
        set output [$object findITerm Q]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 761 "chain $chain: break at $name, whose output has no net"
      }
      lappend members "  $name"
      incr length
    } else {
      set master [[$object getMaster] getName]
      if {![dict exists $block_chains $master $index]} {
        utl::error FLW 766 "chain $chain: $name enters chain $index of $master, which no description gives"
      }
      lassign [dict get $block_chains $master $index] block_length block_inversions
      set output [$object findITerm "scan_out\[$index\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        utl::error FLW 761 "chain $chain: break at [plain [$object getName]]/scan_out\[$index\], which has no net"
      }
      lappend members "  [plain [$object getName]] $master chain $index, $block_length flip-flops"
      incr length $block_length
      incr inversions $block_inversions
    }
    set net [$output getNet]
    set where $name
  }

  if {$length == 0} {
    utl::error FLW 765 "chain $chain: no flip-flop between scan_in\[$chain\] and scan_out\[$chain\]"
  }
  set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
  lappend lines "chain $chain: scan_in\[$chain\] to scan_out\[$chain\], $length flip-flops, $polarity" {*}$members
  puts "scan chains: chain $chain, $length flip-flops in [llength $members] stages, $polarity"
  incr total $length
}

# scan flip-flops on no chain, such as the spares
set spare {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain [plain [$inst getName]]]} {
    lappend spare "  [plain [$inst getName]]"
  }
}
lappend lines "not on a chain: [llength $spare] flip-flops" {*}[lsort $spare]

set stream [open $::env(SCAN_DESCRIPTION) w]
puts $stream [join $lines \n]
close $stream
puts "scan chains: [$block getName], [llength $chains] chains, $total flip-flops, [llength $spare] scan flip-flops on no chain"
