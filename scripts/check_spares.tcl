# ============================================================================
# check_spares.tcl
# Spare cell groups of a final database
# ============================================================================

foreach input {FLOW_SETTINGS STAGE_IN START_DEF SPEC} {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    puts "FAIL $input: [expr {[info exists ::env($input)] ? $::env($input) : {not given}}] cannot be read"
    exit 1
  }
}

source $::env(FLOW_SETTINGS)
read_db $::env(STAGE_IN)

set block    [ord::get_db_block]
set failures 0
set checks   0

proc verdict {ok text} {
  incr ::checks
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# The first few of a list of names
proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  if {[llength $names] > 8} {
    return " ([join [lrange $names 0 7] {, }] and [expr {[llength $names] - 8}] more)"
  }
  return " ([join $names {, }])"
}

# A trial adds the spares to a release database in memory
if {[info exists ::env(ADD_SPARES)] && $::env(ADD_SPARES)} {
  source [file join [file dirname $::env(FLOW_SETTINGS)] spares.tcl]
}

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Moves a pin to another net, or off its net where the new one is NULL.
# dont_touch bars the change, so it is cleared and then set back
proc rewire {iterm net} {
  set inst  [$iterm getInst]
  set old   [$iterm getNet]
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $marks {
    $object setDoNotTouch 1
  }
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc fault {item object} {
  puts "fault $item: $object"
}

# Every check gets a fault of its own, each in a group of its own
if {[info exists ::env(PLANT_FAULTS)] && $::env(PLANT_FAULTS)} {
  set full    {}
  set reduced {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_tie_0$} [$inst getName] -> group]} {
      if {[$block findInst spare_${group}_sdfrbpq_0] ne "NULL"} {
        lappend full $group
      } else {
        lappend reduced $group
      }
    }
  }
  lassign $full g0 g1 g2 g3 g4 g5 g6 g7 g8 g9 g10

  set inst [$block findInst spare_${g0}_xnor2_0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm NULL
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  fault kinds $g0

  # Half a row off its row
  set inst [$block findInst spare_${g1}_inv_0]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
  fault placement spare_${g1}_inv_0

  # A logic cell goes, and another of its master takes its place
  set victim ""
  foreach inst [$block getInsts] {
    if {![regexp {^_[0-9]+_$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
      continue
    }
    if {$victim eq ""} {
      set victim [$inst getName]
      set place  [list [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    } else {
      $inst setLocationOrient [lindex $place 1]
      $inst setLocation {*}[lindex $place 0]
      fault "start cells" $victim
      fault "start cells" [$inst getName]
      break
    }
  }

  # A logic cell resized in place, which no ECO report lists
  foreach inst [$block getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
      fault "start cells" [$inst getName]
      break
    }
  }

  set inst [$block findInst spare_${g2}_nand2_0]
  rewire [$inst findITerm VDD] NULL
  fault supplies spare_${g2}_nand2_0/VDD
  set wrong [$block findNet [expr {[info exists switched_net] ? $switched_net : $ground_net}]]
  rewire [[$block findInst spare_${g2}_nand2_1] findITerm VDD] $wrong
  fault supplies spare_${g2}_nand2_1/VDD

  if {[info exists partition_instance]} {
    set box [[$block findInst $partition_instance] getBBox]
    [$block findInst spare_${g3}_buf_0] setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] + 100000}]
    fault outline spare_${g3}_buf_0
  }

  # One input left open, and one on the last tie of a reduced group, which
  # has room for it
  rewire [first_input [$block findInst spare_${g4}_a22oi_0]] NULL
  fault ties spare_${g4}_a22oi_0
  set tie   [$block findInst spare_[lindex $reduced 0]_tie_2]
  set iterm [first_input [$block findInst spare_${g4}_nor2_0]]
  rewire $iterm [[$tie findITerm L_LO] getNet]
  fault ties spare_${g4}_nor2_0

  # A load moves from the first tie to the full second
  set from [[[$block findInst spare_${g5}_tie_0] findITerm L_LO] getNet]
  set to   [[[$block findInst spare_${g5}_tie_1] findITerm L_LO] getNet]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm $to
      break
    }
  }
  fault "tie loads" spare_${g5}_tie_1

  set net [odb::dbNet_create $block planted_load]
  odb::dbBTerm_create $net planted_load
  rewire [[$block findInst spare_${g6}_o21ai_0] findITerm Y] $net
  fault outputs spare_${g6}_o21ai_0

  [$block findInst spare_${g7}_mux2_0] setDoNotTouch 0
  fault "dont_touch cells" spare_${g7}_mux2_0
  [[[$block findInst spare_${g8}_tie_0] findITerm L_LO] getNet] setDoNotTouch 0
  fault "dont_touch nets" spare_${g8}_low_0

  # A flop of the design gives its chain and its clock net
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
      break
    }
  }
  rewire [[$block findInst spare_${g9}_sdfrbpq_0] findITerm SCD] [[$inst findITerm SCD] getNet]
  fault scan spare_${g9}_sdfrbpq_0
  rewire [[$block findInst spare_${g10}_sdfrbpq_0] findITerm CLK] [[$inst findITerm CLK] getNet]
  fault clock spare_${g10}_sdfrbpq_0
}

# ----------------------------------------------------------------------------
# Kinds per group
# ----------------------------------------------------------------------------

# The table of kinds of the Velour-CORR Specification, section 10.5, found
# by its heading. It has a column for each level's full group and one for
# the reduced group of both
set file  [open $::env(SPEC)]
set lines [split [read $file] \n]
close $file
set section [lsearch -regexp $lines {^[0-9.]+ Spare cells$}]
set header  [lsearch -start [expr {max($section, 0)}] -regexp $lines {^Kind +Partition group +Top group +Reduced group}]
if {$section < 0 || $header < 0} {
  puts "FAIL kinds: no table of kinds under Spare cells in $::env(SPEC)"
  exit 1
}
set column [dict get {corr_sw 0 velour_corr 1} $design]
set table  [dict create full {} reduced {}]
foreach line [lrange $lines [expr {$header + 2}] end] {
  if {[string match =* $line]} {
    break
  }
  if {![regexp {^(\S+) +([0-9]+) +([0-9]+) +([0-9]+) *$} $line -> kind partition top reduced]} {
    puts "FAIL kinds: row '$line' of the table of kinds cannot be read"
    exit 1
  }
  foreach {size count} [list full [lindex [list $partition $top] $column] reduced $reduced] {
    if {$count > 0} {
      dict set table $size $kind $count
    }
  }
}
foreach size {full reduced} {
  dict set table $size [lsort -stride 2 -index 0 [dict get $table $size]]
}

# Spares by group: spare_GROUP_KIND_N
set spares [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  regsub {^sg13g2_} [[$inst getMaster] getName] {} kind
  regexp {^spare_([^_]+)_} $name -> group
  dict set spares $inst [list $group $kind]
  dict set groups $group $kind [expr {[dict exists $groups $group $kind] ? [dict get $groups $group $kind] + 1 : 1}]
}

set sizes [dict create full 0 reduced 0]
set odd   {}
dict for {group kinds} $groups {
  set kinds [lsort -stride 2 -index 0 $kinds]
  if {$kinds eq [dict get $table full]} {
    dict incr sizes full
  } elseif {$kinds eq [dict get $table reduced]} {
    dict incr sizes reduced
  } else {
    lappend odd $group
  }
}
verdict [expr {[dict size $groups] > 0 && [llength $odd] == 0}] \
  [format "kinds: %d groups (%d full, %d reduced) with %d cells, every group as in the table, %d not%s" \
    [dict size $groups] [dict get $sizes full] [dict get $sizes reduced] [dict size $spares] [llength $odd] [some $odd]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set report $::env(PLACEMENT_REPORT)
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
  set offenders {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} [read $file]] {
      if {$name ni $offenders} {
        lappend offenders $name
      }
    }
    close $file
  }
  verdict 0 "placement: $message[some $offenders]"
} else {
  verdict 1 "placement: legal"
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

# The release database's components, from its DEF. Fillers may go where
# spares now stand
set file [open $::env(START_DEF)]
set text [read $file]
close $file
set first [string first "\nCOMPONENTS " $text]
set last  [string first "\nEND COMPONENTS" $text]
if {$first < 0 || $last < 0} {
  puts "FAIL start cells: no components in $::env(START_DEF)"
  exit 1
}
set components [split [string range $text $first $last] ";"]
unset text

# An ECO may remove the cells that its frozen table excepts
set excepted [dict create]
if {[info exists ::env(START_EXCEPT)] && $::env(START_EXCEPT) ne ""} {
  set file [open $::env(START_EXCEPT)]
  set list {}
  regexp {except\s*=\s*\[([^\]]*)\]} [read $file] -> list
  close $file
  foreach name [regexp -all -inline {"[^"]+"} $list] {
    dict set excepted [string range $name 1 end-1] 1
  }
}

# A cell that the ECO resized in place keeps its place and orientation, and
# the ECO's report lists it with both masters. Sign-off's frozen table needs
# no entry for it, so the report gives it here, whole or not at all
set resized [dict create]
if {[info exists ::env(START_RESIZED)] && $::env(START_RESIZED) ne ""} {
  set file [open $::env(START_RESIZED)]
  set report [read $file]
  close $file
  if {![regexp -line {^cells_resized\s+([0-9]+)\s*$} $report -> count]} {
    puts "FAIL start cells: no cells_resized count in $::env(START_RESIZED)"
    exit 1
  }
  set at [string first "\ncells_resized:\n" $report]
  if {$count > 0 && $at < 0} {
    puts "FAIL start cells: $count cells resized but no whole cells_resized list in $::env(START_RESIZED)"
    exit 1
  }
  if {$count > 0} {
    foreach line [lrange [split [string range $report [expr {$at + 1}] end] "\n"] 1 end] {
      if {[string trim $line] eq ""} {
        break
      }
      if {![regexp {^\s+(\S+)\s+(\S+)\s+->\s+(\S+)\s*$} $line -> name from to]} {
        puts "FAIL start cells: unparsed line of cells_resized in $::env(START_RESIZED): $line"
        exit 1
      }
      dict set resized $name [list $from $to]
    }
  }
  if {[dict size $resized] != $count} {
    puts "FAIL start cells: [dict size $resized] of $count resized cells listed in $::env(START_RESIZED)"
    exit 1
  }
}

set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set spacers [dict create]
set moved   {}
set removed {}
set kept_resized {}
set cells   0
set fillers 0
foreach component $components {
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)} \
          $component -> name master x y orient]} {
    continue
  }
  if {![dict exists $spacers $master]} {
    set cell [[ord::get_db] findMaster $master]
    dict set spacers $master [expr {$cell ne "NULL" && [$cell getType] eq "CORE_SPACER"}]
  }
  set inst [$block findInst $name]
  if {[dict get $spacers $master]} {
    if {$inst eq "NULL"} {
      incr fillers
    }
    continue
  }
  incr cells
  if {[dict exists $excepted $name]} {
    continue
  }
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne [dict get $orients $orient]} {
    lappend moved $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    if {[dict exists $resized $name] && [dict get $resized $name] eq [list $master [[$inst getMaster] getName]]} {
      lappend kept_resized $name
    } else {
      lappend moved $name
    }
  }
}
verdict [expr {$cells > 0 && [llength $moved] == 0 && [llength $removed] == 0}] \
  "start cells: $cells in place, [llength $moved] moved or changed[some $moved], [llength $removed] removed[some $removed], [dict size $excepted] excepted by the ECO, [llength $kept_resized] resized in place by the ECO[some $kept_resized], $fillers fillers removed"

# ----------------------------------------------------------------------------
# Supplies and outline
# ----------------------------------------------------------------------------

set off {}
dict for {inst group_kind} $spares {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER   { set expected $power_net }
      GROUND  { set expected $ground_net }
      default { continue }
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $off] == 0}] "supplies: every supply pin on $power_net and $ground_net, [llength $off] not[some $off]"

if {[info exists partition_instance]} {
  set box    [[$block findInst $partition_instance] getBBox]
  set inside {}
  dict for {inst group_kind} $spares {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] "outline: every spare outside $partition_instance, [llength $inside] not[some $inside]"
}

# ----------------------------------------------------------------------------
# Ties, outputs and dont_touch
# ----------------------------------------------------------------------------

# An input is tied when its net has no port, and the tie cells of its own
# group drive it and all its pins are of that group
set untied    {}
set driven    {}
set loads_off {}
set loose     {}
set loose_net {}
set nets      [dict create]
dict for {inst group_kind} $spares {
  lassign $group_kind group kind
  if {![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net  [$iterm getNet]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
    if {$kind eq "tielo"} {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {$loads < 1 || $loads > 8} {
        lappend loads_off "[$inst getName] ($loads)"
      }
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend loose_net [$net getName]
      }
    } elseif {[$iterm isInputSignal]} {
      set tied [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0}]
      set ties 0
      if {$tied} {
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {![dict exists $spares $owner] || [lindex [dict get $spares $owner] 0] ne $group} {
            set tied 0
          } elseif {[$other isOutputSignal]} {
            if {[lindex [dict get $spares $owner] 1] eq "tielo"} {
              incr ties
            } else {
              set tied 0
            }
          }
        }
      }
      if {!$tied || $ties != 1} {
        lappend untied $name
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driven $name
    }
  }
}
verdict [expr {[llength $untied] == 0}] "ties: every input on its own group's tie, [llength $untied] not[some $untied]"
verdict [expr {[llength $loads_off] == 0}] "tie loads: 1 to 8 on every tie, [llength $loads_off] not[some $loads_off]"
verdict [expr {[llength $driven] == 0}] "outputs: every output open, [llength $driven] not[some $driven]"
verdict [expr {[llength $loose] == 0}] "dont_touch cells: on every spare, [llength $loose] not[some $loose]"
verdict [expr {[llength $loose_net] == 0}] "dont_touch nets: on every tie net, [llength $loose_net] not[some $loose_net]"

# ----------------------------------------------------------------------------
# Scan chains and clocks
# ----------------------------------------------------------------------------

# A net is on a chain where a cell of the design has its scan data or
# enable pin on it, or a scan port or partition pin is on it. It is a clock
# net where it is marked so, or a clock pin of the design is on it
set scan_patterns {}
foreach setting {scan_in_port scan_out_port scan_enable_port} {
  if {[info exists $setting]} {
    lappend scan_patterns "[set $setting]*"
  }
}
proc scan_name {name} {
  foreach pattern $::scan_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set on_scan  {}
set on_clock {}
foreach net [dict keys $nets] {
  set scan  0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach bterm [$net getBTerms] {
    if {[scan_name [$bterm getName]]} {
      set scan 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $spares [$iterm getInst]]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getName] in {SCD SCE} || [scan_name [$mterm getName]]} {
      set scan 1
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $spares [$iterm getInst]]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$scan} {
        lappend on_scan $name
      }
      if {$clock} {
        lappend on_clock $name
      }
    }
  }
}
verdict [expr {[llength $on_scan] == 0}] "scan: every spare pin off the chains, [llength $on_scan] not[some $on_scan]"
verdict [expr {[llength $on_clock] == 0}] "clock: every spare pin off the clock nets, [llength $on_clock] not[some $on_clock]"

if {$failures > 0} {
  puts "FAIL $failures of $checks checks"
  exit 1
}
puts "PASS all"
