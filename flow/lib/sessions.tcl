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
