# ============================================================================
# flat_sta_spef.tcl  SPEF of one level for flat timing
# ============================================================================
#
# Usage: SPEF_DB=6_final.odb SPEF_OUT=level.spef SPEF_SOURCE=extract|estimate \
#          openroad -no_splash -exit scripts/flat_sta_spef.tcl
# extract runs OpenRCX on a routed database with the platform's rules, for a
# flow that wrote no 6_final.spef. estimate writes the placement estimate
# and serves only for dry runs before routing.

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(SPEF_PLATFORM)] ? $::env(SPEF_PLATFORM) : "$root/build/ddp_slice/platform/asap7"}]
set source   [expr {[info exists ::env(SPEF_SOURCE)] ? $::env(SPEF_SOURCE) : "extract"}]

foreach file [list $::env(SPEF_DB) $platform/setRC.tcl $platform/rcx_patterns.rules] {
  if {![file isfile $file]} {
    puts "flat_sta_spef: FAIL, missing $file"
    exit 1
  }
}

read_db $::env(SPEF_DB)

switch -- $source {
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
  }
  estimate {
    # Wire RC is per micron in Liberty units, so the slow views come first.
    suppress_message STA 1212
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
      if {![string match *_SRAM_* $library]} {
        read_liberty $library
      }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  }
  default {
    puts "flat_sta_spef: FAIL, SPEF_SOURCE is $source, not extract or estimate"
    exit 1
  }
}

if {![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  puts "flat_sta_spef: FAIL, no SPEF written to $::env(SPEF_OUT)"
  exit 1
}
puts "flat_sta_spef: $source, $::env(SPEF_OUT)"
