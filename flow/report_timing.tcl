# Timing by unit after placement

# Read both corners, the placed design and the constraints
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summarize setup at SS and hold at FF
puts "Setup at SS: WNS [format %.1f [worst_slack -max -corner ss]] ps, TNS [format %.1f [total_negative_slack -max -corner ss]] ps"
puts "Hold at FF: worst [format %.1f [worst_slack -min -corner ff]] ps, TNS [format %.1f [total_negative_slack -min -corner ff]] ps"

# Name the unit of a pin or port by its top-level instance
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name /] 0]
}

# Collect the worst path to each failing endpoint at SS
set count $::env(REPORT_PATHS)
set ends [find_timing_paths -path_delay max -corner ss -group_path_count $count \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "Failing setup endpoints at SS, up to $count: [llength $ends]"

set groups {}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set clock [get_name [get_property $end endpoint_clock]]
  set key [list [unit_of $start] [unit_of $finish] $clock]
  set slack [get_property $end slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 $end]
  }
  lassign [dict get $groups $key] number total worst
  dict set groups $key [list [incr number] [expr {$total + $slack}] $worst]
}

# Print the failing endpoints by start unit, end unit and clock
puts ""
puts [format "%-14s %-14s %-8s %9s %10s %10s" from to clock endpoints "worst ps" "total ps"]
set rows {}
dict for {key value} $groups {
  lassign $value number total worst
  lappend rows [list {*}$key $number [get_property $worst slack] $total $worst]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row from to clock number worst total
  puts [format "%-14s %-14s %-8s %9d %10.1f %10.1f" $from $to $clock $number $worst $total]
}

# Describe the worst path of each group: depth and the largest stage delays
puts ""
foreach row [lsort -real -index 4 $rows] {
  lassign $row from to clock number worst total end
  set previous ""
  set depth 0
  set stages {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      incr depth
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin] $cell]
    }
    set previous $arrival
  }
  puts "$from -> $to ($clock), slack [format %.1f $worst] ps, depth $depth"
  puts "  from [get_full_name [get_property $end startpoint]]"
  puts "  to   [get_full_name [get_property $end endpoint]]"
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage delay name cell
    puts [format "  %7.1f ps  %s (%s)" $delay $name $cell]
  }
}
