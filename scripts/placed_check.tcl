set design $::env(PLACED_DESIGN)
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(PLACED_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "  FAIL $text"
}

puts "[$block getName] from [file tail $design]"

# constraints that match nothing
sta::redirect_string_begin
set sdc_error [catch {read_sdc $::env(PLACED_SDC)} sdc_message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[string match "*not found*" $line]} {
    fail "constraint matches nothing: [string trim $line]"
    incr unmatched
  }
}
if {$sdc_error} {
  fail "constraints not read: $sdc_message"
} elseif {$unmatched == 0} {
  puts "  pass every object of [file tail $::env(PLACED_SDC)] found"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoints [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
foreach pin [lrange $endpoints 0 19] {
  fail "unconstrained endpoint [string trim $pin]"
}
if {[llength $endpoints] == 0} {
  puts "  pass no unconstrained endpoint"
} elseif {[llength $endpoints] > 20} {
  puts "  ... [expr {[llength $endpoints] - 20}] more unconstrained endpoints"
}

# macros inside the core and on the site grid, and a legal placement of all
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] reaches outside the core"
  }
  if {([$box xMin] - $row_x) % $site_width != 0} {
    fail "macro [$inst getName] at x [$box xMin] off the site grid"
  }
}
if {[catch {check_placement -verbose} placement_message]} {
  fail "illegal placement: $placement_message"
} else {
  puts "  pass legal placement of [llength [$block getInsts]] instances, $macros macros"
}

# supply nets and every supply pin
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no supply net $net_name"
  } elseif {[catch {check_power_grid -net $net_name} grid_message]} {
    fail "supply $net_name not connected: $grid_message"
  } else {
    puts "  pass every shape and pin of $net_name connected"
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no $type net"
      }
    }
  }
}
if {$open_pins == 0} {
  puts "  pass every supply pin on its net"
} elseif {$open_pins > 20} {
  puts "  ... [expr {$open_pins - 20}] more supply pins on no net"
}

if {$failures > 0} {
  puts "PLACED CHECK FAIL: $failures"
  exit 1
}
puts "PLACED CHECK PASS"
