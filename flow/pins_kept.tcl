# ============================================================================
# pins_kept.tcl
# Pin places taken from a released abstract
# ============================================================================

set block [ord::get_db_block]
set file  [open $pin_table]
set count 0
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $pin_table is no port of $design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr count
}
close $file

# Every signal port must have a place of its own
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$count != $signals} {
  error "pins: $count pins in $pin_table for $signals signal ports"
}
puts "pins: $count pins placed from $pin_table"
