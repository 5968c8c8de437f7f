# ============================================================================
# check_handoff_intent.tcl
# Hand-off SDC and UPF against the linked final netlist
# ============================================================================

set step $::env(CHECK_STEP)
set top  $::env(TOP)
set failures {}

proc stop {text} {
  puts "FAIL hand-off $::step: $text"
  exit 1
}

proc fail {text} {
  lappend ::failures $text
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Both levels are linked, so partition pins and top cells can be named
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  if {![file readable $lib]} {
    stop "library $lib cannot be read"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    stop "netlist $netlist cannot be read"
  }
  read_verilog $netlist
}
if {[catch {link_design -hier $top} message]} {
  stop "$top does not link: $message"
}

set input_names  [lmap port [all_inputs]  {get_full_name $port}]
set output_names [lmap port [all_outputs] {get_full_name $port}]

# SDC and UPF name a bus bit in brackets, which are literal here
proc literal {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc matching_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set names [lsearch -all -inline -glob [concat $::input_names $::output_names] [literal $pattern]]
    if {[llength $names] == 0} {
      error "port $pattern matches nothing"
    }
    lappend found {*}$names
  }
  return $found
}

# ----------------------------------------------------------------------------
# Committed budgets
# ----------------------------------------------------------------------------

# The committed constraints are evaluated in an interpreter of their own,
# where the port commands record and every other known command does
# nothing, so the budgets can be listed without timing the block. A command
# without a rule stops the check
proc budgets {sdc} {
  set reader [interp create]
  $reader eval {rename unknown ""}
  $reader eval {proc unknown {args} {error "no rule for [lindex $args 0]"}}
  set ::budget_list {}
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                   set_case_analysis set_driving_cell set_load set_max_delay set_false_path
                   get_pins get_cells get_clocks all_clocks} {
    $reader alias $command apply {args {}}
  }
  $reader alias get_ports      matching_ports
  $reader alias all_inputs     lindex $::input_names
  $reader alias all_outputs    lindex $::output_names
  $reader alias at_mean_arrival apply {{clock} {list -clock $clock}}
  $reader alias set_input_delay  record_budget input
  $reader alias set_output_delay record_budget output
  $reader eval {
    rename source tcl_source
    proc source {file} {
      if {$file eq "/opt/signoff/sdc.tcl"} {
        return
      }
      uplevel #0 [list tcl_source $file]
    }
  }
  $reader eval {set ::clock_tree_built 0}
  set code [catch {$reader eval [list source $sdc]} message]
  interp delete $reader
  if {$code} {
    stop "committed constraints $sdc: $message"
  }
  return $::budget_list
}

proc record_budget {direction args} {
  set clock ""
  set ports {}
  set value ""
  while {[llength $args] > 0} {
    set args [lassign $args word]
    switch -- $word {
      -clock          { set args [lassign $args clock] }
      -max - -min - -add_delay {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set ports $word
        }
      }
    }
  }
  foreach port $ports {
    lappend ::budget_list [list $direction $port $clock]
  }
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------

if {$step eq "sdc"} {
  set mode     $::env(HANDOFF_MODE)
  set handoff  $::env(HANDOFF_SDC)
  set source_sdc $::env(SOURCE_SDC)
  if {![file readable $handoff]} {
    stop "hand-off constraints $handoff cannot be read"
  }

  set expected [dict create]
  foreach budget [budgets $source_sdc] {
    lassign $budget direction port clock
    dict set expected "$direction $port" $clock
  }

  # Object queries of the hand-off must each match something, and none may
  # reach inside the block
  set ::found [dict create]
  foreach command {get_ports get_clocks get_pins get_cells get_nets} {
    rename ::sta::$command ::sta::check_original_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
      if {"COMMAND" in {get_pins get_cells get_nets}} {
        ::fail "COMMAND $args names an object inside the block"
      }
      set objects [::sta::check_original_COMMAND -quiet {*}$args]
      if {[llength $objects] == 0} {
        ::fail "COMMAND $args matches nothing"
      }
      return $objects
    }]
    if {[info commands ::$command] ne ""} {
      rename ::$command ""
    }
    interp alias {} ::$command {} ::sta::$command
  }
  foreach direction {input output} {
    rename ::sta::set_${direction}_delay ::sta::check_original_set_${direction}_delay
    proc ::sta::set_${direction}_delay {args} [string map [list DIRECTION $direction] {
      set clock ""
      set sides {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
          -clock { set clock [lindex $args [incr index]] }
          -max   { lappend sides max }
          -min   { lappend sides min }
        }
      }
      if {$sides eq ""} {
        set sides {max min}
      }
      foreach port [lindex $args end] {
        foreach side $sides {
          dict set ::found "DIRECTION [get_full_name $port]" $side $clock
        }
      }
      ::sta::check_original_set_DIRECTION_delay {*}$args
    }]
    if {[info commands ::set_${direction}_delay] ne ""} {
      rename ::set_${direction}_delay ""
    }
    interp alias {} ::set_${direction}_delay {} ::sta::set_${direction}_delay
  }

  if {[catch {read_sdc $handoff} message]} {
    stop "$handoff cannot be read: $message"
  }

  # Every port with a budget in the committed constraints has both delays
  # on the same clock, and no other port has one
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      lappend clock_ports [get_full_name $clock_source]
    }
  }
  dict for {key clock} $expected {
    if {![dict exists $::found $key]} {
      fail "$key has a budget in $source_sdc and no delay in $handoff"
      continue
    }
    foreach side {max min} {
      if {![dict exists $::found $key $side]} {
        fail "$key has no -$side delay"
      } elseif {[dict get $::found $key $side] ne $clock} {
        fail "$key is on [dict get $::found $key $side], not on $clock"
      }
    }
  }
  dict for {key sides} $::found {
    if {![dict exists $expected $key]} {
      fail "$key has a delay in $handoff and no budget in $source_sdc"
    }
  }
  set unbudgeted {}
  foreach name [concat $input_names $output_names] {
    set direction [expr {$name in $input_names ? "input" : "output"}]
    if {$name ni $clock_ports && ![dict exists $::found "$direction $name"]} {
      lappend unbudgeted $name
    }
  }

  # The hand-off times: at least one path of each clock
  if {[catch {with_output_to_variable paths {report_checks -path_delay min_max -group_path_count 1}} message]} {
    fail "report_checks stops: $message"
  }
  if {[llength [find_timing_paths -path_delay max -group_path_count 1]] == 0} {
    fail "report_checks finds no path"
  }
  set worst [sta::worst_slack -max]
  puts [format "hand-off sdc %s: %d port delays, %d ports without a budget (%s), worst setup slack %.3f ns unannotated" \
    $mode [dict size $::found] [llength $unbudgeted] [join $unbudgeted { }] $worst]
  set subject "SDC $mode ($handoff)"
}

# ----------------------------------------------------------------------------
# Hand-off UPF
# ----------------------------------------------------------------------------

if {$step eq "upf"} {
  set upf_file $::env(UPF_FILE)
  if {![file readable $upf_file]} {
    stop "UPF $upf_file cannot be read"
  }

  # OpenROAD's own reader first. It takes a subset of UPF, so its refusal
  # is reported and the file is then read by the rules below
  if {[catch {read_upf -file $upf_file} message]} {
    puts "note: read_upf refuses $upf_file: [lindex [split $message \n] 0]"
  } else {
    puts "note: read_upf accepts $upf_file"
  }

  set scopes        [dict create]
  set supply_ports  [dict create]
  set supply_nets   [dict create]
  set supply_sets   [dict create]
  set domains       [dict create]
  set states        [dict create]
  set isolated      [dict create]
  set traced        0
  set logic_terms   {}

  proc scoped {scope name} {
    return [expr {$scope eq "" ? $name : "$scope/$name"}]
  }

  proc options {command arguments keys flags} {
    set found [dict create]
    set operands {}
    while {[llength $arguments] > 0} {
      set arguments [lassign $arguments word]
      if {$word in $keys} {
        set arguments [lassign $arguments value]
        dict lappend found $word $value
      } elseif {$word in $flags} {
        dict set found $word 1
      } elseif {[string match -* $word]} {
        error "$command $word has no rule"
      } else {
        lappend operands $word
      }
    }
    return [list $found $operands]
  }

  proc netlist_object {name} {
    expr {[llength [get_nets -quiet $name]] > 0 || [llength [get_pins -quiet $name]] > 0
          || [llength [get_ports -quiet $name]] > 0}
  }

  # Supply names come from the netlist with supply connections, which the
  # timing libraries cannot link, so each module is read as text: its
  # inout ports, its wires and the named connections of its instances
  set power_netlist $::env(POWER_NETLIST)
  if {![file readable $power_netlist]} {
    stop "netlist with supply connections $power_netlist cannot be read"
  }
  set handle [open $power_netlist r]
  set power_text [read $handle]
  close $handle
  set power_modules [dict create]

  proc power_module {module} {
    if {[dict exists $::power_modules $module]} {
      return [dict get $::power_modules $module]
    }
    set start [string first "\nmodule $module " "\n$::power_text"]
    if {$start < 0} {
      stop "[file tail $::power_netlist] has no module $module"
    }
    set end [string first "\nendmodule" $::power_text $start]
    set body [string range $::power_text $start $end]
    set ports [lmap {- name} [regexp -all -inline -line {^\s*inout\s+(\w+)\s*;} $body] {set name}]
    set wires [lmap {- name} [regexp -all -inline -line {^\s*wire\s+(\w+)\s*;} $body] {set name}]
    set entry [dict create ports $ports nets [concat $ports $wires] body $body]
    dict set ::power_modules $module $entry
    return $entry
  }

  proc scope_module {scope} {
    if {$scope eq ""} {
      return $::top
    }
    return [get_property [get_cells $scope] ref_name]
  }

  # Net on a named pin of an instance, empty where the pin is not connected
  proc power_connection {module instance pin} {
    set body [dict get [power_module $module] body]
    set escaped [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $instance]
    if {![regexp -indices "\\n\\s*\\S+\\s+\\\\?$escaped\\s*\\(" $body at]} {
      return ""
    }
    set end [string first ");" $body [lindex $at 1]]
    set connections [string range $body [lindex $at 1] $end]
    if {[regexp "\\.$pin\\s*\\(\\s*(\[^\\s()\]+)\\s*\\)" $connections -> net]} {
      return $net
    }
    return ""
  }

  # The isolation signal reaches each clamp's enable pin B through buffers
  # and inverters alone. The number of inversions on the way shows whether
  # the pin follows the signal or its complement
  proc enable_inversions {pin signal_net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {[llength $net] == 0} {
        return ""
      }
      if {[get_full_name $net] eq $signal_net} {
        return $inversions
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        return ""
      }
      set driver [lindex $drivers 0]
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        return ""
      }
      set function [[get_lib_pins [get_property $cell ref_name]/[get_property $driver lib_pin_name]] function]
      set input_name [get_property [lindex $inputs 0] lib_pin_name]
      if {$function eq "!$input_name"} {
        incr inversions
      } elseif {$function ne $input_name} {
        return ""
      }
      set pin [get_full_name [lindex $inputs 0]]
    }
    return ""
  }

  proc upf_upf_version {scope version} {
    if {$version ne "2.1"} {
      error "upf_version $version, not 2.1"
    }
  }

  proc upf_load_upf {scope file args} {
    lassign [options load_upf $args {-scope} {}] found
    set inner [scoped $scope [dict get $found -scope]]
    if {[llength [get_cells -quiet $inner]] == 0} {
      error "load_upf scope $inner is not an instance"
    }
    read_upf_file [file join [file dirname $::current_file] $file] $inner
  }

  proc upf_create_supply_port {scope name args} {
    options create_supply_port $args {-direction} {}
    set module [scope_module $scope]
    if {$name ni [dict get [power_module $module] ports]} {
      ::fail "supply port [scoped $scope $name] is no port of $module in [file tail $::power_netlist]"
    }
    dict set ::supply_ports [scoped $scope $name] 1
  }

  proc upf_create_supply_net {scope name} {
    set module [scope_module $scope]
    if {$name ni [dict get [power_module $module] nets]} {
      ::fail "supply net [scoped $scope $name] is no net of $module in [file tail $::power_netlist]"
    }
    dict set ::supply_nets [scoped $scope $name] 1
  }

  # A port of the scope is its own net in the netlist, and a port of an
  # instance below is connected to the net by name
  proc upf_connect_supply_net {scope net args} {
    lassign [options connect_supply_net $args {-ports} {}] found
    if {![dict exists $::supply_nets [scoped $scope $net]]} {
      error "connect_supply_net names supply net $net, which is not created"
    }
    set module [scope_module $scope]
    foreach port [join [dict get $found -ports]] {
      if {![dict exists $::supply_ports [scoped $scope $port]]} {
        error "connect_supply_net names supply port $port, which is not created"
      }
      if {[regexp {^(.+)/([^/]+)$} $port -> instance pin]} {
        set connected [power_connection $module $instance $pin]
      } else {
        set connected $port
      }
      if {$connected ne $net} {
        ::fail "supply port [scoped $scope $port] is on [expr {$connected eq {} ? {no net} : $connected}]\
          in [file tail $::power_netlist], not on $net"
      }
    }
  }

  proc upf_create_supply_set {scope name args} {
    lassign [options create_supply_set $args {-function} {}] found
    foreach function [dict get $found -function] {
      lassign $function role net
      if {![dict exists $::supply_nets [scoped $scope $net]]} {
        error "supply set $name names supply net $net, which is not created"
      }
    }
    dict set ::supply_sets [scoped $scope $name] 1
  }

  proc upf_create_power_domain {scope name args} {
    lassign [options create_power_domain $args {-supply -elements} {-include_scope}] found
    foreach supply [dict get $found -supply] {
      lassign $supply role set
      if {![dict exists $::supply_sets [scoped $scope $set]]} {
        error "domain $name names supply set $set, which is not created"
      }
    }
    dict set ::domains [scoped $scope $name] 1
  }

  # A state is a supply expression or a logic expression. A logic term names
  # a supply set or domain with one of its states, or a netlist signal at
  # 0 or 1
  proc upf_add_power_state {scope object args} {
    set target [scoped $scope $object]
    if {![dict exists $::supply_sets $target] && ![dict exists $::domains $target]} {
      error "add_power_state names $object, which is neither a supply set nor a domain"
    }
    set definitions {}
    while {[llength $args] > 0} {
      set args [lassign $args word name definition]
      if {$word ne "-state" || $definition eq ""} {
        error "add_power_state $object: $word has no rule"
      }
      lappend definitions $name $definition
    }
    foreach {name definition} $definitions {
      lassign [options "state $name" $definition {-supply_expr -logic_expr} {}] kinds
      if {[dict exists $kinds -logic_expr]} {
        set expression [join [dict get $kinds -logic_expr]]
        foreach term [regexp -all -inline {[^\s&|()!]+\s*==\s*[^\s&|()]+} $expression] {
          lappend ::logic_terms [list $scope $target $name [regexp -inline -all {[^\s=]+} $term]]
        }
      } elseif {![dict exists $kinds -supply_expr]} {
        error "state $name of $object has no expression"
      }
      dict set ::states $target $name 1
    }
  }

  proc upf_set_isolation {scope name args} {
    lassign [options set_isolation $args \
      {-domain -applies_to -elements -exclude_elements -isolation_supply_set -clamp_value
       -isolation_signal -isolation_sense -location -instance} {-no_isolation}] found
    set domain [scoped $scope [dict get $found -domain]]
    if {![dict exists $::domains $domain]} {
      error "isolation $name names domain $domain, which is not created"
    }
    foreach key {-elements -exclude_elements} {
      foreach element [join [dict get [dict merge [list $key {}] $found] $key]] {
        if {[llength [get_pins -quiet [scoped $scope $element]]] == 0} {
          error "isolation $name names element $element, which is no pin of the netlist"
        }
      }
    }
    if {[dict exists $found -no_isolation]} {
      return
    }
    set supply [scoped $scope [dict get $found -isolation_supply_set]]
    if {![dict exists $::supply_sets $supply]} {
      error "isolation $name names supply set $supply, which is not created"
    }
    set signal [scoped $scope [dict get $found -isolation_signal]]
    set signal_net ""
    if {[llength [get_pins -quiet $signal]] > 0} {
      set signal_net [get_full_name [get_nets -of_objects [get_pins $signal]]]
    } elseif {[llength [get_ports -quiet $signal]] > 0 || [llength [get_nets -quiet $signal]] > 0} {
      set signal_net [get_full_name [get_nets $signal]]
    } else {
      ::fail "isolation $name names signal $signal, which is not in the netlist"
    }
    set clamp [dict get $found -clamp_value]
    set sense [dict get [dict merge {-isolation_sense high} $found] -isolation_sense]
    set kit_cell [dict get {0 sg13g2_and2_1 1 sg13g2_or2_1} $clamp]
    set misled {}
    foreach pair [join [dict get $found -instance]] {
      lassign $pair cell pin
      set instance [get_cells -quiet [scoped $scope $cell]]
      if {[llength $instance] == 0} {
        ::fail "isolation $name names cell $cell, which is not in the netlist"
        continue
      }
      if {[get_property $instance ref_name] ne $kit_cell} {
        error "isolation $name clamps to $clamp with $cell, a [get_property $instance ref_name]"
      }
      set source [get_pins -quiet [scoped $scope $pin]]
      if {[llength $source] == 0} {
        ::fail "isolation $name names pin $pin, which is not in the netlist"
        continue
      }

      # An OR clamp holds while its pin B is high, an AND clamp while it is
      # low, so B follows the enable or its complement
      if {$signal_net ne ""} {
        set inversions [enable_inversions [get_full_name $instance]/B $signal_net]
        set wanted [expr {($clamp == 1) == ($sense eq "high") ? 0 : 1}]
        if {$inversions eq "" || $inversions % 2 != $wanted} {
          lappend misled $cell
        } else {
          incr ::traced
        }
      }
      set input [get_pins -quiet [scoped $scope $cell]/A]
      if {[get_full_name [get_nets -of_objects $input]] ne [get_full_name [get_nets -of_objects $source]]} {
        error "isolation $name: $cell does not take $pin on its pin A"
      }
      if {[dict exists $::isolated $pin]} {
        error "isolation $name: $pin is clamped twice"
      }
      dict set ::isolated $pin $cell
    }
    if {[llength $misled] > 0} {
      ::fail "isolation $name: signal $signal, active $sense, is not the enable of [llength $misled] clamps\
        ([lindex $misled 0] first)"
    }
  }

  proc upf_set_level_shifter {scope name args} {
    lassign [options set_level_shifter $args {-domain -applies_to} {-no_shift}] found
    if {![dict exists $::domains [scoped $scope [dict get $found -domain]]]} {
      error "level shifter $name names domain [dict get $found -domain], which is not created"
    }
  }

  # Each file runs in an interpreter of its own with the UPF commands above,
  # so ordinary Tcl works as in a UPF reader and any other command stops
  proc read_upf_file {file scope} {
    if {![file readable $file]} {
      error "UPF $file cannot be read"
    }
    set outer $::current_file
    set ::current_file $file
    set reader [interp create]
    $reader eval {rename unknown ""}
    $reader eval {proc unknown {args} {error "no rule for UPF command [lindex $args 0]"}}
    foreach command {upf_version load_upf create_supply_port create_supply_net connect_supply_net
                     create_supply_set create_power_domain add_power_state set_isolation set_level_shifter} {
      $reader alias $command upf_$command $scope
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set code [catch {$reader eval $text} message]
    interp delete $reader
    set ::current_file $outer
    if {$code} {
      error "[file tail $file]: $message"
    }
  }

  set ::current_file ""
  if {[catch {read_upf_file $upf_file ""} message]} {
    stop $message
  }

  # Logic terms of the power states
  foreach term $logic_terms {
    lassign $term scope target state words
    lassign $words name value
    set object [scoped $scope $name]
    if {[dict exists $states $object]} {
      if {![dict exists $states $object $value]} {
        fail "state $state of $target names $name == $value, which is not a state of $name"
      }
    } elseif {[netlist_object $object]} {
      if {$value ni {0 1}} {
        fail "state $state of $target compares signal $name with $value"
      }
    } else {
      fail "state $state of $target names $name, which is neither a power state nor in the netlist"
    }
  }

  # Every output of the partition has exactly one clamp
  set partition $::env(PARTITION_INSTANCE)
  set outputs [lmap pin [get_pins $partition/* -filter "direction == output"] {get_full_name $pin}]
  foreach pin $outputs {
    if {![dict exists $isolated $pin]} {
      fail "$pin has no clamp"
    }
  }
  set state_count [tcl::mathop::+ {*}[lmap {object names} $states {dict size $names}]]
  puts [format "hand-off upf: %d supply nets, %d supply sets, %d domains, %d power states, %d of %d partition outputs clamped, %d clamps on the enable" \
    [dict size $supply_nets] [dict size $supply_sets] [dict size $domains] $state_count [dict size $isolated] [llength $outputs] $traced]
  set subject "UPF ($upf_file)"
}

if {![info exists subject]} {
  stop "CHECK_STEP is $step, not sdc or upf"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  puts "FAIL hand-off $subject: [llength $failures] faults, [lindex $failures 0]"
  exit 1
}
puts "PASS hand-off $subject"
