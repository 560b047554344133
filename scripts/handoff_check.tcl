# Read-back of the hand-off views

set dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_CHECK_STEP)
set lef $::env(HANDOFF_CHECK_LEF)
set failures 0

# Differences between a view and the flat figures may only come from the
# rounding of the written numbers, 0.001 ps in the figures and 0.00001 ps in
# the Liberty file, because every view is anchored to those figures
set tolerance_ps 0.01

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok   $message"
  } else {
    puts "  FAIL $message"
    incr ::failures
  }
}

proc finish {label} {
  if {$::failures} {
    puts "handoff-check: $label FAIL ($::failures misses)"
    exit 1
  }
  puts "handoff-check: $label PASS"
  exit 0
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Pin order rows: edge, port, bits, layers, first and last centre
proc pin_order {path} {
  set items {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s+(?:\* )?- (.*)$} $line -> item]} {
      lappend items [string trim $item]
    }
  }
  if {[llength $items] < 10 || [llength $items] % 5} {
    error "$path: no five-column pin table"
  }
  set rows {}
  foreach {edge port layers from to} [lrange $items 5 end] {
    set port [string trim $port `]
    if {[regexp {^(\S+)\[(\d+)\] to \[(\d+)\]$} $port -> base first last]} {
      set stride [expr {$last >= $first ? 1 : -1}]
      set bits {}
      for {set i $first} {$i != $last + $stride} {incr i $stride} {
        lappend bits "$base\[$i\]"
      }
    } elseif {[regexp {^\S+$} $port]} {
      set bits [list $port]
    } else {
      error "$path: unreadable port '$port'"
    }
    lappend rows [dict create edge $edge group $port bits $bits layers $layers from $from to $to]
  }
  return $rows
}

proc lef_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
    dict set pins [$mterm getName] [dict create type [$mterm getSigType] \
      direction [string tolower [$mterm getIoType]] boxes $boxes]
  }
  return $pins
}

puts "handoff-check: reading $lef"
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster alf_est]
if {$master eq "NULL"} {
  puts "  FAIL $lef has no macro alf_est"
  incr failures
  finish $step
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set pins [lef_pins $master]
set rows [pin_order $::env(HANDOFF_PIN_ORDER)]

# Abstract: outline, pin order and supplies
if {$step eq "abstract"} {
  if {![regexp {The die is ([\d.]+) um x ([\d.]+) um} [read_text $::env(HANDOFF_PLAN)] -> width height]} {
    error "$::env(HANDOFF_PLAN): no die size"
  }
  set lef_width [expr {[$master getWidth] / double($dbu)}]
  set lef_height [expr {[$master getHeight] / double($dbu)}]
  check {[$master getType] eq "BLOCK"} "macro class [$master getType]"
  check {abs($lef_width - $width) < 0.0005 && abs($lef_height - $height) < 0.0005} \
    "outline $lef_width x $lef_height um against the plan's $width x $height um"

  # Every port on its edge and layers, in order between the table's centres
  set listed {}
  foreach row $rows {
    set edge [dict get $row edge]
    set layers [dict get $row layers]
    set positions {}
    set misses {}
    foreach bit [dict get $row bits] {
      lappend listed $bit
      if {![dict exists $pins $bit]} {
        lappend misses "$bit missing"
        continue
      }
      set boxes [dict get $pins $bit boxes]
      if {![llength $boxes]} {
        lappend misses "$bit has no shape"
        continue
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend misses "$bit on $layer"
        }
      }
      set box [lindex $boxes 0]
      if {$edge eq "south"} {
        set touches [expr {[$box yMin] == 0}]
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {$edge eq "west"} {
        set touches [expr {[$box xMin] == 0}]
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        error "pin order: unexpected edge $edge"
      }
      if {!$touches} {
        lappend misses "$bit off the $edge edge"
      }
      lappend positions $position
    }
    if {[llength $positions] == [llength [dict get $row bits]]} {
      set first [lindex $positions 0]
      set last [lindex $positions end]
      if {abs($first - [dict get $row from]) > 0.0005 || abs($last - [dict get $row to]) > 0.0005} {
        lappend misses [format "centres %.3f to %.3f" $first $last]
      }
      foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        if {$b <= $a} {
          lappend misses [format "out of order at %.3f" $b]
          break
        }
      }
    }
    check {![llength $misses]} "[format %-24s [dict get $row group]] $edge [join $layers /] [dict get $row from] to [dict get $row to] um[expr {[llength $misses] ? ": [join [lrange $misses 0 2] {, }]" : ""}]"
  }

  # No pin beyond the table but the supplies
  set extra {}
  set supplies {}
  dict for {name pin} $pins {
    if {[dict get $pin type] in {POWER GROUND}} {
      lappend supplies $name
    } elseif {$name ni $listed} {
      lappend extra $name
    }
  }
  check {![llength $extra]} "no signal pin outside the pin order[expr {[llength $extra] ? ": [join [lrange $extra 0 4] {, }]" : ""}]"

  # Supplies on M9
  set types {}
  foreach name $supplies {
    set layers [lsort -unique [lmap box [dict get $pins $name boxes] {[$box getTechLayer] getName}]]
    lappend types [dict get $pins $name type]
    check {$layers eq "M9"} "supply $name ([dict get $pins $name type]) on [join $layers /], [llength [dict get $pins $name boxes]] straps"
  }
  check {"POWER" in $types && "GROUND" in $types} "power and ground pins present"
  finish "abstract"
}

# Timing: the view of one mode and corner, read by a timer around one instance
set view $::env(HANDOFF_CHECK_VIEW)
set mode [lindex [split $view _] 0]
set flat $dir/check/alf_est_$view.flat.tsv
foreach side {max min} kind {late early} {
  set library $dir/alf_est_${view}_$kind.lib
  puts "handoff-check: reading $library for the $side analysis"
  read_liberty -$side $library
  check {[llength [get_lib_cells -quiet alf_est_${view}_$kind/alf_est]] == 1} "library alf_est_${view}_$kind holds cell alf_est"
}

# Wrap the cell in a top level with one port per pin
set buses {}
dict for {name pin} $pins {
  if {[dict get $pin type] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set bits [expr {[dict exists $buses $base] ? [dict get $buses $base bits] : {}}]
    dict set buses $base [dict create direction [dict get $pin direction] bits [lappend bits $index]]
  } else {
    dict set buses $name [dict create direction [dict get $pin direction] bits {}]
  }
}
set top $dir/check/alf_est_top_$view.v
set file [open $top w]
puts $file "module alf_est_top ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  set bits [dict get $bus bits]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  [dict get $bus direction] $range$name;"
}
puts $file "  alf_est block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design alf_est_top

# Every LEF pin is a Liberty pin with the same direction
foreach kind {late early} {
  set liberty {}
  set ports [[get_lib_cells alf_est_${view}_$kind/alf_est] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set liberty [get_name $bit] [get_property $bit direction]
    }
  }
  $ports finish
  set misses {}
  dict for {name pin} $pins {
    if {[dict get $pin type] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $liberty $name]} {
      lappend misses "$name missing"
    } elseif {[dict get $liberty $name] ne [dict get $pin direction]} {
      lappend misses "$name [dict get $liberty $name]"
    }
  }
  dict for {name direction} $liberty {
    if {![dict exists $pins $name]} {
      lappend misses "$name not in the LEF"
    }
  }
  check {![llength $misses]} "[dict size $liberty] pins of the $kind view match the LEF[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {, }]" : ""}]"
}

# Clocks and path exceptions of the mode as handed off, with the clocks
# propagated as the top will time them. The port delays are left out,
# because they refer to pins inside the block.
set command ""
foreach line [split [read_text $dir/alf_est_$mode.sdc] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^(create_clock|set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $command]} {
    eval $command
  }
  set command ""
}
set_propagated_clock [all_clocks]

# Flat figures, and the loads they had
set expected {}
set file [open $flat]
if {[gets $file] ne "port\tcheck\trelated\tedge\tps\tload_ff"} {
  error "$flat: unexpected header"
}
while {[gets $file line] >= 0} {
  lassign [split $line \t] port check related edge ps load
  if {![string is double -strict $ps]} {
    error "$flat: unreadable line '$line'"
  }
  dict set expected [list $port $check $related $edge] $ps
  if {$load ne ""} {
    set_load $load [get_ports $port]
  }
}
close $file
if {![dict size $expected]} {
  error "$flat: no figures"
}

source [file dirname [info script]]/handoff_figures.tcl
set measured_path $dir/check/alf_est_$view.view.tsv
handoff_write_figures $measured_path
set measured {}
set file [open $measured_path]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] port check related edge ps
  dict set measured [list $port $check $related $edge] $ps
}
close $file
puts "handoff-check: [dict size $expected] flat figures, [dict size $measured] from the view"

# Compare each group, every figure in both or neither
set group_of {}
foreach row $rows {
  foreach bit [dict get $row bits] {
    dict set group_of $bit [dict get $row group]
  }
}
set counts {}
set worst {}
set lost {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
  set port [lindex $key 0]
  if {![dict exists $group_of $port]} {
    error "$port is in no pin order row"
  }
  set group [dict get $group_of $port]
  if {![dict exists $expected $key] || ![dict exists $measured $key]} {
    dict lappend lost $group [join $key /]
    continue
  }
  dict incr counts "$group,[lindex $key 1]"
  set difference [expr {[dict get $measured $key] - [dict get $expected $key]}]
  if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
    dict set worst $group $difference
  }
}
puts [format "       %-24s %5s %5s %5s %5s %10s" group setup hold late early "worst ps"]
foreach row $rows {
  set group [dict get $row group]
  if {![dict exists $worst $group] && ![dict exists $lost $group]} {
    puts [format "  ok   %-24s no data arc in the flat timing or the view" $group]
    continue
  }
  set line [format %-24s $group]
  foreach check {setup hold late early} {
    append line [format " %5d" [expr {[dict exists $counts "$group,$check"] ? [dict get $counts "$group,$check"] : 0}]]
  }
  append line [format " %+10.3f" [expr {[dict exists $worst $group] ? [dict get $worst $group] : 0.0}]]
  set missing [expr {[dict exists $lost $group] ? [dict get $lost $group] : {}}]
  if {[llength $missing]} {
    append line "  [llength $missing] figures in one only, first [lindex $missing 0]"
  }
  check {![llength $missing] && abs([dict get $worst $group]) <= $tolerance_ps} $line
}
puts "handoff-check: tolerance $tolerance_ps ps"
finish $view
