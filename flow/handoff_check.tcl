source [file join [file dirname [info script]] load.tcl]

set check $::env(HANDOFF_CHECK)
set views $::env(HANDOFF_DIR)
set results $::env(HANDOFF_CHECK_DIR)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$views/trk_top.lef"}]
set netlist [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : "$views/trk_top.v"}]
set failures 0

# A spare flop is left unclocked on purpose. It counts as a spare only while
# it is named spare_*, every input is on a tie cell and no output is loaded,
# because a spare taken into use with its clock still tied is a real fault.
proc tie_driven {net} {
  if {$net eq ""} { return 0 }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $drivers] == 1
    && [string match sky130_fd_sc_hd__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}

proc loaded {net} {
  if {$net eq ""} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

# empty for an unused spare, else why the flop is none
proc spare_fault {inst} {
  if {![string match spare_* $inst]} { return "is no spare" }
  set pins [get_pins -quiet -of_objects [get_cells -quiet $inst]]
  if {![llength $pins]} { return "is no instance" }
  set inputs {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} { set net "" }
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $name $net
    } elseif {[loaded $net]} {
      return "its $name drives [get_full_name $net]"
    }
  }
  foreach {name net} $inputs {
    if {![tie_driven $net]} {
      return "its $name is not on a tie cell ([expr {$net eq {} ? {open} : [get_full_name $net]}])"
    }
  }
  return ""
}

proc without_tied_spares {gaps file} {
  set kept {}
  set block {}
  set spares 0
  foreach line [concat [split $gaps \n] {{}}] {
    if {[llength $block] && [regexp {^\s+(\S+)/CLK$} $line -> inst]} {
      set reason [spare_fault $inst]
      if {$reason eq ""} {
        incr spares
      } else {
        lappend block $line
        if {[string match spare_* $inst]} {
          fail "$file: $inst is unclocked and named as a spare, but $reason"
        }
      }
      continue
    }
    if {[llength $block] > 1} {
      lappend kept {*}$block
    }
    if {$spares} {
      puts "check $file: $spares spare flops with tied clock pins are unclocked"
    }
    set block {}
    set spares 0
    if {[regexp {unclocked register/latch pins} $line]} {
      set block [list $line]
    } elseif {$line ne ""} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

proc fail {message} {
  incr ::failures
  puts "fail $message"
}

proc plain {name} {
  return [string map {"\\" ""} $name]
}

proc direction {name} {
  set name [string tolower $name]
  return [expr {$name eq "bidirect" ? "inout" : $name}]
}

# Both sides are dictionaries of port name to direction.
proc compare_ports {what ports pins} {
  foreach name [lsort [dict keys $ports]] {
    if {![dict exists $pins $name]} {
      fail "$what: port $name of the netlist has no pin"
    } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
      fail "$what: pin $name is [dict get $pins $name], the netlist's port is [dict get $ports $name]"
    }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $ports $name]} {
      fail "$what: pin $name is no port of the netlist"
    }
  }
  puts "check $what: [dict size $ports] ports, [dict size $pins] pins"
}

proc view_corner {view} {
  set process [lindex [split $view _] 0]
  foreach {name library rc} $::env(HANDOFF_PROCESSES) {
    if {$name eq $process} {
      return [list $library $rc]
    }
  }
  error "no library for the view $view"
}

proc abstract_master {lef} {
  read_lef $lef
  set master [[ord::get_db] findMaster trk_top]
  if {$master eq "NULL"} {
    error "$lef has no macro trk_top"
  }
  return $master
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
}

# Each name or pattern of a query must match on its own, because a query
# whose other patterns match would hide a misspelt one. Queries by object,
# filter or regular expression are left to the flow's own wrapper.
proc read_strict_sdc {path aging {reader read_constraints}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::whole_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns [lindex $args end]
      set options [lrange $args 0 end-1]
      if {[llength $args] && ![string match -* $patterns]
          && [lsearch -regexp $options {^-(of_objects|filter|regexp|quiet)$}] < 0} {
        foreach pattern $patterns {
          if {![llength [::whole_QUERY {*}$options -quiet $pattern]]} {
            error "constraint query QUERY $pattern matches nothing"
          }
        }
      }
      return [::whole_QUERY {*}$args]
    }]
  }
  set ::clock_tree_built 1
  set ::AGING $aging
  set ::env(SDC_FILE) $path
  set status [catch {{*}$reader} message]
  foreach query $queries {
    rename ::$query {}
    rename ::whole_$query ::$query
  }
  if {$status} {
    error $message
  }
}

proc lib_pins {library} {
  set cells [get_lib_cells -quiet $library/trk_top]
  if {[llength $cells] != 1} {
    error "library $library has no cell trk_top"
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set pins [get_name $pin] [direction [get_property $pin direction]]
  }
  return $pins
}

proc arrival {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return {}
  }
  return $value
}

# A shipped SDC may read only files in its own folder. Every word that is an
# absolute path or climbs with .. is refused before the file is read, and
# every source while it is read must resolve inside the folder.
proc refuse_outside {path} {
  set folder [file normalize [file dirname $path]]
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    foreach word [regexp -all -inline {[^\s\[\]{}"';]+} $line] {
      if {[string match /* $word] || ".." in [file split $word]} {
        fail "[file tail $path]: line $number names $word, outside the hand-off folder"
      }
    }
  }
  close $channel
  rename ::source ::folder_source
  proc ::source {args} [string map [list FOLDER $folder] {
    set target [file normalize [lindex $args end]]
    if {![string match FOLDER/* $target]} {
      error "source of $target, outside FOLDER"
    }
    uplevel 1 [list ::folder_source {*}$args]
  }]
}

proc allow_outside {} {
  rename ::source {}
  rename ::folder_source ::source
}

# the shipped netlist and parasitics at one corner with the PDK's own libraries
proc read_block_alone {process} {
  lassign [view_corner $process] library rc
  read_liberty $library
  read_liberty $::env(HANDOFF_ALONE_SRAM_LIB)
  read_verilog $::netlist
  link_design trk_top
  read_spef $::views/trk_top_$rc.spef
}

# Worst setup and hold slack of each path group and of each port group,
# keyed "setup group core_clk" or "hold from hit_data", in ns.
proc worst_slacks {} {
  set found {}
  foreach {delay side} {max setup min hold} {
    with_output_to_variable report {report_checks -path_delay $delay -group_path_count 1 -format end -digits 4}
    set group ""
    foreach line [split $report \n] {
      if {[regexp {^\S+/\S+ group (.+)$} $line -> name]} {
        set group [string trim $name]
      } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
        dict set found "$side group $group" $slack
        set group ""
      }
    }
  }
  set ports {}
  foreach port [get_ports *] {
    set name [regsub {\[\d+\]$} [plain [get_full_name $port]] ""]
    if {$name in {core_clk ring_clk}} continue
    dict lappend ports [list $name [get_property $port direction]] $port
  }
  dict for {key members} $ports {
    lassign $key name direction
    set way [expr {$direction eq "input" ? "from" : "to"}]
    foreach {delay side} {max setup min hold} {
      set ends [find_timing_paths -$way $members -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        dict set found "$side $way $name" [format %.4f [get_property [lindex $ends 0] slack]]
      }
    }
  }
  return $found
}

# A value of a clock entry in the limits file: a number, a string, or a list
# of numbers or strings on one line. Anything else is refused.
proc limits_value {text} {
  set number {^-?[0-9]+(\.[0-9]+)?$}
  set string {^"([^"\\]*)"$}
  set text [string trim $text]
  if {[regexp {^\[(.*)\]$} $text -> inner]} {
    set items {}
    if {[string trim $inner] ne ""} {
      foreach item [split $inner ,] {
        set item [string trim $item]
        if {[regexp $string $item -> word]} {
          lappend items $word
        } elseif {[regexp $number $item]} {
          lappend items $item
        } else {
          error "'$item' is no number or string"
        }
      }
    }
    return [list list $items]
  }
  if {[regexp $string $text -> word]} {
    return [list scalar $word]
  }
  if {[regexp $number $text]} {
    return [list scalar $text]
  }
  error "'$text' is no number, string or list"
}

# Functional period of a clock from the one limits file in grade/signoff,
# taken from its [[timing.clock]] entry with that name and modes "func_*".
proc shipped_period {clock} {
  set paths [glob -nocomplain -directory $::views/grade/signoff *.limits.toml]
  if {[llength $paths] != 1} {
    error "grade/signoff holds [llength $paths] limits files, not one"
  }
  set path [lindex $paths 0]
  set name [file tail $path]
  set entries {}
  set entry {}
  set inside 0
  set number 0
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^\s*\[} $line]} {
      if {![regexp {^\s*(\[\[?)\s*([A-Za-z0-9_.-]+)\s*(\]\]?)\s*(#.*)?$} $line -> open table close]
          || [string length $open] != [string length $close]} {
        error "$name: line $number is no table header: $line"
      }
      if {$inside} { lappend entries $entry }
      set inside [expr {$open eq "\[\[" && $table eq "timing.clock"}]
      set entry {}
      continue
    }
    if {![regexp {^\s*([A-Za-z0-9_-]+)\s*=\s*([^#]*?)\s*(#.*)?$} $line -> key value] || $value eq ""} {
      error "$name: line $number is no key and value: $line"
    }
    if {!$inside} continue
    if {[dict exists $entry $key]} {
      error "$name: line $number sets $key of a clock entry twice"
    }
    if {[catch {limits_value $value} parsed]} {
      error "$name: line $number, $key: $parsed"
    }
    dict set entry $key $parsed
  }
  if {$inside} { lappend entries $entry }

  set found {}
  foreach entry $entries {
    foreach key {name modes period_ns} {
      if {![dict exists $entry $key]} {
        error "$name: a clock entry has no $key"
      }
    }
    if {$clock in [lindex [dict get $entry name] 1] && "func_*" in [lindex [dict get $entry modes] 1]} {
      lappend found $entry
    }
  }
  if {[llength $found] != 1} {
    error "$name: [llength $found] clock entries for $clock with modes func_*, not one"
  }
  lassign [dict get [lindex $found 0] period_ns] kind period
  if {$kind ne "scalar" || ![string is double -strict $period] || $period <= 0} {
    error "$name: period_ns of $clock is no positive number"
  }
  return [list $name $period]
}

# Max delay bounds of the constraints as the timer holds them, keyed by the
# -from and -to objects ("ring_clk core_clk", "core_rst_n" for a port).
proc max_delay_bounds {written} {
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set bounds {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_(?:clocks|ports) \{([^\}]+)\}\](?: -to \[get_clocks \{([^\}]+)\}\])? ([-0-9.]+)$} \
        $line -> from to bound]} {
      dict lappend bounds [string trim "$from $to"] $bound
    }
  }
  return $bounds
}

switch -glob $check {
  netlist -
  supply_netlist {
    # ports of the netlist against the abstract's pins
    set netlist [expr {$check eq "netlist" ? "trk_top.v" : "trk_top_pg.v"}]
    read_physical_libraries
    read_verilog $views/$netlist
    link_design trk_top
    set ports {}
    foreach port [[ord::get_db_block] getBTerms] {
      dict set ports [plain [$port getName]] [direction [$port getIoType]]
    }
    set pins {}
    foreach pin [[abstract_master $lef] getMTerms] {
      if {$check eq "netlist" && [$pin getSigType] in {POWER GROUND}} continue
      dict set pins [plain [$pin getName]] [direction [$pin getIoType]]
    }
    compare_ports "[file tail $lef] against $netlist" $ports $pins
  }

  placement {
    # abstract's pins and outline against the routed layout
    read_physical_libraries
    read_def $::env(HANDOFF_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set master [abstract_master $lef]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "outline: [$master getWidth] x [$master getHeight] in the abstract, [$die dx] x [$die dy] in the layout"
    }
    set shapes 0
    foreach port [$block getBTerms] {
      set name [plain [$port getName]]
      set pin [$master findMTerm [$port getName]]
      if {$pin eq "NULL"} {
        fail "placement: port $name has no pin in the abstract"
        continue
      }
      if {[$port getSigType] in {POWER GROUND}} {
        if {[$pin getSigType] ne [$port getSigType] || ![llength [$pin getMPins]]} {
          fail "placement: supply $name is not a [$port getSigType] pin with shapes in the abstract"
        }
        continue
      }
      set placed {}
      foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      set written {}
      foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
          lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $placed] || [lsort $placed] ne [lsort $written]} {
        fail "placement: $name is {$written} in the abstract, {$placed} in the layout"
      }
      incr shapes [llength $placed]
    }
    puts "check placement: [llength [$block getBTerms]] ports, $shapes pin shapes compared"
  }

  timing_* {
    # netlist, parasitics and both modes' constraints at the view's corner,
    # then the timing view's pins against the netlist's ports
    set view [string range $check 7 end]
    lassign [split $view _] process aging
    lassign [view_corner $view] library rc
    read_physical_libraries
    read_liberty $library
    read_liberty $::env(SRAM_LIB)
    read_verilog $views/trk_top.v
    link_design trk_top
    set ports {}
    foreach port [get_ports *] {
      dict set ports [plain [get_full_name $port]] [direction [get_property $port direction]]
    }

    read_spef $views/trk_top_$rc.spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing 0
    set unannotated 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        fail "trk_top_$rc.spef: unannotated driver $name is unknown"
        continue
      }
      # a driver without loads (a tie cell's spare output, an unread SRAM
      # bit) has no wire to annotate
      incr unannotated
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr missing
        if {$missing <= 10} {
          fail "trk_top_$rc.spef: driver $name has loads but no parasitics"
        }
      }
    }
    puts "check trk_top_$rc.spef: $unannotated drivers without parasitics, $missing of them with loads"

    read_strict_sdc $views/trk_top_func.sdc $aging
    puts "check trk_top_func.sdc: read with AGING $aging, [llength [all_clocks]] clocks"
    link_design trk_top
    read_strict_sdc $views/trk_top_shift.sdc $aging
    puts "check trk_top_shift.sdc: read with AGING $aging, [llength [all_clocks]] clocks"

    read_liberty $views/trk_top_$view.lib
    compare_ports "trk_top_$view.lib against trk_top.v" $ports [lib_pins trk_top_$view]
  }

  constraints_* {
    # the shipped constraints alone, timed at ss, aged
    set mode [string range $check 12 end]
    set sdc [expr {[info exists ::env(HANDOFF_CHECK_SDC)] ? $::env(HANDOFF_CHECK_SDC) : "$views/trk_top_$mode.sdc"}]
    read_block_alone ss
    refuse_outside $sdc
    set status [catch {read_strict_sdc $sdc aged [list read_sdc $sdc]} message]
    allow_outside
    if {$status} {
      fail "[file tail $sdc]: $message"
    } else {
      with_output_to_variable gaps {check_setup -verbose}
      set gaps [without_tied_spares [string trim $gaps] [file tail $sdc]]
      if {$gaps ne ""} {
        fail "[file tail $sdc]: check_setup finds gaps: $gaps"
      }
      # period and bounds against the shipped limits
      if {[catch {shipped_period core_clk} limits]} {
        fail "$check: $limits"
      } else {
        lassign $limits limits_name period
        if {$mode eq "func"} {
          set clock_period [get_property [get_clocks core_clk] period]
          puts [format "check %s: core_clk period %.4f ns, %.4f ns in %s" [file tail $sdc] $clock_period $period $limits_name]
          if {abs($clock_period - $period) > 0.0005} {
            fail [format "%s: core_clk period is %.4f ns, %s gives %.4f ns" [file tail $sdc] $clock_period $limits_name $period]
          }
        }
        set written $results/[file rootname [file tail $sdc]]_written.sdc
        write_sdc $written
        set bounds [max_delay_bounds $written]
        set expected [list "ring_clk core_clk" "core_clk ring_clk"]
        if {$mode eq "func"} {
          lappend expected core_rst_n
        }
        foreach key $expected {
          set found [expr {[dict exists $bounds $key] ? [dict get $bounds $key] : {}}]
          if {[llength $found] != 1} {
            fail "[file tail $sdc]: [llength $found] max delay bounds from [join $key { to }], not one"
            continue
          }
          puts [format "check %s: max delay from %s %.4f ns, %.4f ns in %s" [file tail $sdc] [join $key { to }] $found $period $limits_name]
          if {abs($found - $period) > 0.0005} {
            fail [format "%s: max delay from %s is %.4f ns, %s gives a core_clk period of %.4f ns" \
              [file tail $sdc] [join $key { to }] $found $limits_name $period]
          }
        }
      }

      set slacks [worst_slacks]
      foreach clock {core_clk ring_clk} {
        foreach side {setup hold} {
          if {![dict exists $slacks "$side group $clock"]} {
            fail "[file tail $sdc]: no $side path of $clock"
          }
        }
      }
      dict for {key slack} $slacks {
        puts [format "check %s: %-24s %8.4f ns" [file tail $sdc] $key $slack]
        if {$slack < 0} {
          fail "[file tail $sdc]: $key slack is $slack ns"
        }
      }
    }
  }

  budgets_* {
    # The shipped and the real constraints time the same block at one mode,
    # corner and aging. The real ones let at_mean_arrival see that corner
    # alone, as sign-off does, so it can take another register than the one
    # shipped for all corners.
    lassign [split [string range $check 8 end] _] mode process aging
    set limit 0.010
    set shipped_sdc [expr {[info exists ::env(HANDOFF_CHECK_SDC)] ? $::env(HANDOFF_CHECK_SDC) : "$views/trk_top_$mode.sdc"}]
    set real_sdc $::env(HANDOFF_REAL_SDC_DIR)/$mode.sdc
    set channel [open $shipped_sdc]
    set text [read $channel]
    close $channel

    read_block_alone $process
    set ::PROCESS $process
    read_strict_sdc $shipped_sdc $aging [list read_sdc $shipped_sdc]
    set shipped [worst_slacks]

    # link_design drops the constraints, and the parasitics are read again
    link_design trk_top
    read_spef $views/trk_top_[lindex [view_corner $process] 1].spef
    read_strict_sdc $real_sdc $aging [list read_sdc $real_sdc]
    set real [worst_slacks]

    set channel [open $results/$check.txt w]
    foreach clock {core_clk ring_clk} {
      set shipped_pin "no pin"
      regexp -line -- [format {^  %s,%s \{ set \w+ \[list -clock %s -reference_pin \[get_pins \{([^\}]+)\}} $process $aging $clock] \
        $text -> shipped_pin
      set real_pin [get_full_name [lindex [at_mean_arrival $clock] 3]]
      set mean [mean_clock_arrival $clock]
      puts [format "check %s: %s mean arrival %.4f ns, %s by at_mean_arrival, %s shipped" $check $clock $mean $real_pin $shipped_pin]
      puts $channel [join [list reference $clock $real_pin $shipped_pin [format %.4f $mean]] \t]
    }
    foreach key [lsort -unique [concat [dict keys $shipped] [dict keys $real]]] {
      if {![dict exists $shipped $key] || ![dict exists $real $key]} {
        fail "$check: $key is timed with only one of [file tail $shipped_sdc] and $mode.sdc"
        continue
      }
      set difference [expr {[dict get $shipped $key] - [dict get $real $key]}]
      puts [format "check %s: %-24s %8.4f ns shipped, %8.4f ns real, %+5.1f ps" \
        $check $key [dict get $shipped $key] [dict get $real $key] [expr {$difference * 1000}]]
      puts $channel [join [list slack $key [dict get $shipped $key] [dict get $real $key]] \t]
      if {abs($difference) > $limit} {
        fail "$check: $key differs by [format %+.1f [expr {$difference * 1000}]] ps"
      }
      if {[dict get $shipped $key] < 0} {
        fail "$check: $key slack is [dict get $shipped $key] ns with [file tail $shipped_sdc]"
      }
    }
    close $channel
  }

  model_* {
    # The timing view is placed in a parent of its own with ideal clocks at the
    # functional periods, and its clock-to-output figures are kept for the
    # summary, which orders the corners.
    set view [string range $check 6 end]
    set lib [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$views/trk_top_$view.lib"}]
    read_liberty $lib
    read_liberty $::env(SRAM_LIB)
    set buses {}
    set connections {}
    foreach {name dir} [lib_pins trk_top_$view] {
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus direction $dir
        dict lappend buses $bus bits $bit
      } else {
        dict set buses $name direction $dir
      }
    }
    set declarations {}
    dict for {name port} $buses {
      set range ""
      if {[dict exists $port bits]} {
        set bits [lsort -integer [dict get $port bits]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
      }
      lappend declarations "  [dict get $port direction] $range$name;"
      lappend connections ".$name\($name\)"
    }
    set parent $results/parent_$view.v
    set channel [open $parent w]
    puts $channel "module trk_parent ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  trk_top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $parent
    link_design trk_parent
    foreach clock {core_clk ring_clk} {
      if {[catch {shipped_period $clock} limits]} {
        fail "$check: $limits"
        puts "fail $check: $failures failures"
        exit 1
      }
      create_clock -name $clock -period [lindex $limits 1] [get_ports $clock]
      puts "check trk_top_$view.lib: $clock at [lindex $limits 1] ns from [lindex $limits 0]"
    }
    set_propagated_clock [all_clocks]
    # The view carries the mode's derates in every arc, so the parent sets
    # none on the block. The loads are those of the functional constraints.
    set channel [open $views/trk_top_func.sdc]
    foreach line [split [read $channel] \n] {
      if {[string match "set_load *" $line]} {
        eval $line
      }
    }
    close $channel
    set latest {}
    set earliest {}
    foreach pin [get_pins -of_objects [get_cells u_block] -filter "direction == output"] {
      foreach key {arrival_max_rise arrival_max_fall} {
        set value [arrival $pin $key]
        if {$value ne "" && ($latest eq "" || $value > $latest)} { set latest $value }
      }
      foreach key {arrival_min_rise arrival_min_fall} {
        set value [arrival $pin $key]
        if {$value ne "" && ($earliest eq "" || $value < $earliest)} { set earliest $value }
      }
    }
    if {$latest eq "" || $earliest eq ""} {
      fail "trk_top_$view.lib: no clock-to-output arc reaches an output"
    } else {
      set channel [open $results/model_$view.txt w]
      puts $channel "$view $earliest $latest"
      close $channel
      puts [format "check trk_top_%s.lib: clock-to-output %.3f to %.3f ns" $view $earliest $latest]
    }

    # clock insertion that the parent reads from the clock tree arcs
    with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 4}
    set clock ""
    set trees {}
    foreach line [split $latency \n] {
      if {[regexp {^Clock (\S+)$} $line -> clock]} continue
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} continue
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        lappend trees [list $clock $from $to min $early] [list $clock $from $to max $late]
      }
    }
    if {[llength $trees] != 8} {
      fail "trk_top_$view.lib: the parent reads [llength $trees] clock tree figures of the view, not min and max of both edges of both clocks"
    }
    set channel [open $results/trees_$view.txt w]
    puts $channel [join $trees \n]
    close $channel

    set channel [open $results/arcs_$view.txt w]
    foreach name {hit_ready cand_valid} {
      set pin [get_pins u_block/$name]
      foreach delay {max min} {
        set times [lmap key "arrival_${delay}_rise arrival_${delay}_fall" {arrival $pin $key}]
        set times [lsearch -all -inline -not -exact $times {}]
        puts $channel [list $name $delay [expr {[llength $times] ? [tcl::mathfunc::$delay {*}$times] : "none"}]]
      }
    }
    close $channel
  }

  arc_* {
    # clock-to-output and clock tree arcs of the view in its parent against
    # the routed block with the view's own parasitics and constraints
    set view [string range $check 4 end]
    set aging [lindex [split $view _] 1]
    set arcs_path $results/arcs_$view.txt
    set trees_path $results/trees_$view.txt
    foreach path [list $arcs_path $trees_path] {
      if {![file exists $path]} {
        fail "trk_top_$view.lib: no figures of the view in $path"
      }
    }
    if {$failures} {
      puts "fail $check: $failures failures"
      exit 1
    }
    lassign [view_corner $view] library rc
    read_physical_libraries
    read_liberty $library
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_LAYOUT)
    read_spef $views/trk_top_$rc.spef
    read_strict_sdc $::env(HANDOFF_MODEL_SDC) $aging
    set compared [open $results/$check.txt w]

    # clock-to-output, within 20 ps
    set limit 0.020
    set channel [open $arcs_path]
    set arcs [split [string trim [read $channel]] \n]
    close $channel
    foreach arc $arcs {
      lassign $arc name delay modelled
      set times {}
      foreach edge {-rise_to -fall_to} {
        foreach end [find_timing_paths $edge [get_ports $name] -path_delay $delay] {
          lappend times [get_property $end arrival]
        }
      }
      if {![llength $times] || ![string is double -strict $modelled]} {
        fail "trk_top_$view.lib: core_clk to $name ($delay) is not timed in both the block and the view"
        continue
      }
      set block [tcl::mathfunc::$delay {*}$times]
      set difference [expr {$modelled - $block}]
      puts $compared [list output $name $delay $modelled $block]
      puts [format "check trk_top_%s.lib: core_clk to %-10s %s %7.4f ns in the view, %7.4f ns in the block, %+5.1f ps" \
        $view $name $delay $modelled $block [expr {$difference * 1000}]]
      if {abs($difference) > $limit} {
        fail "trk_top_$view.lib: core_clk to $name ($delay) is [format %+.1f [expr {$difference * 1000}]] ps off the block"
      }
    }

    # Clock tree, within 10 ps, against the earliest early and the latest
    # late arrival over the clock pins of the clock's registers and SRAMs,
    # each less the arrival of its source edge at the port.
    set tree_limit 0.010
    set channel [open $trees_path]
    set trees [split [string trim [read $channel]] \n]
    close $channel
    foreach tree $trees {
      lassign $tree clock from to delay modelled
      set source [arrival [get_ports $clock] arrival_${delay}_$from]
      set times {}
      foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set time [arrival $pin arrival_${delay}_$to]
        if {$time ne "" && $source ne ""} {
          lappend times [expr {$time - $source}]
        }
      }
      if {![llength $times] || ![string is double -strict $modelled]} {
        fail "trk_top_$view.lib: $clock clock tree ($from, $delay) is not timed in both the block and the view"
        continue
      }
      set block [tcl::mathfunc::$delay {*}$times]
      set difference [expr {$modelled - $block}]
      puts $compared [list tree $clock $from $delay $modelled $block]
      puts [format "check trk_top_%s.lib: %s clock tree %s %s %7.4f ns in the view, %7.4f ns in the block over %d pins, %+5.1f ps" \
        $view $clock $from $delay $modelled $block [llength $times] [expr {$difference * 1000}]]
      if {abs($difference) > $tree_limit} {
        fail "trk_top_$view.lib: $clock clock tree ($from, $delay) is [format %+.1f [expr {$difference * 1000}]] ps off the block"
      }
    }
    close $compared
  }

  summary {
    # Every fast view must be quicker than the typical one and every slow
    # view slower, early and late, and an aged view slower than its fresh one,
    # or a view was written with the wrong corner or derates.
    set figures {}
    foreach path [glob -nocomplain $results/model_*.txt] {
      set channel [open $path]
      lassign [read $channel] view earliest latest
      close $channel
      dict set figures $view [list $earliest $latest]
    }
    foreach view $::env(HANDOFF_VIEWS) {
      if {![dict exists $figures $view]} {
        fail "summary: no clock-to-output figures of $view"
      }
    }
    array set rank {ff 0 tt 1 ss 2}
    dict for {slower slow} $figures {
      dict for {faster fast} $figures {
        if {$rank([string range $slower 0 1]) <= $rank([string range $faster 0 1])} continue
        foreach edge {earliest latest} late $slow early $fast {
          if {$late <= $early} {
            fail "summary: $edge clock-to-output of $slower ($late ns) is not later than of $faster ($early ns)"
          }
        }
      }
    }
    foreach process {ss ff} {
      if {![dict exists $figures ${process}_aged] || ![dict exists $figures ${process}_fresh]} continue
      set aged [lindex [dict get $figures ${process}_aged] 1]
      set fresh [lindex [dict get $figures ${process}_fresh] 1]
      if {$aged <= $fresh} {
        fail "summary: latest clock-to-output of ${process}_aged ($aged ns) is not later than of ${process}_fresh ($fresh ns)"
      }
    }

    # listing of the views
    set listing {}
    set pending [list $views]
    while {[llength $pending]} {
      set folder [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file isdirectory $path]} {
          lappend pending $path
        } elseif {[file tail $path] ne "listing.txt"} {
          lappend listing [list [string range $path [string length $views]+1 end] [file size $path]]
        }
      }
    }
    foreach name $::env(HANDOFF_FILES) {
      set entry [lsearch -exact -index 0 -inline $listing $name]
      if {$entry eq "" || [lindex $entry 1] == 0} {
        fail "summary: view $name is missing or empty"
      }
    }
    if {!$failures} {
      set channel [open $views/listing.txt w]
      foreach entry [lsort -index 0 $listing] {
        puts $channel [format "%-48s %12d" {*}$entry]
      }
      close $channel
      puts "check summary: [llength $listing] files listed in $views/listing.txt"
    }
  }

  default {
    error "no read-back named $check"
  }
}

if {$failures} {
  puts "fail $check: $failures failures"
  exit 1
}
puts "pass $check"
