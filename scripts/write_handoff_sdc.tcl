#!/usr/bin/env tclsh
# ============================================================================
# write_handoff_sdc.tcl  Stand-alone hand-off SDC of one level
# ============================================================================

set usage "usage: scripts/write_handoff_sdc.tcl ddp_slice|ddp_top func|shift SS|TT|FF SIGNOFF_RUN OUTPUT.sdc"
if {[llength $argv] != 5} {
  puts stderr $usage
  exit 2
}
lassign $argv level mode corner run output

proc fail {message} {
  puts stderr "write_handoff_sdc: FAIL, $message"
  exit 1
}

if {$level ni {ddp_slice ddp_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  puts stderr $usage
  exit 2
}

set root   [file normalize [file join [file dirname [info script]] ..]]
set source [file join $root constraints ${level}_$mode.sdc]
if {![file isfile $source]} {
  fail "no $source"
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The source constraints ask at_mean_arrival for the register nearest the
# mean clock arrival, which depends on the corner's extraction. The answer
# is taken from the constraints that sign-off itself wrote for this mode
# and corner, so the hand-off names the same register.
set effective [file join $run timing $mode $corner effective.sdc]
if {![file isfile $effective]} {
  fail "no $effective"
}
set delays     [dict create]
set references [dict create]
set handle [open $effective]
while {[gets $handle line] >= 0} {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    continue
  }
  dict incr delays $clock
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $clock $pin 1
  }
}
close $handle
if {![dict size $delays]} {
  fail "$effective holds no port delay"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    fail "$effective refers $clock to [dict size $pins] registers: [dict keys $pins]"
  }
}

# ----------------------------------------------------------------------------
# Comments of the source files
# ----------------------------------------------------------------------------
# Each code line is given the title of its section and the comment block
# right above it in its paragraph. Banners are left out.
proc read_comments {file} {
  global sections notes blocks paragraphs
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set title ""
  set banner 0
  set heading 0
  set block ""
  set previous code
  set paragraph 0
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[regexp {^#\s*={8,}$} $text]} {
      set banner [expr {!$banner}]
      set previous rule
      continue
    }
    if {[regexp {^#\s*-{8,}$} $text]} {
      if {$heading} {
        set heading 0
      } else {
        set heading 1
        set title ""
      }
      set block ""
      set previous rule
      incr paragraph
      continue
    }
    if {$banner} {
      continue
    }
    if {$heading} {
      set title [string trim [string range $text 1 end]]
      continue
    }
    if {$text eq ""} {
      set block ""
      set previous blank
      incr paragraph
      continue
    }
    if {[string index $text 0] eq "#"} {
      if {$previous ne "comment"} {
        set block $file:$number
        dict set blocks $block {}
      }
      dict lappend blocks $block $text
      set previous comment
      continue
    }
    dict set sections $file:$number $title
    dict set notes $file:$number $block
    dict set paragraphs $file:$number $file:$paragraph
    set previous code
  }
}

# ----------------------------------------------------------------------------
# Interpreter with recording SDC commands
# ----------------------------------------------------------------------------
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
  set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group set_units
}
set object_commands {
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers
}

set objects  [dict create]
set calls    {}
set sourced  [dict create]
set defined  [dict create]
set sections [dict create]
set notes    [dict create]
set blocks   [dict create]
set paragraphs [dict create]

proc make_object {kind arguments} {
  global objects
  set token @object[dict size $objects]
  dict set objects $token [list $kind $arguments]
  return $token
}

proc record_call {name arguments site} {
  global calls
  if {![llength $site]} {
    error "$name is called from outside the constraint files"
  }
  lappend calls [list $name $arguments $site]
}

proc record_definition {name site} {
  global defined
  if {[llength $site]} {
    dict set defined $name [lrange $site 0 1]
  }
}

proc admit {file} {
  global root sourced
  set path [file normalize $file]
  if {[string first $root/ $path] == 0} {
    if {![file isfile $path]} {
      error "no $path"
    }
    read_comments $path
    dict set sourced $path 1
    return 1
  }
  # Outside the checkout only the sign-off tool's SDC procedures are
  # accepted, and at_mean_arrival is answered below instead.
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {proc\s+at_mean_arrival\s} $text]} {
    error "$file lies outside the repository and is not the sign-off SDC procedures"
  }
  return 0
}

proc is_sourced {file} {
  global sourced
  return [dict exists $sourced [file normalize $file]]
}

proc mean_arrival {clock} {
  global delays references effective
  if {![dict exists $delays $clock]} {
    error "sign-off gave no port delay on clock $clock ($effective)"
  }
  if {![dict exists $references $clock]} {
    return [list -clock $clock]
  }
  set pin [lindex [dict keys [dict get $references $clock]] 0]
  return [list -clock $clock -reference_pin [make_object get_pins [list $pin]]]
}

proc levels_down {top} {
  set levels {}
  for {set level $top} {$level > 0} {incr level -1} {
    lappend levels $level
  }
  return $levels
}

# Sign-off reads the constraints from the checkout, so a DDP_CONSTRAINTS
# left over from a flow session must not redirect the interfaces file.
unset -nocomplain ::env(DDP_CONSTRAINTS)

set reader [interp create]
foreach {alias target} {
  ::handoff::object     make_object
  ::handoff::call       record_call
  ::handoff::define     record_definition
  ::handoff::admit      admit
  ::handoff::sourced    is_sourced
  ::handoff::arrival    mean_arrival
  ::handoff::levels     levels_down
} {
  $reader alias $alias $target
}

# The procedures below avoid set and incr, which are traced.
$reader eval {
  proc ::handoff::site {} {
    foreach frame [lmap level [::handoff::levels [expr {[info frame] - 1}]] {info frame $level}] {
      if {[dict get $frame type] eq "source" && [::handoff::sourced [dict get $frame file]]} {
        return [list [dict get $frame file] [dict get $frame line] [dict get $frame cmd]]
      }
    }
    return {}
  }
  proc ::handoff::written {command operation} {
    if {[lindex $command 0] ne "set" || [llength $command] == 3} {
      ::handoff::define [lindex $command 1] [::handoff::site]
    }
  }
  foreach command {set lappend append incr lset} {
    trace add execution $command enter ::handoff::written
  }
  rename ::source ::handoff::real_source
  proc ::source {file} {
    if {[::handoff::admit $file]} {
      uplevel #0 [list ::handoff::real_source $file]
    }
  }
  proc ::at_mean_arrival {clock} {
    return [::handoff::arrival $clock]
  }
  proc ::mean_clock_arrival {args} {
    error "mean_clock_arrival gives a number of one corner; use at_mean_arrival"
  }
  proc ::unknown {args} {
    error "unknown command [lindex $args 0]"
  }
}
foreach command $sdc_commands {
  $reader eval [list proc ::$command args "::handoff::call $command \$args \[::handoff::site\]"]
}
foreach command $object_commands {
  $reader eval [list proc ::$command args "::handoff::object $command \$args"]
}

# ----------------------------------------------------------------------------
# Evaluate the source constraints
# ----------------------------------------------------------------------------
cd $root
if {[catch {$reader eval [list source $source]} message]} {
  fail "[file tail $source]: $message"
}
interp delete $reader
if {![llength $calls]} {
  fail "[file tail $source] gave no SDC command"
}

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
proc is_object {word} {
  global objects
  return [dict exists $objects $word]
}

proc braced {word} {
  if {$word ne "" && [regexp {^[A-Za-z0-9_./:*?-]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc number {word} {
  if {[string is entier -strict $word] || ![string is double -strict $word]} {
    return $word
  }
  set text [format %.6g $word]
  return [expr {$text == $word ? $text : $word}]
}

# Patterns of one query, wrapped at about 100 columns under a continuation
proc pattern_list {patterns} {
  if {[llength $patterns] == 1} {
    return [braced [lindex $patterns 0]]
  }
  set lines {}
  set line ""
  foreach pattern $patterns {
    if {$line ne "" && [string length $line] + [string length $pattern] > 80} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $pattern
  }
  lappend lines $line
  return "{[join $lines " \\\n      "]}"
}

proc render_query {kind arguments patterns} {
  set words [list $kind]
  foreach argument $arguments {
    lappend words [render $argument]
  }
  if {[llength $patterns]} {
    lappend words [pattern_list $patterns]
  }
  return "\[[join $words]\]"
}

# Queries of one kind, built one object at a time (as in a loop), are
# written as one query over all their patterns.
proc render {word} {
  global objects
  if {[is_object $word]} {
    lassign [dict get $objects $word] kind arguments
    if {[llength $arguments] && [string index [lindex $arguments end] 0] ne "-"} {
      return [render_query $kind [lrange $arguments 0 end-1] [lindex $arguments end]]
    }
    return [render_query $kind $arguments {}]
  }
  if {[string is list $word] && [llength $word] > 1} {
    set kinds {}
    set patterns {}
    foreach element $word {
      if {![is_object $element]} {
        set kinds {}
        break
      }
      lassign [dict get $objects $element] kind arguments
      dict set kinds [list $kind [lrange $arguments 0 end-1]] 1
      lappend patterns {*}[lindex $arguments end]
    }
    if {[dict size $kinds] == 1} {
      lassign [lindex [dict keys $kinds] 0] kind options
      return [render_query $kind $options $patterns]
    }
    if {[dict size $kinds]} {
      return "\[list [join [lmap element $word {render $element}]]\]"
    }
  }
  return [braced [number $word]]
}

proc render_call {name arguments} {
  set words [list $name]
  foreach argument $arguments {
    lappend words [render $argument]
  }
  return $words
}

# Consecutive commands of as many words are aligned in columns. An object
# list that would run past 100 columns goes on a line of its own.
proc aligned {rows} {
  set lines {}
  set group {}
  foreach row [concat $rows [list {}]] {
    if {[llength $group] && [llength $row] != [llength [lindex $group 0]]} {
      set widths [lrepeat [llength [lindex $group 0]] 0]
      foreach member $group {
        set column 0
        foreach word [lrange $member 0 end-1] {
          set width [string length [lindex [split $word \n] end]]
          if {[string first \n $word] < 0 && $width > [lindex $widths $column]} {
            lset widths $column $width
          }
          incr column
        }
      }
      foreach member $group {
        set head ""
        set column 0
        foreach word [lrange $member 0 end-1] {
          append head [format "%-*s " [lindex $widths $column] $word]
          incr column
        }
        set tail [lindex $member end]
        if {[string length $head] + [string length [lindex [split $tail \n] 0]] > 100} {
          lappend lines "[string trimright $head] \\" "    $tail"
        } else {
          lappend lines "$head$tail"
        }
      }
      set group {}
    }
    if {[llength $row]} {
      lappend group $row
    }
  }
  return $lines
}

proc ruled {title} {
  global rule
  return [list $rule "# $title" $rule]
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
set level_words [dict get {ddp_slice Slice ddp_top Top} $level]
set mode_words  [dict get {func "functional mode" shift "scan shift mode"} $mode]
set name        [file tail $output]
set banner      "# [string repeat = 76]"

set text {}
lappend text $banner "# $name  $level_words hand-off, $mode_words, $corner" $banner ""
lappend text "# Resolved from [file tail $source] and the files it reads. Port delays that"
lappend text "# count from a register's clock pin name the register that sign-off run"
lappend text "# [file tail [file normalize $run]] found nearest the mean clock arrival at $corner, so this file"
lappend text "# belongs to the $corner extraction. Times are in ps, loads in fF."
lappend text "" "set_units -time ps -capacitance fF"

set rule "# [string repeat - 76]"
set emitted_blocks [dict create]
set title_now ""
set paragraph_now ""
set rows {}

proc flush_rows {} {
  global rows text
  if {[llength $rows]} {
    lappend text {*}[aligned $rows]
  }
  set rows {}
}

proc lookup {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : ""}]
}

# Each command with its section, its paragraph in the source, the comment
# right above it and the comments of the variables it reads
set entries {}
foreach call $calls {
  lassign $call command arguments site
  lassign $site file line source_text
  set key $file:$line
  set reasons {}
  foreach {- variable} [regexp -all -inline {\$\{?([A-Za-z_][A-Za-z0-9_]*)} $source_text] {
    if {[dict exists $defined $variable]} {
      lappend reasons [lookup $notes [join [dict get $defined $variable] :]]
    }
  }
  set paragraph [lookup $paragraphs $key]
  lappend entries [list [lookup $sections $key] [expr {$paragraph eq "" ? $key : $paragraph}] \
    [lookup $notes $key] $reasons [render_call $command $arguments]]
}

proc comment_lines {candidates} {
  global emitted_blocks blocks
  set lines {}
  foreach block $candidates {
    if {$block eq "" || [dict exists $emitted_blocks $block]} {
      continue
    }
    dict set emitted_blocks $block 1
    if {[llength $lines]} {
      lappend lines ""
    }
    lappend lines {*}[dict get $blocks $block]
  }
  return $lines
}

proc separate {} {
  global text rule
  if {[lindex $text end] ni [list "" $rule]} {
    lappend text ""
  }
}

# The comments of variables are placed at the head of the paragraph whose
# commands read them, a command's own comment right above it.
for {set index 0} {$index < [llength $entries]} {incr index} {
  lassign [lindex $entries $index] title paragraph note reasons row
  if {$title ne "" && $title ne $title_now} {
    flush_rows
    lappend text "" {*}[ruled $title]
    set title_now $title
  }
  if {$paragraph ne $paragraph_now} {
    flush_rows
    set paragraph_now $paragraph
    set gathered {}
    foreach entry [lrange $entries $index end] {
      if {[lindex $entry 1] ne $paragraph} {
        break
      }
      lappend gathered {*}[lindex $entry 3]
    }
    separate
    lappend text {*}[comment_lines $gathered]
  }
  set lines [comment_lines [list $note]]
  if {[llength $lines]} {
    flush_rows
    separate
    lappend text {*}$lines
  }
  lappend rows $row
}
flush_rows

# Sign-off times the routed layout with every clock propagated, and the
# reference registers above mean nothing on ideal clocks.
lappend text "" {*}[ruled "Clock trees"]
lappend text "# The trees are built, so every clock is propagated, as at sign-off."
lappend text "set_propagated_clock \[all_clocks\]"

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $text \n]
close $handle
puts "write_handoff_sdc: wrote $output ([llength $calls] commands)"
