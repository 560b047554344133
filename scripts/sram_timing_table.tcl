# SRAM timing table

set corner $::env(SRAM_CORNER)
if {$corner ni {SS FF}} {
  puts "sram_timing_table: SRAM_CORNER must be SS or FF, not $corner"
  exit 1
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set project [file dirname [file dirname [file normalize [info script]]]]
set sdc [expr {[info exists ::env(SRAM_SDC)] ? $::env(SRAM_SDC) : "$project/constraints/alf_est_func.sdc"}]

# Read this corner's libraries
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set libs {}
foreach threshold {LVT RVT SLVT} {
  dict for {family stamp} $stamps {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      puts "sram_timing_table: no single $family $threshold $corner library in $lib_dir"
      exit 1
    }
    lappend libs {*}$found
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libs $lib_dir/$macro.lib
}
source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}

# Read the routed design and its parasitics
puts "sram_timing_table: reading $::env(SRAM_ODB)"
read_db $::env(SRAM_ODB)
puts "sram_timing_table: reading $::env(SRAM_SPEF)"
read_spef $::env(SRAM_SPEF)

# Constrain with the propagated tree
puts "sram_timing_table: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps

# Name the pin groups
set groups {
  rd_out    {read data}
  rdata_out {read data}
  addr_in   address
  raddr_in  {read address}
  waddr_in  {write address}
  wd_in     {write data}
  wdata_in  {write data}
  we_in     {write enable}
  wen_in    {write enable}
  ce_in     {chip select}
  ren_in    {read enable}
  wmask_in  {write mask}
}
set clock_pins {clk rclk wclk}
set read_clocks {rd_out clk rdata_out rclk}

# Find the SRAM instances
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set macros [lsort -index 0 $macros]
if {![llength $macros]} {
  puts "sram_timing_table: no macro in the design"
  exit 1
}
puts "sram_timing_table: [llength $macros] SRAMs, $check at $corner"

# Time each pin group
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set rows {}
foreach macro $macros {
  lassign $macro name master
  set members {}
  foreach pin [get_pins $name/*] {
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {$port in $clock_pins || [get_property $pin direction] ni {input output}} {
      continue
    }
    if {![dict exists $groups $port]} {
      puts "sram_timing_table: $name/$port is in no pin group"
      exit 1
    }
    dict lappend members $port $pin
  }

  dict for {port label} $groups {
    if {![dict exists $members $port]} {
      continue
    }
    set pins [dict get $members $port]
    set output [expr {[get_property [lindex $pins 0] direction] eq "output"}]
    if {$output} {
      set ends [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [sta::find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
    }

    # A tied group has no path, any other must have one
    if {![llength $ends]} {
      set tied [llength [lmap pin $pins {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} continue
        set pin
      }]]
      if {$tied != [llength $pins]} {
        puts "sram_timing_table: $name $label has no timed path"
        exit 1
      }
      lappend rows [list $name $master $label - - - - tied]
      continue
    }

    set worst [lindex $ends 0]
    foreach end $ends {
      if {[$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set slack [$worst slack]

    # Take the output arc from the data pin's arrival less the read clock's.
    # Read the path first, because a property query frees the found paths.
    if {$output} {
      set start [[$worst path] start_path]
      set pin [file tail [get_full_name [$start pin]]]
      set data_arrival [$start arrival]
      set clock_pin [get_pins $name/[dict get $read_clocks $port]]
      set clock_arrival [expr {[get_property $clock_pin arrival_${side}_rise] * 1e-12}]
      set arc [expr {$data_arrival - $clock_arrival}]
      set limit [expr {$corner eq "SS" ? $arc + $slack : $arc - $slack}]
      lappend rows [list $name $master $label $pin clock-to-output [ps $arc] [ps $slack] [ps $limit]]
    } else {
      set pin [file tail [get_full_name [$worst pin]]]
      set arc [$worst margin]
      lappend rows [list $name $master $label $pin $check [ps $arc] [ps $slack] [ps [expr {$arc + $slack}]]]
    }
  }
}

# Print the table
if {$corner eq "SS"} {
  set title "SRAM limits at SS, the largest clock-to-output and setup window that setup still meets"
} else {
  set title "SRAM limits at FF, the smallest clock-to-output and largest hold window that hold still meets"
}
puts ""
puts ".. list-table:: $title ([file tail $::env(SRAM_ODB)], [file tail $::env(SRAM_SPEF)])"
puts "   :header-rows: 1"
puts ""
set header [list Instance Macro {Pin group} {Worst pin} Arc {Derated (ps)} {Slack (ps)} {Limit (ps)}]
foreach row [linsert $rows 0 $header] {
  set first 1
  foreach cell $row {
    set cell [string map {\\ {}} $cell]
    puts [expr {$first ? "   * - $cell" : "     - $cell"}]
    set first 0
  }
}
puts ""
puts "sram_timing_table: done"
