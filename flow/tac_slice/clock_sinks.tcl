# CLOCK WIRES
source $::env(CLOCK_WIRES_TCL)

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. Their read and write clock pins leave the clock net
# while the tree is built, and clock.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 931 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree."
