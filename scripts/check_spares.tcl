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
foreach input {START_EXCEPT START_RESIZED USED_SPARES} {
  if {[info exists ::env($input)] && $::env($input) ne "" && ![file readable $::env($input)]} {
    puts "FAIL $input: $::env($input) cannot be read"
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

# Spares that a metal change uses: function, spare and kind on each line
set used_given [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set listed {}
if {$used_given} {
  set file [open $::env(USED_SPARES)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^\s*function\s} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)} $line -> function name kind]} {
      puts "FAIL used names: line '$line' of $::env(USED_SPARES) cannot be read"
      exit 1
    }
    lappend listed [list $function $name $kind]
  }
  close $file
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

# Every check gets a fault of its own, each in a group of its own. Groups
# with a used spare are left to the used spares' faults
set planting [expr {[info exists ::env(PLANT_FAULTS)] && $::env(PLANT_FAULTS)}]
if {$planting} {
  set taken {}
  foreach entry $listed {
    if {[regexp {^spare_([^_]+)_} [lindex $entry 1] -> group]} {
      lappend taken $group
    }
  }
  set full    {}
  set reduced {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_tie_0$} [$inst getName] -> group] && $group ni $taken} {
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
      set freed [list [$inst getLocation] [$inst getOrient]]
      $inst setLocationOrient [lindex $place 1]
      $inst setLocation {*}[lindex $place 0]
      fault "start cells" $victim
      fault "start cells" [$inst getName]
      break
    }
  }

  # A cell that no release placed, in the site that the moved cell left
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] planted_cell]
  $inst setLocationOrient [lindex $freed 1]
  $inst setLocation {*}[lindex $freed 0]
  $inst setPlacementStatus PLACED
  fault "start cells" planted_cell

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

# The used spares' faults, on the first two flops and the first other cell
# of the list. A pin goes to the least loaded tie of its own group, so that
# the group's ties stay within their loads. The fault of the reset net puts
# one more flop of the design on it
proc spare_tie {inst} {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  set best "NULL"
  foreach tie [[ord::get_db_block] getInsts] {
    if {![string match spare_${group}_tie_* [$tie getName]]} {
      continue
    }
    set net [[$tie findITerm L_LO] getNet]
    if {$net ne "NULL" && ($best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]])} {
      set best $net
    }
  }
  return $best
}

if {$planting && $used_given} {
  set flops {}
  set others {}
  foreach entry $listed {
    set inst [$block findInst [lindex $entry 1]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    } else {
      lappend others $inst
    }
  }
  if {[llength $flops] < 2 || [llength $others] < 1} {
    puts "FAIL used names: the faults need two used flops and another used cell in $::env(USED_SPARES)"
    exit 1
  }
  lassign $flops first second
  set other [lindex $others 0]

  rewire [$first findITerm SCD] [spare_tie $first]
  fault "used scan" [$first getName]
  $first setDoNotTouch 1
  fault "used dont_touch" [$first getName]
  rewire [$second findITerm CLK] [spare_tie $second]
  fault "used clock" [$second getName]
  rewire [$second findITerm SCE] [spare_tie $second]
  fault "used scan enable" [$second getName]

  set reset [[$first findITerm RESET_B] getNet]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && ![string match spare_* [$inst getName]] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $reset} {
      rewire $iterm $reset
      break
    }
  }
  fault "used reset" [$first getName]

  foreach iterm [$other getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm NULL
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low_* [[$iterm getNet] getName]]} {
      rewire $iterm NULL
      set opened "[$other getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![info exists opened]} {
    puts "FAIL used ties: [$other getName] has no input on a tie for its fault"
    exit 1
  }
  fault "used outputs" [$other getName]
  fault "used ties" $opened

  # The list names the other cell with a wrong kind, and a logic cell of
  # the design as a spare
  set index [lsearch -exact -index 1 $listed [$other getName]]
  set wrong [expr {[[$other getMaster] getName] eq "sg13g2_nand2_1" ? "sg13g2_inv_1" : "sg13g2_nand2_1"}]
  lset listed $index 2 $wrong
  fault "used kinds" [$other getName]
  foreach inst [$block getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
      lappend listed [list planted [$inst getName] [[$inst getMaster] getName]]
      fault "used names" [$inst getName]
      break
    }
  }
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
set kind_order {}
foreach line [lrange $lines [expr {$header + 2}] end] {
  if {[string match =* $line]} {
    break
  }
  if {![regexp {^(\S+) +([0-9]+) +([0-9]+) +([0-9]+) *$} $line -> kind partition top reduced]} {
    puts "FAIL kinds: row '$line' of the table of kinds cannot be read"
    exit 1
  }
  lappend kind_order $kind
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

# Used spares by the list. A spare listed twice counts once
set used        [dict create]
set used_groups [dict create]
set unnamed     {}
set miskinded   {}
foreach entry $listed {
  lassign $entry function name kind
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $spares $inst]} {
    lappend unnamed $name
    continue
  }
  if {[dict exists $used $inst]} {
    lappend unnamed "$name (listed twice)"
    continue
  }
  if {[[$inst getMaster] getName] ne $kind} {
    lappend miskinded "$name (listed $kind, placed [[$inst getMaster] getName])"
  }
  dict set used $inst $function
  lassign [dict get $spares $inst] group kind
  dict set used_groups $group $kind [expr {[dict exists $used_groups $group $kind] ? [dict get $used_groups $group $kind] + 1 : 1}]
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
set started [dict create]
foreach component $components {
  if {[regexp {^\s*-\s+(\S+)} $component -> name]} {
    dict set started $name 1
  }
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

# Without an except list no cell but the spares and fillers may be added
set added {}
set text  ""
if {![info exists ::env(START_EXCEPT)] || $::env(START_EXCEPT) eq ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $started $name] && ![string match spare_* $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend added $name
    }
  }
  set text ", [llength $added] added[some $added]"
}
verdict [expr {$cells > 0 && [llength $moved] == 0 && [llength $removed] == 0 && [llength $added] == 0}] \
  "start cells: $cells in place, [llength $moved] moved or changed[some $moved], [llength $removed] removed[some $removed], [dict size $excepted] excepted by the ECO, [llength $kept_resized] resized in place by the ECO[some $kept_resized], $fillers fillers removed$text"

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
proc own_tie {net group} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set ties 0
  foreach other [$net getITerms] {
    set owner [$other getInst]
    if {![dict exists $::spares $owner] || [lindex [dict get $::spares $owner] 0] ne $group} {
      return 0
    }
    if {[$other isOutputSignal]} {
      if {[lindex [dict get $::spares $owner] 1] ne "tielo"} {
        return 0
      }
      incr ties
    }
  }
  return [expr {$ties == 1}]
}

# Used spares are checked apart, under Used spares. A tie whose loads a
# change took all may be left with none, in a used spare's group
set untied    {}
set driven    {}
set loads_off {}
set emptied   {}
set loose     {}
set loose_net {}
set nets      [dict create]
dict for {inst group_kind} $spares {
  lassign $group_kind group kind
  if {[dict exists $used $inst]} {
    continue
  }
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
      if {$loads == 0 && [dict exists $used_groups $group]} {
        lappend emptied [$inst getName]
      } elseif {$loads < 1 || $loads > 8} {
        lappend loads_off "[$inst getName] ($loads)"
      }
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend loose_net [$net getName]
      }
    } elseif {[$iterm isInputSignal]} {
      if {![own_tie $net $group]} {
        lappend untied $name
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driven $name
    }
  }
}
if {$used_given} {
  set unused      "unused "
  set of_unused   " of an unused spare"
  set tie_limit   "1 to 8 on every tie, none on [llength $emptied][some $emptied] in a used spare's group"
} else {
  set unused      ""
  set of_unused   ""
  set tie_limit   "1 to 8 on every tie"
}
verdict [expr {[llength $untied] == 0}] "ties: every input$of_unused on its own group's tie, [llength $untied] not[some $untied]"
verdict [expr {[llength $loads_off] == 0}] "tie loads: $tie_limit, [llength $loads_off] not[some $loads_off]"
verdict [expr {[llength $driven] == 0}] "outputs: every output$of_unused open, [llength $driven] not[some $driven]"
verdict [expr {[llength $loose] == 0}] "dont_touch cells: on every ${unused}spare, [llength $loose] not[some $loose]"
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
    if {[dict exists $spares [$iterm getInst]] && ![dict exists $used [$iterm getInst]]} {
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
verdict [expr {[llength $on_scan] == 0}] "scan: every ${unused}spare pin off the chains, [llength $on_scan] not[some $on_scan]"
verdict [expr {[llength $on_clock] == 0}] "clock: every ${unused}spare pin off the clock nets, [llength $on_clock] not[some $on_clock]"

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $::spares $owner] && [lindex [dict get $::spares $owner] 1] eq "tielo"} {
      return 1
    }
  }
  return 0
}

# Input pins and output ports on a net
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  return $count
}

# A pin of a cell of the design on the net, or of another used spare where
# the chain goes through the used flops
proc design_pin {net pin self {with_used 0}} {
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {$owner ne $self && [[$iterm getMTerm] getName] eq $pin &&
        (![dict exists $::spares $owner] || ($with_used && [dict exists $::used $owner]))} {
      return $owner
    }
  }
  return "NULL"
}

# The port at the root of a clock net, through the tree's buffers and
# clock gates, or nothing where the net is not a clock's
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    set clocks {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks $iterm
        }
      }
    }
    if {[llength $clocks] == 1} {
      set net [[lindex $clocks 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The flop whose output drives a scan data net, where it is a chain flop
proc chain_driver {net self} {
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {[$iterm isOutputSignal] && $owner ne $self && [$owner findITerm SCD] ne "NULL" &&
        (![dict exists $::spares $owner] || [dict exists $::used $owner])} {
      return $owner
    }
  }
  return "NULL"
}

# A scan output is reached directly or through its port's buffer
proc scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[info exists ::scan_out_port] && [string match $::scan_out_port* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {[$iterm isInputSignal] && [info exists ::scan_out_buffer] && [[$owner getMaster] getName] eq $::scan_out_buffer} {
      foreach output [$owner getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach bterm [[$output getNet] getBTerms] {
            if {[string match $::scan_out_port* [$bterm getName]]} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Every input of a used spare is on a function net or still on its own
# group's tie, and at least one is on a function net. A used flop takes a
# clock leaf of its chain's clock, a reset net within the fanout limit, the
# scan enable of the other flops and a place on a chain
set fanout_limit 8
set used_loose   {}
set used_untied  {}
set used_open    {}
set used_clock   {}
set used_reset   {}
set used_enable  {}
set used_chain   {}
set used_flops   0
dict for {inst function} $used {
  set name  [$inst getName]
  set group [lindex [dict get $spares $inst] 0]
  if {[$inst isDoNotTouch]} {
    lappend used_loose $name
  }
  set functions 0
  set loads     0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net ne "NULL" && ![tie_net $net]} {
        incr functions
      } elseif {![own_tie $net $group]} {
        lappend used_untied "$name/[[$iterm getMTerm] getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [sinks $net]
    }
  }
  if {$functions == 0} {
    lappend used_untied "$name (no function input)"
  }
  if {$loads == 0} {
    lappend used_open $name
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr used_flops

  set clock [pin_net $inst CLK]
  set root  [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
  set scan  [pin_net $inst SCD]
  set chain [expr {$scan eq "NULL" ? "NULL" : [chain_driver $scan $inst]}]
  if {$clock eq "NULL" || [tie_net $clock] || $root eq "" ||
      ([$clock getSigType] ne "CLOCK" && [design_pin $clock CLK $inst] eq "NULL")} {
    lappend used_clock "$name/CLK"
  } elseif {$chain ne "NULL" && [clock_root [pin_net $chain CLK]] ne $root} {
    lappend used_clock "$name (on $root, its chain on [clock_root [pin_net $chain CLK]])"
  }

  set reset [pin_net $inst RESET_B]
  if {$reset eq "NULL" || [tie_net $reset] || [design_pin $reset RESET_B $inst] eq "NULL"} {
    lappend used_reset "$name/RESET_B"
  } elseif {[sinks $reset] > $fanout_limit} {
    lappend used_reset "$name ([sinks $reset] loads on [$reset getName])"
  }

  set enable [pin_net $inst SCE]
  if {$enable eq "NULL" || [tie_net $enable] || [design_pin $enable SCE $inst] eq "NULL"} {
    lappend used_enable "$name/SCE"
  }

  set output [pin_net $inst Q]
  set scan_in 0
  if {$scan ne "NULL"} {
    foreach bterm [$scan getBTerms] {
      if {[info exists scan_in_port] && [string match $scan_in_port* [$bterm getName]]} {
        set scan_in 1
      }
    }
  }
  if {$chain eq "NULL" && !$scan_in} {
    lappend used_chain "$name/SCD"
  }
  if {$output eq "NULL" || ([design_pin $output SCD $inst 1] eq "NULL" && ![scan_out $output])} {
    lappend used_chain "$name/Q"
  }
}

if {$used_given} {
  verdict [expr {[llength $unnamed] == 0}] \
    "used names: [llength $listed] listed, every one a spare of the database, [llength $unnamed] not[some $unnamed]"
  verdict [expr {[llength $miskinded] == 0}] \
    "used kinds: every used spare of its listed kind, [llength $miskinded] not[some $miskinded]"
  verdict [expr {[llength $used_loose] == 0}] \
    "used dont_touch: cleared on every used spare, [llength $used_loose] not[some $used_loose]"
  verdict [expr {[llength $used_untied] == 0}] \
    "used ties: every used spare on a function net, its other inputs on its own group's tie, [llength $used_untied] not[some $used_untied]"
  verdict [expr {[llength $used_open] == 0}] \
    "used outputs: every used spare drives a load, [llength $used_open] not[some $used_open]"
  verdict [expr {[llength $used_clock] == 0}] \
    "used clock: $used_flops used flops on a clock leaf of their chain's clock, [llength $used_clock] not[some $used_clock]"
  verdict [expr {[llength $used_reset] == 0}] \
    "used reset: on a reset net of at most $fanout_limit loads, [llength $used_reset] not[some $used_reset]"
  verdict [expr {[llength $used_enable] == 0}] \
    "used scan enable: on the other flops' scan enable, [llength $used_enable] not[some $used_enable]"
  verdict [expr {[llength $used_chain] == 0}] \
    "used scan: scan data from a chain flop and output to a chain, [llength $used_chain] not[some $used_chain]"

  # Kinds held, used and left in each group with a used spare, and on the
  # whole level
  set columns [concat [lsort -dictionary [dict keys $used_groups]] $design]
  set level   [dict create]
  dict for {group kinds} $groups {
    dict for {kind count} $kinds {
      dict incr level $kind $count
      dict incr level all $count
    }
  }
  set taken [dict create]
  dict for {group kinds} $used_groups {
    dict for {kind count} $kinds {
      foreach keys [list [list $group $kind] [list $group all] [list $design $kind] [list $design all]] {
        dict set taken {*}$keys [expr {[dict exists $taken {*}$keys] ? [dict get $taken {*}$keys] + $count : $count}]
      }
    }
  }
  puts ""
  puts "Spares held, used and left"
  set title [format "%-12s" kind]
  set heads [format "%-12s" ""]
  foreach column $columns {
    append title [format "  %-16s" $column]
    append heads [format "  %4s %4s %4s  " held used left]
  }
  puts [string trimright $title]
  puts [string trimright $heads]
  foreach kind [concat $kind_order all] {
    set row [format "%-12s" $kind]
    foreach column $columns {
      if {$column eq $design} {
        set held [expr {[dict exists $level $kind] ? [dict get $level $kind] : 0}]
      } elseif {$kind eq "all"} {
        set held [tcl::mathop::+ {*}[dict values [dict get $groups $column]]]
      } else {
        set held [expr {[dict exists $groups $column $kind] ? [dict get $groups $column $kind] : 0}]
      }
      set count [expr {[dict exists $taken $column $kind] ? [dict get $taken $column $kind] : 0}]
      append row [format "  %4d %4d %4d  " $held $count [expr {$held - $count}]]
    }
    puts [string trimright $row]
  }
  puts ""
}

if {$failures > 0} {
  puts "FAIL $failures of $checks checks"
  exit 1
}
puts "PASS all"
