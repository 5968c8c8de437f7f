# ============================================================================
# setup.tcl
# Level settings, libraries and wire values for every stage
# ============================================================================

source $::env(FLOW_SETTINGS)

# A release that is a new implementation adds settings of its own
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Stages from the clock tree on time and repair the slow and the fast corner
# together, so that hold is mended where it is tightest
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# LEFs are read only where no database holds them yet
if {![info exists ::env(STAGE_IN)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Clock gates come only from the RTL's wrappers, and the rest follows the
# platform's list
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------

# Every stage leaves its database for the next one and a DEF for sign-off
# and for OpenROAD, which cannot read the placer's database
proc save_stage {name} {
  global result_dir design
  write_db  $result_dir/${design}_$name.odb
  write_def $result_dir/${design}_$name.def
}

proc load_stage {} {
  read_db $::env(STAGE_IN)
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The platform's wire estimates write their via values into the cut layers,
# in kilohms, and extraction then reads them as ohms, so every via would
# count as nearly no resistance. Extraction takes the technology LEF's values,
# and the estimates are sourced again after it
proc extraction_vias {} {
  set lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
  set layer ""
  set cut   0
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut   0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      puts "extraction: $layer $ohms ohm a cut"
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut   0
    }
  }
  close $lef
}

# Sign-off extracts with the same rules and scales capacitance by corner,
# so the flow times each corner on a copy of its SPEF with that scale. The
# fast corner read the nominal values before and saw hold 22 ps better
set spef_scales {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spefs {spef} {
  global spef_scales
  foreach {corner scale} $spef_scales {
    set in  [open $spef r]
    set out [open [file rootname $spef]_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        puts $out "*C_UNIT $scale PF"
        break
      }
      puts $out $line
    }
    if {[eof $in]} {
      error "write_corner_spefs: $spef has no *C_UNIT 1 PF line"
    }
    fcopy $in $out
    close $in
    close $out
  }
}

proc read_corner_spefs {spef} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] [file rootname $spef]_[$corner name].spef
  }
}
