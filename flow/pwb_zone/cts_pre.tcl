# ============================================================================
# cts_pre.tcl : take the SRAM clock pins off the tree builder
# ============================================================================
# The tree builder gives macro clock pins a tree of their own, balanced
# apart from the registers. The pins are disconnected here and joined to
# the leaf nets of the neighbouring registers in cts_post.tcl.

set ::zone_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} continue
    lappend ::zone_sram_clock_pins [list $inst [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off clk_core: [llength $::zone_sram_clock_pins]"
