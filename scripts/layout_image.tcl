# Layout picture
#
# LAYOUT_ODB is the database and LAYOUT_PNG the picture. LAYOUT_VIEW is
# "density" (the default: cells and macros with the placement density map),
# "routing" (signal and clock wires on M2 to M7, without the grid) or
# "units" (cells coloured by their top-level unit, with the SRAMs and the
# pin groups named).
#
#   QT_QPA_PLATFORM=offscreen LAYOUT_ODB=build/flow/results/asap7/alf_est/base/6_final.odb \
#   LAYOUT_PNG=build/units.png LAYOUT_VIEW=units \
#     openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Read the database named by LAYOUT_ODB
read_db $::env(LAYOUT_ODB)
set ::layout_view density
if {[info exists ::env(LAYOUT_VIEW)]} {
  set ::layout_view $::env(LAYOUT_VIEW)
}
if {$::layout_view ni {density routing units}} {
  error "layout_image: LAYOUT_VIEW must be density, routing or units, not $::layout_view"
}

set image_steps {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  if {$::layout_view eq "density"} {
    # Cells and macros without the power grid
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    # Signal and clock wires; the supply nets and fill stay hidden
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  set resolution [expr {$::layout_view eq "density" ? 0.5 : 1.0}]
  save_image -resolution $resolution $::env(LAYOUT_PNG)
}

if {$::layout_view ne "units"} {
  gui::show $image_steps false
  exit
}

# Units view
if {[auto_execok magick] eq ""} {
  error "layout_image: the units view needs magick (ImageMagick), which is not on the PATH"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Sort the cells into units by the first level of their names
# Names of top-level cells can hold an escaped slash (clkbuf_0_u_array\/...),
# which is no hierarchy level. Every cell is also filed by its row.
set macros {}
set fill_count 0
array set unit_count {}
array set cell_unit {}
array set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    lappend row_cells([$box yMin]) [list [$box xMin] $name fill]
    incr fill_count
    continue
  }
  set unit ""
  regexp {^((?:[^/\\]|\\.)+)/} $name -> unit
  incr unit_count($unit)
  set cell_unit($name) $unit
  lappend row_cells([$box yMin]) [list [$box xMin] $name cell]
}
set top_count [expr {[info exists unit_count()] ? $unit_count() : 0}]
unset -nocomplain unit_count()
set units {}
foreach unit [array names unit_count] {
  lappend units [list $unit $unit_count($unit)]
}
if {[llength $units] == 0} {
  error "layout_image: no cell of $::env(LAYOUT_ODB) lies in a unit"
}
set units [lsort -integer -decreasing -index 1 $units]
puts "layout_image: [llength $units] units, [llength $macros] macros, $top_count top-level cells"

# Give the eight largest units a highlight group each
# The GUI has eight highlight groups, so any further unit stays unfilled
# with the top-level cells.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
array set unit_group {}
set unfilled {}
foreach entry $units {
  set unit [lindex $entry 0]
  if {[array size unit_group] < [llength $colours]} {
    set unit_group($unit) [array size unit_group]
  } else {
    lappend unfilled $unit
  }
}

# Give each fill and tap cell the unit of the nearest unit cell in its row,
# if one lies within 3 um, so that a unit reads as one area and not as a
# speckle of cells on black. Wider gaps stay black.
set fill_reach [expr {3.0 * $dbu}]
array set fill_unit {}
foreach row [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($row)]
  foreach direction {west east} {
    set near_x ""
    set near_unit ""
    if {$direction eq "east"} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lassign $cell x name kind
      if {$kind eq "cell"} {
        if {$cell_unit($name) ne ""} {
          set near_x $x
          set near_unit $cell_unit($name)
        }
        continue
      }
      if {$near_x eq "" || abs($x - $near_x) > $fill_reach} continue
      set distance [expr {abs($x - $near_x)}]
      if {![info exists fill_unit($name)] || $distance < [lindex $fill_unit($name) 1]} {
        set fill_unit($name) [list $near_unit $distance]
      }
    }
  }
}
puts "layout_image: [array size fill_unit] of $fill_count fill and tap cells take a unit"

# Frame the die with room for the labels, 1000 pixels wide
# A label's size is in pixels, so its width in microns follows from the
# frame. The font takes about 0.8 pixel a point for each character.
set frame [list -32.0 -30.0 [expr {$die_width + 18.0}] [expr {$die_height + 4.0}]]
set pixels_per_micron [expr {1000.0 / ([lindex $frame 2] - [lindex $frame 0])}]
set text_size 9
set macro_text_size 7
set char_width [expr {0.8 * $macro_text_size / $pixels_per_micron}]
set line_height [expr {1.5 * $macro_text_size / $pixels_per_micron}]

set unit_steps {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Fill each unit with its colour, the SRAMs stay outlined
  foreach name [array names cell_unit] {
    set unit $cell_unit($name)
    if {[info exists unit_group($unit)]} {
      gui::highlight_inst $name $unit_group($unit)
    }
  }
  foreach name [array names fill_unit] {
    set unit [lindex $fill_unit($name) 0]
    if {[info exists unit_group($unit)]} {
      gui::highlight_inst $name $unit_group($unit)
    }
  }

  # Name each SRAM, one hierarchy level a line
  # The name goes inside the outline where it fits, else beside the die
  # edge that the macro stands on.
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    set lines [regexp -all -inline {\.?[^/.]+/?} [string map {\\ {}} [$inst getName]]]
    set widest [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]
    if {$widest * $char_width < $x1 - $x0 - 1.0} {
      set x [expr {($x0 + $x1) / 2}]
      set anchor center
    } elseif {$x0 < 4.0} {
      set x -1.0
      set anchor "right center"
    } elseif {$x1 > $die_width - 4.0} {
      set x [expr {$die_width + 1.0}]
      set anchor "left center"
    } else {
      set x [expr {($x0 + $x1) / 2}]
      set anchor center
    }
    set y [expr {($y0 + $y1 + $line_height * ([llength $lines] - 1)) / 2}]
    foreach line $lines {
      add_label -position [list $x $y] -anchor $anchor -color white -size $macro_text_size $line
      set y [expr {$y - $line_height}]
    }
  }

  # Name the pin groups along their edges
  # A group is the ports whose names share the first word (smp, reg, scan
  # and so on), and its label sits at the middle of its pins. A label that
  # would run into the one before it moves one line outward.
  array set group_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group [lindex [split $name _] 0]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      if {$y < 1.0} {
        set place [list south $x]
      } elseif {$x < 1.0} {
        set place [list west $y]
      } elseif {$y > $die_height - 1.0} {
        set place [list north $x]
      } else {
        set place [list east $y]
      }
      lappend group_pins([lindex $place 0],$group) [list $name [lindex $place 1]]
    }
  }
  set labels {}
  foreach key [array names group_pins] {
    lassign [split $key ,] edge group
    set pins $group_pins($key)
    set positions [lmap pin $pins {lindex $pin 1}]
    set middle [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
    if {[llength $pins] == 1} {
      set text [lindex $pins 0 0]
    } else {
      set text "${group}_* ([llength $pins])"
    }
    lappend labels [list $edge $middle $text]
  }
  set pin_char [expr {0.8 * $text_size / $pixels_per_micron}]
  set pin_line [expr {1.5 * $text_size / $pixels_per_micron}]
  foreach edge {south north west east} {
    set last ""
    set last_text ""
    set line 0
    foreach label [lsort -real -index 1 [lsearch -all -inline -index 0 $labels $edge]] {
      lassign $label edge middle text
      if {$edge in {south north}} {
        set room [expr {$pin_char * ([string length $text] + [string length $last_text]) / 2 + 2.0}]
      } else {
        set room $pin_line
      }
      if {$last ne "" && $middle - $last < $room && $line == 0} {
        set line 1
      } else {
        set line 0
      }
      set last $middle
      set last_text $text
      set offset [expr {1.5 + $pin_line * $line}]
      switch $edge {
        south { add_label -position [list $middle -$offset] -anchor "top center" -color white -size $text_size $text }
        north { add_label -position [list $middle [expr {$die_height + $offset}]] -anchor "bottom center" -color white -size $text_size $text }
        west { add_label -position [list -$offset $middle] -anchor "right center" -color white -size $text_size $text }
        east { add_label -position [list [expr {$die_width + $offset}] $middle] -anchor "left center" -color white -size $text_size $text }
      }
    }
  }

  # Legend under the die, four units a line in the order of their size
  set column 0
  set y -17.0
  foreach entry $units {
    lassign $entry unit count
    if {![info exists unit_group($unit)]} continue
    set x [expr {$column * 66.0}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $colours $unit_group($unit)] -size $text_size "\u25a0"
    add_label -position [list [expr {$x + 4.5}] $y] -anchor "left center" -color white -size $text_size "$unit ($count cells)"
    incr column
    if {$column == 4} {
      set column 0
      set y [expr {$y - $pin_line - 1.0}]
    }
  }
  if {$column > 0} {
    set y [expr {$y - $pin_line - 1.0}]
  }
  set others [concat [list "top-level cells ($top_count)"] $unfilled]
  add_label -position [list 0.0 $y] -anchor "left center" -color white -size $text_size \
    "\u25a1 no fill: [join $others {, }]; outline only: SRAM macros"

  save_image -area $frame -width 1000 $::env(LAYOUT_PNG).full.png
}
gui::show $unit_steps false

# Reduce the picture to a palette of 32 colours
# The GUI draws each cell with its own edge shading, which no PNG
# compresses well. On 32 colours the picture is a sixth of the size.
exec magick $::env(LAYOUT_PNG).full.png +dither -colors 32 PNG8:$::env(LAYOUT_PNG)
file delete $::env(LAYOUT_PNG).full.png
puts "layout_image: wrote $::env(LAYOUT_PNG), [file size $::env(LAYOUT_PNG)] bytes"
