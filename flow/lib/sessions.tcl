# Check sessions by mode and corner

# Run a script once for each mode and corner, each in an OpenROAD session of
# its own, and return the mode and corner pairs whose session failed
proc rke::run_sessions {script modes} {
  set failed {}
  foreach {mode sdc} $modes {
    foreach corner {slow fast} {
      set ::env(RKE_MODE) $mode
      set ::env(RKE_SDC) $sdc
      set ::env(RKE_CORNER) $corner
      if {[catch {exec openroad -exit -no_init -no_splash -threads 2 $script 2>@1} output]} {
        lappend failed "$mode $corner"
      }
      foreach line [split $output "\n"] {
        if {[string match "rke: *" $line]} {
          puts $line
        }
      }
    }
  }
  return $failed
}

# Open the routed database of one session at its corner, with its SDC and
# parasitics, and return the corner's tag (SS or FF)
proc rke::open_session {} {
  set tag [dict get {slow SS fast FF} $::env(RKE_CORNER)]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach lib [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_${tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
  foreach lib [split $::env(RKE_MACRO_LIBS)] {
    read_liberty [string map [list @CORNER@ $tag] $lib]
  }
  read_db $::env(RKE_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(RKE_SDC)
  read_spef $::env(RKE_SPEF)
  return $tag
}
