# ============================================================================
# layout_image.tcl
# Picture of a placed level
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the supply straps that would hide them
set image_options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

if {![info exists ::env(HIGHLIGHT)] || $::env(HIGHLIGHT) eq ""} {
  save_image -width 1600 {*}$image_options $::env(IMAGE_FILE)
  exit
}

# ----------------------------------------------------------------------------
# Highlighted instances
# ----------------------------------------------------------------------------

# HIGHLIGHT and HIGHLIGHT_SECOND hold glob patterns of instance names, and
# HIGHLIGHT_NETS names of nets. Group 3 of the viewer draws magenta, group 0
# green and group 1 yellow, all clear of the dimmed layers, and the macro
# names are yellow too. AREA, in microns, draws a part of the level
proc highlighted_image {} {
  global image_options
  foreach {variable type group} {HIGHLIGHT Inst 3 HIGHLIGHT_SECOND Inst 0 HIGHLIGHT_NETS Net 1} {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach pattern $::env($variable) {
      set count [select -type $type -name $pattern -highlight $group]
      puts "layout_image: $pattern, $count [string tolower $type]s in highlight group $group"
    }
  }

  gui::set_display_controls "Layers/*" color "#404040"
  set area {}
  if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
  }
  save_image -width 1600 {*}$area {*}$image_options $::env(IMAGE_FILE)
}

# Selection and display controls are refused outside the viewer, so the
# picture is drawn from inside it, offscreen, and the viewer then closes
gui::show highlighted_image false
