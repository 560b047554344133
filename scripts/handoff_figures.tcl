# Boundary timing figures

proc handoff_ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc handoff_edge {transition} {
  dict get {^ rise v fall rise rise fall fall} $transition
}

# Each row gives a port, its check (setup, hold, late, early), the pin it
# is related to (the clock port, or the input of a feedthrough), the port's
# edge, the figure and, for an output, its load.
proc handoff_write_figures {path} {
  # Silence the warning about clk and cfg_clk, whose crossing ends are dropped
  suppress_message STA 1010

  set clock_port {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "clock [sta::get_name $clock] has [llength $sources] sources"
    }
    dict set clock_port [sta::get_name $clock] [get_full_name [lindex $sources 0]]
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs $port
    } elseif {[get_full_name $port] ni [dict values $clock_port]} {
      lappend inputs $port
    }
  }
  set file [open $path w]
  puts $file "port\tcheck\trelated\tedge\tps\tload_ff"
  set rows 0

  # Outputs: late and early arrival after the clock edge, at the port's
  # load. They are read at the port before any input has a delay, so that
  # only register paths count, and at the port itself, because a maximum
  # delay to the port that ignores clock latency drops the latency from its
  # path ends.
  sta::find_timing_cmd 1
  foreach port $outputs {
    set name [get_full_name $port]
    set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "late" : "early"}]
      foreach edge {rise fall} {
        set worst {}
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]

          # Skip the unclocked arrivals of inputs that start an exception
          if {[regexp {^\S+ \S+ [\^v](?:max|min) unclocked } [$path tag]]} {
            continue
          }
          if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock clock_edge]
              || ![dict exists $clock_port $clock] || $clock_edge ne "^"} {
            error "$name: no rising edge of a clock in the path tag '[$path tag]'"
          }
          set related [dict get $clock_port $clock]
          set arrival [$path arrival]
          if {![dict exists $worst $related]
              || ($side eq "max" && $arrival > [dict get $worst $related])
              || ($side eq "min" && $arrival < [dict get $worst $related])} {
            dict set worst $related $arrival
          }
        }
        $paths finish
        dict for {related arrival} $worst {
          puts $file "$name\t$check\t$related\t$edge\t[handoff_ps $arrival]\t$load"
          incr rows
        }
      }
    }
  }

  # Inputs: setup and hold margin against the clock pin. Each input gets a
  # zero delay on every clock, and only paths that start and end on one
  # clock count, so that a crossing exception never stands in for the
  # port's own check. A margin is taken as write_timing_model takes it,
  # data minus capture latency plus the check, which also holds where a
  # maximum delay ignores the clock latency.
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $inputs
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1000] {
          set target [$end target_clk]
          set launch [sta::get_property $end startpoint_clock]
          if {$target eq "NULL" || $launch in {NULL {}} || [sta::get_name $target] ne [sta::get_name $launch]} {
            continue
          }
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {$side eq "max"} {
            set margin [expr {$data - $latency + [$end margin]}]
          } else {
            set margin [expr {$latency - $data + [$end margin]}]
          }
          set related [dict get $clock_port [sta::get_name $target]]
          if {![dict exists $worst $related] || $margin > [dict get $worst $related]} {
            dict set worst $related $margin
          }
        }
        dict for {related margin} $worst {
          puts $file "$name\t$check\t$related\t$edge\t[handoff_ps $margin]\t"
          incr rows
        }
      }
    }
  }

  # Feedthroughs: delay from an input to an output, timed or not
  foreach side {max min} {
    set check [expr {$side eq "max" ? "late" : "early"}]
    set worst {}
    foreach end [find_timing_paths -from $inputs -to $outputs -unconstrained -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1000] {
      set key [list [get_full_name [$end pin]] [get_full_name [sta::get_property $end startpoint]] \
                 [handoff_edge [$end end_transition]]]
      set delay [$end data_arrival_time]
      if {![dict exists $worst $key]
          || ($side eq "max" && $delay > [dict get $worst $key])
          || ($side eq "min" && $delay < [dict get $worst $key])} {
        dict set worst $key $delay
      }
    }
    dict for {key delay} $worst {
      lassign $key name related edge
      set load [format %.3f [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]]
      puts $file "$name\t$check\t$related\t$edge\t[handoff_ps $delay]\t$load"
      incr rows
    }
  }
  close $file
  return $rows
}
