foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# cells that drive a stage of the worst setup paths, one path an endpoint
set counts [dict create]
set stages 0
set paths [find_timing_paths -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_property $pin direction} direction] || $direction ne "output"} {
      continue
    }
    if {[catch {get_property [get_property [get_property $pin instance] liberty_cell] name} cell]} {
      continue
    }
    dict incr counts $cell
    incr stages
  }
}
if {$stages == 0} {
  error "path_cells: no cell stage on the worst paths"
}

set flavours [dict create]
foreach {cell count} $counts {
  regexp {_ASAP7_75t_(\w+)$} $cell -> flavour
  dict incr flavours $flavour $count
}
puts "paths [llength $paths] stages $stages"
foreach {flavour count} [lsort -stride 2 -integer -index 1 -decreasing $flavours] {
  puts [format "flavour %-3s %5d %5.1f%%" $flavour $count [expr {100.0 * $count / $stages}]]
}
foreach {cell count} [lsort -stride 2 -integer -index 1 -decreasing $counts] {
  puts [format "cell %-28s %5d" $cell $count]
}
