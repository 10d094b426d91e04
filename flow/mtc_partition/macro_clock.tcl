# Partition macro clock pins

# Take the memories' clock pins off core_clk before the tree is built
# The tree builder would balance them with the registers. The cts.tcl
# hook hangs each pair on a branch of its own, tapped early, once the
# register tree exists.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
foreach { pair patterns } { history {*u_history0* *u_history1*} accum {*u_accum0* *u_accum1*} } {
  set net [odb::dbNet_create $block macro_clock_$pair]
  $net setSigType CLOCK
  set moved 0
  foreach pattern $patterns {
    set macro [find_macro $pattern]
    foreach iterm [$macro getITerms] {
      if { [$iterm getNet] eq $core_clock && [string match *CLK [[$iterm getMTerm] getName]] } {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
    }
  }
  utl::info FLW 951 "Moved $moved $pair memory clock pins to macro_clock_$pair."
}
