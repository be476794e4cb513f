# ============================================================================
# write_views.tcl  Abstract and Liberty view of the routed top
# ============================================================================

# Runs in the top's flow environment (make ... run), once a corner. Only
# that corner's libraries are loaded, the slices' own view included, since
# with several corners the fast view takes the slow delays and hides hold
# misses.

foreach name {VIEW_CORNER VIEWS_DIR VIEWS_DB VIEWS_SPEF VIEWS_SDC DDP_SLICE_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: write_views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set cell_libraries [dict create \
  slow    $::env(WC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES) \
  fast    $::env(BC_NLDM_LIB_FILES)]
if {![dict exists $cell_libraries $corner]} {
  puts "Error: write_views: no corner $corner"
  exit 1
}
set slice_library [file join $::env(DDP_SLICE_VIEWS) ddp_slice_$corner.lib]
foreach path [list $slice_library $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $path]} {
    puts "Error: write_views: cannot read $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach library [dict get $cell_libraries $corner] {
  read_liberty $library
}
read_liberty $slice_library
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
report_clock_latency
report_checks -path_delay min_max -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $::env(VIEWS_DIR)
set liberty [file join $::env(VIEWS_DIR) ddp_top_$corner.lib]
write_timing_model -library_name ddp_top_$corner -cell_name ddp_top $liberty

# ----------------------------------------------------------------------------
# Insertion delay of clk
# ----------------------------------------------------------------------------
# write_timing_model takes each slice's clk pin for a register, so the clock
# tree paths that it gives clk end at the slices' pins and leave out their
# own trees. They are written again from the spine registers' arrivals and
# each slice pin's arrival plus the slice view's own clock tree paths.
proc view_fail {text} {
  puts "Error: write_views: $text"
  exit 1
}

set handle [open $slice_library]
set slice_text [read $handle]
close $handle
foreach side {min max} {
  set start [string first "${side}_clock_tree_path" $slice_text]
  foreach edge {rise fall} {
    if {$start < 0 || ![regexp -start $start "cell_${edge}\[^\"\]*\"(\[-0-9.eE+\]+)" $slice_text -> value]} {
      view_fail "no ${side}_clock_tree_path cell_$edge in $slice_library"
    }
    set slice_path($side,$edge) $value
  }
}

foreach side {min max} {
  foreach edge {rise fall} {
    set insertion($side,$edge) ""
  }
}
lassign [[get_clocks clk] waveform] rise_time fall_time
set edge_time(rise) [sta::time_sta_ui $rise_time]
set edge_time(fall) [sta::time_sta_ui $fall_time]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set in_slice [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ddp_slice"}]
  foreach side {min max} {
    foreach edge {rise fall} {
      set value [get_property $pin arrival_${side}_$edge]
      if {$value eq "" || abs($value) > 1e6} {
        view_fail "[get_full_name $pin] has no $side $edge clock arrival"
      }
      set value [expr {$value - $edge_time($edge)}]
      if {$in_slice} {
        set value [expr {$value + $slice_path($side,$edge)}]
      }
      set known $insertion($side,$edge)
      if {$known eq "" || ($side eq "min" && $value < $known) || ($side eq "max" && $value > $known)} {
        set insertion($side,$edge) $value
      }
    }
  }
}

set handle [open $liberty]
set lines [split [read $handle] "\n"]
close $handle
set text {}
set in_clk 0
set side ""
set edge ""
set written 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set in_clk [expr {$pin eq "clk"}]
  }
  if {$in_clk} {
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side
    regexp {cell_(rise|fall)\(} $line -> edge
    if {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")[-0-9.eE+]+("\);\s*)$} $line -> head tail]} {
      set line [format "%s%.5f%s" $head $insertion($side,$edge) $tail]
      set edge ""
      incr written
    }
  }
  lappend text $line
}
if {$written != 4} {
  view_fail "$written of the four clock tree path values of clk rewritten"
}
set handle [open $liberty w]
puts -nonewline $handle [join $text "\n"]
close $handle
puts [format "write_views: clk insertion %.1f to %.1f ps (rise)" $insertion(min,rise) $insertion(max,rise)]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ddp_top.lef]
}
exit 0
