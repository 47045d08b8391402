source flow/setup.tcl

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked well before their
# flops. Their clock pins leave the clock nets for the tree build and are hung back on the
# register tree afterwards.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
