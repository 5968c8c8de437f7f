# ============================================================================
# read_sources.tcl
# Sign-off supply source points from their file
# ============================================================================

# Returns a dict of net to a list of {layer x y}. Any text of the table that
# is not a source point is an error
proc read_sources {file_name} {
  set file [open $file_name r]
  set text [read $file]
  close $file
  regsub -all -line {#.*$} $text "" text

  set title {[power.sources]}
  set start [string first $title $text]
  if {$start < 0} {
    error "$file_name has no $title table"
  }
  set body [string range $text [expr {$start + [string length $title]}] end]
  if {[regexp -indices -line {^\s*\[\w} $body next]} {
    set body [string range $body 0 [expr {[lindex $next 0] - 1}]]
  }

  set point {\[\s*"(\w+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  set entry "^\\s*(\\w+)\\s*=\\s*\\\[((?:\\s*$point\\s*,?)+)\\s*\\\]"
  set points [dict create]
  while {[regexp -- $entry $body whole net_name list]} {
    foreach {- layer x y} [regexp -all -inline -- $point $list] {
      dict lappend points $net_name [list $layer $x $y]
    }
    set body [string range $body [string length $whole] end]
  }
  if {[string trim $body] ne ""} {
    error "$file_name: unparsed text [string range [string trim $body] 0 60]"
  }
  if {[dict size $points] == 0} {
    error "$file_name has no source point"
  }
  return $points
}
