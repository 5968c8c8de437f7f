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

# HIGHLIGHT and HIGHLIGHT_SECOND hold glob patterns of instance names. Group
# 3 of the viewer draws magenta and group 0 green, and both stay clear of the
# dimmed layers and of the yellow macro names
proc highlighted_image {} {
  global image_options
  foreach {variable group} {HIGHLIGHT 3 HIGHLIGHT_SECOND 0} {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach pattern $::env($variable) {
      set count [select -type Inst -name $pattern -highlight $group]
      puts "layout_image: $pattern, $count instances in highlight group $group"
    }
  }

  gui::set_display_controls "Layers/*" color "#404040"
  save_image -width 1600 {*}$image_options $::env(IMAGE_FILE)
}

# Selection and display controls are refused outside the viewer, so the
# picture is drawn from inside it, offscreen, and the viewer then closes
gui::show highlighted_image false
