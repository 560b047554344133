# SRAM clock pins, before the clock tree
#
# The SRAM clock pins are taken off the clock net, so that the tree builder
# puts them on no macro tree of their own; post_cts.tcl hangs each on the
# register tree near it.

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      utl::error FLW 720 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk."
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 721 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net for the tree."
